// Behavioural model of the Lattice ECP5 EHXPLLL phase-locked loop.

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WAITCONST */

// ONE OUTPUT DIVIDER
module ecp5_pll_divider (
  input  wire     running,
  input  realtime start_time,                    // time of the CLKI edge the loop locked to
  input  realtime period,
  input  realtime delay,
  output reg      clock
);
  timeunit 1ns;
  timeprecision 1ps;

  // Every edge is placed on the ideal grid from start_time, so rounding to
  // the time precision never accumulates into drift between outputs.
  initial begin
    longint edge_index;
    realtime next_edge;

    clock = 1'b0;
    forever begin
      wait (running);
      edge_index = 0;
      while (running) begin
        next_edge = start_time + delay + edge_index * period / 2.0;
        if (next_edge > $realtime) #(next_edge - $realtime);
        if (running) clock = (edge_index % 2 == 0);
        edge_index++;
      end
      clock = 1'b0;
    end
  end
endmodule

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output wire LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);
  timeunit 1ns;
  timeprecision 1ps;

  // The real loop needs far longer to lock. A few microseconds keep every
  // simulation short and still leave the design running on the PLL clocks
  // only after reset has been released.
  localparam realtime LOCK_TIME = 5us;

  // FEEDBACK SELECTION
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam real FEEDBACK_PHASE =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0 :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0 :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0 :
                                                              CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;

  // PARAMETER CHECKS
  initial begin
    if (FEEDBK_PATH != "CLKOP"  && FEEDBK_PATH != "CLKOS"  && FEEDBK_PATH != "CLKOS2" &&
        FEEDBK_PATH != "CLKOS3" && FEEDBK_PATH != "INT_OP" && FEEDBK_PATH != "INT_OS" &&
        FEEDBK_PATH != "INT_OS2" && FEEDBK_PATH != "INT_OS3")
      $fatal(1, "EHXPLLL %m: unsupported FEEDBK_PATH %s", FEEDBK_PATH);
    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128 ||
        CLKOP_DIV < 1 || CLKOP_DIV > 128 || CLKOS_DIV < 1 || CLKOS_DIV > 128 ||
        CLKOS2_DIV < 1 || CLKOS2_DIV > 128 || CLKOS3_DIV < 1 || CLKOS3_DIV > 128)
      $fatal(1, "EHXPLLL %m: a divider is outside 1 to 128");
  end

  // INPUT MEASUREMENT
  realtime input_period   = 0.0;
  realtime last_input     = 0.0;
  int      stable_edges   = 0;
  logic    locked         = 1'b0;
  realtime start_time     = 0.0;
  logic    held;

  assign held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  always @(posedge CLKI) begin
    realtime period;

    period = $realtime - last_input;
    if (last_input > 0.0 && input_period > 0.0 &&
        period > 0.999 * input_period && period < 1.001 * input_period)
      stable_edges = stable_edges + 1;
    else
      stable_edges = 0;
    if (last_input > 0.0) input_period = period;
    last_input = $realtime;
  end

  // FREQUENCY PLAN
  realtime vco_period;
  real     vco_mhz;
  real     pfd_mhz;

  always_comb begin
    vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
    vco_mhz    = (vco_period > 0.0) ? 1000.0 / vco_period : 0.0;
    pfd_mhz    = (input_period > 0.0) ? 1000.0 / (input_period * CLKI_DIV) : 0.0;
  end

  // Phases are taken against the feedback output, which the loop aligns with
  // CLKI, so only CPHASE and FPHASE differences count. For equal dividers this
  // is the (CPHASE - (DIV - 1)) / DIV rule, and it matches the settings that
  // ecppll writes for unequal ones.
  function automatic realtime output_delay(input integer divider, input integer coarse,
                                           input integer fine);
    realtime delay;
    realtime period;

    period = vco_period * divider;
    if (period <= 0.0) return 0.0;
    delay  = (coarse + fine / 8.0 - FEEDBACK_PHASE) * vco_period;
    while (delay < 0.0) delay = delay + period;
    while (delay >= period) delay = delay - period;
    return delay;
  endfunction

  // LOCK SEQUENCE
  // Lock comes LOCK_TIME after the input has been steady for eight edges and
  // is taken on a CLKI edge, which becomes the time origin of every output.
  // Losing CLKI for four periods, RST or STDBY drop it again.
  initial begin
    forever begin
      locked = 1'b0;
      wait (!held && stable_edges >= 8);
      #(LOCK_TIME);
      if (held || stable_edges < 8) continue;
      @(posedge CLKI);
      if (vco_mhz < 400.0 || vco_mhz > 800.0)
        $display("EHXPLLL %m: VCO at %0.3f MHz is outside 400 to 800 MHz", vco_mhz);
      if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
        $display("EHXPLLL %m: PFD at %0.3f MHz is outside 3.125 to 400 MHz", pfd_mhz);
      start_time = $realtime;
      locked     = 1'b1;
      while (!held && ($realtime - last_input) < 4.0 * input_period)
        #(input_period);
    end
  end

  // OUTPUTS
  ecp5_pll_divider divider_op (
    .running(locked && CLKOP_ENABLE == "ENABLED"), .start_time(start_time),
    .period(vco_period * CLKOP_DIV),
    .delay(output_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)), .clock(CLKOP));
  ecp5_pll_divider divider_os (
    .running(locked && CLKOS_ENABLE == "ENABLED"), .start_time(start_time),
    .period(vco_period * CLKOS_DIV),
    .delay(output_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE)), .clock(CLKOS));
  ecp5_pll_divider divider_os2 (
    .running(locked && CLKOS2_ENABLE == "ENABLED"), .start_time(start_time),
    .period(vco_period * CLKOS2_DIV),
    .delay(output_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE)), .clock(CLKOS2));
  ecp5_pll_divider divider_os3 (
    .running(locked && CLKOS3_ENABLE == "ENABLED"), .start_time(start_time),
    .period(vco_period * CLKOS3_DIV),
    .delay(output_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE)), .clock(CLKOS3));

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;
endmodule
