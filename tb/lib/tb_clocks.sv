// Clock gate, control clock and reset synchronizer testbench, built with and without FPGA_ECP5.
module tb_clocks;

  timeunit 1ns;
  timeprecision 1ps;

  realtime core_period = 20.0;

  logic    clock_core_free;
  logic    clock_pll_half;
  logic    clock_gated;
  logic    clock_control;
  logic    enable = 1'b0;
  logic    divider_reset_n = 1'b0;
  logic    async_reset_n = 1'b0;
  logic    reset_n;
  int      errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("FAIL tb_clocks at %0t: %s", $time, message);
  endtask

  // CLOCK SOURCES
  // The PLL's 25 MHz output is modelled as a clock that rises with every
  // other core clock edge, which is how the PLL is set up to align it.
  initial begin
    clock_core_free = 1'b0;
    forever #(core_period / 2.0) clock_core_free = !clock_core_free;
  end

  initial begin
    clock_pll_half = 1'b0;
    #(core_period / 2.0);
    forever begin
      clock_pll_half = !clock_pll_half;
      #(core_period);
    end
  end

  core_clock_gate gate (
    .clock_free  (clock_core_free),
    .enable      (enable),
    .clock_gated (clock_gated)
  );

  control_clock_divider divider (
    .clock_core_free (clock_core_free),
    .clock_pll_half  (clock_pll_half),
    .reset_n         (divider_reset_n),
    .clock_control   (clock_control)
  );

  reset_sync reset_synchronizer (
    .clock         (clock_core_free),
    .async_reset_n (async_reset_n),
    .reset_n       (reset_n)
  );

  // Edge times are compared to within 10 ps to absorb rounding in the clock sources
  function automatic bit differs(realtime first, realtime second);
    return first - second > 0.01 || second - first > 0.01;
  endfunction

  // GATED CLOCK SHAPE
  // Every gated high phase must be a whole free-running high phase.
  realtime free_rise;
  realtime gated_rise = -1.0;
  int      gated_pulses = 0;

  always @(posedge clock_core_free) free_rise = $realtime;

  always @(posedge clock_gated) begin
    gated_rise = $realtime;
    if (differs(gated_rise, free_rise)) fail("gated clock rose away from a free clock edge");
  end

  always @(negedge clock_gated) if (gated_rise >= 0.0) begin
    gated_pulses++;
    if (differs($realtime - gated_rise, core_period / 2.0))
      fail($sformatf("gated high phase of %0.3f ns", $realtime - gated_rise));
  end

  // CONTROL CLOCK PHASE
  realtime control_rise = -1.0;

  always @(posedge clock_control) begin
    #0.001;
    if (differs(free_rise, $realtime - 0.001)) fail("control clock rose away from a core clock edge");
    if (control_rise >= 0.0 && differs($realtime - control_rise, 2.0 * core_period))
      fail($sformatf("control clock period %0.3f ns", $realtime - control_rise));
    control_rise = $realtime;
  end

  int pulses_before;

  initial begin
    repeat (4) @(posedge clock_core_free);
    divider_reset_n = 1'b1;

    // RESET SYNCHRONIZER RELEASE AND ASSERTION
    @(posedge clock_core_free);
    #3;
    async_reset_n = 1'b1;
    @(posedge clock_core_free);
    #1;
    if (reset_n !== 1'b0) fail("reset released after one edge");
    @(posedge clock_core_free);
    #1;
    if (reset_n !== 1'b0) fail("reset released after two edges");
    @(posedge clock_core_free);
    #1;
    if (reset_n !== 1'b1) fail("reset not released after three edges");
    #4;
    async_reset_n = 1'b0;
    #0.1;
    if (reset_n !== 1'b0) fail("reset not asserted at once");
    #3;
    async_reset_n = 1'b1;

    // GATE HELD ON AND OFF
    repeat (20) begin
      enable = 1'($urandom_range(1));
      repeat (2) @(posedge clock_core_free);
      pulses_before = gated_pulses;
      repeat (10) @(posedge clock_core_free);
      #1;
      if (gated_pulses - pulses_before != (enable ? 10 : 0))
        fail($sformatf("%0d gated pulses in 10 cycles with enable %b", gated_pulses - pulses_before, enable));
    end

    // GATE TOGGLED AT RANDOM TIMES
    repeat (2000) begin
      #($urandom_range(1, 3 * int'(core_period)) + $urandom_range(999) / 1000.0);
      enable = !enable;
    end

    if (gated_pulses == 0 || control_rise < 0.0) fail("no gated pulses or no control clock");
    if (errors != 0) $fatal(1, "FAIL tb_clocks: %0d errors", errors);
    $display("PASS tb_clocks: %0d gated pulses", gated_pulses);
    $finish;
  end

endmodule
