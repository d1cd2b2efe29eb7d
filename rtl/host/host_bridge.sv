// Synchronous 245 FIFO master that turns host commands into register accesses.
module host_bridge (
  // USB FIFO, HOST DOMAIN
  input  logic        usb_clkout,
  input  logic        host_reset_n,
  input  logic        host_refuse,
  output logic        host_idle,                  // no command in flight, for the refuse acknowledge
  input  logic [7:0]  usb_data_in,
  output logic [7:0]  usb_data_out,
  output logic        usb_data_drive,             // the top places the tristate buffer
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // REGISTER ACCESS, CTRL DOMAIN
  input  logic        ctrl_clock,
  input  logic        ctrl_reset_n,
  input  logic        ctrl_clear,                 // flush of the ctrl side
  input  logic        clock_hold,                 // usb_clkout lost, or back but not yet flushed
  input  logic        clock_lost,                 // from a loss until the hold ends
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  output logic        response_ready,             // also high while no response handshake is open
  input  logic [7:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [7:0] COMMAND_WRITE   = 8'h57;
  localparam logic [7:0] COMMAND_READ    = 8'h52;
  localparam logic [7:0] COMMAND_UNKNOWN = 8'h3f;
  localparam logic [7:0] STATUS_UNKNOWN  = 8'h03;

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    READ,
    REQUEST,
    WAIT,
    TURN,
    START,
    WRITE
  } state_t;

  state_t      state;
  logic [7:0]  command;
  logic [2:0]  byte_count;
  logic [47:0] field_bytes;                       // address and data as received
  logic [47:0] send_bytes;
  logic [2:0]  send_count;
  logic        drive_data;
  logic        read_strobe;                       // copies of the pin registers, active high
  logic        write_strobe;
  logic        read_strobe_last;                  // the strobe at the edge that was sampled
  logic        write_strobe_last;
  logic        byte_taken;
  logic        byte_sent;
  logic [7:0]  command_byte;
  logic        command_known;
  logic [3:0]  count_next;
  logic [3:0]  count_wanted;
  logic        unknown_taken;
  logic        read_more;

  logic        host_request_valid;
  logic        host_request_ready;
  logic        host_response_valid;
  logic [39:0] host_response;
  logic [48:0] ctrl_request;

  // PIN REGISTERS
  // Every bridge pin has its flop in the I/O cell. The strobes and OE# have
  // an asynchronous preset, so they go high as soon as the host reset
  // asserts, with no usb_clkout edge needed. They also start high, as the
  // configuration does on the device, because a simulation that starts with
  // the reset already low sees no reset edge and would show the FIFO low
  // strobes until the first usb_clkout edge. Each output flop drives its pad
  // only, so the state machine keeps its own copies of the strobes. They are
  // active high, because Yosys merges a copy with the same function into the
  // pin flop, which then cannot be placed in the I/O cell.
  (* syn_useioff *) logic [7:0] data_in_register;
  (* syn_useioff *) logic       txe_n_register;
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic       rxf_n_register = 1'b1;
  (* syn_useioff *) logic       read_n_register = 1'b1;
  (* syn_useioff *) logic       write_n_register = 1'b1;
  (* syn_useioff *) logic       output_enable_n_register = 1'b1;
  /* verilator lint_on PROCASSINIT */
  (* syn_useioff *) logic [7:0] data_out_register;
  logic [7:0] data_delayed;
  logic       rxf_n_delayed;
  logic       txe_n_delayed;

  // The clock reaches the input flops through the primary clock network
  // about 2.5 ns after the bridge's edge, later than the bridge's fastest
  // output change. Each input is delayed by 80 taps so that the flops keep
  // their hold time. The value is given as a number so that the bitstream
  // does not depend on the tool's mode table.
  localparam int INPUT_DELAY_TAPS = 80;

  for (genvar i = 0; i < 8; i++) begin : g_data_delay
    DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (INPUT_DELAY_TAPS)) delay (
      .A (usb_data_in[i]),
      .Z (data_delayed[i])
    );
  end

  DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (INPUT_DELAY_TAPS)) delay_rxf (
    .A (usb_rxf_n),
    .Z (rxf_n_delayed)
  );

  DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (INPUT_DELAY_TAPS)) delay_txe (
    .A (usb_txe_n),
    .Z (txe_n_delayed)
  );

  // The data input flop shares its I/O cell with the data output flop, and
  // the two must share their reset.
  always_ff @(posedge usb_clkout or negedge host_reset_n)
    if (!host_reset_n) data_in_register <= '0;
    else               data_in_register <= data_delayed;

  always_ff @(posedge usb_clkout or negedge host_reset_n)
    if (!host_reset_n) txe_n_register <= 1'b1;
    else               txe_n_register <= txe_n_delayed;

  // RXF# has no reset, so the stale check below sees a purge made while the
  // host domain is still held in reset.
  always_ff @(posedge usb_clkout) rxf_n_register <= rxf_n_delayed;

  // STALE FIFO AFTER A LOST CLOCK
  // A command cut by a lost usb_clkout can leave bytes in the FIFO. Nothing
  // is read after the clock returns until RXF# has been seen high, so those
  // bytes are never taken as the start of a command. These flops run on
  // every usb_clkout edge, host reset or not, and have power-up values only.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [1:0] lost_chain = '0;
  logic                                lost_seen  = 1'b0;
  logic                                fifo_stale = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge usb_clkout) begin
    lost_chain <= {lost_chain[0], clock_lost};
    lost_seen  <= lost_chain[1];
    if (lost_chain[1] && !lost_seen) fifo_stale <= 1'b1;
    else if (rxf_n_register)         fifo_stale <= 1'b0;
  end

  assign usb_siwu_n     = 1'b1;
  assign usb_rd_n       = read_n_register;
  assign usb_wr_n       = write_n_register;
  assign usb_oe_n       = output_enable_n_register;
  assign usb_data_out   = data_out_register;
  assign usb_data_drive = drive_data;

  // TRANSFERS
  // RXF#, TXE# and the data reach the state machine a cycle after the edge
  // at which the FIFO acted on them, together with the strobe that was on
  // the pin at that edge.
  assign byte_taken = state == READ && read_strobe_last && !rxf_n_register;
  assign byte_sent  = state == WRITE && write_strobe_last && !txe_n_register;

  // COMMAND DECODE
  assign command_byte  = byte_count == 3'd0 ? data_in_register : command;
  assign command_known = data_in_register == COMMAND_WRITE || data_in_register == COMMAND_READ;

  // A read strobe is answered a cycle after its edge, so the next strobe is
  // given only while the bytes taken and the strobe still open stay below
  // the command length. The command byte is read alone, because its value
  // sets the length and an unknown byte must not take the next command's.
  assign count_next   = 4'(byte_count) + 4'(byte_taken);
  assign count_wanted = count_next == '0 ? 4'd1 : command_byte == COMMAND_WRITE ? 4'd7 : 4'd3;

  assign unknown_taken = byte_taken && byte_count == 3'd0 && !command_known;
  assign read_more     = count_next + 4'(read_strobe) < count_wanted && !unknown_taken
                         && !(count_next == '0 && host_refuse);

  // HOST STATE MACHINE
  always_ff @(posedge usb_clkout or negedge host_reset_n)
    if (!host_reset_n) begin
      state                    <= IDLE;
      command                  <= '0;
      byte_count               <= '0;
      field_bytes              <= '0;
      send_bytes               <= '0;
      send_count               <= '0;
      drive_data               <= 1'b0;
      read_strobe              <= 1'b0;
      write_strobe             <= 1'b0;
      read_strobe_last         <= 1'b0;
      write_strobe_last        <= 1'b0;
      read_n_register          <= 1'b1;
      write_n_register         <= 1'b1;
      output_enable_n_register <= 1'b1;
      data_out_register        <= '0;
    end else begin
      read_strobe_last  <= read_strobe;
      write_strobe_last <= write_strobe;

      case (state)
        IDLE:
          if (!host_refuse && !rxf_n_register && !fifo_stale) begin
            output_enable_n_register <= 1'b0;
            byte_count               <= '0;
            state                    <= OPEN;
          end

        // The FIFO wants OE# one cycle ahead of RD#, so it can turn the bus.
        // Refuse stops the bridge only between commands. A command already
        // begun is read to its end and answered, by the refused status if the
        // ctrl side refuses too, so a reset never leaves half a command behind.
        OPEN:
          if (host_refuse) begin
            output_enable_n_register <= 1'b1;
            state                    <= IDLE;
          end else begin
            read_strobe     <= 1'b1;
            read_n_register <= 1'b0;
            state           <= READ;
          end

        READ: begin
          read_strobe     <= read_more;
          read_n_register <= !read_more;

          if (byte_taken) begin
            if (byte_count == 3'd0) command <= data_in_register;
            else                    field_bytes <= {field_bytes[39:0], data_in_register};
            byte_count <= byte_count + 3'd1;

            if (unknown_taken) begin
              send_bytes               <= {COMMAND_UNKNOWN, STATUS_UNKNOWN, 32'h0};
              send_count               <= 3'd2;
              output_enable_n_register <= 1'b1;
              state                    <= TURN;
            end else if (count_next == count_wanted) begin
              output_enable_n_register <= 1'b1;
              state                    <= REQUEST;
            end
          end else if (byte_count == 3'd0 && host_refuse && !read_strobe && !read_strobe_last) begin
            output_enable_n_register <= 1'b1;
            state                    <= IDLE;
          end
        end

        REQUEST:
          if (host_request_ready) state <= WAIT;

        WAIT:
          if (host_response_valid) begin
            send_bytes <= {command, host_response};
            send_count <= (command == COMMAND_WRITE) ? 3'd2 : 3'd6;
            state      <= TURN;
          end

        // The bus is driven a cycle before the first WR#, because the turn-on
        // passes a LUT on its way to the tristate input and is not an I/O
        // cell path. It then has a whole cycle more than the data.
        TURN: begin
          drive_data        <= 1'b1;
          data_out_register <= send_bytes[47:40];
          state             <= START;
        end

        START: begin
          write_strobe     <= 1'b1;
          write_n_register <= 1'b0;
          state            <= WRITE;
        end

        // A write strobe is likewise answered a cycle after its edge, so each
        // byte is offered for one edge and offered again if TXE# was high.
        WRITE: begin
          write_strobe     <= 1'b0;
          write_n_register <= 1'b1;
          if (write_strobe_last) begin
            if (byte_sent && send_count == 3'd1) begin
              drive_data <= 1'b0;
              state      <= IDLE;
            end else begin
              write_strobe     <= 1'b1;
              write_n_register <= 1'b0;
            end

            if (byte_sent) begin
              send_bytes        <= {send_bytes[39:0], 8'h00};
              send_count        <= send_count - 3'd1;
              data_out_register <= send_bytes[39:32];
            end
          end
        end

        default: state <= IDLE;
      endcase
    end

  assign host_request_valid = (state == REQUEST);

  assign host_idle = (state == IDLE) && host_request_ready;

  // CROSSINGS
  // The ctrl ends of both handshakes are held in reset during a flush and
  // while usb_clkout is lost. A response that no host edge can take is
  // dropped that way, and the register bus sees it as sent. The host ends are
  // then in reset or at rest, so no word is left half delivered.
  logic ctrl_ends_reset_n;

  always_ff @(posedge ctrl_clock or negedge ctrl_reset_n)
    if (!ctrl_reset_n) ctrl_ends_reset_n <= 1'b0;
    else               ctrl_ends_reset_n <= !ctrl_clear && !clock_hold;

  // A read command leaves the data field at zero, the ctrl side ignores it.
  handshake_bridge #(.WIDTH(49)) request_bridge (
    .source_clock        (usb_clkout),
    .source_reset_n      (host_reset_n),
    .source_valid        (host_request_valid),
    .source_ready        (host_request_ready),
    .source_data         ({command == COMMAND_WRITE,
                           command == COMMAND_WRITE ? field_bytes : {field_bytes[15:0], 32'h0}}),
    .destination_clock   (ctrl_clock),
    .destination_reset_n (ctrl_ends_reset_n),
    .destination_valid   (request_valid),
    .destination_ready   (request_ready),
    .destination_data    (ctrl_request)
  );

  assign request_write   = ctrl_request[48];
  assign request_address = ctrl_request[47:32];
  assign request_data    = ctrl_request[31:0];

  handshake_bridge #(.WIDTH(40)) response_bridge (
    .source_clock        (ctrl_clock),
    .source_reset_n      (ctrl_ends_reset_n),
    .source_valid        (response_valid),
    .source_ready        (response_ready),
    .source_data         ({response_status, response_data}),
    .destination_clock   (usb_clkout),
    .destination_reset_n (host_reset_n),
    .destination_valid   (host_response_valid),
    .destination_ready   (state == WAIT),
    .destination_data    (host_response)
  );

endmodule
