// Dispatcher testbench with two item sources, four lane models and an allocator model.
module tb_dispatcher;
  import tureen_pkg::*;

  typedef logic [63:0] segment_t [$];

  typedef struct {
    int       kind;                                        // 0 string, 1 too long, 2 absent, 3 ECC
    int       row;
    int       length;
    segment_t data;
    bit       poisoned;
  } item_t;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------
  logic                              clock = 1'b0;
  logic                              reset_n = 1'b0;
  logic                              job_begin = 1'b0;
  logic [PORTS-1:0]                  item_valid = '0;
  logic [PORTS-1:0]                  item_ready;
  logic [PORTS-1:0][1:0]             item_kind = '0;
  logic [PORTS-1:0][ROW_BITS-1:0]    item_row = '0;
  logic [PORTS-1:0][LENGTH_BITS-1:0] item_length = '0;
  logic [PORTS-1:0][63:0]            item_data = '0;
  logic [PORTS-1:0]                  item_first = '0;
  logic [PORTS-1:0]                  item_last = '0;
  logic [PORTS-1:0]                  item_poisoned = '0;
  logic [PORTS-1:0]                  end_valid = '0;
  logic [PORTS-1:0][ROW_BITS:0]      end_rows = '0;
  logic [LANES-1:0]                  load_valid;
  logic [LANES-1:0]                  load_ready = '0;
  string_info_t                      load_info;
  logic [63:0]                       load_data;
  logic                              load_first;
  logic                              load_last;
  logic                              load_poisoned;
  logic [PORTS-1:0]                  staging_write_enable;
  logic [STAGING_BITS-1:0]           staging_write_address;
  logic [63:0]                       staging_write_data;
  logic [PORTS-1:0][STAGING_BITS:0]  staging_free;
  logic                              direct_valid;
  logic                              direct_ready = 1'b0;
  lane_result_t                      direct_result;
  logic [PORTS-1:0]                  port_end_valid;
  logic [PORTS-1:0][ROW_BITS:0]      port_end_rows;
  logic [SEQ_BITS-1:0]               commit_seq = '0;

  always #10 clock = !clock;

  dispatcher dut (.*);

  // ---------------------------------------------------------------------------
  // SOURCES
  // ---------------------------------------------------------------------------
  item_t queue [PORTS][$];
  int    source_beat [PORTS];
  int    source_rows [PORTS];
  bit    source_end [PORTS];                               // raise end_valid once the queue is empty
  int    source_gap_percent = 20;
  bit    source_hold [PORTS];
  bit    source_done [PORTS];                              // last beat of an item taken
  item_t expected [int];                                   // by seq
  int    delivered;
  int    errors;

  function automatic int beats_of(item_t item);
    return (item.kind == 0 && item.length > 8) ? (item.length + 7) / 8 : 1;
  endfunction

  function automatic item_t make_item(int kind, int row, int length, bit poisoned);
    item_t item;
    item.kind     = kind;
    item.row      = row;
    item.length   = (kind == 0) ? length : 0;
    item.poisoned = poisoned;
    for (int b = 0; b < beats_of(item); b++) begin
      logic [63:0] word;
      word = {$urandom, $urandom};
      if (kind != 0) word = '0;
      for (int i = 0; i < 8; i++) if (8 * b + i >= item.length) word[8*i +: 8] = 8'h00;
      item.data.push_back(word);
    end
    return item;
  endfunction

  function automatic void add(int port, int kind, int length, bit poisoned = 0);
    item_t item;
    item = make_item(kind, source_rows[port], length, poisoned);
    queue[port].push_back(item);
    expected[2 * source_rows[port] + port] = item;
    source_rows[port]++;
  endfunction

  function automatic void add_random(int port, int rows, int long_percent = 5);
    repeat (rows) begin
      int pick = $urandom_range(99);
      if (pick < 2)      add(port, 3, 0);
      else if (pick < 5) add(port, 1, 0);
      else if (pick < 12) add(port, 2, 0);
      else if (pick < 12 + long_percent) add(port, 0, $urandom_range(100, 512), $urandom_range(3) == 0);
      else               add(port, 0, $urandom_range(0, 40));
    end
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  // Drive on the falling edge, sample on the rising edge.
  always @(negedge clock)
    for (int p = 0; p < PORTS; p++) begin
      if (!item_valid[p] || source_done[p])
        item_valid[p] <= queue[p].size() != 0 && !source_hold[p] &&
                         $urandom_range(99) >= source_gap_percent;
      source_done[p] = 0;
      if (queue[p].size() != 0) begin
        item_kind[p]   <= 2'(queue[p][0].kind);
        item_row[p]    <= ROW_BITS'(queue[p][0].row);
        item_length[p] <= LENGTH_BITS'(queue[p][0].length);
        item_data[p]   <= queue[p][0].data[source_beat[p]];
        item_first[p]  <= (source_beat[p] == 0);
        item_last[p]   <= (source_beat[p] == beats_of(queue[p][0]) - 1);
        // Poison counts only with the last beat, so earlier beats carry noise.
        item_poisoned[p] <= (source_beat[p] == beats_of(queue[p][0]) - 1) ? queue[p][0].poisoned
                                                                          : 1'($urandom);
      end
      end_valid[p] <= 1'b0;
      if (source_end[p] && queue[p].size() == 0 && !item_valid[p]) begin
        end_valid[p]  <= 1'b1;
        end_rows[p]   <= (ROW_BITS+1)'(source_rows[p]);
        source_end[p] = 0;
      end
    end

  always @(posedge clock) if (reset_n)
    for (int p = 0; p < PORTS; p++)
      if (item_valid[p] && item_ready[p]) begin
        automatic int seq = 2 * queue[p][0].row + p;
        if (source_beat[p] == 0) begin
          automatic int distance = (seq - int'(commit_seq)) & ((1 << SEQ_BITS) - 1);
          if (distance >= WINDOW_SEQS)
            fail($sformatf("seq %0d taken with commit_seq %0d", seq, commit_seq));
          if (item_valid[1 - p] && item_first[1 - p] && 2 * int'(item_row[1 - p]) + 1 - p < seq)
            fail($sformatf("seq %0d taken ahead of seq %0d", seq, 2 * item_row[1 - p] + 1 - p));
        end
        source_beat[p]++;
        if (source_beat[p] == beats_of(queue[p][0])) begin
          source_beat[p] = 0;
          void'(queue[p].pop_front());
          source_done[p] = 1;
        end
      end

  // ---------------------------------------------------------------------------
  // LANES
  // ---------------------------------------------------------------------------
  int  lane_busy [LANES];                                  // cycles until the lane takes a string
  int  lane_seq [LANES];
  int  lane_beat [LANES];
  int  lane_strings [LANES];
  int  lane_latency_max = 40;
  int  lane_stall_percent = 5;
  int  finished [$];                                       // seqs whose lane result is out
  int  poisoned_loads;
  bit  done [int];
  int  starts;

  always @(posedge clock) if (reset_n) begin
    if ($countones(load_valid) > 1) fail("beats offered to two lanes at once");
    for (int k = 0; k < LANES; k++) if (load_valid[k] && load_ready[k]) begin
      automatic int    seq = int'(load_info.seq);
      automatic item_t item;
      if (!expected.exists(seq)) begin
        fail($sformatf("lane %0d got seq %0d, which was never sent or came twice", k, seq));
        continue;
      end
      item = expected[seq];
      if (load_first != (lane_beat[k] == 0))
        fail($sformatf("lane %0d seq %0d beat %0d: load_first %0b", k, seq, lane_beat[k], load_first));
      if (lane_beat[k] != 0 && seq != lane_seq[k])
        fail($sformatf("lane %0d: seq %0d interleaved into seq %0d", k, seq, lane_seq[k]));
      if (item.kind != 0 || int'(load_info.length) != item.length)
        fail($sformatf("lane %0d seq %0d: kind %0d length %0d, info length %0d", k, seq, item.kind,
                       item.length, load_info.length));
      else if (load_data != item.data[lane_beat[k]])
        fail($sformatf("lane %0d seq %0d beat %0d: data %h, expected %h", k, seq, lane_beat[k],
                       load_data, item.data[lane_beat[k]]));
      if (load_last != (lane_beat[k] == beats_of(item) - 1))
        fail($sformatf("lane %0d seq %0d beat %0d: load_last %0b", k, seq, lane_beat[k], load_last));
      if (load_last && load_poisoned != item.poisoned)
        fail($sformatf("lane %0d seq %0d: load_poisoned %0b, expected %0b", k, seq, load_poisoned,
                       item.poisoned));
      if (load_last && item.poisoned) poisoned_loads++;
      if (lane_beat[k] == 0) starts++;
      lane_seq[k] = seq;
      lane_beat[k]++;
      if (load_last) begin
        lane_beat[k] = 0;
        lane_busy[k] = $urandom_range(1, lane_latency_max);
        lane_strings[k]++;
        delivered++;
        expected.delete(seq);
      end
    end
  end

  always @(negedge clock)
    for (int k = 0; k < LANES; k++) begin
      if (lane_busy[k] > 0) begin
        lane_busy[k]--;
        if (lane_busy[k] == 0 && lane_seq[k] >= 0) finished.push_back(lane_seq[k]);
      end
      load_ready[k] <= (lane_busy[k] == 0) && ($urandom_range(99) >= lane_stall_percent);
    end

  // ---------------------------------------------------------------------------
  // ALLOCATOR
  // ---------------------------------------------------------------------------
  int staging_used [PORTS];
  int ring_peak;
  int staging_pointer [PORTS];
  int segments_of [int];                                   // staged segments by seq
  int ring_start [int];
  int port_rows [PORTS];                                   // column length once its end is out
  bit freeze_commit = 0;
  bit restart_commit = 0;
  int commit_delay_percent = 30;

  always @(posedge clock) if (reset_n) begin
    for (int p = 0; p < PORTS; p++) if (staging_write_enable[p]) begin
      automatic int seq = int'(load_info.seq);
      if (int'(staging_write_address) != staging_pointer[p])
        fail($sformatf("ring %0d written at %0d, expected %0d", p, staging_write_address,
                       staging_pointer[p]));
      if (load_first && int'(load_info.staging_address) != staging_pointer[p])
        fail($sformatf("seq %0d staging address %0d, ring pointer %0d", seq,
                       load_info.staging_address, staging_pointer[p]));
      if (staging_write_data != load_data) fail("staging data differs from the lane beat");
      staging_pointer[p] = (staging_pointer[p] + 1) % STAGING_SEGMENTS;
      staging_used[p]++;
      if (p == 0 && staging_used[p] > ring_peak) ring_peak = staging_used[p];
      if (staging_used[p] > STAGING_SEGMENTS) fail($sformatf("ring %0d overfilled", p));
      if (!segments_of.exists(seq)) segments_of[seq] = 0;
      segments_of[seq]++;
    end
    if (staging_write_enable != '0 && (load_valid & load_ready) == '0)
      fail("staging write without a lane beat");

    if (direct_valid && direct_ready) begin
      automatic int seq = int'(direct_result.seq);
      if (!expected.exists(seq)) begin
        fail($sformatf("direct result for seq %0d, which was never sent or came twice", seq));
      end else begin
        if (expected[seq].kind == 0 ||
            direct_result.kind != (expected[seq].kind == 1 ? RESULT_TOO_LONG
                                 : expected[seq].kind == 3 ? RESULT_ECC : RESULT_ABSENT))
          fail($sformatf("seq %0d: direct kind %0d, item kind %0d", seq, direct_result.kind,
                         expected[seq].kind));
        if (direct_result.length != '0)
          fail($sformatf("seq %0d: direct result with length %0d", seq, direct_result.length));
        expected.delete(seq);
        finished.push_back(seq);
        delivered++;
      end
    end

    for (int p = 0; p < PORTS; p++) if (port_end_valid[p]) begin
      foreach (expected[seq])
        if (seq % 2 == p) fail($sformatf("port %0d end passed on before seq %0d", p, seq));
      if (int'(port_end_rows[p]) != source_rows[p])
        fail($sformatf("port %0d end with %0d rows, expected %0d", p, port_end_rows[p],
                       source_rows[p]));
      port_rows[p] = int'(port_end_rows[p]);
    end
  end

  // Commits one seq a cycle at most, skipping seqs past a column end.
  always @(negedge clock) begin
    while (finished.size() != 0) begin
      done[finished[0]] = 1;
      void'(finished.pop_front());
    end
    if (restart_commit) begin
      commit_seq <= '0;
      restart_commit = 0;
    end else if (!freeze_commit && $urandom_range(99) >= commit_delay_percent) begin
      automatic int seq  = int'(commit_seq);
      automatic int port = seq % 2;
      if (port_rows[port] >= 0 && seq >= 2 * port_rows[port] + port) begin
        if (port_rows[1 - port] < 0 || seq < 2 * port_rows[1 - port] + 1 - port)
          commit_seq <= commit_seq + 1'b1;
      end else if (done.exists(seq)) begin
        if (segments_of.exists(seq)) begin
          staging_used[port] -= segments_of[seq];
          segments_of.delete(seq);
        end
        done.delete(seq);
        commit_seq <= commit_seq + 1'b1;
      end
    end
    for (int p = 0; p < PORTS; p++)
      staging_free[p] <= (STAGING_BITS+1)'(STAGING_SEGMENTS - staging_used[p]);
    direct_ready <= ($urandom_range(99) >= 20);
  end

  // ---------------------------------------------------------------------------
  // SEQUENCING
  // ---------------------------------------------------------------------------
  int passed;
  int failed;
  int errors_before;

  task automatic cycles(int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic start_job();
    @(negedge clock);
    job_begin = 1'b1;
    restart_commit = 1;
    for (int p = 0; p < PORTS; p++) begin
      source_rows[p]     = 0;
      port_rows[p]       = -1;
      staging_pointer[p] = 0;
    end
    @(negedge clock);
    job_begin = 1'b0;
  endtask

  task automatic finish_job(string name);
    int quiet = 0;
    int last  = -1;
    for (int p = 0; p < PORTS; p++) source_end[p] = 1;
    while (!(port_rows[0] >= 0 && port_rows[1] >= 0 &&
             int'(commit_seq) >= 2 * (port_rows[0] > port_rows[1] ? port_rows[0] : port_rows[1])) &&
           quiet < 20000) begin
      @(negedge clock);
      quiet = (delivered == last) ? quiet + 1 : 0;
      last  = delivered;
    end
    if (expected.size() != 0 || queue[0].size() != 0 || queue[1].size() != 0 || port_rows[0] < 0 ||
        port_rows[1] < 0)
      fail($sformatf("stuck with %0d items undelivered, commit_seq %0d", expected.size(),
                     commit_seq));
    for (int p = 0; p < PORTS; p++)
      if (staging_used[p] != 0) fail($sformatf("ring %0d still holds %0d segments", p,
                                               staging_used[p]));
    cycles(10);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    errors_before = errors;
  endtask

  initial begin
    cycles(5);
    reset_n = 1'b1;

    // RANDOM TRAFFIC
    start_job();
    add_random(0, 600);
    add_random(1, 600);
    finish_job("random items on both ports");

    // UNEQUAL COLUMNS AND AN EMPTY ONE
    start_job();
    add_random(0, 300);
    finish_job("port 0 with 300 rows, port 1 empty");
    start_job();
    add_random(0, 20);
    add_random(1, 200);
    finish_job("port 1 longer than port 0");

    // WINDOW STALL
    begin
      automatic int taken;
      start_job();
      freeze_commit  = 1;
      source_hold[1] = 1;
      add_random(1, 50);
      add_random(0, 300, 0);
      cycles(3000);
      taken = 300 - queue[0].size();
      $display("port 0 rows taken while commit waits on row 0 of port 1: %0d", taken);
      if (taken != WINDOW_SEQS / 2) fail($sformatf("%0d rows of port 0 taken, expected %0d", taken,
                                                   WINDOW_SEQS / 2));
      source_hold[1] = 0;
      freeze_commit  = 0;
      finish_job("window stall at commit_seq + 256");
    end

    // STAGING FULL
    begin
      start_job();
      ring_peak     = 0;
      freeze_commit = 1;
      for (int r = 0; r < 60; r++) add(0, 0, 512);
      add_random(1, 30, 0);
      cycles(3000);
      $display("ring 0 holds %0d segments while commits wait, %0d strings of port 0 left",
               staging_used[0], queue[0].size());
      if (staging_used[0] != STAGING_SEGMENTS || queue[0].size() != 60 - STAGING_SEGMENTS / 64)
        fail("ring 0 not filled to exactly 512 segments");
      freeze_commit = 0;
      finish_job("staging ring full");

      // The last beat of the 9-byte string is still unwritten when the 504-byte
      // string asks for 63 of the 62 segments left.
      start_job();
      freeze_commit      = 1;
      source_gap_percent = 0;
      lane_stall_percent = 0;
      for (int r = 0; r < 7; r++) add(0, 0, 512);
      add(0, 0, 9);
      add(0, 0, 504);
      cycles(2000);
      if (staging_used[0] != 7 * 64 + 2 || queue[0].size() != 1)
        fail($sformatf("ring 0 holds %0d segments with %0d strings waiting, expected 450 and 1",
                       staging_used[0], queue[0].size()));
      freeze_commit      = 0;
      source_gap_percent = 20;
      lane_stall_percent = 5;
      finish_job("staging reservation counts the beat still in flight");
    end

    // LANE SELECTION AND RATE
    begin
      automatic int start;
      automatic int cycles_used;
      for (int k = 0; k < LANES; k++) lane_strings[k] = 0;
      start_job();
      source_gap_percent = 0;
      lane_stall_percent = 0;
      lane_latency_max   = 12;
      commit_delay_percent = 0;
      for (int r = 0; r < 200; r++) begin
        add(0, 0, 24);
        add(1, 0, 24);
      end
      starts = 0;
      start  = $time;
      while (starts < 400) @(negedge clock);
      cycles_used = ($time - start) / 20;
      $display("400 strings of 24 bytes started in %0d cycles, lanes took %0d %0d %0d %0d",
               cycles_used, lane_strings[0], lane_strings[1], lane_strings[2], lane_strings[3]);
      if (cycles_used > 400 * 4) fail("fewer than one string start every 4 cycles");
      for (int k = 0; k < LANES; k++) if (lane_strings[k] < 50) fail("lanes unevenly used");
      finish_job("lane selection and string rate");

      // Lanes 0 to 2 stay busy, so every string must go to lane 3.
      start_job();
      for (int k = 0; k < LANES; k++) lane_strings[k] = 0;
      for (int k = 0; k < 3; k++) begin
        lane_busy[k] = 100000;
        lane_seq[k]  = -1;
      end
      for (int r = 0; r < 40; r++) add(r % 2, 0, 9);
      for (int r = 0; r < 40; r++) add(r % 2, 2, 0);
      cycles(2000);
      if (lane_strings[3] != 40 || lane_strings[0] + lane_strings[1] + lane_strings[2] != 0)
        fail("strings went to busy lanes");
      for (int k = 0; k < 3; k++) lane_busy[k] = 1;
      finish_job("only the free lane is chosen");
      source_gap_percent   = 20;
      lane_stall_percent   = 5;
      lane_latency_max     = 40;
      commit_delay_percent = 30;
    end

    // LONG RANDOM RUN
    start_job();
    add_random(0, 3000, 10);
    add_random(1, 3000, 10);
    finish_job("long random run with the ring wrapping");
    if (poisoned_loads < 100) begin
      failed++;
      $display("FAIL only %0d poisoned strings reached a lane", poisoned_loads);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
