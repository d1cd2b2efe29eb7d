// Unit testbench of join_engine with a read DMA model and a transmit buffer model.
module tb_join_engine;
  import tureen_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int ENGINE = 0;

  localparam int BUILD_PORT = 1 - ENGINE;
  localparam int CLEAR_CYCLES = CODES;

  typedef byte unsigned bytes_t[$];
  typedef struct {
    int unsigned probe;
    int unsigned build;
  } pair_t;

  // CLOCK AND RESET
  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #10 clock = !clock;

  // DUT
  logic              commit_valid = 1'b0;
  logic              commit_ready = 1'b0;
  commit_t           commit = '0;
  logic              build_map = 1'b0;
  logic              join_start = 1'b0;
  logic [15:0]       join_job = '0;
  logic              join_map = 1'b0;
  logic [ROW_BITS:0] join_rows = '0;
  logic              join_abort = 1'b0;
  logic              join_busy;
  logic              join_done;
  logic [1:0]        map_clear_busy;
  logic              read_request_valid;
  logic              read_request_ready = 1'b0;
  logic [23:0]       read_request_address;
  logic [21:0]       read_request_count;
  logic              read_data_valid = 1'b0;
  logic              read_data_ready;
  logic [31:0]       read_data = '0;
  logic              tx_buffer_free;
  logic              tx_write_enable;
  logic [6:0]        tx_write_address;
  logic [63:0]       tx_write_data;
  logic              tx_commit;
  logic [9:0]        tx_commit_length;
  logic [6:0]        pairs_sent;
  logic [1:0]        map_corrected;
  logic              map_uncorrectable;
  logic              inject_armed = 1'b0;
  logic [12:0]       inject_address = '0;
  logic [26:0]       inject_mask = '0;
  logic              inject_applied;

  join_engine #(.ENGINE(ENGINE)) dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t ns: %s", $realtime, message);
    end
  endfunction

  // EVENT COUNTERS
  int pairs_counted = 0;
  int pairs_at_done = 0;
  int uncorrectable_count = 0;
  int corrected_count = 0;
  int done_count = 0;

  always @(posedge clock) begin
    pairs_counted += int'(pairs_sent);
    if (map_uncorrectable) uncorrectable_count++;
    corrected_count += $countones(map_corrected);
    if (join_done) begin
      done_count++;
      pairs_at_done = pairs_counted;
    end
    if (inject_applied) inject_armed <= 1'b0;
  end

  // CORRECTIONS IN ONE CYCLE
  int corrected_together = 0;

  always @(posedge clock)
    if (dut.build_c_valid && dut.build_c_corrected && dut.probe_3_valid && dut.probe_3_corrected)
      corrected_together++;

  // RANDOM STALLS
  int stall_percent = 30;

  function automatic bit go();
    return $urandom_range(99) >= stall_percent;
  endfunction

  // READ DMA MODEL
  int unsigned probe_column[$];
  int          requests = 0;
  logic [23:0] request_address;
  logic [21:0] request_count;
  int          presented = 0;
  int          words_to_send = 0;
  bit          flush = 1'b0;

  always @(posedge clock) begin
    read_request_ready <= go();
    if (read_request_valid && read_request_ready) begin
      requests++;
      request_address = read_request_address;
      request_count   = read_request_count;
      words_to_send   = int'(read_request_count);
      presented       = 0;
    end
    if (flush) begin
      read_data_valid <= 1'b0;
      words_to_send = 0;
    end else if (!read_data_valid || read_data_ready) begin
      if (presented < words_to_send && go()) begin
        read_data_valid <= 1'b1;
        read_data       <= presented < probe_column.size() ? probe_column[presented] : 32'hffff_ffff;
        presented++;
      end else begin
        read_data_valid <= 1'b0;
      end
    end
  end

  // TRANSMIT BUFFER MODEL
  // Two buffers filled in turn, like the MAC's, and drained after a random
  // delay. A drained buffer is filled with a marker so a missing write shows.
  // While refusing, the buffer drops writes and commits as the MAC does.
  logic [63:0] tx_memory[2][128];
  int          tx_length[2];
  int          tx_written = 0;
  int          tx_sent = 0;
  int          drain_wait = 0;
  int          drain_delay_max = 40;
  bytes_t      received[$];
  bit          tx_refuse = 1'b0;
  int          pairs_committed = 0;
  int          pairs_assembled = 0;              // pair words taken since the last commit

  assign tx_buffer_free = tx_written - tx_sent != 2 && !tx_refuse;

  initial
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 128; w++) tx_memory[b][w] = 64'h5a5a_5a5a_5a5a_5a5a;

  always @(posedge clock) begin
    if (tx_write_enable && tx_buffer_free) begin
      tx_memory[tx_written % 2][tx_write_address] <= tx_write_data;
      if (tx_write_address >= 7'(RESULT_HEADER_WORDS)) pairs_assembled++;
    end
    if (tx_commit && tx_buffer_free) begin
      tx_length[tx_written % 2] <= int'(tx_commit_length);
      tx_written <= tx_written + 1;
      pairs_committed += (int'(tx_commit_length) - 8 * RESULT_HEADER_WORDS) / 8;
      pairs_assembled = 0;
    end
    if (tx_written != tx_sent) begin
      if (drain_wait > 0) drain_wait <= drain_wait - 1;
      else begin
        bytes_t frame;
        int     slot;
        slot = tx_sent % 2;
        frame.delete();
        for (int i = 0; i < tx_length[slot]; i++) frame.push_back(tx_memory[slot][i / 8][8 * (i % 8) +: 8]);
        received.push_back(frame);
        for (int w = 0; w < 128; w++) tx_memory[slot][w] <= 64'h5a5a_5a5a_5a5a_5a5a;
        tx_sent    <= tx_sent + 1;
        drain_wait <= $urandom_range(drain_delay_max);
      end
    end
  end

  // REFERENCE
  int unsigned map_model[2][int unsigned];
  bit          map_bad[2][int unsigned];

  function automatic bit is_code(int unsigned word);
    return word < CODES;
  endfunction

  function automatic void put16(ref bytes_t frame, input int unsigned value);
    frame.push_back(byte'(value >> 8));
    frame.push_back(byte'(value));
  endfunction

  function automatic void put32(ref bytes_t frame, input int unsigned value);
    put16(frame, value >> 16);
    put16(frame, value & 16'hffff);
  endfunction

  function automatic void expected_frames(input int job, input pair_t pairs[$], ref bytes_t frames[$]);
    int sent = 0;
    int sequence_number = 0;
    frames.delete();
    do begin
      bytes_t frame;
      int     count;
      bit     last;
      count = pairs.size() - sent > PAIRS_PER_FRAME ? PAIRS_PER_FRAME : pairs.size() - sent;
      last  = sent + count == pairs.size();
      frame = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'h02, 8'h00, 8'h54, 8'h52, 8'h00, byte'(ENGINE)};
      put16(frame, 16'h88b6);
      frame.push_back(8'h02);
      frame.push_back(byte'(last));
      put16(frame, job);
      frame.push_back(byte'(ENGINE));
      frame.push_back(8'h00);
      put16(frame, sequence_number++);
      put16(frame, count);
      repeat (8) frame.push_back(8'h00);
      for (int i = sent; i < sent + count; i++) begin
        put32(frame, pairs[i].probe);
        put32(frame, pairs[i].build);
      end
      frames.push_back(frame);
      sent += count;
    end while (sent < pairs.size());
  endfunction

  function automatic string hex(bytes_t frame);
    string text = "";
    foreach (frame[i]) text = {text, $sformatf("%02x", frame[i])};
    return text;
  endfunction

  // BUILD DRIVER
  task automatic wait_clear(input int map);
    int cycles = 0;
    while (map_clear_busy[map]) begin
      @(posedge clock);
      cycles++;
    end
  endtask

  typedef struct {
    bit          port;
    int unsigned row;
    int unsigned word;
  } commit_item_t;

  int back_to_back = 0;

  task automatic build(input int map, input commit_item_t items[$], input bit stalls);
    wait_clear(map);
    build_map = map[0];
    foreach (items[i]) begin
      commit_valid <= 1'b1;
      commit.port      <= items[i].port;
      commit.row       <= ROW_BITS'(items[i].row);
      commit.code_word <= items[i].word;
      commit_ready <= stalls ? go() : 1'b1;
      @(posedge clock);
      while (!commit_ready) begin
        commit_ready <= go();
        @(posedge clock);
      end
      if (items[i].port == 1'(BUILD_PORT) && is_code(items[i].word)) begin
        if (!map_bad[map].exists(items[i].word) && !map_model[map].exists(items[i].word))
          map_model[map][items[i].word] = items[i].row;
      end
    end
    commit_valid <= 1'b0;
    commit_ready <= 1'b0;
    repeat (5) @(posedge clock);
  endtask

  // JOIN RUN
  task automatic run_join(input string name, input int job, input int map, input int unsigned probe[$],
                          input int expect_uncorrectable);
    pair_t  pairs[$];
    bytes_t frames[$];
    int     first_frame;
    int     pairs_before;
    int     uncorrectable_before;
    int     done_before;
    int     cycles;

    foreach (probe[row])
      if (is_code(probe[row]) && !map_bad[map].exists(probe[row]) && map_model[map].exists(probe[row]))
        pairs.push_back('{probe: row, build: map_model[map][probe[row]]});
    expected_frames(job, pairs, frames);

    probe_column = probe;
    first_frame  = received.size();
    pairs_before = pairs_counted;
    uncorrectable_before = uncorrectable_count;
    done_before  = done_count;
    requests     = 0;

    wait_clear(map);
    @(posedge clock);
    join_start <= 1'b1;
    join_job   <= 16'(job);
    join_map   <= map[0];
    join_rows  <= (ROW_BITS + 1)'(probe.size());
    @(posedge clock);
    join_start <= 1'b0;

    cycles = 0;
    while (done_count == done_before && cycles < 200000) begin
      @(posedge clock);
      cycles++;
    end
    check(done_count == done_before + 1, $sformatf("%s: join_done seen", name));
    check(map_clear_busy[map], $sformatf("%s: map %0d busy after the join", name, map));
    cycles = 0;
    while (received.size() < first_frame + frames.size() && cycles < 10000) begin
      @(posedge clock);
      cycles++;
    end
    repeat (5) @(posedge clock);

    if (probe.size() > 0) begin
      check(requests == 1 && request_address == 24'((2 * map + ENGINE) << 21)
            && request_count == 22'(probe.size()),
            $sformatf("%s: read request %0d at 0x%06x for %0d words", name, requests, request_address,
                      request_count));
    end else begin
      check(requests == 0, $sformatf("%s: no read request for an empty column", name));
    end
    check(received.size() == first_frame + frames.size(),
          $sformatf("%s: %0d frames, %0d expected", name, received.size() - first_frame, frames.size()));
    foreach (frames[i]) begin
      if (first_frame + i < received.size()) begin
        bytes_t got;
        got = received[first_frame + i];
        check(got == frames[i], $sformatf("%s: frame %0d\n  got      %s\n  expected %s", name, i,
                                          hex(got), hex(frames[i])));
      end
    end
    check(pairs_counted - pairs_before == pairs.size(),
          $sformatf("%s: %0d pairs counted, %0d expected", name, pairs_counted - pairs_before, pairs.size()));
    check(pairs_at_done - pairs_before == pairs.size(),
          $sformatf("%s: %0d pairs counted by join_done, %0d expected", name, pairs_at_done - pairs_before,
                    pairs.size()));
    check(uncorrectable_count - uncorrectable_before == expect_uncorrectable,
          $sformatf("%s: %0d map ECC pulses, %0d expected", name,
                    uncorrectable_count - uncorrectable_before, expect_uncorrectable));
    $display("%s: %0d probe rows, %0d pairs, %0d frames", name, probe.size(), pairs.size(), frames.size());
  endtask

  // ABORT RUN
  // Every probe row matches, so every frame before the abort holds 70 pairs.
  // The abort lands once a frame has been committed and the next one holds
  // 20 pairs, or in the commit cycle of the third frame.
  task automatic abort_join(input string name, input int job, input int map, input bit on_commit);
    commit_item_t items[$];
    int unsigned  words[$];
    int unsigned  probe[$];
    int           frames_before;
    int           pairs_before;
    int           committed_before;
    int           cut_pairs;
    int           frames;
    int           cycles;
    bit           trigger;

    for (int row = 0; row < 200; row++) words.push_back(row);
    column_build(items, words);
    build(map, items, 1'b0);
    for (int row = 0; row < 2000; row++) probe.push_back(row % 200);
    probe_column = probe;
    wait_clear(map);
    frames_before    = tx_written;
    pairs_before     = pairs_counted;
    committed_before = pairs_committed;

    @(posedge clock);
    join_start <= 1'b1;
    join_job   <= 16'(job);
    join_map   <= map[0];
    join_rows  <= (ROW_BITS + 1)'(probe.size());
    @(posedge clock);
    join_start <= 1'b0;

    // The abort is driven from the falling edge, so it is sampled on the
    // same rising edge as the commit or pair that the trigger sees.
    cycles = 0;
    do begin
      @(negedge clock);
      cycles++;
      if (on_commit) trigger = tx_written - frames_before == 2 && tx_commit && tx_buffer_free;
      else           trigger = tx_written - frames_before >= 1 && pairs_assembled >= 20;
    end while (!trigger && cycles < 100000);
    check(trigger, $sformatf("%s: abort point reached", name));
    join_abort <= 1'b1;
    flush      <= 1'b1;
    @(negedge clock);
    join_abort <= 1'b0;
    flush      <= 1'b0;
    cut_pairs  = pairs_assembled;
    repeat (2) @(posedge clock);

    frames = tx_written - frames_before;
    check(!join_busy && map_clear_busy[map], $sformatf("%s: abort ends the join and clears its map", name));
    check(pairs_counted - pairs_before == pairs_committed - committed_before,
          $sformatf("%s: %0d pairs counted, %0d in the %0d frames committed", name,
                    pairs_counted - pairs_before, pairs_committed - committed_before, frames));
    if (on_commit)
      check(frames == 3 && pairs_committed - committed_before == 3 * PAIRS_PER_FRAME,
            $sformatf("%s: %0d frames committed, the third in the abort cycle", name, frames));
    else
      check(cut_pairs >= 20 && pairs_committed - committed_before == frames * PAIRS_PER_FRAME,
            $sformatf("%s: %0d frames committed and %0d pairs cut", name, frames, cut_pairs));
    $display("%s: %0d frames committed, %0d pairs counted, %0d pairs cut", name, frames,
             pairs_counted - pairs_before, on_commit ? 0 : cut_pairs);

    wait_clear(map);
    forget(map);
    while (tx_written != tx_sent) @(posedge clock);
    repeat (5) @(posedge clock);
  endtask

  task automatic forget(input int map);
    map_model[map].delete();
    map_bad[map].delete();
  endtask

  // COLUMN HELPERS
  function automatic commit_item_t item(bit port, int unsigned row, int unsigned word);
    return '{port: port, row: row, word: word};
  endfunction

  // Build rows 0..n-1 with codes code_of(row), interleaved with probe-port rows.
  function automatic void column_build(ref commit_item_t items[$], input int unsigned words[$]);
    items.delete();
    foreach (words[row]) begin
      items.push_back(item(1'(BUILD_PORT), row, words[row]));
      items.push_back(item(1'(ENGINE), row, $urandom_range(CODES - 1)));
    end
  endfunction

  // TESTS
  initial begin
    commit_item_t items[$];
    int unsigned  words[$];
    int unsigned  probe[$];
    int           cycles;
    int           job;

    repeat (3) @(posedge clock);
    reset_n <= 1'b1;

    // Reset clear of both maps
    @(posedge clock);
    check(map_clear_busy == 2'b11, "both maps busy after reset");
    cycles = 0;
    while (map_clear_busy != 2'b00 && cycles < 20000) begin
      @(posedge clock);
      cycles++;
    end
    check(cycles >= CLEAR_CYCLES - 2 && cycles <= CLEAR_CYCLES + 2,
          $sformatf("reset clear took %0d cycles", cycles));

    // Repeats, back-to-back codes and build row 0 repeated later
    job = 0;
    words = '{7, 7, 7, 3, 7, 3, 9, 9, 5, 7};
    for (int row = 10; row < 200; row++) words.push_back($urandom_range(40));
    words.push_back(7);
    build(0, '{item(1'(BUILD_PORT), 0, 42), item(1'(BUILD_PORT), 1, 42), item(1'(BUILD_PORT), 2, 8191),
               item(1'(BUILD_PORT), 3, 8191), item(1'(BUILD_PORT), 4, 42)}, 1'b0);
    items.delete();
    foreach (words[row]) items.push_back(item(1'(BUILD_PORT), row + 5, words[row]));
    build(0, items, 1'b0);
    probe.delete();
    for (int code = 0; code <= 40; code++) probe.push_back(code);
    probe.push_back(42);
    probe.push_back(8191);
    run_join("repeats", job, 0, probe, 0);
    check(map_model[0][42] == 0 && map_model[0][7] == 5, "reference keeps build row 0 and the first repeat");
    forget(0);

    // Every probe row matches, with stalls on both sides
    job = 1;
    words.delete();
    for (int row = 0; row < 300; row++) words.push_back(row);
    column_build(items, words);
    build(1, items, 1'b1);
    probe.delete();
    for (int row = 0; row < 300; row++) probe.push_back(299 - row);
    run_join("all match", job, 1, probe, 0);
    forget(1);

    // No probe row matches
    job = 2;
    words.delete();
    for (int row = 0; row < 100; row++) words.push_back(row);
    column_build(items, words);
    build(0, items, 1'b0);
    probe.delete();
    for (int row = 0; row < 150; row++) probe.push_back(1000 + row);
    run_join("none match", job, 0, probe, 0);
    forget(0);

    // Exact pair counts around the frame size, and an empty probe column
    job = 3;
    begin
      int counts[6] = '{0, 1, 70, 71, 140, 141};
      foreach (counts[c]) begin
        int map;
        map = job % 2;
        words.delete();
        for (int row = 0; row < 150; row++) words.push_back(row);
        column_build(items, words);
        build(map, items, 1'b0);
        probe.delete();
        for (int row = 0; row < counts[c]; row++) begin
          probe.push_back(row % 150);
          probe.push_back(5000);
        end
        probe.push_back(CODE_ABSENT);
        run_join($sformatf("%0d pairs", counts[c]), job, map, probe, 0);
        forget(map);
        job++;
      end
      build(job % 2, '{item(1'(BUILD_PORT), 0, 1)}, 1'b0);
      probe.delete();
      run_join("empty probe column", job, job % 2, probe, 0);
      forget(job % 2);
      job++;
    end

    // Error and absent rows on both sides
    begin
      int map;
      map = job % 2;
      words = '{CODE_HEAP_FULL, 11, CODE_TOO_LONG, CODE_ECC, 12, CODE_ABSENT, 13, 32'h0000_2000,
                32'hffff_ffff};
      column_build(items, words);
      build(map, items, 1'b0);
      probe = '{CODE_HEAP_FULL, CODE_TOO_LONG, CODE_ECC, CODE_ABSENT, 11, 12, 13, 32'h0000_2000,
                32'hffff_ffff, 32'h0000_1fff, 14, 0, 1, 2, 3, 4};
      run_join("error and absent rows", job, map, probe, 0);
      forget(map);
      job++;
    end

    // Map parity: build the next job into one map while the other joins
    begin
      int map;
      int unsigned next_words[$];
      commit_item_t next_items[$];
      map = job % 2;
      words.delete();
      for (int row = 0; row < 500; row++) words.push_back(row % 211);
      column_build(items, words);
      build(map, items, 1'b0);
      probe.delete();
      for (int row = 0; row < 600; row++) probe.push_back(row % 300);
      next_words.delete();
      for (int row = 0; row < 400; row++) next_words.push_back((row * 7) % 1000);
      column_build(next_items, next_words);
      fork
        run_join("parity, join", job, map, probe, 0);
        build(1 - map, next_items, 1'b1);
      join
      forget(map);
      job++;
      probe.delete();
      for (int row = 0; row < 1200; row++) probe.push_back(row);
      run_join("parity, next job", job, 1 - map, probe, 0);
      forget(1 - map);
      job++;

      // The cleared map holds no old entry
      build(map, '{item(1'(BUILD_PORT), 0, 4000)}, 1'b0);
      probe.delete();
      for (int row = 0; row < 300; row++) probe.push_back(row);
      probe.push_back(4000);
      run_join("cleared map", job, map, probe, 0);
      forget(map);
      job++;
    end

    // Fault injection: a double error hides the entry, a single error is corrected
    begin
      int map;
      map = job % 2;
      inject_address = 13'd77;
      inject_mask    = 27'h000_0003;
      inject_armed   = 1'b1;
      words = '{76, 77, 78, 77};
      column_build(items, words);
      build(map, items, 1'b0);
      map_bad[map][77] = 1'b1;
      check(!inject_armed, "double fault applied");
      probe = '{76, 77, 78, 77};
      run_join("double fault", job, map, probe, 2);
      check(uncorrectable_count == 3, $sformatf("%0d map ECC pulses in all, build repeat included",
                                                uncorrectable_count));
      forget(map);
      job++;

      map = job % 2;
      corrected_count = 0;
      inject_address = 13'd300;
      inject_mask    = 27'h400_0000;
      inject_armed   = 1'b1;
      words = '{300, 301};
      column_build(items, words);
      build(map, items, 1'b0);
      probe = '{300, 301, 300};
      run_join("single fault", job, map, probe, 0);
      check(corrected_count == 2, $sformatf("%0d corrected pulses", corrected_count));
      forget(map);
      job++;

      // The next job builds over a one-bit fault in its map while this job's
      // probe rows read a one-bit fault in the other map, so corrections of
      // both pipelines meet in one cycle. Every repeat of the build code is
      // three rows after the last, out of reach of the build shadow.
      map = job % 2;
      inject_address = 13'd900;
      inject_mask    = 27'h000_0010;
      inject_armed   = 1'b1;
      build(map, '{item(1'(BUILD_PORT), 0, 900), item(1'(BUILD_PORT), 1, 901)}, 1'b0);
      check(!inject_armed, "probe map fault applied");
      probe.delete();
      for (int row = 0; row < 3000; row++) probe.push_back(900);
      words.delete();
      for (int row = 0; row < 600; row++) words.push_back(row % 3 == 0 ? 1200 : 1300 + row);
      column_build(items, words);
      stall_percent      = 0;
      corrected_count    = 0;
      corrected_together = 0;
      inject_address = 13'd1200;
      inject_mask    = 27'h000_0100;
      inject_armed   = 1'b1;
      wait_clear(1 - map);
      fork
        run_join("probe and build faults", job, map, probe, 0);
        begin
          repeat (200) @(posedge clock);
          build(1 - map, items, 1'b0);
        end
      join
      stall_percent = 30;
      $display("probe and build faults: %0d corrected pulses, %0d cycles with both", corrected_count,
               corrected_together);
      check(!inject_armed, "build map fault applied");
      check(corrected_together > 0, "no cycle with a build and a probe correction");
      check(corrected_count == 3000 + 199,
            $sformatf("%0d corrected pulses over 3,000 probe reads and 199 build reads of one-bit faults, %0d cycles with both",
                      corrected_count, corrected_together));
      forget(map);
      job++;
      probe = '{1200, 1201, 1300};
      run_join("after probe and build faults", job, 1 - map, probe, 0);
      forget(1 - map);
      job++;
    end

    // Slow transmit side with long frames
    begin
      int map;
      map = job % 2;
      drain_delay_max = 400;
      words.delete();
      for (int row = 0; row < 1000; row++) words.push_back(row);
      column_build(items, words);
      build(map, items, 1'b0);
      probe.delete();
      for (int row = 0; row < 1000; row++) probe.push_back(row);
      run_join("slow transmit", job, map, probe, 0);
      forget(map);
      job++;
      drain_delay_max = 40;
    end

    // Refuse windows of 1 to 20 cycles, as a tx or core reset sets them, land
    // anywhere in a frame
    begin
      int map;
      bit running;
      map = job % 2;
      words.delete();
      for (int row = 0; row < 600; row++) words.push_back(row);
      column_build(items, words);
      build(map, items, 1'b0);
      probe.delete();
      for (int row = 0; row < 600; row++) probe.push_back(row);
      running = 1'b1;
      fork
        begin
          run_join("refuse in mid-frame", job, map, probe, 0);
          running = 1'b0;
        end
        while (running) begin
          repeat ($urandom_range(60, 5)) @(posedge clock);
          tx_refuse <= 1'b1;
          repeat ($urandom_range(20, 1)) @(posedge clock);
          tx_refuse <= 1'b0;
        end
      join
      forget(map);
      job++;
    end

    // Abort in mid-frame and in the cycle of a commit, then a clean join on the same map
    begin
      int map;
      map = job % 2;
      abort_join("abort in mid-frame", job, map, 1'b0);
      job++;
      abort_join("abort on a commit", job, 1 - map, 1'b1);
      job++;
      build(map, '{item(1'(BUILD_PORT), 0, 5)}, 1'b0);
      probe = '{5, 6};
      run_join("after abort", job, map, probe, 0);
      forget(map);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
