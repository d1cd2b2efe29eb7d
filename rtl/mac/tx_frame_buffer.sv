// Two result frame buffers written from the core clock and sent on the transmit clock.
module tx_frame_buffer
  import mac_pkg::*;
(
  // CORE SIDE
  input  logic        core_clock,
  input  logic        core_refuse,
  input  logic        core_clear,
  output logic        tx_buffer_free,
  input  logic        tx_write_enable,
  input  logic [6:0]  tx_write_address,
  input  logic [63:0] tx_write_data,
  input  logic        tx_commit,
  input  logic [9:0]  tx_commit_length,

  // TX SIDE
  input  logic        tx_clock,
  input  logic        tx_clear,
  output logic        frame_ready,
  output logic [9:0]  frame_length,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        frame_done
);

  // Each buffer is one slot of a two-entry FIFO whose 2-bit pointers cross in
  // Gray code. Like the RX FIFO pointers they have no reset, so complete
  // frames survive a core or tx reset.

  // CORE SIDE
  logic [1:0] write_pointer;
  logic [1:0] write_next;
  logic [1:0] write_gray;
  (* async_reg = "true" *) logic [1:0][1:0] read_gray_chain;
  logic [1:0] read_seen;
  logic [9:0] length [2];
  logic       accept;
  logic [1:0] read_pointer;
  logic [1:0] read_next;
  logic [1:0] read_gray;
  (* async_reg = "true" *) logic [1:0][1:0] write_gray_chain;
  logic [1:0] write_seen;

  assign tx_buffer_free = write_pointer - read_seen != 2'd2 && !core_refuse;
  assign accept         = tx_buffer_free;

  // The increments are sized before the Gray conversion. Inside the 16-bit
  // cast the wrap from 3 to 0 would carry into bit 2 and keep the old Gray value.
  assign write_next = write_pointer + 1'b1;
  assign read_next  = read_pointer + 1'b1;

  always_ff @(posedge core_clock)
    if (core_clear) begin
      write_pointer   <= '0;
      write_gray      <= '0;
      read_gray_chain <= '0;
      read_seen       <= '0;
    end else begin
      if (tx_commit && accept) begin
        write_pointer <= write_next;
        write_gray    <= 2'(to_gray(16'(write_next)));
      end
      read_gray_chain <= {read_gray_chain[0], read_gray};
      read_seen       <= 2'(from_gray(16'(read_gray_chain[1])));
    end

  always_ff @(posedge core_clock)
    if (tx_commit && accept) length[write_pointer[0]] <= tx_commit_length;

  // STORAGE
  // One LUT RAM per buffer, each read registered on the tx clock before the
  // buffer select. A single 256-word RAM put a 16-way read mux in one cycle
  // of the 125 MHz clock. The transmitter moves read_address eight cycles
  // before it takes the word, so the extra cycle costs nothing.
  logic [1:0][63:0] stored_word;
  logic [1:0][63:0] read_word;

  for (genvar b = 0; b < 2; b++) begin : g_storage
    lut_ram #(.DEPTH(BUFFER_WORDS), .WIDTH(64)) storage (
      .clock         (core_clock),
      .write_enable  (tx_write_enable && accept && write_pointer[0] == 1'(b)),
      .write_address (tx_write_address),
      .write_data    (tx_write_data),
      .read_address  (read_address),
      .read_data     (stored_word[b])
    );

    always_ff @(posedge tx_clock) read_word[b] <= stored_word[b];
  end

  assign read_data = read_word[read_pointer[0]];

  // TX SIDE
  always_ff @(posedge tx_clock)
    if (tx_clear) begin
      read_pointer     <= '0;
      read_gray        <= '0;
      write_gray_chain <= '0;
      write_seen       <= '0;
    end else begin
      if (frame_done) begin
        read_pointer <= read_next;
        read_gray    <= 2'(to_gray(16'(read_next)));
      end
      write_gray_chain <= {write_gray_chain[0], write_gray};
      write_seen       <= 2'(from_gray(16'(write_gray_chain[1])));
    end

  assign frame_ready  = read_pointer != write_seen;
  assign frame_length = length[read_pointer[0]];

endmodule
