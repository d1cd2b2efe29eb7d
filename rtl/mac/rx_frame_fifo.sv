// Store-and-forward RX frame FIFO from the receive clock to the core clock.
module rx_frame_fifo
  import mac_pkg::*;
(
  // RX SIDE
  input  logic                         rx_clock,
  input  logic                         rx_clear,
  input  logic                         frame_start,
  input  logic                         word_write,
  input  logic [63:0]                  word_data,
  output logic                         word_room,
  input  logic                         frame_commit,
  input  descriptor_t                  commit_descriptor,
  output logic                         descriptor_room,
  output logic [FIFO_POINTER_BITS-1:0] committed_gray,

  // CORE SIDE
  input  logic                         core_clock,
  input  logic                         core_reset_n,
  input  logic                         core_refuse,
  input  logic                         core_clear,
  output logic                         frame_valid,
  input  logic                         frame_ready,
  output logic [10:0]                  frame_length,
  output logic [15:0]                  frame_job,
  output logic                         word_valid,
  input  logic                         word_ready,
  output logic [63:0]                  word_out,
  output logic                         word_uncorrectable,
  output logic                         word_corrected,
  output logic                         fifo_empty,
  output logic [FIFO_POINTER_BITS-1:0] read_gray,
  output logic [DESCRIPTOR_BITS:0]     frames_waiting
);

  localparam int P = FIFO_POINTER_BITS;

  // The crossing pointers have no reset. A domain reset leaves them alone so
  // that complete frames survive an rx reset, and the flush clears zero them.

  // RX SIDE POINTERS
  logic [P-1:0]      write_pointer;
  logic [P-1:0]      committed;
  logic [P-1:0]      read_seen;
  logic [P-1:0]      used;

  (* async_reg = "true" *) logic [1:0][P-1:0] read_gray_chain;

  always_ff @(posedge rx_clock)
    if (rx_clear) begin
      write_pointer   <= '0;
      committed       <= '0;
      committed_gray  <= '0;
      read_gray_chain <= '0;
      read_seen       <= '0;
    end else begin
      if (frame_start && !frame_commit) write_pointer <= committed;
      else if (word_write)              write_pointer <= write_pointer + 1'b1;

      if (frame_commit) begin
        committed      <= write_pointer;
        committed_gray <= P'(to_gray(16'(write_pointer)));
      end

      read_gray_chain <= {read_gray_chain[0], read_gray};
      read_seen       <= P'(from_gray(16'(read_gray_chain[1])));
    end

  assign used      = write_pointer - read_seen;
  assign word_room = !used[P-1];

  // FRAME STORE
  logic [P-1:0] read_pointer;
  logic [P-1:0] read_next;
  logic         fetch;
  logic [63:0]  fetch_data;
  logic         fetch_uncorrectable;
  logic         fetch_corrected;

  // The write is registered once more in front of the store, so that the
  // SECDED encoder sits between flops placed next to the block RAMs. A
  // commit comes at least two cycles after the last word of its frame, so
  // no pointer ever covers a word that is still on its way in.
  logic              staged_write;
  logic [P-2:0]      staged_address;
  logic [63:0]       staged_data;

  always_ff @(posedge rx_clock) begin
    staged_write   <= word_write;
    staged_address <= write_pointer[P-2:0];
    staged_data    <= word_data;
  end

  ecc_ram #(.DEPTH(FIFO_WORDS), .DATA_BITS(64)) store (
    .write_clock        (rx_clock),
    .write_enable       (staged_write),
    .write_address      (staged_address),
    .write_data         (staged_data),
    .write_flip         ('0),
    .read_clock         (core_clock),
    .read_enable        (fetch),
    .read_address       (read_pointer[P-2:0]),
    .read_data          (fetch_data),
    .read_corrected     (fetch_corrected),
    .read_uncorrectable (fetch_uncorrectable)
  );

  // DESCRIPTORS
  descriptor_t descriptor;
  logic        descriptor_full;
  logic        descriptor_empty;
  logic        descriptor_pop;

  /* verilator lint_off PINCONNECTEMPTY */
  gray_fifo #(.WIDTH($bits(descriptor_t)), .ADDR_BITS(DESCRIPTOR_BITS)) descriptors (
    .write_clock   (rx_clock),
    .write_reset_n (1'b1),
    .write_clear   (rx_clear),
    .write_enable  (frame_commit),
    .write_data    (commit_descriptor),
    .write_full    (descriptor_full),
    .write_level   (),
    .read_clock    (core_clock),
    .read_reset_n  (1'b1),
    .read_clear    (core_clear),
    .read_enable   (descriptor_pop),
    .read_data     (descriptor),
    .read_empty    (descriptor_empty),
    .read_level    (frames_waiting)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign descriptor_room = !descriptor_full;

  // CORE SIDE READER
  // A frame's words are fetched only after its descriptor is popped, and the
  // next descriptor is offered only when every word has been taken.
  logic [7:0]  words_left;
  logic        in_flight;
  logic [65:0] buffer [2];                                 // {corrected, uncorrectable, data}
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0]  buffer_count;
  logic        word_pop;
  logic        frame_idle;

  assign frame_idle     = words_left == '0 && !in_flight && buffer_count == '0;
  assign frame_valid    = !descriptor_empty && frame_idle && !core_refuse;
  assign descriptor_pop = frame_valid && frame_ready;
  assign frame_length   = descriptor.length;
  assign frame_job      = descriptor.job;

  assign word_valid         = buffer_count != '0 && !core_refuse;
  assign word_pop           = word_valid && word_ready;
  assign word_out           = buffer[buffer_head][63:0];
  assign word_uncorrectable = buffer[buffer_head][64];
  assign word_corrected     = buffer[buffer_head][65];
  assign fetch              = words_left != '0 && !core_refuse &&
                              2'(buffer_count + 2'(in_flight) - 2'(word_pop)) < 2'd2;
  assign fifo_empty         = descriptor_empty && frame_idle;

  // The increment is sized before the Gray conversion, so the wrap at 2,048
  // words gives Gray 0 rather than the old value.
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge core_clock)
    if (core_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (fetch) begin
      read_pointer <= read_next;
      read_gray    <= P'(to_gray(16'(read_next)));
    end

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n) begin
      words_left   <= '0;
      in_flight    <= 1'b0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      buffer_count <= '0;
    end else if (core_clear) begin
      words_left   <= '0;
      in_flight    <= 1'b0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      buffer_count <= '0;
    end else begin
      if (descriptor_pop) words_left <= 8'((descriptor.length + 11'd7) >> 3);
      else if (fetch)     words_left <= words_left - 1'b1;

      in_flight <= fetch;
      if (in_flight) buffer_tail <= !buffer_tail;
      if (word_pop)  buffer_head <= !buffer_head;
      buffer_count <= buffer_count + 2'(in_flight) - 2'(word_pop);
    end

  always_ff @(posedge core_clock)
    if (in_flight) buffer[buffer_tail] <= {fetch_corrected, fetch_uncorrectable, fetch_data};

endmodule
