// Four-state check that no output or unit control signal of tureen_top is unknown after reset.
`timescale 1ns / 1ps
module tb_four_state;

  // TIMING
  // The button is held past PLL lock (5 us in the model). The reset
  // synchronizers clear on the level only at a clock edge, and the PLL clocks
  // do not run before lock, so an earlier release would let every domain
  // leave reset without having been in it.
  localparam real RESET_NS   = 20000.0;
  localparam real SETTLE_NS  = 100000.0;                // resets, PLL lock and map clear
  localparam real RUN_NS     = 400000.0;
  localparam int  CHECKS     = 64;

  // PINS
  reg          clk_osc        = 1'b0;
  reg          button_reset_n = 1'b1;
  wire [3:0]   led;
  reg          rgmii0_rxc = 1'b0;
  reg          rgmii1_rxc = 1'b0;
  reg          rgmii0_rx_ctl = 1'b0;
  reg          rgmii1_rx_ctl = 1'b0;
  reg  [3:0]   rgmii0_rxd = 4'b1101;                    // idle, link up, 1000 Mb/s, full duplex
  reg  [3:0]   rgmii1_rxd = 4'b1101;
  wire         rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire [3:0]   rgmii0_txd, rgmii1_txd;
  wire         phy_mdc, phy_reset_n;
  wire         phy_mdio;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]   sdram_ba;
  wire [12:0]  sdram_a;
  wire [3:0]   sdram_dqm;
  wire [31:0]  sdram_dq;
  reg          usb_clkout = 1'b0;
  wire [7:0]   usb_data;
  reg          usb_rxf_n = 1'b1;                        // the host sends nothing
  reg          usb_txe_n = 1'b0;
  wire         usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // CLOCKS
  always #20    clk_osc    = ~clk_osc;                  // 25 MHz
  always #4     rgmii0_rxc = ~rgmii0_rxc;               // 125 MHz
  always #4.002 rgmii1_rxc = ~rgmii1_rxc;               // 250 ppm slow, so the ports drift
  always #8.333 usb_clkout = ~usb_clkout;               // 60 MHz

  tureen_top dut (
    .clk_osc(clk_osc), .button_reset_n(button_reset_n), .led(led),
    .rgmii0_rxc(rgmii0_rxc), .rgmii0_rx_ctl(rgmii0_rx_ctl), .rgmii0_rxd(rgmii0_rxd),
    .rgmii0_txc(rgmii0_txc), .rgmii0_tx_ctl(rgmii0_tx_ctl), .rgmii0_txd(rgmii0_txd),
    .rgmii1_rxc(rgmii1_rxc), .rgmii1_rx_ctl(rgmii1_rx_ctl), .rgmii1_rxd(rgmii1_rxd),
    .rgmii1_txc(rgmii1_txc), .rgmii1_tx_ctl(rgmii1_tx_ctl), .rgmii1_txd(rgmii1_txd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_reset_n(phy_reset_n),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clkout(usb_clkout), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n),
    .usb_txe_n(usb_txe_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .usb_siwu_n(usb_siwu_n));

  // TALLY
  string  check_name [CHECKS];
  integer bad_samples [CHECKS];
  real    first_bad_ns [CHECKS];
  integer used = 0;
  integer samples = 0;

  initial
    for (int i = 0; i < CHECKS; i++) begin
      bad_samples[i]  = 0;
      first_bad_ns[i] = 0.0;
    end

  // A signal is bad when any bit is X or Z.
  task automatic known(input integer index, input string name, input logic [127:0] value);
    check_name[index] = name;
    if (index >= used) used = index + 1;
    if ($isunknown(value)) begin
      if (bad_samples[index] == 0) first_bad_ns[index] = $realtime;
      bad_samples[index] = bad_samples[index] + 1;
    end
  endtask

  // A bidirectional pin is either released (all Z) or driven to known levels.
  task automatic released_or_known(input integer index, input string name, input logic [31:0] value,
                                   input integer width);
    logic   bad;
    integer released_bits;

    bad = 1'b0;
    released_bits = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] === 1'bx) bad = 1'b1;
      if (value[i] === 1'bz) released_bits = released_bits + 1;
    end
    if (released_bits != 0 && released_bits != width) bad = 1'b1;
    check_name[index] = name;
    if (index >= used) used = index + 1;
    if (bad) begin
      if (bad_samples[index] == 0) first_bad_ns[index] = $realtime;
      bad_samples[index] = bad_samples[index] + 1;
    end
  endtask

  // SAMPLING
  reg checking = 1'b0;

  always @(posedge clk_osc or negedge clk_osc)
    if (checking) begin
      samples = samples + 1;

      // top-level outputs
      known(0,  "led", led);
      known(1,  "rgmii0_txc", rgmii0_txc);
      known(2,  "rgmii0_tx_ctl", rgmii0_tx_ctl);
      known(3,  "rgmii0_txd", rgmii0_txd);
      known(4,  "rgmii1_txc", rgmii1_txc);
      known(5,  "rgmii1_tx_ctl", rgmii1_tx_ctl);
      known(6,  "rgmii1_txd", rgmii1_txd);
      known(7,  "phy_mdc", phy_mdc);
      known(8,  "phy_reset_n", phy_reset_n);
      known(9,  "sdram_clk", sdram_clk);
      known(10, "sdram_cke", sdram_cke);
      known(11, "sdram_cs_n", sdram_cs_n);
      known(12, "sdram_ras_n", sdram_ras_n);
      known(13, "sdram_cas_n", sdram_cas_n);
      known(14, "sdram_we_n", sdram_we_n);
      known(15, "sdram_ba", sdram_ba);
      known(16, "sdram_a", sdram_a);
      known(17, "sdram_dqm", sdram_dqm);
      known(18, "usb_rd_n", usb_rd_n);
      known(19, "usb_wr_n", usb_wr_n);
      known(20, "usb_oe_n", usb_oe_n);
      known(21, "usb_siwu_n", usb_siwu_n);
      released_or_known(22, "sdram_dq", sdram_dq, 32);
      released_or_known(23, "usb_data", {24'h0, usb_data}, 8);
      released_or_known(24, "phy_mdio", {31'h0, phy_mdio}, 1);

      // clocks, resets and enables
      known(25, "core_enable, core_gate_open, core_restart_n", {dut.core_enable, dut.core_gate_open,
                                                                 dut.core_restart_n});
      known(26, "soft_reset_busy", dut.soft_reset_busy);
      known(27, "reset_n of every domain", {dut.reset_n_ctrl, dut.reset_n_core, dut.reset_n_sdram,
                                             dut.reset_n_tx, dut.reset_n_host, dut.reset_n_rx});

      // register path
      known(28, "host request valid, ready", {dut.host_request_valid, dut.host_request_ready});
      known(29, "host response valid, ready", {dut.host_response_valid, dut.host_response_ready});
      known(30, "core request valid, ready", {dut.core_request_valid, dut.core_request_ready});
      known(31, "core response valid, ready", {dut.core_response_valid, dut.core_response_ready});

      // receive path and parser
      known(32, "frame valid, ready", {dut.frame_valid, dut.frame_ready});
      known(33, "word valid, ready", {dut.word_valid, dut.word_ready});
      known(34, "item valid, ready", {dut.item_valid, dut.item_ready});
      known(35, "end_valid", dut.end_valid);
      known(36, "job_begin", dut.job_begin);

      // dispatcher, lanes and dictionary
      known(37, "load valid, ready", {dut.load_valid, dut.load_ready});
      known(38, "staging_write_enable", dut.staging_write_enable);
      known(39, "direct valid, ready", {dut.direct_valid, dut.direct_ready});
      known(40, "port_end_valid", dut.port_end_valid);
      known(41, "dictionary request valid, ready", {dut.request_valid, dut.request_ready});
      known(42, "dictionary response_valid", dut.response_valid);
      known(43, "lane result valid, ready", {dut.result_valid, dut.result_ready});
      known(44, "dictionary write_valid", dut.write_valid);
      known(45, "bucket clear start, busy", {dut.clear_start, dut.clear_busy});

      // allocator, SDRAM and joins
      known(46, "commit valid, ready", {dut.commit_valid, dut.commit_ready});
      known(47, "SDRAM read request valid, ready", {dut.read_request_valid, dut.read_request_ready});
      known(48, "SDRAM read data valid, ready", {dut.read_data_valid, dut.read_data_ready});
      known(49, "join start, busy, done", {dut.join_start, dut.join_busy, dut.join_done});
      known(50, "map_clear_busy", dut.map_clear_busy);
      known(51, "job start valid, ignored, abandoned", {dut.start_valid, dut.start_ignored,
                                                        dut.job_abandoned});

      // transmit path and trace
      known(52, "tx write enable, commit", {dut.tx_write_enable, dut.tx_commit});
      known(53, "trace_ready", dut.trace_ready);
      known(54, "inject applied", {dut.dict_inject_applied, dut.staging_inject_applied,
                                   dut.map_inject_applied});
      known(55, "cut-off event valid, ready", {dut.event_valid, dut.event_ready});
    end

  // MAIN
  integer failed;
  integer passed;

  // A deliberate unknown on the core clock gate for one microsecond shows
  // that the check can fail.
  initial
    if ($test$plusargs("plant_x")) begin
      #(RESET_NS + SETTLE_NS + 10000.0);
      force dut.core_enable = 1'bx;
      #1000;
      release dut.core_enable;
    end

  initial begin
    #1;
    button_reset_n = 1'b0;
    #(RESET_NS);
    button_reset_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    #(RUN_NS);
    checking = 1'b0;

    failed = 0;
    passed = 0;
    for (int i = 0; i < used; i++)
      if (bad_samples[i] == 0) passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.1f us", check_name[i],
                 bad_samples[i], samples, first_bad_ns[i] / 1000.0);
      end
    if (samples == 0) begin
      $display("FAIL no sample was taken");
      failed = failed + 1;
    end
    $display("checked %0d signal groups in %0d samples from %0.1f to %0.1f us", used, samples,
             (RESET_NS + SETTLE_NS) / 1000.0, (RESET_NS + SETTLE_NS + RUN_NS) / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
