// Read DMA channel: streams a column from SDRAM back to the core clock in order.
module dma_read #(
  parameter int QUEUE_BITS   = 6,                     // 64 words of return buffer
  parameter int URGENT_ROOM  = 32
) (
  // CORE SIDE
  input  logic                 core_clock,
  input  logic                 core_reset_n,
  input  logic                 core_refuse,
  input  logic                 core_clear,
  input  logic                 read_request_valid,
  output logic                 read_request_ready,
  input  logic [23:0]          read_request_address,
  input  logic [21:0]          read_request_count,
  output logic                 read_data_valid,
  input  logic                 read_data_ready,
  output logic [31:0]          read_data,

  // SDRAM SIDE
  input  logic                 sdram_clock,
  input  logic                 sdram_reset_n,
  input  logic                 sdram_refuse,
  input  logic                 sdram_clear,
  output logic                 client_valid,
  output logic                 client_urgent,
  output logic [23:0]          client_address,
  input  logic                 client_pop,
  input  logic                 response_valid,
  input  logic [31:0]          response_data
);

  localparam int DEPTH = 1 << QUEUE_BITS;

  // REFUSE COPY
  // Own flop of the refuse synchronizer, as in the write channel.
  logic refused;

  (* keep *)
  always_ff @(posedge sdram_clock or negedge sdram_reset_n)
    if (!sdram_reset_n) refused <= 1'b1;
    else                refused <= sdram_refuse;

  // REQUEST CROSSING
  logic        request_ready;
  logic        request_arrived;
  logic        request_taken;
  logic [45:0] request_word;
  logic [23:0] next_address;
  logic [21:0] remaining;

  handshake_bridge #(.WIDTH(46)) request_bridge (
    .source_clock        (core_clock),
    .source_reset_n      (core_reset_n),
    .source_valid        (read_request_valid && !core_refuse),
    .source_ready        (request_ready),
    .source_data         ({read_request_address, read_request_count}),
    .destination_clock   (sdram_clock),
    .destination_reset_n (sdram_reset_n),
    .destination_valid   (request_arrived),
    .destination_ready   (request_taken),
    .destination_data    (request_word)
  );

  assign read_request_ready = request_ready && !core_refuse;

  // ADDRESS GENERATOR
  // The pop comes back from the controller's command choice late in the
  // cycle, so it only enables flops here. words_left is kept equal to a
  // nonzero count, so that client_valid is a single gate of flops.
  logic [QUEUE_BITS:0] queue_write_level;
  logic [QUEUE_BITS:0] issued;                        // reads issued, modulo the counter
  logic [QUEUE_BITS:0] returned;                      // responses written
  logic [QUEUE_BITS:0] room_now;
  logic [QUEUE_BITS:0] room;
  logic                room_left;
  logic                words_left;
  logic                urgent;

  // A clear takes any request waiting in the bridge and drops it, so the
  // four-phase handshake always completes.
  assign request_taken = sdram_clear || (!refused && !words_left);

  always_ff @(posedge sdram_clock or negedge sdram_reset_n)
    if (!sdram_reset_n) begin
      next_address <= '0;
      remaining    <= '0;
      words_left   <= 1'b0;
      issued       <= '0;
      returned     <= '0;
    end else if (sdram_clear) begin
      remaining  <= '0;
      words_left <= 1'b0;
      issued     <= '0;
      returned   <= '0;
    end else begin
      if (request_arrived && request_taken) begin
        next_address <= request_word[45:22];
        remaining    <= request_word[21:0];
        words_left   <= request_word[21:0] != '0;
      end else if (client_pop) begin
        next_address <= next_address + 1'b1;
        remaining    <= remaining - 1'b1;
        words_left   <= remaining != 22'd1;
      end
      if (client_pop)     issued   <= issued + 1'b1;
      if (response_valid) returned <= returned + 1'b1;
    end

  // Each word is given a slot in the return buffer when its read is issued,
  // so a response is never refused. The room is registered from the counts
  // of the cycle before, so it can miss the pop of that cycle, and a read is
  // offered only while at least two slots are free. The reader can only add
  // room, so it never overstates. Urgency is a hint to the arbiter and may
  // lag a cycle.
  assign room_now = (QUEUE_BITS + 1)'(DEPTH) - queue_write_level - (issued - returned);

  always_ff @(posedge sdram_clock or negedge sdram_reset_n)
    if (!sdram_reset_n) begin
      room      <= '0;
      room_left <= 1'b0;
      urgent    <= 1'b0;
    end else begin
      room      <= room_now;
      room_left <= room_now >= (QUEUE_BITS + 1)'(2);
      urgent    <= room >= (QUEUE_BITS + 1)'(URGENT_ROOM)
                   || (remaining[21:QUEUE_BITS+1] == '0 && remaining[QUEUE_BITS:0] <= room);
    end

  assign client_valid   = words_left && room_left && !refused;
  assign client_urgent  = urgent;
  assign client_address = next_address;

  // RETURN BUFFER
  logic                queue_full;
  logic                queue_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_BITS:0] queue_read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  gray_fifo #(.WIDTH(32), .ADDR_BITS(QUEUE_BITS)) return_queue (
    .write_clock   (sdram_clock),
    .write_reset_n (sdram_reset_n),
    .write_clear   (sdram_clear),
    .write_enable  (response_valid),
    .write_data    (response_data),
    .write_full    (queue_full),
    .write_level   (queue_write_level),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_clear    (core_clear),
    .read_enable   (read_data_valid && read_data_ready),
    .read_data     (read_data),
    .read_empty    (queue_empty),
    .read_level    (queue_read_level)
  );

  assign read_data_valid = !queue_empty && !core_refuse;

`ifndef SYNTHESIS
  always @(posedge sdram_clock)
    if (response_valid && queue_full) $error("dma_read %m: read data into a full return buffer");
`endif

endmodule
