// Store-and-forward RX frame FIFO from the receive clock to the core clock.
module rx_frame_fifo
  import mac_pkg::*;
(
  // RX SIDE
  input  logic                         rx_clock,
  input  logic                         rx_power_reset_n,          // PLL lock and button only
  input  logic                         rx_clear,
  input  logic                         frame_begin,
  input  logic                         word_write,
  input  logic [63:0]                  word_data,
  output logic                         word_room,
  input  logic                         frame_commit,
  input  descriptor_t                  commit_descriptor,
  output logic                         descriptor_room,
  output logic [FIFO_POINTER_BITS-1:0] write_gray,
  output logic [DESCRIPTOR_BITS:0]     descriptor_write_gray,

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
  output logic [DESCRIPTOR_BITS:0]     frames_waiting,
  output logic [DESCRIPTOR_BITS:0]     descriptor_read
);

  localparam int P = FIFO_POINTER_BITS;

  // The rx side's pointers are reset only by PLL lock and the button, which
  // needs no rx edge, so a domain reset leaves complete frames in place. A
  // clear never zeroes a pointer. The rx clear moves the write pointer back
  // onto the committed one and the core clear moves the read side onto what
  // it sees of that, so flow control never takes a fill from one side that a
  // clear has reached and one that it has not.

  // RX SIDE POINTERS
  logic [P-1:0]      write_pointer;
  logic [P-1:0]      committed;
  logic [P-1:0]      committed_gray;
  logic [P-1:0]      read_seen;
  logic [P-1:0]      full_mark;                           // write pointer of a full store
  logic [P-1:0]      full_mark_less;

  (* async_reg = "true" *) logic [1:0][P-1:0] read_gray_chain;

  // The room flag is registered, so the MAC's write decision starts from a
  // flop. It compares the next write pointer with full marks taken from the
  // read pointer a cycle before, so it may stay clear a cycle or two after a
  // word frees but is never set without room. The fill never exceeds 1,024
  // words, so equality with the mark is enough. A rewind at frame start only
  // frees words and is left to the next cycle.
  always_ff @(posedge rx_clock or negedge rx_power_reset_n)
    if (!rx_power_reset_n) begin
      write_pointer   <= '0;
      committed       <= '0;
      committed_gray  <= '0;
      write_gray      <= '0;
      read_gray_chain <= '0;
      read_seen       <= '0;
    end else begin
      if (rx_clear || frame_begin && !frame_commit) write_pointer <= committed;
      else if (word_write)                          write_pointer <= write_pointer + 1'b1;

      if (frame_commit) begin
        committed      <= write_pointer;
        committed_gray <= P'(to_gray(16'(write_pointer)));
      end

      write_gray      <= rx_clear ? committed_gray : P'(to_gray(16'(write_pointer)));
      read_gray_chain <= {read_gray_chain[0], read_gray};
      read_seen       <= P'(from_gray(16'(read_gray_chain[1])));
    end

  always_ff @(posedge rx_clock) begin
    word_room      <= word_write ? write_pointer != full_mark_less : write_pointer != full_mark;
    full_mark      <= read_seen + P'(FIFO_WORDS);
    full_mark_less <= read_seen + P'(FIFO_WORDS - 1);
  end

  // FRAME STORE
  logic [P-1:0] read_pointer;
  logic [P-1:0] read_next;
  logic         fetch;
  logic [63:0]  fetch_data;
  logic         fetch_uncorrectable;
  logic         fetch_corrected;

  // The store registers the codeword after its encoder, so a word reaches
  // the block RAM two edges after word_write is seen. The MAC commits at
  // least one cycle after its last word_write, and the committed pointer
  // moves on the next edge, so a commit never runs ahead of its words.
  ecc_ram #(.DEPTH(FIFO_WORDS), .DATA_BITS(64), .WRITE_STAGE(1'b1)) store (
    .write_clock        (rx_clock),
    .write_enable       (word_write),
    .write_address      (write_pointer[P-2:0]),
    .write_data         (word_data),
    .write_flip         ('0),
    .read_clock         (core_clock),
    .read_enable        (fetch),
    .read_address       (read_pointer[P-2:0]),
    .read_data          (fetch_data),
    .read_corrected     (fetch_corrected),
    .read_uncorrectable (fetch_uncorrectable)
  );

  // DESCRIPTORS
  // The descriptors cross in their own Gray-pointer FIFO rather than gray_fifo,
  // because a core-side clear must land on the write side's pointer and not on
  // zero. Zero would replay the old descriptors when the rx clock is stopped.
  localparam int D = DESCRIPTOR_BITS;

  descriptor_t descriptor;
  logic        descriptor_empty;
  logic        descriptor_pop;
  logic [D:0]  descriptor_write;
  logic [D:0]  descriptor_write_gray_next;
  logic [D:0]  descriptor_read_gray;
  logic [D:0]  descriptor_write_seen;
  logic        descriptor_accept;

  (* async_reg = "true" *) logic [1:0][D:0] descriptor_read_chain;
  (* async_reg = "true" *) logic [1:0][D:0] descriptor_write_chain;

  lut_ram #(.DEPTH(1 << D), .WIDTH($bits(descriptor_t))) descriptor_store (
    .clock         (rx_clock),
    .write_enable  (descriptor_accept),
    .write_address (descriptor_write[D-1:0]),
    .write_data    (commit_descriptor),
    .read_address  (descriptor_read[D-1:0]),
    .read_data     (descriptor)
  );

  // The room flag is registered as in gray_fifo. It compares the next write
  // pointer with the read pointer as seen now, so it may stay clear a cycle
  // after a slot frees but is never set while the store is full.
  assign descriptor_accept          = frame_commit && descriptor_room;
  assign descriptor_write_gray_next = descriptor_accept ? (D+1)'(to_gray(16'(descriptor_write + 1'b1)))
                                                        : descriptor_write_gray;

  always_ff @(posedge rx_clock or negedge rx_power_reset_n)
    if (!rx_power_reset_n) begin
      descriptor_write      <= '0;
      descriptor_write_gray <= '0;
      descriptor_read_chain <= '0;
    end else begin
      if (descriptor_accept) descriptor_write <= descriptor_write + 1'b1;
      descriptor_write_gray <= descriptor_write_gray_next;
      descriptor_read_chain <= {descriptor_read_chain[0], descriptor_read_gray};
    end

  always_ff @(posedge rx_clock)
    descriptor_room <= descriptor_write_gray_next != {~descriptor_read_chain[1][D -: 2],
                                                      descriptor_read_chain[1][D-2:0]};

  // CORE SIDE POINTER SYNCHRONIZERS
  // These keep sampling through a core clear, so the clear can take the write
  // side's last committed pointers. With the rx clock lost they stay frozen,
  // and taking them empties the crossing without replaying a stale frame.
  (* async_reg = "true" *) logic [1:0][P-1:0] committed_chain;
  logic [P-1:0] committed_seen;

  always_ff @(posedge core_clock) begin
    committed_chain        <= {committed_chain[0], committed_gray};
    descriptor_write_chain <= {descriptor_write_chain[0], descriptor_write_gray};
  end

  assign committed_seen        = P'(from_gray(16'(committed_chain[1])));
  assign descriptor_write_seen = (D+1)'(from_gray(16'(descriptor_write_chain[1])));
  assign descriptor_empty      = descriptor_read_gray == descriptor_write_chain[1];
  assign frames_waiting        = descriptor_write_seen - descriptor_read;

  always_ff @(posedge core_clock)
    if (core_clear) begin
      descriptor_read      <= descriptor_write_seen;
      descriptor_read_gray <= descriptor_write_chain[1];
    end else if (descriptor_pop) begin
      descriptor_read      <= descriptor_read + 1'b1;
      descriptor_read_gray <= (D+1)'(to_gray(16'(descriptor_read + 1'b1)));
    end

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
  assign fetch              = words_left != '0 && !core_refuse &&
                              2'(buffer_count + 2'(in_flight) - 2'(word_pop)) < 2'd2;
  assign fifo_empty         = descriptor_empty && frame_idle;

  // The increment is sized before the Gray conversion, so the wrap at 2,048
  // words gives Gray 0 rather than the old value.
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge core_clock)
    if (core_clear) begin
      read_pointer <= committed_seen;
      read_gray    <= committed_chain[1];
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

  // A corrected word is counted once, in the cycle after it is taken. The
  // head keeps its flag while the reader stalls and after the buffer empties.
  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n) word_corrected <= 1'b0;
    else               word_corrected <= word_pop && buffer[buffer_head][65];

  // STORE ORDER CHECK
  // Every word below a new committed pointer must have reached the block RAM
  // by the edge that moved the pointer, and a fetch must find the word that
  // was written after the word was last accepted. The times are taken from
  // the store's own block RAM write, behind its write stage.
