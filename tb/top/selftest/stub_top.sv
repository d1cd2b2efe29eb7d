// Stand-in for tureen_top with the real pins, a register responder and an SDRAM refresher.
module tureen_top (
  input  wire        clk_osc,
  input  wire        button_reset_n,
  output wire [3:0]  led,
  input  wire        rgmii0_rxc,
  input  wire        rgmii0_rx_ctl,
  input  wire [3:0]  rgmii0_rxd,
  output wire        rgmii0_txc,
  output wire        rgmii0_tx_ctl,
  output wire [3:0]  rgmii0_txd,
  input  wire        rgmii1_rxc,
  input  wire        rgmii1_rx_ctl,
  input  wire [3:0]  rgmii1_rxd,
  output wire        rgmii1_txc,
  output wire        rgmii1_tx_ctl,
  output wire [3:0]  rgmii1_txd,
  output wire        phy_mdc,
  inout  wire        phy_mdio,
  output wire        phy_reset_n,
  output wire        sdram_clk,
  output reg         sdram_cke,
  output reg         sdram_cs_n,
  output reg         sdram_ras_n,
  output reg         sdram_cas_n,
  output reg         sdram_we_n,
  output reg  [1:0]  sdram_ba,
  output reg  [12:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,
  input  wire        usb_clkout,
  inout  wire [7:0]  usb_data,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output reg         usb_rd_n,
  output reg         usb_wr_n,
  output reg         usb_oe_n,
  output wire        usb_siwu_n
);
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  wire clock_tx, clock_tx90, clock_core, clock_ctrl, clock_sdram, lock_a, lock_b;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4),  .CLKOP_CPHASE(3),  .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(4),  .CLKOS_CPHASE(4),  .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(10), .CLKOS2_CPHASE(3), .CLKOS2_ENABLE("ENABLED"),
    .CLKOS3_DIV(20), .CLKOS3_CPHASE(3), .CLKOS3_ENABLE("ENABLED")
  ) pll_a (
    .CLKI(clk_osc), .CLKFB(clock_tx), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clock_tx), .CLKOS(clock_tx90), .CLKOS2(clock_core), .CLKOS3(clock_ctrl),
    .LOCK(lock_a), .INTLOCK(), .REFCLK(), .CLKINTFB());

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .FEEDBK_PATH("CLKOP")
  ) pll_b (
    .CLKI(clk_osc), .CLKFB(clock_sdram), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clock_sdram), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_b), .INTLOCK(), .REFCLK(), .CLKINTFB());

  // PORTS HELD IDLE
  assign rgmii0_txc    = clock_tx90;
  assign rgmii1_txc    = clock_tx90;
  assign phy_mdc       = 1'b0;
  assign phy_mdio      = 1'bz;
  assign phy_reset_n   = button_reset_n;
  assign usb_siwu_n    = 1'b1;
  assign led           = {1'b0, 1'b1, 1'b0, lock_a & lock_b};

  // RESULT FRAMES
  // A started job writes four rows of each column and sends one empty last
  // result frame per port, so the testbench's checks have something to see.
  reg [3:0] tx_data [2];
  reg       tx_enable [2];
  integer   jobs_started   = 0;
  integer   jobs_completed = 0;
  integer   columns_written = 0;

  assign rgmii0_tx_ctl = tx_enable[0];
  assign rgmii1_tx_ctl = tx_enable[1];
  assign rgmii0_txd    = tx_data[0];
  assign rgmii1_txd    = tx_data[1];

  initial begin
    tx_enable[0] = 1'b0; tx_enable[1] = 1'b0; tx_data[0] = 4'h0; tx_data[1] = 4'h0;
  end

  function automatic [31:0] crc32(input reg [7:0] bytes[$]);
    reg [31:0] crc;

    crc = 32'hffff_ffff;
    foreach (bytes[i]) begin
      crc = crc ^ {24'h0, bytes[i]};
      for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  task automatic send_result(input integer port, input integer job);
    reg [7:0]  frame[$];
    reg [7:0]  line[$];
    reg [31:0] fcs;

    for (int i = 0; i < 6; i++) frame.push_back(8'hff);
    frame.push_back(8'h02); frame.push_back(8'h00); frame.push_back(8'h54);
    frame.push_back(8'h52); frame.push_back(8'h00); frame.push_back(8'(port));
    frame.push_back(8'h88); frame.push_back(8'hb6); frame.push_back(8'h02); frame.push_back(8'h01);
    frame.push_back(8'(job >> 8)); frame.push_back(8'(job)); frame.push_back(8'(port));
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame);
    for (int i = 0; i < 7; i++) line.push_back(8'h55);
    line.push_back(8'hd5);
    foreach (frame[i]) line.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line.push_back(fcs[8 * i +: 8]);
    foreach (line[i]) begin
      @(posedge clock_tx);
      tx_enable[port] <= 1'b1;
      tx_data[port]   <= line[i][3:0];
      @(negedge clock_tx);
      tx_data[port]   <= line[i][7:4];
    end
    @(posedge clock_tx);
    tx_enable[port] <= 1'b0;
  endtask

  always @(posedge clock_core)
    if (columns_written > jobs_completed) begin
      send_result(0, core_storage[0]);
      send_result(1, core_storage[0]);
      jobs_completed = jobs_completed + 1;
    end

  // LINK STATUS
  reg link_0 = 1'b0;
  reg link_1 = 1'b0;

  always @(posedge rgmii0_rxc) if (!rgmii0_rx_ctl) link_0 <= rgmii0_rxd[0];
  always @(posedge rgmii1_rxc) if (!rgmii1_rx_ctl) link_1 <= rgmii1_rxd[0];

  // SDRAM INITIALISATION AND REFRESH
  assign sdram_clk = ~clock_sdram;
  assign sdram_dqm = 4'h0;

  reg [31:0] write_value = 32'h0;
  reg        write_drive = 1'b0;

  assign sdram_dq = write_drive ? write_value : 32'bz;

  integer sdram_wait = 10100;
  integer sdram_step = 0;
  integer refresh_timer = 0;
  reg     sdram_port = 1'b0;

  task automatic sdram_command(input [2:0] command);
    {sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
    sdram_cs_n <= 1'b0;
  endtask

  always @(posedge clock_sdram or negedge button_reset_n)
    if (!button_reset_n) begin
      sdram_cke  <= 1'b1;
      sdram_cs_n <= 1'b1;
      {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b111;
      sdram_ba   <= 2'b0;
      sdram_a    <= 13'b0;
      sdram_wait <= 10100;
      sdram_step <= 0;
    end else begin
      sdram_cs_n <= 1'b1;
      {sdram_ras_n, sdram_cas_n, sdram_we_n} <= 3'b111;
      if (sdram_wait > 0) sdram_wait <= sdram_wait - 1;
      else begin
        case (sdram_step)
          0: begin sdram_command(3'b010); sdram_a <= 13'h400; sdram_wait <= 2; end
          1, 2: begin sdram_command(3'b001); sdram_wait <= 7; end
          3: begin sdram_command(3'b000); sdram_a <= 13'h020; sdram_ba <= 2'b0; sdram_wait <= 2; end
          4: begin sdram_command(3'b001); sdram_wait <= 6; end
          5: if (jobs_started > columns_written) begin
               sdram_command(3'b011);
               sdram_a  <= 13'(((columns_written % 2) * 2 + sdram_port) * 1024);
               sdram_ba <= 2'b0;
               sdram_wait <= 1;
             end else sdram_wait <= 0;
          6, 7, 8, 9: begin
               sdram_command(3'b100);
               sdram_a <= 13'(sdram_step - 6);
               write_value <= {15'h0, sdram_port, 16'(sdram_step - 6)};
               write_drive <= 1'b1;
             end
          10: begin write_drive <= 1'b0; sdram_wait <= 3; end
          11: begin sdram_command(3'b010); sdram_a <= 13'h400; sdram_wait <= 2; end
        endcase
        if (sdram_step == 5 && jobs_started <= columns_written) begin
          refresh_timer <= refresh_timer + 1;
          if (refresh_timer >= 700) begin
            refresh_timer <= 0;
            sdram_step <= 4;
          end
        end else if (sdram_step == 11) begin
          sdram_step  <= sdram_port ? 4 : 5;
          if (sdram_port) columns_written <= columns_written + 1;
          sdram_port  <= !sdram_port;
        end else sdram_step <= sdram_step + 1;
      end
    end

  // REGISTERS
  reg  [31:0] control      = 32'h0;
  reg  [31:0] idle_timeout = 32'd500000;
  reg  [31:0] soft_reset   = 32'h0;
  reg  [31:0] core_storage [0:31];
  integer     reset_timer  = 0;

  initial for (int i = 0; i < 32; i++) core_storage[i] = 32'h0;

  always @(posedge clock_ctrl)
    if (reset_timer > 0) begin
      reset_timer <= reset_timer - 1;
      if (reset_timer == 1) soft_reset <= 32'h0;
    end

  // HOST BRIDGE
  reg  [7:0] command_bytes [0:6];
  reg  [7:0] response_bytes [0:5];
  integer    received = 0;
  integer    expected = 1;
  integer    to_send  = 0;
  integer    sent     = 0;
  reg  [7:0] write_byte = 8'h00;
  reg        reading  = 1'b1;

  assign usb_data = !usb_wr_n ? write_byte : 8'bz;

  task automatic execute();
    reg [15:0] address;
    reg [31:0] value;
    reg [7:0]  status;
    bit        core;

    address = {command_bytes[1], command_bytes[2]};
    value   = {command_bytes[3], command_bytes[4], command_bytes[5], command_bytes[6]};
    status  = 8'h00;
    core    = address >= 16'h100;
    response_bytes[0] = command_bytes[0];
    if (core && control[0]) begin
      status = 8'h01;
      value  = 32'h0;
    end else if (command_bytes[0] == 8'h57) begin
      case (address)
        16'h004: control <= value;
        16'h008: begin soft_reset <= value; reset_timer <= 40; end
        16'h010: idle_timeout <= value;
        16'h014: ;
        16'h100: begin core_storage[0] <= value; jobs_started <= jobs_started + 1; end
        // The stub has no memories, so an armed fault counts as applied at once.
        16'h140: core_storage[16] <= value & 32'h7fff_ffff;
        default: if (core && address < 16'h180) core_storage[address[6:2]] <= value;
                 else status = 8'h02;
      endcase
    end else begin
      case (address)
        16'h000: value = 32'h5455_5245;
        16'h004: value = control;
        16'h008: value = soft_reset;
        16'h00c: value = {25'h0, link_1, link_0, 2'b11, !control[0], lock_b, lock_a};
        16'h010: value = idle_timeout;
        16'h104: value = {8'(jobs_completed), 24'h0};
        default: if (core && address < 16'h180) value = core_storage[address[6:2]];
                 else begin status = 8'h02; value = 32'h0; end
      endcase
    end
    response_bytes[1] = status;
    {response_bytes[2], response_bytes[3], response_bytes[4], response_bytes[5]} = value;
    to_send = command_bytes[0] == 8'h57 ? 2 : 6;
  endtask

  always @(posedge usb_clkout or negedge button_reset_n)
    if (!button_reset_n) begin
      usb_oe_n <= 1'b1;
      usb_rd_n <= 1'b1;
      usb_wr_n <= 1'b1;
      received <= 0;
      reading  <= 1'b1;
    end else if (reading) begin
      usb_oe_n <= usb_rxf_n;
      usb_rd_n <= usb_rxf_n || usb_oe_n;
      if (!usb_rd_n && !usb_rxf_n) begin
        command_bytes[received] = usb_data;
        if (received == 0)
          expected = usb_data == 8'h57 ? 7 : usb_data == 8'h52 ? 3 : 1;
        received = received + 1;
        if (received == expected) begin
          usb_oe_n <= 1'b1;
          usb_rd_n <= 1'b1;
          received = 0;
          reading  <= 1'b0;
          sent     = 0;
          if (expected == 1) begin
            response_bytes[0] = 8'h3f;
            response_bytes[1] = 8'h03;
            to_send = 2;
          end else execute();
        end
      end
    end else begin
      if (!usb_wr_n && !usb_txe_n) sent = sent + 1;
      if (sent == to_send) begin
        usb_wr_n <= 1'b1;
        reading  <= 1'b1;
      end else begin
        usb_wr_n   <= 1'b0;
        write_byte <= response_bytes[sent];
      end
    end
endmodule
