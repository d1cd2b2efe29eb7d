// Trace capture of core events into an ECC buffer that the ctrl domain reads back.
module trace_capture
  import tureen_pkg::*;
  import trace_pkg::*;
(
  // CORE DOMAIN
  input  logic                    clock_core,
  input  logic                    reset_n_core,
  input  logic                    core_refuse,
  input  logic                    core_clear,

  input  logic                    commit_valid,
  input  commit_t                 commit,
  input  logic                    result_valid,
  input  logic [1:0]              result_lane,
  input  logic [SEQ_BITS-1:0]     result_seq,
  input  result_kind_t            result_kind,
  input  logic                    frame_valid,
  input  logic                    frame_port,
  input  logic [3:0]              frame_reason,
  input  logic [ROW_BITS-1:0]     frame_row,
  input  logic                    cutoff_valid,
  input  logic                    cutoff_port,
  input  logic [2:0]              cutoff_cause,
  input  logic [ROW_BITS:0]       cutoff_rows,
  input  logic                    insert_valid,
  input  logic [CODE_BITS-1:0]    insert_code,
  input  logic [POINTER_BITS-1:0] insert_address,
  input  logic                    error_valid,
  input  logic [31:0]             error_rise,           // flags that rose this cycle
  input  logic                    folded_valid,
  input  logic                    folded_port,
  input  logic [ROW_BITS-1:0]     folded_row,
  input  logic [CODE_BITS-1:0]    folded_code,

  // CTRL DOMAIN
  input  logic                    clock_ctrl,
  input  logic                    reset_n_ctrl,
  input  logic                    ctrl_refuse,
  input  logic                    ctrl_clear,
  input  logic                    core_stopped,

  input  logic [7:0]              register_address,
  input  logic                    register_write,
  input  logic [31:0]             register_write_data,
  input  logic                    register_read,
  output logic [31:0]             register_read_data,
  output logic                    register_ready
);

  // EVENT PAYLOADS
  logic [CLASSES-1:0]                   event_valid;
  logic [CLASSES-1:0][PAYLOAD_BITS-1:0] event_payload;
  logic [CLASSES-1:0]                   source_valid;
  logic [CLASSES-1:0][PAYLOAD_BITS-1:0] source_payload;
  logic                                 unused_code_bits;

  assign unused_code_bits = ^commit.code_word[30:13];

  assign source_valid = {folded_valid, error_valid, insert_valid, cutoff_valid, frame_valid, result_valid,
                         commit_valid};

  assign source_payload[CLASS_COMMIT] = {commit.port, commit.row, commit.code_word[31], commit.code_word[12:0]};
  assign source_payload[CLASS_RESULT] = {9'b0, result_lane, result_kind, result_seq};
  assign source_payload[CLASS_FRAME]  = {frame_port, frame_reason, 10'b0, frame_row};
  assign source_payload[CLASS_CUTOFF] = {cutoff_port, cutoff_cause, 10'b0, cutoff_rows};
  assign source_payload[CLASS_INSERT] = {8'b0, insert_code, insert_address};
  assign source_payload[CLASS_ERROR]  = {4'b0, error_rise};
  assign source_payload[CLASS_FOLDED] = {folded_port, folded_row, 1'b0, folded_code};

  // Every event is registered where it is formed and reaches the recorder a
  // cycle later. Without it, logic shared between the trace and the allocator
  // was placed beside the trace buffer, on the allocator's own paths.
  always_ff @(posedge clock_core or negedge reset_n_core)
    if (!reset_n_core) event_valid <= '0;
    else               event_valid <= source_valid;

  always_ff @(posedge clock_core) event_payload <= source_payload;

  // CROSSINGS
  // Both words are sent again as soon as each handshake ends, so each side
  // holds a copy that is never older than one round trip. Refuse stops new
  // handshakes on that side, and clear makes the side drop what it learned
  // from the far side before the reset.
  settings_t settings_ctrl;
  settings_t settings_core;
  logic      settings_arrived;
  status_t   status_core;
  status_t   status_ctrl;
  logic      status_arrived;
  logic      unused_ready;
  logic      unused_status_ready;

  handshake_bridge #(.WIDTH($bits(settings_t))) settings_bridge (
    .source_clock        (clock_ctrl),
    .source_reset_n      (reset_n_ctrl),
    .source_valid        (!ctrl_refuse),
    .source_ready        (unused_ready),
    .source_data         (settings_ctrl),
    .destination_clock   (clock_core),
    .destination_reset_n (reset_n_core),
    .destination_valid   (settings_arrived),
    .destination_ready   (!core_refuse),
    .destination_data    (settings_core)
  );

  handshake_bridge #(.WIDTH($bits(status_t))) status_bridge (
    .source_clock        (clock_core),
    .source_reset_n      (reset_n_core),
    .source_valid        (!core_refuse),
    .source_ready        (unused_status_ready),
    .source_data         (status_core),
    .destination_clock   (clock_ctrl),
    .destination_reset_n (reset_n_ctrl),
    .destination_valid   (status_arrived),
    .destination_ready   (!ctrl_refuse),
    .destination_data    (status_ctrl)
  );

  // CORE SIDE
  logic                    buffer_write_enable;
  logic [ADDRESS_BITS-1:0] buffer_write_address;
  logic [RECORD_BITS-1:0]  buffer_write_data;

  trace_recorder recorder (
    .clock          (clock_core),
    .reset_n        (reset_n_core),
    .clear          (core_clear),
    .settings_valid (settings_arrived && !core_refuse),
    .settings       (settings_core),
    .event_valid    (event_valid),
    .event_payload  (event_payload),
    .write_enable   (buffer_write_enable),
    .write_address  (buffer_write_address),
    .write_data     (buffer_write_data),
    .status         (status_core)
  );

  // TRACE BUFFER
  logic                    buffer_read_enable;
  logic [ADDRESS_BITS-1:0] buffer_read_address;
  logic [RECORD_BITS-1:0]  buffer_read_data;
  logic                    buffer_corrected;
  logic                    buffer_uncorrectable;

  ecc_ram #(.DEPTH(BUFFER_WORDS), .DATA_BITS(RECORD_BITS)) buffer (
    .write_clock        (clock_core),
    .write_enable       (buffer_write_enable),
    .write_address      (buffer_write_address),
    .write_data         (buffer_write_data),
    .write_flip         ('0),
    .read_clock         (clock_ctrl),
    .read_enable        (buffer_read_enable),
    .read_address       (buffer_read_address),
    .read_data          (buffer_read_data),
    .read_corrected     (buffer_corrected),
    .read_uncorrectable (buffer_uncorrectable)
  );

  // CTRL SIDE
  trace_registers registers (
    .clock               (clock_ctrl),
    .reset_n             (reset_n_ctrl),
    .clear               (ctrl_clear),
    .core_stopped        (core_stopped),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read       (register_read),
    .register_read_data  (register_read_data),
    .register_ready      (register_ready),
    .settings            (settings_ctrl),
    .status_valid        (status_arrived && !ctrl_refuse),
    .status_in           (status_ctrl),
    .read_enable         (buffer_read_enable),
    .read_address        (buffer_read_address),
    .read_data           (buffer_read_data),
    .read_corrected      (buffer_corrected),
    .read_uncorrectable  (buffer_uncorrectable)
  );

endmodule