`ifndef SYNTHESIS
  realtime      accept_time [FIFO_WORDS];
  realtime      store_time  [FIFO_WORDS];
  logic         commit_pending;
  logic [P-1:0] commit_from;
  logic [P-1:0] commit_to;

  initial
    for (int word = 0; word < FIFO_WORDS; word++) begin
      accept_time[word] = 0.0;
      store_time[word]  = -1.0;
    end

  always @(posedge rx_clock) begin
    if (word_write)         accept_time[write_pointer[P-2:0]] <= $realtime;
    if (store.memory_write) store_time[store.memory_address]  <= $realtime;
    commit_pending <= frame_commit && !rx_clear;
    commit_from    <= committed;
    commit_to      <= write_pointer;
  end

  always @(negedge rx_clock)
    if (commit_pending)
      for (logic [P-1:0] word = commit_from; word != commit_to; word++)
        assert (store_time[word[P-2:0]] >= accept_time[word[P-2:0]])
          else $error("rx_frame_fifo %m: word %0d committed before it reached the block RAM", word[P-2:0]);

  always @(posedge core_clock)
    if (fetch && !core_clear)
      assert (store_time[read_pointer[P-2:0]] >= accept_time[read_pointer[P-2:0]] &&
              store_time[read_pointer[P-2:0]] < $realtime)
        else $error("rx_frame_fifo %m: fetch of word %0d before its write reached the block RAM",
                    read_pointer[P-2:0]);
`endif

  // CLEAR AND COMMIT
  // The sequencer clears the rx side only after the MAC refuses, and a
  // refusing MAC commits no frame, so the commit paths do not look at the
  // clear. This keeps the clear off the descriptor room path.
