// Receive MAC: frame delimiting, FCS and length checks, PAUSE capture and word packing.
module mac_receive
  import mac_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        refuse,

  // FROM RGMII
  input  logic        rx_valid,
  input  logic        rx_error,
  input  logic [7:0]  rx_data,

  // TO RX FRAME FIFO
  output logic        frame_begin,                         // the cycle after the delimiter
  output logic        word_write,
  output logic [63:0] word_data,
  input  logic        word_room,
  output logic        frame_commit,
  output descriptor_t commit_descriptor,
  input  logic        descriptor_room,

  // RECEIVED PAUSE
  output logic        pause_valid,
  input  logic        pause_ready,
  output logic [15:0] pause_quanta,

  // DROPS
  output logic        drop_fcs,
  output logic        drop_length,
  output logic        drop_overflow
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    DATA,
    FLUSH,
    DECIDE
  } state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] count;                                      // bytes after SFD, saturating
  logic [3:0][7:0] delay;                                  // holds the FCS back from the FIFO
  logic        bad_symbol;
  logic        overflow;
  logic        refused;
  logic [15:0] ethertype;
  logic [15:0] opcode;
  logic [15:0] parameter_field;                            // job, or PAUSE quanta

  logic        between_frames;
  logic        frame_start;
  logic        store_window;                               // count from 4 to 1517
  logic [5:0]  header_slot;                                // next stored byte is 12 + slot
  logic        stored_byte;
  logic        length_error;
  logic        fcs_error;
  logic        control_frame;
  logic        pause_opcode;

  assign between_frames = state == WAIT_IDLE || state == IDLE || state == PREAMBLE;
  assign frame_start    = (state == IDLE || state == PREAMBLE) && rx_valid && rx_data == 8'hd5;

  // STORED BYTES
  // A byte is stored once four more have followed it, so the FCS never
  // reaches the FIFO. Bytes past the longest legal frame are not stored.
  // RX_DV stays high for the whole frame, so count steps once a cycle in
  // DATA, and the window and header flags are set from the count a cycle
  // ahead to keep the compares off the byte enables.
  assign stored_byte  = state == DATA && rx_valid && store_window;

  // FRAME CHECKS
  // Registered in FLUSH, where the count, CRC and header fields are already
  // final, so that DECIDE starts from flops. The FCS compare alone is three
  // LUT levels, and the PAUSE decision goes on to the bridge beside the
  // transmitter.
  always_ff @(posedge clock) begin
    length_error  <= count < 11'(MIN_FRAME_BYTES + FCS_BYTES) ||
                     count > 11'(MAX_FRAME_BYTES + FCS_BYTES);
    fcs_error     <= bad_symbol || crc != FCS_RESIDUE;
    control_frame <= ethertype == tureen_pkg::ETHERTYPE_CONTROL;
    pause_opcode  <= opcode == OPCODE_PAUSE;
  end

  // RECEIVE STATE
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state <= WAIT_IDLE;
    end else begin
      case (state)
        WAIT_IDLE:
          if (!rx_valid) state <= IDLE;

        IDLE, PREAMBLE:
          if (!rx_valid)             state <= IDLE;
          else if (rx_data == 8'hd5) state <= DATA;
          else if (rx_data == 8'h55) state <= PREAMBLE;
          else                       state <= WAIT_IDLE;

        DATA:
          if (!rx_valid) state <= FLUSH;

        FLUSH:
          state <= DECIDE;

        default:
          if (rx_valid) state <= WAIT_IDLE;
          else          state <= IDLE;
      endcase
    end

  // FRAME ACCUMULATION
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      crc          <= '1;
      count        <= '0;
      store_window <= 1'b0;
      bad_symbol   <= 1'b0;
      refused      <= 1'b0;
      frame_begin  <= 1'b0;
    end else begin
      frame_begin <= frame_start;

      if (between_frames) begin
        crc          <= '1;
        count        <= '0;
        store_window <= 1'b0;
        bad_symbol   <= 1'b0;
        refused      <= refuse;
      end else if (state == DATA) begin
        if (refuse) refused <= 1'b1;

        if (rx_valid) begin
          crc <= crc_update(crc, rx_data);
          if (count == 11'(FCS_BYTES - 1))                   store_window <= 1'b1;
          if (count == 11'(MAX_FRAME_BYTES + FCS_BYTES - 1)) store_window <= 1'b0;
          if (count != '1) count <= count + 1'b1;
          if (rx_error) bad_symbol <= 1'b1;
        end
      end
    end

  // BYTE DELAY AND HEADER FIELDS
  always_ff @(posedge clock) begin
    if (state == DATA && rx_valid) delay <= {delay[2:0], rx_data};

    if (between_frames) ethertype <= '0;

    for (int slot = 0; slot < 6; slot++)
      header_slot[slot] <= state == DATA && count == 11'(FCS_BYTES + 12 + slot - 1);

    // A header slot is set only inside the store window, so the capture needs
    // no store_window term. Leaving stored_byte out keeps the header flops off
    // the word packing, which sits by the FIFO's block RAMs.
    if (state == DATA && rx_valid) begin
      if (header_slot[0]) ethertype[15:8]       <= delay[3];
      if (header_slot[1]) ethertype[7:0]        <= delay[3];
      if (header_slot[2]) opcode[15:8]          <= delay[3];
      if (header_slot[3]) opcode[7:0]           <= delay[3];
      if (header_slot[4]) parameter_field[15:8] <= delay[3];
      if (header_slot[5]) parameter_field[7:0]  <= delay[3];
    end

    commit_descriptor.length <= count - 11'(FCS_BYTES);
    commit_descriptor.job    <= parameter_field;
  end

  // WORD PACKING
  // The packing is placed by the FIFO's block RAMs, away from the pins, so it
  // runs a cycle behind the byte stream and takes every input from a flop.
  // The last word's write and the overflow flag are still set by DECIDE.
  logic       pack_strobe;
  logic [7:0] pack_byte;
  logic       pack_end;
  logic       pack_idle;
  logic [2:0] word_fill;
  logic       word_done;
  logic       last_word;

  always_ff @(posedge clock)
    pack_byte <= delay[3];

  assign word_done = pack_strobe && word_fill == 3'd7;
  assign last_word = pack_end && word_fill != 3'd0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      pack_strobe <= 1'b0;
      pack_end    <= 1'b0;
      pack_idle   <= 1'b1;
      word_fill   <= '0;
      overflow    <= 1'b0;
      word_write  <= 1'b0;
    end else begin
      pack_strobe <= stored_byte;
      pack_end    <= state == DATA && !rx_valid;
      pack_idle   <= between_frames;

      if (pack_idle) begin
        word_fill <= '0;
        overflow  <= 1'b0;
      end else begin
        if (pack_strobe) word_fill <= word_fill + 1'b1;
        if ((word_done || last_word) && !word_room) overflow <= 1'b1;
      end

      word_write <= (word_done || last_word) && word_room && !overflow && !refused && !refuse;
    end

  always_ff @(posedge clock)
    if (pack_strobe) begin
      if (word_fill == 3'd0) word_data <= {56'd0, pack_byte};
      else                   word_data[{word_fill, 3'b000} +: 8] <= pack_byte;
    end

  // END OF FRAME
  // Length errors are reported ahead of FCS errors, and a MAC control frame
  // is consumed only when it is good.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      frame_commit  <= 1'b0;
      drop_fcs      <= 1'b0;
      drop_length   <= 1'b0;
      drop_overflow <= 1'b0;
      pause_valid   <= 1'b0;
      pause_quanta  <= '0;
    end else begin
      frame_commit  <= 1'b0;
      drop_fcs      <= 1'b0;
      drop_length   <= 1'b0;
      drop_overflow <= 1'b0;

      if (state == DECIDE && !refused && !refuse) begin
        if (length_error)                     drop_length   <= 1'b1;
        else if (fcs_error)                   drop_fcs      <= 1'b1;
        else if (control_frame)               ;
        else if (overflow || !descriptor_room) drop_overflow <= 1'b1;
        else                                  frame_commit  <= 1'b1;
      end

      if (pause_valid && pause_ready) pause_valid <= 1'b0;

      if (state == DECIDE && !refused && !refuse && !length_error && !fcs_error &&
          control_frame && pause_opcode) begin
        pause_valid  <= 1'b1;
        pause_quanta <= parameter_field;
      end
    end

endmodule
