// Asynchronous FIFO in LUT RAM with Gray-coded pointers and first-word fall-through.
module gray_fifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 4,
  parameter int STAGES    = 2
) (
  input  logic               write_clock,
  input  logic               write_reset_n,
  input  logic               write_clear,
  input  logic               write_enable,
  input  logic [WIDTH-1:0]   write_data,
  output logic               write_full,
  output logic [ADDR_BITS:0] write_level,
  input  logic               read_clock,
  input  logic               read_reset_n,
  input  logic               read_clear,
  input  logic               read_enable,
  output logic [WIDTH-1:0]   read_data,
  output logic               read_empty,
  output logic [ADDR_BITS:0] read_level
);

  localparam int POINTER_BITS = ADDR_BITS + 1;

  // The full compare inverts the top two pointer bits, so four words is the minimum depth
  if (ADDR_BITS < 2 || STAGES < 2) begin : g_size_check
    $error("gray_fifo needs ADDR_BITS and STAGES of at least 2");
  end

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_gray_synced;
  pointer_t read_pointer_seen;
  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t write_gray_synced;
  pointer_t write_pointer_seen;
  pointer_t write_gray_next;
  logic     write_accept;
  logic     read_accept;

  // STORAGE
  lut_ram #(.DEPTH(1 << ADDR_BITS), .WIDTH(WIDTH)) storage (
    .clock         (write_clock),
    .write_enable  (write_accept),
    .write_address (write_pointer[ADDR_BITS-1:0]),
    .write_data    (write_data),
    .read_address  (read_pointer[ADDR_BITS-1:0]),
    .read_data     (read_data)
  );

  // WRITE SIDE
  assign write_accept      = write_enable && !write_full;
  assign write_gray_next   = write_accept ? binary_to_gray(write_pointer + 1'b1) : write_gray;
  assign read_pointer_seen = gray_to_binary(read_gray_synced);
  assign write_level       = write_pointer - read_pointer_seen;

  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= write_gray_next;
    end

  // The full flag is registered, so the LUT RAM write enable is one gate
  // after a flop. It compares the next write pointer with the read pointer
  // as seen now, one cycle older than the one it is used against. The read
  // pointer only moves forward, so the flag may stay set a cycle after a slot
  // frees but is never clear while the FIFO is full.
  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n)   write_full <= 1'b0;
    else if (write_clear) write_full <= 1'b0;
    else                  write_full <= write_gray_next == {~read_gray_synced[POINTER_BITS-1 -: 2],
                                                            read_gray_synced[POINTER_BITS-3:0]};

  // READ SIDE
  assign read_accept        = read_enable && !read_empty;
  assign write_pointer_seen = gray_to_binary(write_gray_synced);
  assign read_level         = write_pointer_seen - read_pointer;
  assign read_empty         = read_gray == write_gray_synced;

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= binary_to_gray(read_pointer + 1'b1);
    end

  // POINTER SYNCHRONIZERS
  // A clear jumps a pointer to zero, which is not a one-bit Gray step. Both
  // sides must refuse transfers from before the first clear until STAGES
  // cycles after the last one, so the multi-bit change is never acted on.
  // The resets clear the pointers too, so they carry the power-on reset and
  // a domain reset in mid-traffic goes through the flush clears instead.
  (* async_reg = "true" *) logic [STAGES-1:0][POINTER_BITS-1:0] read_gray_chain;
  (* async_reg = "true" *) logic [STAGES-1:0][POINTER_BITS-1:0] write_gray_chain;

  always_ff @(posedge write_clock or negedge write_reset_n)
    if (!write_reset_n)   read_gray_chain <= '0;
    else if (write_clear) read_gray_chain <= '0;
    else                  read_gray_chain <= {read_gray_chain[STAGES-2:0], read_gray};

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n)   write_gray_chain <= '0;
    else if (read_clear) write_gray_chain <= '0;
    else                 write_gray_chain <= {write_gray_chain[STAGES-2:0], write_gray};

  assign read_gray_synced  = read_gray_chain[STAGES-1];
  assign write_gray_synced = write_gray_chain[STAGES-1];

endmodule