`ifndef SYNTHESIS
  always @(posedge rx_clock)
    assert (!(rx_clear && frame_commit))
      else $error("rx_frame_fifo %m: frame committed during an rx clear");
`endif

  // FLUSH CHECK
  // The core clear must outlast the rx clear by the synchronizer delay, which
  // the reset sequence gives through its clear acknowledge. Check that both
  // read pointers met the write side when the clear ended. The check is made
  // only if the rx side took its clear during the core clear, because an rx
  // side whose clock stayed stopped since power-up holds unrelated pointers.
`ifndef SYNTHESIS
  logic core_clear_last;
  int   rx_clear_cycles;                        // rx edges with the clear high
  int   rx_clear_cycles_at_start;

  always @(posedge rx_clock)
    if (rx_clear) rx_clear_cycles <= rx_clear_cycles + 1;

  always @(posedge core_clock) begin
    if (core_clear && !core_clear_last) rx_clear_cycles_at_start <= rx_clear_cycles;
    if (core_clear_last && !core_clear && rx_clear_cycles != rx_clear_cycles_at_start)
      assert (read_pointer == committed && descriptor_read == descriptor_write)
        else $error("rx_frame_fifo %m: core clear ended at read %0d and descriptor %0d, write side at %0d and %0d",
                    read_pointer, descriptor_read, committed, descriptor_write);
    core_clear_last <= core_clear;
  end
`endif

endmodule
