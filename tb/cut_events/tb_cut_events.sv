// Cut-off event unit testbench with both ports' rx sides, the gated core clock and an event reader.
module tb_cut_events;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 2;

  // ---------------------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------------------
  // ctrl and core_free rise together, and rx runs on its own phase.
  logic clock_ctrl = 1'b0;
  logic clock_core_free = 1'b0;
  logic clock_core;
  logic [PORTS-1:0] clock_rx = '0;

  always #20ns clock_ctrl = !clock_ctrl;
  initial begin
    #20ns;
    forever begin
      clock_core_free = 1'b1;
      #10ns clock_core_free = 1'b0;
      #10ns;
    end
  end
  initial begin
    #1.3ns;
    forever #4ns clock_rx[0] = !clock_rx[0];
  end
  initial begin
    #2.9ns;
    forever #4.004ns clock_rx[1] = !clock_rx[1];
  end

  // The gate enable is a ctrl flop, as in the register bus.
  logic gate_request = 1'b1;
  logic core_gate_open = 1'b1;

  always @(posedge clock_ctrl) core_gate_open <= gate_request;

  core_clock_gate gate (.clock_free (clock_core_free), .enable (core_gate_open), .clock_gated (clock_core));

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------
  logic                   ctrl_reset_n = 1'b0;
  logic                   core_reset_n = 1'b0;
  logic                   ctrl_refuse = 1'b0;
  logic                   ctrl_clear = 1'b0;
  logic                   core_refuse = 1'b0;
  logic                   core_clear = 1'b0;
  logic [PORTS-1:0]       abort_write = '0;
  logic [PORTS-1:0]       rx_clock_present = '1;
  logic [PORTS-1:0]       rx_link_up = '1;
  logic [PORTS-1:0][7:0]  descriptor_write_gray = '0;
  logic [PORTS-1:0]       event_valid;
  logic [PORTS-1:0]       event_ready;
  logic [PORTS-1:0][7:0]  event_point;
  logic [PORTS-1:0][1:0]  event_cause;
  logic                   core_restart_n;

  cut_events dut (
    .ctrl_clock (clock_ctrl), .ctrl_reset_n, .ctrl_refuse, .ctrl_clear, .core_gate_open,
    .abort_write, .rx_clock_present, .rx_link_up, .descriptor_write_gray,
    .core_clock (clock_core), .core_reset_n, .core_refuse, .core_clear,
    .event_valid, .event_ready, .event_point, .event_cause, .core_restart_n
  );

  // ---------------------------------------------------------------------------
  // RX SIDES
  // ---------------------------------------------------------------------------
  // A commit reaches the Gray pointer on the next rx edge, as in the RX FIFO.
  int               committed [PORTS] = '{0, 0};
  logic [PORTS-1:0] commit = '0;

  for (genvar port = 0; port < PORTS; port++) begin : g_rx
    always @(posedge clock_rx[port])
      if (commit[port]) begin
        committed[port]             <= committed[port] + 1;
        descriptor_write_gray[port] <= 8'((committed[port] + 1) ^ ((committed[port] + 1) >> 1));
        commit[port]                <= 1'b0;
      end
  end

  task automatic commit_frames(int port, int count);
    repeat (count) begin
      @(negedge clock_rx[port]);
      commit[port] = 1'b1;
      @(negedge clock_rx[port]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // EVENT READER
  // ---------------------------------------------------------------------------
  // The reader takes one event a cycle outside the restart hold, as the parser does.
  int received [PORTS][$];                                 // point * 4 + cause
  bit reader_on = 1'b1;

  assign event_ready = {PORTS{core_restart_n && reader_on}};

  always @(posedge clock_core)
    for (int port = 0; port < PORTS; port++)
      if (event_valid[port] && event_ready[port])
        received[port].push_back(int'(event_point[port]) * 4 + int'(event_cause[port]));

  // ---------------------------------------------------------------------------
  // HOLD MONITOR
  // ---------------------------------------------------------------------------
  // The hold must assert only while the core clock is stopped and release at
  // least two core edges after the restart.
  realtime last_core_edge = 0.0;
  int      edges_in_hold = 0;
  int      hold_errors = 0;
  int      holds = 0;

  always @(posedge clock_core) begin
    last_core_edge = $realtime;
    if (!core_restart_n) edges_in_hold++;
  end

  always @(negedge core_restart_n)
    if (core_reset_n) begin
      holds++;
      edges_in_hold = 0;
      if ($realtime - last_core_edge < 20.0) begin
        hold_errors++;
        $display("ERROR %0t: hold asserted %0.1f ns after a core edge", $realtime,
                 $realtime - last_core_edge);
      end
    end

  always @(posedge core_restart_n)
    if (holds != 0 && edges_in_hold < 2) begin
      hold_errors++;
      $display("ERROR %0t: hold released %0d core edges after the restart", $realtime, edges_in_hold);
    end

  // ---------------------------------------------------------------------------
  // SEQUENCING
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string name);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endfunction

  task automatic ctrl_cycles(int count);
    repeat (count) @(posedge clock_ctrl);
  endtask

  task automatic abort(logic [PORTS-1:0] ports);
    @(posedge clock_ctrl);
    abort_write <= ports;
    @(posedge clock_ctrl);
    abort_write <= '0;
  endtask

  task automatic stop_core();
    @(negedge clock_ctrl);
    gate_request = 1'b0;
    ctrl_cycles(4);
  endtask

  task automatic start_core();
    @(negedge clock_ctrl);
    gate_request = 1'b1;
    ctrl_cycles(10);
  endtask

  function automatic string show(int port);
    string text = "";
    foreach (received[port][i])
      text = {text, $sformatf(" %0d/%0d", received[port][i] / 4, received[port][i] % 4)};
    return text;
  endfunction

  function automatic bit got(int port, int expected [$]);
    if (received[port].size() != expected.size()) return 0;
    foreach (expected[i]) if (received[port][i] != expected[i]) return 0;
    return 1;
  endfunction

  function automatic void forget();
    for (int port = 0; port < PORTS; port++) received[port].delete();
  endfunction

  initial begin
    if ($test$plusargs("overfill")) begin
      // One stop with an event at each of 300 points must trip the bound check.
      ctrl_cycles(3);
      ctrl_reset_n = 1'b1;
      core_reset_n = 1'b1;
      ctrl_cycles(5);
      stop_core();
      repeat (300) begin
        commit_frames(0, 1);
        ctrl_cycles(3);
        abort(2'b01);
      end
      $display("no overfill seen");
      $finish;
    end

    ctrl_cycles(3);
    ctrl_reset_n = 1'b1;
    core_reset_n = 1'b1;
    ctrl_cycles(5);

    // STAMPING
    commit_frames(0, 5);
    commit_frames(1, 2);
    ctrl_cycles(4);
    abort(2'b01);
    ctrl_cycles(10);
    check(got(0, {5 * 4 + 0}) && (received[1].size() == 0), {"abort stamped with the descriptor pointer:", show(0)});
    forget();

    // An abort on both ports in one write gives each its own pointer.
    abort(2'b11);
    ctrl_cycles(10);
    check(got(0, {5 * 4 + 0}) && got(1, {2 * 4 + 0}), {"abort of both ports:", show(0), " |", show(1)});
    forget();

    // The link status falls a few rx cycles before the commit of the frame
    // ahead of it reaches the pointer, at every phase against ctrl.
    begin
      automatic bit ok = 1'b1;
      for (int phase = 0; phase < 10; phase++) begin
        automatic int previous = committed[1];
        ctrl_cycles(1);
        repeat (phase) @(posedge clock_rx[1]);
        @(negedge clock_rx[1]);
        rx_link_up[1] = 1'b0;
        repeat (3) @(negedge clock_rx[1]);
        commit[1] = 1'b1;
        ctrl_cycles(12);
        if (!got(1, {(previous + 1) * 4 + 1})) begin
          ok = 1'b0;
          $display("phase %0d: expected %0d/1, got%s", phase, previous + 1, show(1));
        end
        forget();
        rx_link_up[1] = 1'b1;
        ctrl_cycles(6);
      end
      check(ok && (received[0].size() == 0), "link drop stamped behind the frame committed just after it");
    end

    // A clock loss and an abort in the same ctrl cycle share one entry.
    @(posedge clock_ctrl);
    rx_clock_present[0] <= 1'b0;
    abort_write         <= 2'b01;
    @(posedge clock_ctrl);
    abort_write         <= '0;
    ctrl_cycles(10);
    check(got(0, {5 * 4 + 2}), {"clock loss with an abort in its cycle:", show(0)});
    forget();
    rx_clock_present[0] <= 1'b1;
    ctrl_cycles(4);
    check((received[0].size() == 0), "a returning clock is no event");

    // MERGE
    // Outside a stop every event is written, and the parser merges them.
    abort(2'b01);
    abort(2'b01);
    ctrl_cycles(10);
    check(got(0, {5 * 4, 5 * 4}), {"two aborts at one point outside a stop are both written:", show(0)});
    forget();

    // During a stop an event at the point of the last one written is dropped.
    stop_core();
    abort(2'b01);
    abort(2'b01);
    rx_link_up[0] = 1'b0;
    ctrl_cycles(8);
    rx_link_up[0] = 1'b1;
    commit_frames(0, 1);
    ctrl_cycles(4);
    abort(2'b01);
    @(posedge clock_ctrl);
    rx_clock_present[0] <= 1'b0;
    ctrl_cycles(4);
    rx_clock_present[0] <= 1'b1;
    abort(2'b10);
    abort(2'b10);
    ctrl_cycles(4);
    check((received[0].size() == 0) && (received[1].size() == 0), "no event is taken while the core is stopped");
    start_core();
    check(got(0, {5 * 4 + 0, 6 * 4 + 0}) && got(1, {(committed[1] % 256) * 4}),
          {"a stop writes each point once, the first event at it:", show(0), " |", show(1)});
    forget();

    // The merge ends with the stop, so the same point is written again after it.
    abort(2'b01);
    ctrl_cycles(10);
    check(got(0, {6 * 4}), {"the first event after a stop is written:", show(0)});
    forget();

    // REFUSE
    @(posedge clock_ctrl);
    ctrl_refuse <= 1'b1;
    abort(2'b11);
    @(posedge clock_ctrl);
    ctrl_refuse <= 1'b0;
    ctrl_cycles(10);
    check((received[0].size() == 0) && (received[1].size() == 0), "an event while the ctrl side refuses is dropped");

    // A core reset with its flush empties the FIFO of the events of a stop.
    stop_core();
    abort(2'b11);
    ctrl_cycles(4);
    core_reset_n = 1'b0;
    @(posedge clock_ctrl);
    ctrl_clear  <= 1'b1;
    ctrl_refuse <= 1'b1;
    ctrl_cycles(4);
    ctrl_clear  <= 1'b0;
    core_reset_n = 1'b1;
    ctrl_cycles(4);
    ctrl_refuse <= 1'b0;
    start_core();
    check((received[0].size() == 0) && (received[1].size() == 0), "a core reset in a stop drops its events");

    // BOUND
    // A stop with the 128 frames the descriptors can hold, each followed by a
    // clock loss, an abort and a link drop at its point, writes 129 entries.
    reader_on = 1'b0;
    stop_core();
    abort(2'b01);
    for (int index = 0; index < 128; index++) begin
      commit_frames(0, 1);
      ctrl_cycles(3);
      @(posedge clock_ctrl);
      rx_clock_present[0] <= 1'b0;
      ctrl_cycles(2);
      rx_clock_present[0] <= 1'b1;
      abort(2'b01);
      rx_link_up[0] = 1'b0;
      ctrl_cycles(6);
      rx_link_up[0] = 1'b1;
    end
    start_core();
    ctrl_cycles(5);
    check(dut.g_port[0].events.read_level == 9'd129, $sformatf("129 points of one stop held, %0d entries",
                                                                dut.g_port[0].events.read_level));
    reader_on = 1'b1;
    ctrl_cycles(200);
    check(received[0].size() == 129 && received[0][0] % 4 == 0 && received[0][1] % 4 == 2,
          $sformatf("all 129 taken after the restart, %0d", received[0].size()));
    forget();

    // HOLD
    // A gate that closes for one ctrl cycle still holds the core, and the
    // hold monitor checks every stop above.
    @(negedge clock_ctrl);
    gate_request = 1'b0;
    @(negedge clock_ctrl);
    gate_request = 1'b1;
    ctrl_cycles(10);
    check(hold_errors == 0 && holds == 4 && core_restart_n,
          $sformatf("restart hold only while stopped, released after two core edges (%0d holds)", holds));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
