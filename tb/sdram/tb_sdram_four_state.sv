// Four-state check that no SDRAM control pin is unknown after the sdram reset, idle or busy.
`timescale 1ns / 1ps
module tb_sdram_four_state;

  localparam integer INIT_CYCLES = 50;
  localparam integer RUN_CYCLES  = 3000;               // past the first refresh at 780
  localparam integer WORDS       = 48;

  // CLOCKS AND RESETS
  reg core_clock    = 1'b0;
  reg sdram_clock   = 1'b0;
  reg core_reset_n  = 1'b0;
  reg sdram_reset_n = 1'b0;

  always #10 core_clock = !core_clock;
  initial begin
    #3.3;
    forever #5 sdram_clock = !sdram_clock;
  end

  // DUT
  reg               dma_write_valid   = 1'b0;
  wire              dma_write_ready;
  reg  [23:0]       dma_write_address = 24'd0;
  reg  [31:0]       dma_write_data    = 32'd0;
  wire              dma_write_idle;
  wire [1:0]        read_request_ready;
  wire [1:0]        read_data_valid;
  wire [63:0]       read_data;
  wire              sdram_ready;
  wire              sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]        sdram_ba;
  wire [12:0]       sdram_a;
  wire [3:0]        sdram_dqm;
  wire [31:0]       sdram_dq;

  sdram_subsystem #(.INIT_CYCLES(INIT_CYCLES)) dut (
    .core_clock (core_clock), .core_reset_n (core_reset_n), .core_refuse (1'b0),
    .core_clear (1'b0), .dma_write_valid (dma_write_valid), .dma_write_ready (dma_write_ready),
    .dma_write_address (dma_write_address), .dma_write_data (dma_write_data),
    .dma_write_idle (dma_write_idle), .read_request_valid (2'b00),
    .read_request_ready (read_request_ready), .read_request_address (48'd0),
    .read_request_count (44'd0), .read_data_valid (read_data_valid), .read_data_ready (2'b00),
    .read_data (read_data), .sdram_clock (sdram_clock), .sdram_reset_n (sdram_reset_n),
    .sdram_power_reset_n (sdram_reset_n),
    .sdram_refuse (1'b0), .sdram_clear (1'b0), .sdram_ready (sdram_ready),
    .sdram_clk (sdram_clk), .sdram_cke (sdram_cke), .sdram_cs_n (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n), .sdram_we_n (sdram_we_n),
    .sdram_ba (sdram_ba), .sdram_a (sdram_a), .sdram_dqm (sdram_dqm), .sdram_dq (sdram_dq)
  );

  // TALLY
  integer samples       = 0;
  integer bad_samples   = 0;
  integer commands      = 0;
  integer written       = 0;
  integer passed        = 0;
  integer failed        = 0;
  reg     watching      = 1'b0;

  // The pins are sampled on every sdram edge once the reset has been applied.
  // The DQ bus is left out, because it floats while released.
  always @(posedge sdram_clock)
    if (watching) begin
      samples = samples + 1;
      if ($isunknown({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                      sdram_ba, sdram_a, sdram_dqm})) begin
        bad_samples = bad_samples + 1;
        if (bad_samples <= 4)
          $display("NOTE %0t: unknown control pin, cs_n %b ras_n %b cas_n %b we_n %b ba %b a %b",
                   $time, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a);
      end
      if (sdram_cs_n === 1'b0) commands = commands + 1;
    end

  task check(input ok, input [8*48-1:0] name);
    begin
      if (ok) passed = passed + 1;
      else    failed = failed + 1;
      $display("%s %0s", ok ? "PASS" : "FAIL", name);
    end
  endtask

  // STIMULUS
  integer word;

  initial begin
    #20;
    watching = 1'b1;
    #80;
    core_reset_n  = 1'b1;
    sdram_reset_n = 1'b1;

    wait (sdram_ready === 1'b1);
    repeat (100) @(posedge sdram_clock);

    for (word = 0; word < WORDS; word = word + 1) begin
      @(posedge core_clock);
      #1;
      dma_write_valid   = 1'b1;
      dma_write_address = (word % 2) ? 24'h20_0000 + word : word;
      dma_write_data    = 32'h1000_0000 + word;
      @(posedge core_clock);
      while (!dma_write_ready) @(posedge core_clock);
      written = written + 1;
      #1;
      dma_write_valid = 1'b0;
    end

    repeat (RUN_CYCLES) @(posedge sdram_clock);

    check(samples > RUN_CYCLES, "pins sampled through init, writes and refresh");
    check(commands > WORDS, "commands issued");
    check(written == WORDS, "every word taken by the write channel");
    check(bad_samples == 0, "no unknown control pin after reset");
    $display("%0d samples, %0d with an unknown control pin, %0d commands", samples, bad_samples,
             commands);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
