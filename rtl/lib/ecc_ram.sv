// SRAM macro wrapper with SECDED on every word and one-cycle read latency.
module ecc_ram #(
  parameter  int DEPTH         = 1024,
  parameter  int DATA_BITS     = 64,
  parameter  bit WRITE_STAGE   = 1'b0,                     // register the codeword before the write
  localparam int ADDRESS_BITS  = $clog2(DEPTH),
  localparam int CHECK_BITS    = secded_pkg::check_bits(DATA_BITS),
  localparam int WORD_BITS     = DATA_BITS + CHECK_BITS
) (
  input  logic                    write_clock,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0]    write_data,
  input  logic [WORD_BITS-1:0]    write_flip,     // error injection, tie to zero
  input  logic                    read_clock,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [DATA_BITS-1:0]    read_data,
  output logic                    read_corrected,
  output logic                    read_uncorrectable
);

  logic [CHECK_BITS-1:0]   write_check;
  logic                    memory_write;
  logic [ADDRESS_BITS-1:0] memory_address;
  logic [WORD_BITS-1:0]    memory_word;
  logic [WORD_BITS-1:0]    read_word;

  // Callers never read the word being written, so Yosys is told not to build
  // a read-first bypass (an address compare and a data multiplexer after the
  // block RAM output) in front of the decode.
  (* no_rw_check *)
  logic [WORD_BITS-1:0]  memory [DEPTH];

  // WRITE PORT
  secded_encode #(.DATA_BITS(DATA_BITS)) encode (
    .data  (write_data),
    .check (write_check)
  );

  // With the write stage the block RAM is written one cycle after the
  // inputs, so the caller must not publish a word before that edge.
  if (WRITE_STAGE) begin : g_write_stage
    always_ff @(posedge write_clock) begin
      memory_write   <= write_enable;
      memory_address <= write_address;
      memory_word    <= {write_check, write_data} ^ write_flip;
    end
  end else begin : g_write_direct
    assign memory_write   = write_enable;
    assign memory_address = write_address;
    assign memory_word    = {write_check, write_data} ^ write_flip;
  end

  always_ff @(posedge write_clock)
    if (memory_write) memory[memory_address] <= memory_word;

  // READ PORT
  always_ff @(posedge read_clock)
    if (read_enable) read_word <= memory[read_address];

  // The decode follows the block RAM output register directly, as on the
  // macro, so no pipeline register may be added here.
  secded_decode #(.DATA_BITS(DATA_BITS)) decode (
    .data          (read_word[DATA_BITS-1:0]),
    .check         (read_word[WORD_BITS-1:DATA_BITS]),
    .data_out      (read_data),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  // READ DURING WRITE CHECK
`ifndef SYNTHESIS
  realtime                 write_time = -1.0;
  realtime                 read_time  = -1.0;
  logic [ADDRESS_BITS-1:0] last_write_address;
  logic [ADDRESS_BITS-1:0] last_read_address;

  always @(posedge write_clock)
    if (memory_write) begin
      write_time         = $realtime;
      last_write_address = memory_address;
      assert (!(read_time == write_time && last_read_address == memory_address))
        else $error("ecc_ram %m: read and write of address %0d on the same edge", memory_address);
    end

  always @(posedge read_clock)
    if (read_enable) begin
      read_time         = $realtime;
      last_read_address = read_address;
      assert (!(write_time == read_time && last_write_address == read_address))
        else $error("ecc_ram %m: read and write of address %0d on the same edge", read_address);
    end
`endif

endmodule
