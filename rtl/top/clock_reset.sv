// PLLs, the core clock gate, domain resets and the status LEDs.
module clock_reset (
  // BOARD
  input  logic        clk_osc,
  input  logic        button_reset_n,
  output logic [3:0]  led,

  // CLOCKS
  input  logic [1:0]  clock_rx,                   // PHY receive clocks
  input  logic        clock_host,
  output logic        clock_tx,
  output logic        clock_tx90,
  output logic        clock_core,
  output logic        clock_ctrl,
  output logic        clock_sdram,

  // DOMAIN RESETS
  output logic        reset_n_ctrl,
  output logic        reset_n_core,
  output logic        reset_n_sdram,
  output logic        reset_n_sdram_power,        // PLL lock only
  output logic [1:0]  reset_n_tx,                 // per port
  output logic [1:0]  reset_n_tx_flow,            // per port, kept through a tx soft reset
  output logic        reset_n_host,
  output logic [1:0]  reset_n_rx,
  output logic [1:0]  reset_n_rx_power,           // per port, PLL lock and button only

  // REGISTER BUS
  input  logic        core_enable,
  output logic        core_gate_open,             // ctrl, the core clock runs
  input  logic [5:0]  soft_reset_start,
  output logic [5:0]  soft_reset_busy,
  output logic [6:0]  clock_status,
  output logic        host_clock_lost,
  output logic        host_hold,

  // BRIDGE SIDES
  output logic [13:0] side_refuse,
  output logic [13:0] side_clear,
  input  logic [13:0] side_idle,

  // CORE DOMAIN
  input  logic [1:0]  link_up_core,
  input  logic        job_encoding_core,
  input  logic        error_any_core,
  output logic [1:0]  rx_clock_lost_core,
  output logic        sdram_reset_core
);

  logic clock_core_free;
  logic clock_ctrl_pll;
  logic lock_a;
  logic lock_b;

  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A
  // One 500 MHz VCO feeds all four outputs. Every output gets the same coarse
  // phase, so core_free and ctrl rise together, and tx90 is one VCO step
  // (2 ns, a quarter of 8 ns) behind tx.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* FREQUENCY_PIN_CLKOS3 = "25" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (1),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (20),
    .CLKOS3_CPHASE    (1),
    .CLKOS3_FPHASE    (0)
  ) pll_a (
    .CLKI         (clk_osc),
    .CLKFB        (clock_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clock_tx),
    .CLKOS        (clock_tx90),
    .CLKOS2       (clock_core_free),
    .CLKOS3       (clock_ctrl_pll),
    .LOCK         (lock_a),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL B
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "100" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0)
  ) pll_b (
    .CLKI         (clk_osc),
    .CLKFB        (clock_sdram),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clock_sdram),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (lock_b),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // CORE AND CONTROL CLOCKS
  core_clock_gate core_gate (
    .clock_free  (clock_core_free),
    .enable      (core_gate_open),
    .clock_gated (clock_core)
  );

  control_clock_divider control_divider (
    .clock_core_free (clock_core_free),
    .clock_pll_half  (clock_ctrl_pll),
    .reset_n         (lock_a),
    .clock_control   (clock_ctrl)
  );

  // RESETS
  logic [1:0] rx_clock_present;

  reset_sequencer sequencer (
    .clock_ctrl         (clock_ctrl),
    .clock_core         (clock_core),
    .clock_sdram        (clock_sdram),
    .clock_tx           (clock_tx),
    .clock_host         (clock_host),
    .clock_rx           (clock_rx),
    .global_reset_n     (button_reset_n && lock_a && lock_b),
    .core_enable        (core_enable),
    .core_gate_open     (core_gate_open),
    .soft_reset_start   (soft_reset_start),
    .soft_reset_busy    (soft_reset_busy),
    .rx_clock_present   (rx_clock_present),
    .host_clock_lost    (host_clock_lost),
    .host_hold          (host_hold),
    .reset_n_ctrl       (reset_n_ctrl),
    .reset_n_core       (reset_n_core),
    .reset_n_sdram      (reset_n_sdram),
    .reset_n_tx         (reset_n_tx),
    .reset_n_tx_flow    (reset_n_tx_flow),
    .reset_n_host       (reset_n_host),
    .reset_n_rx         (reset_n_rx),
    .reset_n_rx_power   (reset_n_rx_power),
    .side_refuse        (side_refuse),
    .side_clear         (side_clear),
    .side_idle          (side_idle),
    .rx_clock_lost_core (rx_clock_lost_core),
    .sdram_reset_core   (sdram_reset_core)
  );

  // SDRAM POWER-UP RESET
  // Only PLL lock clears the controller's first-initialisation flag, so a
  // button press keeps the short restart that an SDRAM with a row open needs.
  reset_sync sdram_power_reset (
    .clock         (clock_sdram),
    .async_reset_n (lock_a && lock_b),
    .reset_n       (reset_n_sdram_power)
  );

  // STATUS INTO CTRL
  logic [1:0] locks_synced;
  logic [1:0] link_up_synced;
  logic       job_encoding_synced;
  logic       error_any_synced;

  sync_bit lock_a_sync (.clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (lock_a), .q (locks_synced[0]));
  sync_bit lock_b_sync (.clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (lock_b), .q (locks_synced[1]));
  sync_bit link_0_sync (.clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (link_up_core[0]),
                        .q (link_up_synced[0]));
  sync_bit link_1_sync (.clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (link_up_core[1]),
                        .q (link_up_synced[1]));
  sync_bit job_sync    (.clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (job_encoding_core),
                        .q (job_encoding_synced));
  sync_bit error_sync  (.clock (clock_ctrl), .reset_n (reset_n_ctrl), .d (error_any_core),
                        .q (error_any_synced));

  assign clock_status = {link_up_synced, rx_clock_present, core_gate_open, locks_synced};

  // BOARD PINS
  always_ff @(posedge clock_ctrl or negedge reset_n_ctrl)
    if (!reset_n_ctrl) led <= '0;
    else               led <= {error_any_synced, core_gate_open, job_encoding_synced, &locks_synced};

endmodule
