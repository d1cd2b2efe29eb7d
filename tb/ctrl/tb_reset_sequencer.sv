// Soft reset sequences, stopped clocks and the RX clock watchdogs of the reset sequencer.
module tb_reset_sequencer;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SIDES = 14;
  localparam logic [SIDES-1:0] SIDES_OF_DOMAIN [6] = '{
    14'h39ff, 14'h0104, 14'h0010, 14'h0020, 14'h30c0, 14'h0600
  };
  localparam logic [SIDES-1:0] CLEARS_OF_DOMAIN [6] = '{
    14'h093f, 14'h0104, 14'h0000, 14'h0000, 14'h0000, 14'h0600
  };
  localparam string DOMAIN_NAME [6] = '{"core", "sdram", "rx0", "rx1", "tx", "host"};

  // CLOCKS
  logic clock_ctrl = 1'b0;
  logic clock_core_free = 1'b0;
  logic clock_core;
  logic clock_sdram = 1'b0;
  logic clock_tx = 1'b0;
  logic clock_host = 1'b0;
  logic [1:0] clock_rx = 2'b00;
  logic [1:0] rx_running = 2'b11;
  logic core_enable = 1'b1;
  logic core_gate = 1'b1;

  initial forever begin
    clock_core_free = 1'b1;
    clock_ctrl      = ~clock_ctrl;
    #10ns;
    clock_core_free = 1'b0;
    #10ns;
  end
  always #5ns clock_sdram = ~clock_sdram;
  always #4ns clock_tx = ~clock_tx;
  always #(1000.0ns / 120.0) clock_host = ~clock_host;
  always #4.0004ns if (rx_running[0]) clock_rx[0] = ~clock_rx[0];
  always #3.9996ns if (rx_running[1]) clock_rx[1] = ~clock_rx[1];

  always @(negedge clock_core_free) core_gate <= core_enable;
  assign clock_core = clock_core_free & core_gate;

  // DESIGN
  logic        global_reset_n = 1'b1;
  logic [5:0]  soft_reset_start = '0;
  logic [5:0]  soft_reset_busy;
  logic [1:0]  rx_clock_present;
  logic        reset_n_ctrl, reset_n_core, reset_n_sdram, reset_n_host;
  logic [1:0]  reset_n_tx;
  logic [1:0]  reset_n_rx;
  logic [SIDES-1:0] side_refuse, side_clear;
  logic [SIDES-1:0] side_idle = '1;
  logic [1:0]  rx_clock_lost_core;
  logic        sdram_reset_core;

  reset_sequencer dut (
    .clock_ctrl, .clock_core, .clock_sdram, .clock_tx, .clock_host, .clock_rx,
    .global_reset_n, .core_enable, .soft_reset_start, .soft_reset_busy, .rx_clock_present,
    .reset_n_ctrl, .reset_n_core, .reset_n_sdram, .reset_n_tx, .reset_n_host, .reset_n_rx,
    .side_refuse, .side_clear, .side_idle, .rx_clock_lost_core, .sdram_reset_core
  );

  logic [5:0] domain_reset_n;
  assign domain_reset_n = {reset_n_host, reset_n_tx[0], reset_n_rx, reset_n_sdram, reset_n_core};

  // TX COPIES
  // The per-port tx resets must assert and release on the same edges.
  int tx_copies_apart = 0;

  always @(posedge clock_tx) if (reset_n_tx[0] != reset_n_tx[1]) tx_copies_apart++;

  // TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endfunction

  // SEQUENCE MONITOR
  // Records, for the domain under test, what every side saw and when.
  int          watched = -1;
  logic [SIDES-1:0] refused_at_reset;
  logic [SIDES-1:0] clear_seen;
  logic [SIDES-1:0] clear_while_running;
  logic [SIDES-1:0] refused_outside;
  logic [5:0]  other_resets;
  logic [5:0]  low_at_start;                     // held by a lost clock before the sequence
  realtime     reset_fall;
  realtime     reset_rise;
  int          transfers_while_clear;
  int          sdram_events = 0;

  always @(posedge sdram_reset_core) sdram_events++;

  int rx_resets [2] = '{0, 0};
  int rx_clears [2] = '{0, 0};
  always @(negedge reset_n_rx[0]) rx_resets[0]++;
  always @(negedge reset_n_rx[1]) rx_resets[1]++;
  always @(posedge side_clear[4]) rx_clears[0]++;
  always @(posedge side_clear[5]) rx_clears[1]++;

  always @(negedge domain_reset_n[0] or negedge domain_reset_n[1] or negedge domain_reset_n[2] or
           negedge domain_reset_n[3] or negedge domain_reset_n[4] or negedge domain_reset_n[5])
    if (watched >= 0) begin
      for (int domain = 0; domain < 6; domain++)
        if (!domain_reset_n[domain] && domain != watched && !low_at_start[domain])
          other_resets[domain] = 1'b1;
      if (!domain_reset_n[watched] && reset_fall < 0) begin
        reset_fall       = $realtime;
        refused_at_reset = side_refuse;
      end
    end

  always @(posedge domain_reset_n[0] or posedge domain_reset_n[1] or posedge domain_reset_n[2] or
           posedge domain_reset_n[3] or posedge domain_reset_n[4] or posedge domain_reset_n[5])
    if (watched >= 0 && domain_reset_n[watched]) reset_rise = $realtime;

  always @(side_clear or side_refuse)
    if (watched >= 0) begin
      clear_seen      |= side_clear;
      refused_outside |= side_refuse & ~SIDES_OF_DOMAIN[watched];
      // A clear must never be seen by a side that no longer refuses.
      if ((side_clear & ~side_refuse) != '0) transfers_while_clear++;
    end

  task automatic run_reset(input int domain, input logic [SIDES-1:0] expect_clear,
                           input string name);
    realtime start;
    watched          = domain;
    refused_at_reset = '0;
    clear_seen       = '0;
    refused_outside  = '0;
    other_resets     = '0;
    low_at_start     = ~domain_reset_n;
    reset_fall       = -1.0;
    reset_rise       = -1.0;
    transfers_while_clear = 0;

    @(posedge clock_ctrl);
    soft_reset_start <= 6'(1) << domain;
    @(posedge clock_ctrl);
    soft_reset_start <= '0;
    start = $realtime;
    @(posedge clock_ctrl);
    check(soft_reset_busy[domain], {name, ": busy bit set"});
    while (soft_reset_busy[domain] && $realtime - start < 20us) @(posedge clock_ctrl);
    check(!soft_reset_busy[domain], {name, ": sequence ends"});
    // A domain already held in reset by its watchdog shows no new reset edge.
    if (reset_fall < 0 && !domain_reset_n[domain]) refused_at_reset = side_refuse | SIDES_OF_DOMAIN[domain];
    check((reset_fall >= 0 || !domain_reset_n[domain]) && (refused_at_reset & SIDES_OF_DOMAIN[domain] & expect_clear) ==
          (SIDES_OF_DOMAIN[domain] & expect_clear), {name, ": every side refuses before the reset"});
    if (domain_reset_n[domain] || expect_clear != '1)
      check(reset_rise < 0 || reset_rise - reset_fall >= 16 * 40.0 - 1.0,
            {name, ": reset held for 16 ctrl cycles"});
    check(other_resets == '0, {name, ": no other domain reset"});
    check(refused_outside == '0, {name, ": sides outside the domain keep running"});
    check((clear_seen & expect_clear) == (CLEARS_OF_DOMAIN[domain] & expect_clear),
          {name, ": flush reaches every running side and no other"});
    check(transfers_while_clear == 0, {name, ": clear only while refusing"});
    repeat (8) @(posedge clock_ctrl);
    check((side_refuse & SIDES_OF_DOMAIN[domain] & expect_clear) == '0 && side_clear == '0,
          {name, ": refuse released"});
    watched = -1;
  endtask

  // TESTS
  realtime lost_time;
  realtime detect_time;

  initial begin
    #1ns;
    global_reset_n = 1'b0;
    #200ns;
    rx_resets      = '{0, 0};                     // drop the edge out of the power-up value
    global_reset_n = 1'b1;
    repeat (4) @(posedge clock_ctrl);
    check(side_refuse == '1, "every side refuses after the global reset");
    repeat (200) @(posedge clock_ctrl);
    check(side_refuse == '0 && side_clear == '0 && soft_reset_busy == '0,
          "startup flush releases every side");
    check(rx_clock_present == 2'b11 && reset_n_rx == 2'b11, "rx clocks present");
    check(rx_resets[0] == 0 && rx_resets[1] == 0, "no rx reset once the rx clocks first appear");

    for (int domain = 0; domain < 6; domain++)
      run_reset(domain, '1, {"reset ", DOMAIN_NAME[domain]});
    check(sdram_events == 1, "sdram reset reaches the core once");
    check(tx_copies_apart == 0, "both tx port resets move together");

    // WAITING FOR A BUSY SIDE
    side_idle[6] = 1'b0;
    fork
      run_reset(4, '1, "tx reset while a frame is sent");
      begin
        repeat (30) @(posedge clock_ctrl);
        check(domain_reset_n[4] && soft_reset_busy[4], "tx reset waits for the frame");
        side_idle[6] = 1'b1;
      end
    join

    // STOPPED CORE CLOCK
    core_enable = 1'b0;
    repeat (4) @(posedge clock_ctrl);
    run_reset(0, 14'h3fff & ~14'h300f, "core reset with the core clock stopped");
    check(!reset_n_core, "core held in reset while its clock is stopped");
    core_enable = 1'b1;
    repeat (6) @(posedge clock_ctrl);
    check(reset_n_core && side_refuse == '0, "core leaves reset when its clock returns");

    // WATCHDOG
    rx_running[1] = 1'b0;
    lost_time     = $realtime;
    wait (!rx_clock_present[1]);
    detect_time = $realtime;
    $display("NOTE rx1 clock loss seen after %0.2f us", (detect_time - lost_time) / 1us);
    check(detect_time - lost_time >= 2.5us && detect_time - lost_time <= 2.8us,
          "watchdog fires 2.5 us after the last edge");
    check(rx_clock_present[0], "port 0 clock still present");
    repeat (4) @(posedge clock_core);
    check(rx_clock_lost_core == 2'b10, "clock loss reaches the core");
    check(!reset_n_rx[1], "rx1 held in reset");
    repeat (30) @(posedge clock_ctrl);
    check(soft_reset_busy == '0 && side_refuse[1] == 1'b0, "loss sequence ends with the clock stopped");

    run_reset(3, 14'h3fff & ~14'h0020, "rx1 soft reset with its clock stopped");

    rx_resets[1] = 0;
    rx_clears[1] = 0;
    rx_running[1] = 1'b1;
    wait (rx_clock_present[1]);
    repeat (60) @(posedge clock_ctrl);
    check(rx_clears[1] == 0 && rx_resets[1] == 0, "returning clock leaves the rx1 FIFO pointers alone");
    check(reset_n_rx[1] && side_refuse == '0 && soft_reset_busy == '0 && rx_clock_lost_core == 2'b00,
          "rx1 back after its clock returns");

    // CORE RESET WHILE AN RX CLOCK IS LOST
    rx_running[1] = 1'b0;
    wait (!rx_clock_present[1]);
    repeat (30) @(posedge clock_ctrl);
    run_reset(0, 14'h3fff & ~14'h0020, "core reset with the rx1 clock stopped");
    rx_clears[1] = 0;
    rx_resets[1] = 0;
    rx_running[1] = 1'b1;
    wait (rx_clock_present[1]);
    repeat (60) @(posedge clock_ctrl);
    check(rx_clears[1] == 1 && rx_resets[1] == 0, "returning clock flushes the rx1 side that missed the core clear");
    check(side_refuse == '0 && soft_reset_busy == '0, "rx1 flush ends");

    // SHORT GLITCH IN THE CLOCK
    rx_running[0] = 1'b0;
    #1us;
    rx_running[0] = 1'b1;
    repeat (100) @(posedge clock_ctrl);
    check(rx_clock_present[0] && reset_n_rx[0], "a 1 us gap is not a loss");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #500us;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
