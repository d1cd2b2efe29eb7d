// Control registers and the handshake path to the core registers.
module register_bus #(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic        clock,                      // ctrl
  input  logic        reset_n,

  // HOST REQUESTS
  input  logic        request_valid,
  output logic        request_ready,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        response_valid,
  input  logic        response_ready,
  output logic [7:0]  response_status,
  output logic [31:0] response_data,

  // BRIDGE SIDES IN THE CTRL DOMAIN
  input  logic        host_refuse,                // ctrl side of the host bridge
  output logic        host_idle,
  input  logic        core_refuse,                // ctrl side of the core register bridge
  output logic        core_idle,

  // CLOCK AND RESET CONTROL
  output logic        core_enable,                // root gate of the core clock
  output logic [5:0]  soft_reset_start,
  input  logic [5:0]  soft_reset_busy,
  input  logic [6:0]  clock_status,
  input  logic        host_clock_lost,            // watchdog, rises at each loss of usb_clkout

  // HOST ABORT
  output logic [1:0]  abort_write,                // ABORT bits, one cycle at the write

  // CORE SIDE
  input  logic        core_clock,
  input  logic        core_reset_n,
  output logic        core_request_valid,
  input  logic        core_request_ready,
  output logic        core_request_write,
  output logic [15:0] core_request_address,
  output logic [31:0] core_request_data,
  input  logic        core_response_valid,
  output logic        core_response_ready,
  input  logic [7:0]  core_response_status,
  input  logic [31:0] core_response_data,
  output logic [31:0] core_idle_timeout,

  // TRACE BLOCK
  output logic [7:0]  trace_address,
  output logic        trace_write,
  output logic [31:0] trace_write_data,
  output logic        trace_read,
  input  logic [31:0] trace_read_data,
  input  logic        trace_ready,

  // PHY MANAGEMENT
  output logic        mdio_write,
  input  logic [31:0] mdio_read_data
);

  localparam logic [31:0] ID_VALUE             = 32'h5455_5245;
  localparam logic [31:0] IDLE_TIMEOUT_DEFAULT = 32'd500_000;

  localparam logic [7:0] STATUS_DONE         = 8'h00;
  localparam logic [7:0] STATUS_CORE_STOPPED = 8'h01;
  localparam logic [7:0] STATUS_NO_REGISTER  = 8'h02;
  localparam logic [7:0] STATUS_REFUSED      = 8'h04;

  typedef enum logic [2:0] {
    IDLE,
    CORE_SEND,
    CORE_WAIT,
    TRACE_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        stop_request;
  logic        host_lost_flag;                    // HOST_STATUS bit 0
  logic        host_lost_last;
  logic [31:0] idle_timeout;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] settle_count;

  logic        send_valid;
  logic        send_ready;
  logic        return_valid;
  logic [39:0] return_word;

  logic        core_access;
  logic        trace_access;
  logic        trace_is_write;
  logic        core_busy;
  logic        mdio_access;
  logic [7:0]  local_status;
  logic [31:0] local_data;

  assign request_ready = (state == IDLE);
  assign core_access   = request_address >= 16'h0100;
  assign trace_access  = request_address[15:6] == 10'h001;
  assign mdio_access   = request_address == 16'h0c0 || request_address == 16'h0c4 ||
                         request_address == 16'h0c8;

  // LOCAL READ DECODE
  always_comb begin
    local_status = STATUS_DONE;
    local_data   = '0;
    case (request_address)
      16'h000: local_data = ID_VALUE;
      16'h004: local_data = {31'h0, stop_request};
      16'h008: local_data = {26'h0, soft_reset_busy};
      16'h00c: local_data = {25'h0, clock_status};
      16'h010: local_data = idle_timeout;
      16'h014: local_data = '0;
      16'h018: local_data = {31'h0, host_lost_flag};
      16'h0c0, 16'h0c4, 16'h0c8: local_data = mdio_read_data;
      default: local_status = STATUS_NO_REGISTER;
    endcase
  end

  // ACCESS STATE MACHINE
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state            <= IDLE;
      response_status  <= '0;
      response_data    <= '0;
      stop_request     <= 1'b0;
      idle_timeout     <= IDLE_TIMEOUT_DEFAULT;
      abort_write      <= '0;
      soft_reset_start <= '0;
      trace_address    <= '0;
      trace_is_write   <= 1'b0;
      trace_write_data <= '0;
      host_lost_flag   <= 1'b0;
      host_lost_last   <= 1'b0;
    end else begin
      soft_reset_start <= '0;
      host_lost_last   <= host_clock_lost;
      abort_write      <= '0;

      case (state)
        IDLE:
          if (request_valid) begin
            state         <= RESPOND;
            response_data <= '0;
            if (host_refuse) begin
              response_status <= STATUS_REFUSED;
            end else if (core_access) begin
              if (!core_enable || stop_request) response_status <= STATUS_CORE_STOPPED;
              else if (core_refuse)             response_status <= STATUS_REFUSED;
              else                              state           <= CORE_SEND;
            end else if (trace_access) begin
              state            <= TRACE_WAIT;
              trace_address    <= {2'b00, request_address[5:0]};
              trace_is_write   <= request_write;
              trace_write_data <= request_data;
            end else begin
              response_status <= local_status;
              if (!request_write) response_data <= local_data;
              if (request_write && local_status == STATUS_DONE)
                case (request_address)
                  16'h004: stop_request     <= request_data[0];
                  16'h008: soft_reset_start <= request_data[5:0];
                  16'h010: idle_timeout     <= request_data;
                  16'h014: abort_write      <= request_data[1:0];
                  16'h018: host_lost_flag   <= host_lost_flag && !request_data[0];
                  default: ;
                endcase
            end
          end

        CORE_SEND:
          if (send_ready) state <= CORE_WAIT;

        CORE_WAIT:
          if (return_valid) begin
            response_status <= return_word[39:32];
            response_data   <= return_word[31:0];
            state           <= RESPOND;
          end

        // The request drops on the edge that sees register_ready, so the
        // trace block never takes it twice.
        TRACE_WAIT:
          if (trace_ready) begin
            response_status <= STATUS_DONE;
            if (!trace_is_write) response_data <= trace_read_data;
            state <= RESPOND;
          end

        RESPOND:
          if (response_ready) state <= IDLE;

        default: state <= IDLE;
      endcase

      // A loss in the cycle of a clearing write keeps the flag set.
      if (host_clock_lost && !host_lost_last) host_lost_flag <= 1'b1;
    end

  assign response_valid = (state == RESPOND);
  assign send_valid     = (state == CORE_SEND);
  assign trace_read     = (state == TRACE_WAIT) && !trace_is_write;
  assign trace_write    = (state == TRACE_WAIT) && trace_is_write;
  assign mdio_write     = (state == IDLE) && request_valid && !host_refuse && request_write && mdio_access;

  // CORE GATE
  // After the response handshake is taken here the core still needs a few of
  // its own edges to see the acknowledge fall. The settle count keeps the
  // gate open for them, so no handshake is ever left half done while stopped.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                                  settle_count <= '0;
    else if (state == CORE_WAIT && return_valid)   settle_count <= SETTLE_CYCLES[$bits(settle_count)-1:0];
    else if (settle_count != '0)                   settle_count <= settle_count - 1'b1;

  assign core_busy = (state == CORE_SEND) || (state == CORE_WAIT) || !send_ready ||
                     (settle_count != '0);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                                   core_enable <= 1'b1;
    else if (!stop_request)                         core_enable <= 1'b1;
    else if (!core_busy)                            core_enable <= 1'b0;

  // REFUSE ACKNOWLEDGES
  assign host_idle = (state == IDLE) && response_ready;
  assign core_idle = !core_busy;

  // CORE REGISTER HANDSHAKE
  handshake_bridge #(.WIDTH(49)) core_request_bridge (
    .source_clock        (clock),
    .source_reset_n      (reset_n),
    .source_valid        (send_valid),
    .source_ready        (send_ready),
    .source_data         ({request_write, request_address, request_data}),
    .destination_clock   (core_clock),
    .destination_reset_n (core_reset_n),
    .destination_valid   (core_request_valid),
    .destination_ready   (core_request_ready),
    .destination_data    ({core_request_write, core_request_address, core_request_data})
  );

  handshake_bridge #(.WIDTH(40)) core_response_bridge (
    .source_clock        (core_clock),
    .source_reset_n      (core_reset_n),
    .source_valid        (core_response_valid),
    .source_ready        (core_response_ready),
    .source_data         ({core_response_status, core_response_data}),
    .destination_clock   (clock),
    .destination_reset_n (reset_n),
    .destination_valid   (return_valid),
    .destination_ready   (state == CORE_WAIT),
    .destination_data    (return_word)
  );

  // IDLE TIMEOUT TO THE CORE
  // The word is sent again as soon as each handshake ends, so the core copy
  // follows every write and comes back by itself after a core reset.
  logic        timeout_arrived;
  logic [31:0] timeout_word;

  handshake_bridge #(.WIDTH(32)) timeout_bridge (
    .source_clock        (clock),
    .source_reset_n      (reset_n),
    .source_valid        (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .source_ready        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .source_data         (idle_timeout),
    .destination_clock   (core_clock),
    .destination_reset_n (core_reset_n),
    .destination_valid   (timeout_arrived),
    .destination_ready   (1'b1),
    .destination_data    (timeout_word)
  );

  always_ff @(posedge core_clock or negedge core_reset_n)
    if (!core_reset_n)        core_idle_timeout <= IDLE_TIMEOUT_DEFAULT;
    else if (timeout_arrived) core_idle_timeout <= timeout_word;

endmodule
