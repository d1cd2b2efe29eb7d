// Job control and core registers driven by register accesses and stub pulses.
module tb_job_control;
  import tureen_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  always #10ns clock = ~clock;

  // DESIGN
  logic        request_valid = 1'b0;
  logic        request_ready;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        response_valid;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  logic        start_valid, start_ignored, job_abandoned;
  logic [15:0] start_job;
  logic        start_collation;
  logic [31:0] job_status;
  logic        job_begin, job_active, job_parity, job_collation;
  logic [15:0] job_number;
  logic [1:0]  end_valid = '0;
  logic [1:0][ROW_BITS:0] end_rows = '0;
  logic        job_encoded = 1'b0;
  logic        dma_write_idle = 1'b1;
  logic        sdram_reset = 1'b0;
  logic [1:0]  join_start;
  logic [15:0] join_job;
  logic        join_map;
  logic [1:0][ROW_BITS:0] join_rows;
  logic        join_abort;
  logic [1:0]  join_busy = '0;
  logic [1:0]  join_done = '0;
  logic [1:0][1:0] map_clear_busy = '0;
  logic        core_restart_n = 1'b1;
  logic [1:0]  event_valid = '0;

  logic [1:0]  events [19];
  logic        sealed = 0, dictionary_uncorrectable = 0;
  logic [1:0]  map_uncorrectable = 0;
  logic [1:0][6:0] pairs_sent = '0;
  logic [14:0] corrected = '0;
  logic        error_any;
  logic        dict_inject_armed, dict_inject_heap, inject_applied = 1'b0;
  logic [1:0]  staging_inject_armed, map_inject_armed;
  logic [14:0] inject_address;
  logic [71:0] inject_mask;

  initial for (int i = 0; i < 19; i++) events[i] = 2'b00;

  job_control control (
    .clock, .reset_n, .start_valid, .start_job, .start_collation, .core_restart_n, .event_valid,
    .start_ignored, .job_abandoned,
    .job_status, .job_begin, .job_active, .job_number, .job_collation, .job_parity, .end_valid,
    .end_rows, .job_encoded,
    .dma_write_idle, .sdram_reset, .join_start, .join_job, .join_map, .join_rows, .join_abort,
    .join_busy, .join_done, .map_clear_busy
  );

  core_registers registers (
    .clock, .reset_n, .request_valid, .request_ready, .request_write, .request_address,
    .request_data, .response_valid, .response_ready (1'b1), .response_status, .response_data,
    .start_valid, .start_job, .start_collation, .start_ignored, .job_abandoned, .job_status,
    .drop_fcs (events[0]), .drop_length (events[1]), .drop_overflow (events[2]),
    .pause_sent (events[3]), .drop_header (events[4]), .drop_backwards (events[5]),
    .row_gap (events[6]), .drop_row_limit (events[7]), .malformed (events[8]),
    .drop_late (events[9]), .cut_superseded (events[10]), .cut_clock_lost (events[11]),
    .cut_link_down (events[12]), .cut_idle (events[13]), .cut_abort (events[14]),
    .too_long (events[15]), .frame_taken (events[16]), .frame_dropped (events[17]),
    .row_committed (events[18]),
    .sealed, .dictionary_uncorrectable, .map_uncorrectable, .pairs_sent, .corrected,
    .codes_allocated (14'd77), .heap_words_used (15'd300), .error_any,
    .dict_inject_armed, .dict_inject_heap, .staging_inject_armed, .map_inject_armed,
    .inject_address, .inject_mask, .inject_applied
  );

  // JOIN ENGINE STUBS
  // Each join runs 30 cycles and its map then clears for 20.
  int          joins_started [2] = '{0, 0};
  logic [15:0] last_join_job [2];
  logic        last_join_map [2];
  logic [ROW_BITS:0] last_join_rows [2];
  int          join_overlap = 0;

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    initial forever begin
      @(posedge clock);
      if (join_start[engine]) begin
        logic map;
        if (join_busy[engine]) join_overlap++;
        joins_started[engine]++;
        last_join_job[engine]  = join_job;
        last_join_map[engine]  = join_map;
        last_join_rows[engine] = join_rows[engine];
        map = join_map;
        join_busy[engine] <= 1'b1;
        map_clear_busy[engine][map] <= 1'b1;
        for (int cycle = 0; cycle < 30 && !join_abort; cycle++) @(posedge clock);
        if (!join_abort) begin
          join_done[engine] <= 1'b1;
          @(posedge clock);
          join_done[engine] <= 1'b0;
        end
        join_busy[engine] <= 1'b0;
        fork
          automatic logic cleared_map = map;
          begin
            repeat (20) @(posedge clock);
            map_clear_busy[engine][cleared_map] <= 1'b0;
          end
        join_none
      end
    end
  end

  // EMPTY JOINS
  // Counts starts of a join with no rows on both engines, and those that are
  // aborted in the next cycle.
  int empty_starts = 0;
  int empty_starts_aborted = 0;

  logic empty_start_seen = 1'b0;
  int   begins_at_empty_start = -1;

  always @(posedge clock) begin
    if (empty_start_seen && join_abort) empty_starts_aborted++;
    if (join_start == 2'b11 && join_rows == '0) begin
      empty_starts++;
      begins_at_empty_start = begins;
    end
    empty_start_seen <= join_start == 2'b11 && join_rows == '0;
  end

  // COLLATION WATCH
  // The collation may change only with a job's begin or a core reset, and the
  // same-cycle test must really put a start on the cycle the pending one leaves.
  logic last_collation = 1'b0;
  int   collation_changes = 0;
  int   starts_on_leave = 0;

  always @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      last_collation <= 1'b0;
    end else begin
      if (job_collation != last_collation && !job_begin) collation_changes++;
      last_collation <= job_collation;
      if (start_valid && control.can_start) starts_on_leave++;
    end

  // TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endfunction

  // ACCESSES
  logic [7:0]  status;
  logic [31:0] value;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clock);
    request_valid   <= 1'b1;
    request_write   <= write;
    request_address <= address;
    request_data    <= data;
    @(posedge clock);
    request_valid <= 1'b0;
    @(posedge clock);
    status = response_status;
    value  = response_data;
  endtask

  task automatic pulse_event(input int index, input logic [1:0] ports);
    @(posedge clock);
    events[index] <= ports;
    @(posedge clock);
    events[index] <= 2'b00;
  endtask

  task automatic end_job(input int rows0, input int rows1);
    @(posedge clock);
    end_valid   <= 2'b01;
    end_rows[0] <= 22'(rows0);
    @(posedge clock);
    end_valid   <= 2'b10;
    end_rows[1] <= 22'(rows1);
    @(posedge clock);
    end_valid   <= 2'b00;
    job_encoded <= 1'b1;
    @(posedge clock);
    job_encoded <= 1'b0;
  endtask

  int begins = 0;
  int begins_on_busy_map = 0;
  always @(posedge clock)
    if (job_begin) begin
      begins++;
      if (map_clear_busy[0][job_parity] || map_clear_busy[1][job_parity]) begins_on_busy_map++;
    end

  // TESTS
  initial begin
    #1ns;
    reset_n = 1'b0;
    repeat (3) @(posedge clock);
    reset_n = 1'b1;
    repeat (2) @(posedge clock);

    access(1'b0, 16'h104, 0);
    check(status == 8'h00 && value == 0, "JOB_STATUS after reset");

    // FIRST JOB
    access(1'b1, 16'h100, 32'h0000_0007);
    repeat (2) @(posedge clock);
    check(begins == 1 && job_active && job_number == 7 && job_parity == 1'b0, "job 7 begins on map 0");
    access(1'b0, 16'h104, 0);
    check(value[15:0] == 7 && value[16] && !value[17], "JOB_STATUS shows job 7 encoding");

    access(1'b1, 16'h100, 32'h0000_0008);
    access(1'b0, 16'h104, 0);
    check(value[17] && value[15:0] == 7 && begins == 1, "job 8 waits while job 7 encodes");
    access(1'b1, 16'h100, 32'h0000_0009);
    access(1'b0, 16'h108, 0);
    check(value[31] && error_any, "third start ignored and flagged");
    access(1'b1, 16'h108, 32'h8000_0000);
    access(1'b0, 16'h108, 0);
    check(value == 0, "ERROR_FLAGS bit 31 cleared by writing one");

    // ENCODE END AND JOIN START
    dma_write_idle = 1'b0;
    end_job(5, 3);
    repeat (10) @(posedge clock);
    check(joins_started[0] == 0 && joins_started[1] == 0 && job_active,
          "join waits for the write DMA");
    dma_write_idle = 1'b1;
    repeat (4) @(posedge clock);
    check(joins_started[0] == 1 && joins_started[1] == 1, "both joins start");
    check(last_join_job[0] == 7 && last_join_map[0] == 1'b0 && last_join_rows[0] == 5 &&
          last_join_rows[1] == 3, "join job, map and probe rows");
    check(job_status[18] && job_status[19] && !job_status[20], "JOB_STATUS joining, no map clearing");
    repeat (2) @(posedge clock);
    check(begins == 2 && job_number == 8 && job_parity == 1'b1, "job 8 begins on map 1 during the join");

    // THIRD JOB WAITS FOR MAP 0
    access(1'b1, 16'h100, 32'h0000_000a);
    end_job(2, 2);
    repeat (6) @(posedge clock);
    check(begins == 2 && job_status[17], "job 10 held while map 0 is joined or cleared");
    check(joins_started[0] == 1, "job 8 join waits for the engine");
    wait (join_done[1]);
    repeat (3) @(posedge clock);
    check(job_status[20], "JOB_STATUS map clearing after the join");
    wait (map_clear_busy == '0 && job_active);
    repeat (2) @(posedge clock);
    check(begins == 3 && job_number == 10 && job_parity == 1'b0, "job 10 begins once map 0 is clear");
    $display("NOTE joins %0d %0d job %0d map %0d", joins_started[0], joins_started[1], last_join_job[0], last_join_map[0]);
    check(joins_started[0] == 2 && last_join_job[0] == 8 && last_join_map[0] == 1'b1,
          "job 8 joins after job 7");
    repeat (60) @(posedge clock);
    access(1'b0, 16'h104, 0);
    check(value[31:24] == 2 && !value[18] && !value[19], "two jobs completed");
    check(join_overlap == 0, "a join never starts on a busy engine");
    check(begins_on_busy_map == 0, "a job never begins on a map being joined or cleared");

    // SDRAM RESET ABANDONS THE JOB
    end_job(1, 1);
    repeat (6) @(posedge clock);
    @(posedge clock);
    sdram_reset <= 1'b1;
    @(posedge clock);
    sdram_reset <= 1'b0;
    repeat (80) @(posedge clock);
    access(1'b0, 16'h104, 0);
    check(value[31:24] == 2, "abandoned job is not counted");
    access(1'b0, 16'h108, 0);
    check(value[31], "abandoned job flagged");

    // SDRAM RESET DURING AN ENCODE
    access(1'b1, 16'h108, 32'h8000_0000);
    access(1'b1, 16'h100, 32'h0000_000b);
    wait (map_clear_busy == '0 && job_active);
    repeat (2) @(posedge clock);
    check(job_number == 11 && job_parity == 1'b1, "job 11 begins on map 1");
    access(1'b1, 16'h100, 32'h0000_000c);
    @(posedge clock);
    sdram_reset <= 1'b1;
    @(posedge clock);
    sdram_reset <= 1'b0;
    repeat (10) @(posedge clock);
    check(job_active && empty_starts == 0, "abandoned job keeps encoding");
    begin
      int started [2];
      started = joins_started;
      end_job(4, 4);
      for (int cycle = 0; cycle < 100 && empty_starts_aborted == 0; cycle++) @(posedge clock);
      check(joins_started[0] == started[0] + 1 && joins_started[1] == started[1] + 1 &&
            last_join_map[0] == 1'b1 && last_join_map[1] == 1'b1 && empty_starts == 1 &&
            empty_starts_aborted == 1, "abandoned job's maps cleared by an empty join aborted at once");
      check(begins_at_empty_start == 4, "next job held until the abandoned maps are dropped");
      wait (begins == 5);
      check(job_number == 12 && job_parity == 1'b0, "job 12 begins on map 0");
      end_job(2, 2);
      repeat (60) @(posedge clock);
      check(joins_started[0] == started[0] + 2 && last_join_job[0] == 12 && last_join_rows[0] == 2,
            "job 12 joins as usual");
      access(1'b0, 16'h104, 0);
      check(value[31:24] == 3, "only job 12 counts as completed");
    end

    // ERROR FLAGS
    access(1'b1, 16'h108, 32'hffff_ffff);
    for (int i = 0; i < 16; i++) if (i != 3 && i != 16 && i != 17) pulse_event(i, 2'b01);
    access(1'b0, 16'h108, 0);
    check(value == 32'h5155_5555 || value == 32'h5155_5555, "port 0 flags in their bits");
    $display("NOTE flags 0x%08x", value);
    access(1'b1, 16'h108, 32'hffff_ffff);
    fork
      access(1'b1, 16'h108, 32'h0000_0002);
      pulse_event(0, 2'b10);
    join
    access(1'b0, 16'h108, 0);
    check(value == 32'h0000_0002, "flag raised during its clear stays set");
    access(1'b1, 16'h108, 32'hffff_ffff);

    // COUNTERS
    @(posedge clock);
    events[0]  <= 2'b10;
    events[1]  <= 2'b10;
    events[17] <= 2'b10;
    events[18] <= 2'b11;
    pairs_sent <= {7'd3, 7'd70};
    corrected  <= 15'h7fff;
    @(posedge clock);
    events[0]  <= 2'b00;
    events[1]  <= 2'b00;
    events[17] <= 2'b00;
    events[18] <= 2'b00;
    pairs_sent <= '0;
    corrected  <= '0;
    access(1'b0, 16'h134, 0);
    check(value == 4, "three drops in one cycle counted after an earlier one");
    access(1'b0, 16'h110, 0);
    check(value == 1, "rows committed port 0");
    access(1'b0, 16'h120, 0);
    check(value == 70, "pairs engine 0");
    access(1'b0, 16'h124, 0);
    check(value == 3, "pairs engine 1");
    access(1'b0, 16'h10c, 0);
    check(value == 15, "corrected errors from every source");
    access(1'b0, 16'h118, 0);
    check(value == 77, "CODES_ALLOCATED");
    access(1'b0, 16'h11c, 0);
    check(value == 300, "HEAP_WORDS_USED");
    registers.corrected_errors = 32'hffff_fffe;
    @(posedge clock);
    corrected <= 15'h0007;
    @(posedge clock);
    corrected <= '0;
    access(1'b0, 16'h10c, 0);
    check(value == 32'hffff_ffff, "corrected errors saturate");

    // FAULT INJECTION
    access(1'b1, 16'h144, 32'h0000_0003);
    access(1'b1, 16'h14c, 32'h0000_0080);
    access(1'b1, 16'h140, 32'h8000_0002 | (32'd1234 << 16));
    check(dict_inject_armed && dict_inject_heap && inject_address == 1234 &&
          inject_mask == {8'h80, 32'h0, 32'h3} && staging_inject_armed == 0 && map_inject_armed == 0,
          "heap fault armed");
    @(posedge clock);
    inject_applied <= 1'b1;
    @(posedge clock);
    inject_applied <= 1'b0;
    access(1'b0, 16'h140, 0);
    check(!value[31] && !dict_inject_armed, "armed bit cleared when applied");
    access(1'b1, 16'h140, 32'h8000_0006);
    check(map_inject_armed == 2'b10 && !dict_inject_armed, "map of engine 1 armed");
    access(1'b1, 16'h140, 32'h8000_0003);
    check(staging_inject_armed == 2'b01, "staging ring 0 armed");

    access(1'b0, 16'h150, 0);
    check(status == 8'h02 && value == 0, "no register at 0x150");

    // COLLATION
    // Bit 16 of JOB_START waits with the pending start and is latched at the
    // job's begin. An ignored start drops its bit, a core reset clears both.
    repeat (60) @(posedge clock);
    reset_n = 1'b0;
    repeat (2) @(posedge clock);
    reset_n = 1'b1;
    repeat (2) @(posedge clock);
    check(!job_collation && !job_active && !job_status[17], "binary and no start after a core reset");

    access(1'b1, 16'h100, 32'h0001_0014);
    repeat (2) @(posedge clock);
    check(job_active && job_number == 20 && job_collation, "job 20 begins case-insensitive");
    access(1'b1, 16'h100, 32'h0000_0015);
    access(1'b1, 16'h108, 32'h8000_0000);
    access(1'b1, 16'h100, 32'h0001_0016);
    access(1'b0, 16'h108, 0);
    check(value[31] && job_status[17] && job_number == 20 && job_collation,
          "nocase start ignored behind a binary one, job 20 keeps its collation");
    end_job(2, 2);
    wait (begins == 7);
    repeat (2) @(posedge clock);
    check(job_number == 21 && !job_collation, "job 21 begins binary, the ignored nocase bit dropped");

    access(1'b1, 16'h100, 32'h0001_0017);
    access(1'b1, 16'h108, 32'h8000_0000);
    access(1'b1, 16'h100, 32'h0000_0018);
    access(1'b0, 16'h108, 0);
    check(value[31] && job_status[17] && !job_collation, "binary start ignored behind a nocase one");
    end_job(1, 1);
    wait (begins == 8);
    repeat (2) @(posedge clock);
    check(job_number == 23 && job_collation, "job 23 begins case-insensitive, the ignored binary bit dropped");
    repeat (60) @(posedge clock);

    access(1'b1, 16'h100, 32'h0001_0018);
    check(job_status[17], "nocase job 24 pending behind job 23");
    reset_n = 1'b0;
    repeat (2) @(posedge clock);
    reset_n = 1'b1;
    repeat (2) @(posedge clock);
    check(!job_collation && !job_status[17] && begins == 8, "core reset drops the pending nocase start");
    access(1'b1, 16'h100, 32'h0000_0019);
    repeat (2) @(posedge clock);
    check(begins == 9 && job_number == 25 && !job_collation, "job 25 after the reset begins binary");

    // A start written in the cycle in which the pending one begins is queued.
    // Map 1 is held busy here and let go on the edge that takes the write.
    end_job(1, 1);
    repeat (60) @(posedge clock);
    map_clear_busy[0][1] = 1'b1;
    access(1'b1, 16'h100, 32'h0001_001a);
    repeat (4) @(posedge clock);
    check(job_status[17] && begins == 9, "nocase job 26 held by a busy map");
    access(1'b1, 16'h108, 32'h8000_0000);
    starts_on_leave = 0;
    fork
      access(1'b1, 16'h100, 32'h0000_001b);
      begin
        @(posedge clock iff (request_valid && request_write && request_address == 16'h100));
        map_clear_busy[0][1] <= 1'b0;
      end
    join
    repeat (2) @(posedge clock);
    access(1'b0, 16'h108, 0);
    check(starts_on_leave == 1 && !value[31] && job_status[17] && job_number == 26 && job_collation,
          "start on the leaving cycle queued, job 26 begins with its own nocase bit");
    end_job(1, 1);
    wait (begins == 11);
    repeat (2) @(posedge clock);
    check(job_number == 27 && !job_collation, "job 27 begins with its own binary bit");
    check(collation_changes == 0, "collation changes only at a job's begin or a core reset");

    // A start waits for the restart hold to end and then for the cut-off
    // events of both ports to be taken.
    end_job(1, 1);
    repeat (60) @(posedge clock);
    core_restart_n <= 1'b0;
    event_valid    <= 2'b10;
    access(1'b1, 16'h100, 32'h0000_001c);
    repeat (20) @(posedge clock);
    check(begins == 11 && job_status[17], "job 28 held through the restart hold");
    core_restart_n <= 1'b1;
    repeat (20) @(posedge clock);
    check(begins == 11 && job_status[17], "job 28 held while port 1 has a cut-off event waiting");
    event_valid <= 2'b01;
    repeat (20) @(posedge clock);
    check(begins == 11 && job_status[17], "job 28 held while port 0 has a cut-off event waiting");
    event_valid <= 2'b00;
    repeat (3) @(posedge clock);
    check(begins == 12 && job_number == 28, "job 28 begins once both event FIFOs are empty");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
