// Soft reset sequences, stopped clocks and the clock watchdogs of the reset sequencer.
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
  localparam logic [SIDES-1:0] CORE_SIDES = 14'h300f;

  // CLOCKS
  logic clock_ctrl = 1'b0;
  logic clock_core_free = 1'b0;
  logic clock_core;
  logic clock_sdram = 1'b0;
  logic clock_tx = 1'b0;
  logic clock_host = 1'b0;
  logic [1:0] clock_rx = 2'b00;
  logic [1:0] rx_running = 2'b11;
  logic host_running = 1'b1;
  logic core_enable = 1'b1;
  logic core_gate_open;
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
  always #(1000.0ns / 120.0) if (host_running) clock_host = ~clock_host;
  always #4.0004ns if (rx_running[0]) clock_rx[0] = ~clock_rx[0];
  always #3.9996ns if (rx_running[1]) clock_rx[1] = ~clock_rx[1];

  always @(negedge clock_core_free) core_gate <= core_gate_open;
  assign clock_core = clock_core_free & core_gate;

  // DESIGN
  logic        global_reset_n = 1'b1;
  logic [5:0]  soft_reset_start = '0;
  logic [5:0]  soft_reset_busy;
  logic [1:0]  rx_clock_present;
  logic        host_clock_lost, host_hold;
  logic        reset_n_ctrl, reset_n_core, reset_n_sdram, reset_n_host;
  logic [1:0]  reset_n_tx;
  logic [1:0]  reset_n_tx_flow;
  logic [1:0]  reset_n_rx;
  logic [SIDES-1:0] side_refuse, side_clear;
  logic [SIDES-1:0] side_idle;
  logic [SIDES-1:0] side_idle_stub = '1;

  // The register bus (side 10) comes to rest a few cycles after host_hold
  // rises, because the host bridge then drops its response handshake.
  logic [3:0] hold_delay = '0;
  always @(posedge clock_ctrl) hold_delay <= {hold_delay[2:0], host_hold};
  assign side_idle = side_idle_stub | (SIDES'(hold_delay[3]) << 10);
  logic [1:0]  rx_clock_lost_core;
  logic        sdram_reset_core;

  reset_sequencer dut (
    .clock_ctrl, .clock_core, .clock_sdram, .clock_tx, .clock_host, .clock_rx,
    .global_reset_n, .core_enable, .core_gate_open, .soft_reset_start, .soft_reset_busy,
    .rx_clock_present, .host_clock_lost, .host_hold,
    .reset_n_ctrl, .reset_n_core, .reset_n_sdram, .reset_n_tx, .reset_n_tx_flow, .reset_n_host,
    .reset_n_rx,
    .side_refuse, .side_clear, .side_idle, .rx_clock_lost_core, .sdram_reset_core
  );

  logic [5:0] domain_reset_n;
  assign domain_reset_n = {reset_n_host, reset_n_tx[0], reset_n_rx, reset_n_sdram, reset_n_core};

  // TX COPIES
  // The per-port tx resets must assert and release on the same edges.
  int tx_copies_apart = 0;

  always @(posedge clock_tx) if (reset_n_tx[0] != reset_n_tx[1]) tx_copies_apart++;

  // The flow control copies follow only the global reset.
  int tx_flow_resets = 0;

  always @(negedge reset_n_tx_flow[0] or negedge reset_n_tx_flow[1]) tx_flow_resets++;

  // TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endfunction

  // CORE GATE MONITOR
  // Counts the core edges that see each core side's clear, and whether the
  // gate opened, for sequences run with the core clock stopped.
  int core_edges = 0;
  int core_clear_edges [SIDES];
  bit gate_opened = 1'b0;

  always @(posedge clock_core) begin
    core_edges++;
    for (int side = 0; side < SIDES; side++)
      if (CORE_SIDES[side] && side_clear[side]) core_clear_edges[side]++;
  end

  always @(posedge core_gate_open) gate_opened = 1'b1;

  task automatic watch_core_gate();
    foreach (core_clear_edges[side]) core_clear_edges[side] = 0;
    gate_opened = 1'b0;
  endtask

  // The gate opened for the sequence, every core side in core_clears took its
  // clear on a core edge, and the gate is closed again.
  task automatic check_core_gate(input logic [SIDES-1:0] core_clears, input string name);
    int  edges;
    bit  taken = 1'b1;
    for (int side = 0; side < SIDES; side++)
      if (core_clears[side] && core_clear_edges[side] == 0) taken = 1'b0;
    check(gate_opened, {name, ": core gate opened for the sequence"});
    check(taken, {name, ": core clears taken on the running core clock"});
    // The gate enable is a flop behind the request, so it closes a ctrl cycle
    // after the sequence ends.
    repeat (2) @(posedge clock_ctrl);
    edges = core_edges;
    repeat (8) @(posedge clock_ctrl);
    check(!core_gate_open && core_edges == edges, {name, ": core gate closed again after the sequence"});
  endtask

  // SEQUENCE MONITOR
  // Records, for the domain under test, what every side saw and when.
  int          watched = -1;
  logic [SIDES-1:0] refused_at_reset;
  logic [SIDES-1:0] clear_seen;
  logic [SIDES-1:0] clear_while_running;
  logic [SIDES-1:0] refused_outside;
  logic [SIDES-1:0] refused_at_start;             // held by a lost clock before the sequence
  logic [5:0]  other_resets;
  logic [5:0]  low_at_start;                     // held by a lost clock before the sequence
  realtime     reset_fall;
  realtime     reset_rise;
  int          transfers_while_clear;
  int          sdram_events = 0;
  int          sdram_events_before;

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
      refused_outside |= side_refuse & ~SIDES_OF_DOMAIN[watched] & ~refused_at_start;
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
    refused_at_start = side_refuse;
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

  // HOST CLOCK
  int host_flushes = 0;
  int host_resets  = 0;
  always @(posedge side_clear[10]) host_flushes++;
  always @(negedge reset_n_host) host_resets++;

  task automatic stop_host_clock(output realtime stopped_at);
    @(posedge clock_host);
    host_running = 1'b0;
    stopped_at   = $realtime;
  endtask

  task automatic wait_host_present(output realtime release_delay);
    realtime returned;
    host_running = 1'b1;
    returned     = $realtime;
    wait (reset_n_host && !host_hold);
    release_delay = $realtime - returned;
  endtask

  task automatic host_clock_tests();
    realtime stopped_at;
    realtime seen_at;
    realtime back_at;
    realtime start;
    int      flushes_before;

    // Host reset held by a bridge in the middle of a command, then usb_clkout stops.
    side_idle_stub[9]  = 1'b0;
    side_idle_stub[10] = 1'b0;
    flushes_before = host_flushes;
    @(posedge clock_ctrl);
    soft_reset_start <= 6'h20;
    @(posedge clock_ctrl);
    soft_reset_start <= '0;
    repeat (60) @(posedge clock_ctrl);
    check(soft_reset_busy[5] && reset_n_host, "host reset waits for a command in flight");
    stop_host_clock(stopped_at);
    wait (host_hold);
    seen_at = $realtime;
    $display("NOTE host clock loss seen after %0.2f us", (seen_at - stopped_at) / 1us);
    check(seen_at - stopped_at >= 2.4us && seen_at - stopped_at <= 2.8us,
          "host watchdog fires 2.4 to 2.8 us after the last edge");
    check(host_clock_lost, "host clock lost reported");
    #1ns;
    check(!reset_n_host, "host domain reset asserted at the loss");
    start = $realtime;
    while (soft_reset_busy[5] && $realtime - start < 10us) @(posedge clock_ctrl);
    check(!soft_reset_busy[5], "host reset ends with usb_clkout stopped and the bridge busy");
    check(host_flushes == flushes_before + 1, "one flush of the ctrl side, no second host sequence");
    repeat (8) @(posedge clock_ctrl);
    check(side_refuse[10] == 1'b0 && !reset_n_host && host_hold, "ctrl side released, host domain held");

    // Later sequences no longer wait behind the host.
    run_reset(0, 14'h3fff, "core reset with usb_clkout stopped");
    side_idle_stub[9]  = 1'b1;
    side_idle_stub[10] = 1'b1;

    wait_host_present(back_at);
    $display("NOTE host domain released %0.2f us after usb_clkout returned", back_at / 1us);
    check(back_at >= 2.0us && back_at <= 2.5us, "host domain released 2.0 to 2.5 us after usb_clkout returns");
    repeat (8) @(posedge clock_ctrl);
    check(!host_clock_lost && side_refuse == '0 && soft_reset_busy == '0, "host back after usb_clkout returns");

    // A loss with no host reset running starts the sequence by itself.
    flushes_before = host_flushes;
    stop_host_clock(stopped_at);
    wait (soft_reset_busy[5]);
    check(host_hold, "loss starts the host reset sequence");
    start = $realtime;
    while (soft_reset_busy[5] && $realtime - start < 10us) @(posedge clock_ctrl);
    check(!soft_reset_busy[5] && host_flushes == flushes_before + 1, "watchdog host sequence ends with one flush");
    wait_host_present(back_at);
    repeat (8) @(posedge clock_ctrl);
    check(side_refuse == '0 && soft_reset_busy == '0, "host back after the second loss");

    // The clock returns before the host sequence has flushed: the host
    // domain stays in reset until the flush.
    side_idle_stub[6] = 1'b0;
    @(posedge clock_ctrl);
    soft_reset_start <= 6'h10;
    @(posedge clock_ctrl);
    soft_reset_start <= '0;
    repeat (10) @(posedge clock_ctrl);
    stop_host_clock(stopped_at);
    wait (host_hold);
    repeat (10) @(posedge clock_ctrl);
    host_running = 1'b1;
    #6us;
    check(soft_reset_busy[5] && !reset_n_host && host_hold, "host held in reset while its flush waits behind a tx reset");
    flushes_before = host_flushes;
    side_idle_stub[6] = 1'b1;
    wait (reset_n_host);
    check(host_flushes == flushes_before + 1, "host released only after its sequence has flushed");
    repeat (8) @(posedge clock_ctrl);
    check(side_refuse == '0 && soft_reset_busy == '0, "tx and host sequences both end");

    // A short gap is not a loss.
    host_resets = 0;
    @(posedge clock_host);
    host_running = 1'b0;
    #1.5us;
    host_running = 1'b1;
    repeat (100) @(posedge clock_ctrl);
    check(host_resets == 0 && !host_clock_lost && soft_reset_busy == '0, "a 1.5 us gap in usb_clkout is not a loss");

    // Startup without usb_clkout: the other domains do not wait for it.
    host_running   = 1'b0;
    global_reset_n = 1'b0;
    #200ns;
    global_reset_n = 1'b1;
    repeat (200) @(posedge clock_ctrl);
    check(side_refuse == 14'h0200 && side_clear == '0 && soft_reset_busy == '0 && !reset_n_host,
          "startup flush ends without usb_clkout, host held");
    check(!host_clock_lost, "no loss reported at startup");
    wait_host_present(back_at);
    repeat (8) @(posedge clock_ctrl);
    check(side_refuse == '0 && !host_clock_lost, "host starts once usb_clkout runs");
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
    side_idle_stub[6] = 1'b0;
    fork
      run_reset(4, '1, "tx reset while a frame is sent");
      begin
        repeat (30) @(posedge clock_ctrl);
        check(domain_reset_n[4] && soft_reset_busy[4], "tx reset waits for the frame");
        side_idle_stub[6] = 1'b1;
      end
    join

    // STOPPED CORE CLOCK
    // A sequence that clears a core side runs the core clock for itself. A tx
    // reset clears none and counts the stopped core as acknowledged.
    core_enable = 1'b0;
    repeat (4) @(posedge clock_ctrl);
    check(!core_gate_open, "core gate closed by the stop");
    watch_core_gate();
    run_reset(0, '1, "core reset with the core clock stopped");
    check_core_gate(14'h000f, "core reset with the core clock stopped");
    check(reset_n_core, "core out of reset although the host stop holds");
    watch_core_gate();
    sdram_events_before = sdram_events;
    run_reset(1, '1, "sdram reset with the core clock stopped");
    check_core_gate(14'h0004, "sdram reset with the core clock stopped");
    check(sdram_events == sdram_events_before + 1, "sdram reset reaches the core while its clock is stopped");
    watch_core_gate();
    run_reset(4, 14'h3fff & ~CORE_SIDES, "tx reset with the core clock stopped");
    check(!gate_opened, "tx reset leaves the core gate closed");
    core_enable = 1'b1;
    repeat (6) @(posedge clock_ctrl);
    check(reset_n_core && side_refuse == '0 && core_gate_open, "core clock back after the stop");
    check(tx_flow_resets == 0 && reset_n_tx_flow == 2'b11, "tx resets leave the flow control copies alone");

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

    // RETURNING RX CLOCK WITH THE CORE CLOCK STOPPED
    rx_running[1] = 1'b0;
    wait (!rx_clock_present[1]);
    repeat (30) @(posedge clock_ctrl);
    core_enable = 1'b0;
    repeat (4) @(posedge clock_ctrl);
    watch_core_gate();
    run_reset(0, 14'h3fff & ~14'h0020, "core reset with the core and rx1 clocks stopped");
    check_core_gate(14'h000f, "core reset with the core and rx1 clocks stopped");
    watch_core_gate();
    rx_clears[1]  = 0;
    rx_running[1] = 1'b1;
    wait (rx_clock_present[1]);
    wait (soft_reset_busy[3]);
    detect_time = $realtime;
    while (soft_reset_busy[3] && $realtime - detect_time < 20us) @(posedge clock_ctrl);
    check(!soft_reset_busy[3] && rx_clears[1] == 1, "returning clock flushes rx1 with the core clock stopped");
    check_core_gate(14'h0002, "rx1 flush with the core clock stopped");
    check(side_refuse == '0, "rx1 flush releases both sides with the core clock stopped");
    core_enable = 1'b1;
    repeat (6) @(posedge clock_ctrl);

    // SHORT GLITCH IN THE CLOCK
    rx_running[0] = 1'b0;
    #1us;
    rx_running[0] = 1'b1;
    repeat (100) @(posedge clock_ctrl);
    check(rx_clock_present[0] && reset_n_rx[0], "a 1 us gap is not a loss");

    host_clock_tests();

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
