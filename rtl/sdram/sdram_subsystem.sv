// SDRAM controller with its write DMA channel and one read DMA channel per join engine.
module sdram_subsystem #(
  parameter int INIT_CYCLES = 20000                   // 200 us at 100 MHz, shortened in unit tests only
) (
  // CORE SIDE
  input  logic                 core_clock,
  input  logic                 core_reset_n,
  input  logic                 core_refuse,
  input  logic                 core_clear,
  input  logic                 dma_write_valid,
  output logic                 dma_write_ready,
  input  logic [23:0]          dma_write_address,
  input  logic [31:0]          dma_write_data,
  output logic                 dma_write_idle,
  input  logic [1:0]           read_request_valid,
  output logic [1:0]           read_request_ready,
  input  logic [1:0][23:0]     read_request_address,
  input  logic [1:0][21:0]     read_request_count,
  output logic [1:0]           read_data_valid,
  input  logic [1:0]           read_data_ready,
  output logic [1:0][31:0]     read_data,

  // SDRAM SIDE
  input  logic                 sdram_clock,
  input  logic                 sdram_reset_n,
  input  logic                 sdram_power_reset_n,   // PLL lock only
  input  logic                 sdram_refuse,
  input  logic                 sdram_clear,
  output logic                 sdram_ready,

  // PINS
  output logic                 sdram_clk,
  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [3:0]           sdram_dqm,
  inout  wire  [31:0]          sdram_dq
);

  // Clients 0 and 1 are the write queues, 2 and 3 the read channels.
  logic [3:0]       client_valid;
  logic [3:0]       client_urgent;
  logic [3:0][23:0] client_address;
  logic [3:0][31:0] client_data;
  logic [3:0]       client_pop;
  logic             response_valid;
  logic [1:0]       response_client;
  logic [31:0]      response_data;
  logic [31:0]      dq_out;
  logic [31:0]      dq_release;
  logic [31:0]      dq_in;

  // WRITE CHANNEL
  dma_write writer (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .core_refuse       (core_refuse),
    .core_clear        (core_clear),
    .dma_write_valid   (dma_write_valid),
    .dma_write_ready   (dma_write_ready),
    .dma_write_address (dma_write_address),
    .dma_write_data    (dma_write_data),
    .dma_write_idle    (dma_write_idle),
    .sdram_clock       (sdram_clock),
    .sdram_reset_n     (sdram_reset_n),
    .sdram_refuse      (sdram_refuse),
    .sdram_clear       (sdram_clear),
    .client_valid      (client_valid[1:0]),
    .client_urgent     (client_urgent[1:0]),
    .client_address    (client_address[1:0]),
    .client_data       (client_data[1:0]),
    .client_pop        (client_pop[1:0])
  );

  // READ CHANNELS
  for (genvar e = 0; e < 2; e++) begin : g_read
    dma_read reader (
      .core_clock           (core_clock),
      .core_reset_n         (core_reset_n),
      .core_refuse          (core_refuse),
      .core_clear           (core_clear),
      .read_request_valid   (read_request_valid[e]),
      .read_request_ready   (read_request_ready[e]),
      .read_request_address (read_request_address[e]),
      .read_request_count   (read_request_count[e]),
      .read_data_valid      (read_data_valid[e]),
      .read_data_ready      (read_data_ready[e]),
      .read_data            (read_data[e]),
      .sdram_clock          (sdram_clock),
      .sdram_reset_n        (sdram_reset_n),
      .sdram_refuse         (sdram_refuse),
      .sdram_clear          (sdram_clear),
      .client_valid         (client_valid[2 + e]),
      .client_urgent        (client_urgent[2 + e]),
      .client_address       (client_address[2 + e]),
      .client_pop           (client_pop[2 + e]),
      .response_valid       (response_valid && response_client == 2'(2 + e)),
      .response_data        (response_data)
    );

    assign client_data[2 + e] = '0;
  end

  // CONTROLLER
  sdram_controller #(.INIT_CYCLES(INIT_CYCLES), .CLIENTS(4)) controller (
    .clock           (sdram_clock),
    .reset_n         (sdram_reset_n),
    .power_reset_n   (sdram_power_reset_n),
    .ready           (sdram_ready),
    .client_valid    (client_valid),
    .client_urgent   (client_urgent),
    .client_write    (4'b0011),
    .client_address  (client_address),
    .client_data     (client_data),
    .client_pop      (client_pop),
    .response_valid  (response_valid),
    .response_client (response_client),
    .response_data   (response_data),
    .sdram_cke       (sdram_cke),
    .sdram_cs_n      (sdram_cs_n),
    .sdram_ras_n     (sdram_ras_n),
    .sdram_cas_n     (sdram_cas_n),
    .sdram_we_n      (sdram_we_n),
    .sdram_ba        (sdram_ba),
    .sdram_a         (sdram_a),
    .sdram_dqm       (sdram_dqm),
    .sdram_dq_out    (dq_out),
    .sdram_dq_release (dq_release),
    .sdram_dq_in     (dq_in)
  );

  // DATA PADS
  // The pads are instantiated on the FPGA so that each release flop drives
  // the tristate input directly. An inferred tristate puts an inverter in
  // that path, which keeps the flop out of the I/O cell.
  for (genvar i = 0; i < 32; i++) begin : g_dq
`ifdef FPGA_ECP5
    BB pad (
      .I (dq_out[i]),
      .T (dq_release[i]),
      .O (dq_in[i]),
      .B (sdram_dq[i])
    );
`else
    assign sdram_dq[i] = dq_release[i] ? 1'bz : dq_out[i];
    assign dq_in[i]    = sdram_dq[i];
`endif
  end

  // CLOCK OUTPUT
  // The SDRAM clock is inverted, so the part samples each command and write
  // word in the middle of its 10 ns window. Simulation adds the assumed 4 ns
  // output delay of the clock pad, without which a zero-delay testbench would
  // see read data half a cycle early.
  logic clock_forward;

`ifdef FPGA_ECP5
  ODDRX1F clock_out (
    .SCLK (sdram_clock),
    .RST  (1'b0),
    .D0   (1'b0),
    .D1   (1'b1),
    .Q    (clock_forward)
  );
`else
  assign clock_forward = !sdram_clock;
`endif

`ifdef SYNTHESIS
  assign sdram_clk = clock_forward;
`else
  assign #(4ns) sdram_clk = clock_forward;
`endif

endmodule
