// Ctrl-side trace registers and the buffer read path.
module trace_registers
  import trace_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    clear,                // status copy is stale
  input  logic                    core_stopped,         // the core clock gate is off

  // REGISTER BUS
  input  logic [7:0]              register_address,
  input  logic                    register_write,
  input  logic [31:0]             register_write_data,
  input  logic                    register_read,
  output logic [31:0]             register_read_data,
  output logic                    register_ready,

  // CROSSINGS
  output settings_t               settings,
  input  logic                    status_valid,
  input  status_t                 status_in,

  // BUFFER READ PORT
  output logic                    read_enable,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic [RECORD_BITS-1:0]  read_data,
  input  logic                    read_corrected,
  input  logic                    read_uncorrectable
);

  status_t                 status;
  logic                    status_fresh;
  logic                    resend;
  logic                    pending;
  logic                    command_open;
  logic                    stopped_before;
  logic                    readable;
  logic                    read_refused;
  logic                    fetching;
  logic [31:0]             held_high;
  logic                    held_corrected;
  logic                    held_uncorrectable;
  logic                    request;
  logic                    write_control;
  logic [31:0]             local_data;

  // STATUS COPY
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      status       <= '0;
      status_fresh <= 1'b0;
    end else if (clear) begin
      status_fresh <= 1'b0;
    end else if (status_valid) begin
      status       <= status_in;
      status_fresh <= 1'b1;
    end

  // A command is pending until a status word from after it has come back.
  assign pending      = !status_fresh || !status.adopted || (status.command != settings.command);
  assign command_open = pending || resend;

  // READ PERMISSION
  // The buffer is read only while nothing can write it. Stopping the core
  // counts one ctrl cycle late, so the gate has closed before the first read,
  // and restarting counts at once, because the first core edge follows the
  // gate enable by half a ctrl cycle.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) stopped_before <= 1'b0;
    else          stopped_before <= core_stopped;

  assign readable = (core_stopped && stopped_before) || (!command_open && !status.armed);

  // ACCESS DECODE
  assign request       = (register_read || register_write) && !register_ready && !fetching;
  assign write_control = request && register_write && register_address == OFFSET_CONTROL;
  assign read_enable   = request && register_read && register_address == OFFSET_DATA_LOW && readable;

  always_comb begin
    local_data = '0;
    case (register_address)
      OFFSET_CONTROL:      local_data = {settings.arm, settings.record_classes,
                                         1'b0, settings.trigger_classes,
                                         5'b0, settings.post_records};
      OFFSET_MATCH_VALUE:  local_data = settings.match_value[31:0];
      OFFSET_MATCH_MASK:   local_data = settings.match_mask[31:0];
      OFFSET_MATCH_HIGH:   local_data = {12'b0, settings.match_mask[35:32], 12'b0, settings.match_value[35:32]};
      OFFSET_STATUS:       local_data = {5'b0, status.write_address, 9'b0, readable, read_refused, command_open,
                                         status.wrapped, status.done, status.triggered, status.armed};
      OFFSET_LOST:         local_data = {16'b0, status.lost};
      OFFSET_READ_ADDRESS: local_data = {21'b0, read_address};
      OFFSET_DATA_HIGH:    local_data = held_high;
      OFFSET_ECC:          local_data = {30'b0, held_uncorrectable, held_corrected};
      default:             local_data = '0;
    endcase
  end

  // REGISTERS AND RESPONSES
  // resend leaves reset set, so every ctrl reset sends one stop command. The
  // core may hold either command bit, and without it a capture could run on
  // after the ctrl registers have returned to disarmed.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      settings           <= '0;
      resend             <= 1'b1;
      read_address       <= '0;
      read_refused       <= 1'b0;
      fetching           <= 1'b0;
      held_high          <= '0;
      held_corrected     <= 1'b0;
      held_uncorrectable <= 1'b0;
      register_ready     <= 1'b0;
      register_read_data <= '0;
    end else begin
      register_ready <= 1'b0;
      fetching       <= 1'b0;

      // Commands written while one is pending are merged into one more flip
      // once it lands, so the core always acts on the last settings written.
      if ((write_control || resend) && !pending) begin
        settings.command <= !settings.command;
        resend           <= 1'b0;
      end else if (write_control) begin
        resend           <= 1'b1;
      end

      if (fetching) begin
        held_high          <= read_data[63:32];
        held_corrected     <= read_corrected;
        held_uncorrectable <= read_uncorrectable;
        register_read_data <= read_data[31:0];
        register_ready     <= 1'b1;
      end else if (request && register_write) begin
        register_ready <= 1'b1;
        case (register_address)
          OFFSET_CONTROL: begin
            settings.arm             <= register_write_data[31];
            settings.record_classes  <= register_write_data[30:24];
            settings.trigger_classes <= register_write_data[22:16];
            settings.post_records    <= register_write_data[10:0];
          end
          OFFSET_MATCH_VALUE:  settings.match_value[31:0]  <= register_write_data;
          OFFSET_MATCH_MASK:   settings.match_mask[31:0]   <= register_write_data;
          OFFSET_MATCH_HIGH: begin
            settings.match_value[35:32] <= register_write_data[3:0];
            settings.match_mask[35:32]  <= register_write_data[19:16];
          end
          OFFSET_READ_ADDRESS: begin
            read_address <= register_write_data[ADDRESS_BITS-1:0];
            read_refused <= 1'b0;
          end
          default: ;
        endcase
      end else if (request && register_read) begin
        if (register_address == OFFSET_DATA_LOW) begin
          if (readable) begin
            fetching <= 1'b1;
          end else begin
            held_high          <= '0;
            held_corrected     <= 1'b0;
            held_uncorrectable <= 1'b0;
            read_refused       <= 1'b1;
            register_read_data <= '0;
            register_ready     <= 1'b1;
          end
        end else begin
          register_read_data <= local_data;
          register_ready     <= 1'b1;
          if (register_address == OFFSET_DATA_HIGH) read_address <= read_address + 1'b1;
        end
      end
    end

endmodule
