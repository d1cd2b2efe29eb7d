// Transmit MAC: our PAUSE frames and whole result frames, with preamble, padding, FCS and gap.
module mac_transmit
  import mac_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        refuse,

  // OUR PAUSE
  input  logic        pause_request,
  input  logic [15:0] pause_quanta,
  output logic        pause_taken,

  // RESULT FRAMES
  input  logic        hold,
  input  logic        frame_ready,
  input  logic [9:0]  frame_length,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        frame_done,

  // TO RGMII
  output logic        tx_valid,
  output logic        tx_error,
  output logic [7:0]  tx_data,
  output logic        sending
);

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    CHECK,
    GAP
  } state_t;

  typedef enum logic [2:0] {
    BYTE_NONE,
    BYTE_PREAMBLE,
    BYTE_SFD,
    BYTE_DATA,
    BYTE_FCS
  } byte_kind_t;

  localparam logic [47:0] SOURCE = {40'h02_00_54_52_00, 8'(PORT)};

  // SEQUENCER STATE
  state_t      state;
  logic        pause_frame;
  logic [15:0] quanta;
  logic [10:0] remaining;                                  // bytes left in this state
  logic        remaining_last;                             // remaining == 1
  logic [10:0] data_left;                                  // frame bytes left before padding
  logic        have_data;                                  // data_left != 0
  logic [2:0]  lane;                                       // byte within the current word
  logic [6:0]  next_word;
  logic [63:0] pause_word;
  logic [63:0] fetched;
  logic [63:0] word;                                       // shifts out byte 0 first
  logic        load_word;
  logic        start_pause;
  logic        start_result;

  // BYTE STAGE
  byte_kind_t  byte_kind;
  logic [7:0]  byte_data;

  // OUTPUT STAGE
  logic [31:0] crc;

  assign start_pause  = state == IDLE && !refuse && pause_request;
  assign start_result = state == IDLE && !refuse && !pause_request && frame_ready && !hold;
  assign pause_taken  = start_pause;
  assign sending      = state != IDLE && state != GAP || byte_kind != BYTE_NONE;
  assign tx_error     = 1'b0;
  assign read_address = next_word;

  // FRAME WORDS
  // Our PAUSE frame is built as words here and padded like a short result frame.
  always_comb begin
    pause_word = '0;
    case (next_word)
      7'd0: pause_word = {SOURCE[39:32], SOURCE[47:40],
                         PAUSE_DESTINATION[7:0], PAUSE_DESTINATION[15:8],
                         PAUSE_DESTINATION[23:16], PAUSE_DESTINATION[31:24],
                         PAUSE_DESTINATION[39:32], PAUSE_DESTINATION[47:40]};
      7'd1: pause_word = {OPCODE_PAUSE[7:0], OPCODE_PAUSE[15:8],
                         tureen_pkg::ETHERTYPE_CONTROL[7:0], tureen_pkg::ETHERTYPE_CONTROL[15:8],
                         SOURCE[7:0], SOURCE[15:8], SOURCE[23:16], SOURCE[31:24]};
      7'd2: pause_word = {48'd0, quanta[7:0], quanta[15:8]};
      default: ;
    endcase
  end

  // The result buffer registers its read, and fetched registers it again
  // after the PAUSE word select. next_word moves only when a word is loaded,
  // eight cycles before the next load, so fetched holds the word at
  // next_word by then.
  assign load_word = state == PREAMBLE && remaining_last || state == DATA && lane == 3'd7;

  always_ff @(posedge clock) begin
    fetched <= pause_frame ? pause_word : read_data;

    if (state == IDLE)   next_word <= '0;
    else if (load_word)  next_word <= next_word + 1'b1;

    if (load_word)          word <= fetched;
    else if (state == DATA) word <= word >> 8;
  end

  // SEQUENCER
  // Every compare on the byte counts is made a cycle ahead into a flag
  // (remaining_last, have_data), so no count compare sits in front of the
  // state, the counts or the byte select.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state          <= IDLE;
      pause_frame    <= 1'b0;
      quanta         <= '0;
      remaining      <= '0;
      remaining_last <= 1'b0;
      data_left      <= '0;
      have_data      <= 1'b0;
      lane           <= '0;
      byte_kind      <= BYTE_NONE;
      byte_data      <= '0;
      frame_done     <= 1'b0;
    end else begin
      frame_done     <= 1'b0;
      remaining      <= remaining - 1'b1;
      remaining_last <= remaining == 11'd2;

      case (state)
        IDLE: begin
          byte_kind      <= BYTE_NONE;
          remaining      <= 11'(PREAMBLE_BYTES + 1);
          remaining_last <= 1'b0;
          lane           <= '0;
          if (start_pause || start_result) begin
            state       <= PREAMBLE;
            pause_frame <= start_pause;
            quanta      <= pause_quanta;
            data_left   <= start_pause ? 11'd18 : 11'(frame_length);
          end
        end

        PREAMBLE: begin
          if (remaining_last) byte_kind <= BYTE_SFD;
          else                byte_kind <= BYTE_PREAMBLE;
          have_data <= data_left != '0;
          if (remaining_last) begin
            state          <= DATA;
            remaining      <= data_left < 11'(MIN_FRAME_BYTES) ? 11'(MIN_FRAME_BYTES) : data_left;
            remaining_last <= 1'b0;
          end
        end

        DATA: begin
          byte_kind <= BYTE_DATA;
          byte_data <= have_data ? word[7:0] : 8'h00;
          lane      <= lane + 1'b1;
          data_left <= have_data ? data_left - 1'b1 : data_left;
          have_data <= have_data && data_left != 11'd1;
          if (remaining_last) begin
            state          <= CHECK;
            remaining      <= 11'(FCS_BYTES);
            remaining_last <= 1'b0;
          end
        end

        CHECK: begin
          byte_kind <= BYTE_FCS;
          if (remaining_last) begin
            state          <= GAP;
            remaining      <= 11'(GAP_BYTES);
            remaining_last <= 1'b0;
            frame_done     <= !pause_frame;
          end
        end

        default: begin
          byte_kind <= BYTE_NONE;
          if (remaining_last) state <= IDLE;
        end
      endcase
    end

  // OUTPUT STAGE
  // The FCS shifts down a byte per FCS cycle, so the output select sees only
  // flops. These flops feed the ODDRX1F cells and nothing else.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      crc      <= '1;
      tx_valid <= 1'b0;
      tx_data  <= '0;
    end else begin
      tx_valid <= byte_kind != BYTE_NONE;

      case (byte_kind)
        BYTE_PREAMBLE: tx_data <= 8'h55;
        BYTE_SFD:      tx_data <= 8'hd5;
        BYTE_DATA:     tx_data <= byte_data;
        BYTE_FCS:      tx_data <= ~crc[7:0];
        default:       tx_data <= '0;
      endcase

      case (byte_kind)
        BYTE_DATA: crc <= crc_update(crc, byte_data);
        BYTE_FCS:  crc <= {8'hff, crc[31:8]};
        default:   crc <= '1;
      endcase
    end

endmodule
