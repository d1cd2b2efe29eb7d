// Gigabit RGMII MAC of one port, with its RX frame FIFO and result buffers bridged to the core.
module mac_port
  import mac_pkg::*;
#(
  parameter int PORT                 = 0,
  parameter int PAUSE_REFRESH_CYCLES = 2_000_000           // tests may shorten it
) (
  // RGMII
  input  logic        rgmii_rxc,                           // also the rx domain clock
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  // RX DOMAIN CONTROL
  input  logic        rx_reset_n,
  input  logic        rx_power_reset_n,                    // RX FIFO pointers, PLL lock and button only
  input  logic        rx_refuse,
  input  logic        rx_clear,

  // TX DOMAIN CONTROL
  input  logic        tx_clock,
  input  logic        tx90_clock,
  input  logic        tx_reset_n,
  input  logic        tx_flow_reset_n,                     // our PAUSE state, kept through a tx reset
  input  logic        tx_refuse,
  input  logic        tx_clear,
  output logic        tx_sending,
  output logic        tx_refusing,                         // the local refuse copies
  output logic        rx_refusing,

  // CORE DOMAIN CONTROL
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_refuse,                         // RX FIFO side
  input  logic        core_clear,
  input  logic        core_buffer_refuse,                  // result buffer side
  input  logic        core_buffer_clear,

  // FRAMES TO THE PARSER
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [10:0] frame_length,
  output logic [15:0] frame_job,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_uncorrectable,
  output logic        word_corrected,                      // for the corrected-error count

  // STATUS AND EVENTS
  output logic        fifo_empty,
  output logic [7:0]  frames_waiting,
  output logic [7:0]  descriptor_read,                     // descriptors taken, mod 256
  output logic        pause_active,
  output logic        link_up,
  output logic        rx_link_up,                          // rx domain
  output logic [7:0]  descriptor_write_gray,               // rx domain
  output logic        drop_fcs,
  output logic        drop_length,
  output logic        drop_overflow,
  output logic        pause_sent,

  // RESULT FRAMES FROM THE JOIN ENGINE
  output logic        tx_buffer_free,
  input  logic        tx_write_enable,
  input  logic [6:0]  tx_write_address,
  input  logic [63:0] tx_write_data,
  input  logic        tx_commit,
  input  logic [9:0]  tx_commit_length
);

  // RGMII
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] rx_data;
  logic       tx_valid;
  logic       tx_error;
  logic [7:0] tx_data;

  rgmii_io pins (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error),
    .rx_data      (rx_data),
    .rx_link_up   (rx_link_up),
    .tx_clock     (tx_clock),
    .tx90_clock   (tx90_clock),
    .tx_valid     (tx_valid),
    .tx_error     (tx_error),
    .tx_data      (tx_data)
  );

  // RECEIVE
  logic                         frame_begin;
  logic                         word_write;
  logic [63:0]                  word_in;
  logic                         word_room;
  logic                         frame_commit;
  descriptor_t                  commit_descriptor;
  logic                         descriptor_room;
  logic                         received_pause;
  logic                         received_pause_ready;
  logic [15:0]                  received_quanta;
  logic                         rx_drop_fcs;
  logic                         rx_drop_length;
  logic                         rx_drop_overflow;
  logic [FIFO_POINTER_BITS-1:0] write_gray;
  logic [FIFO_POINTER_BITS-1:0] read_gray;

  // LOCAL REFUSE AND CLEAR COPIES
  // The refuse synchronizers sit with the reset sequencer, across the device
  // from the MAC, so each side registers its refuse once here before any
  // logic uses it. The acknowledge is taken from the copy, so the sequencer
  // hears "idle" only after the MAC itself has stopped taking work. The rx
  // clear is copied the same way for the FIFO's write side. Its acknowledge
  // is registered in the sequencer on the same edge as the copy.
  logic rx_refuse_local;
  logic rx_clear_local;
  logic tx_refuse_local;
  logic tx_refuse_late;                                    // the transmitter's release

  always_ff @(posedge rgmii_rxc or negedge rx_reset_n)
    if (!rx_reset_n) begin
      rx_refuse_local <= 1'b1;
      rx_clear_local  <= 1'b0;
    end else begin
      rx_refuse_local <= rx_refuse;
      rx_clear_local  <= rx_clear;
    end

  // The transmitter is released a cycle after the flow control, so that a
  // PAUSE decided in the first cycle after the release still goes out ahead
  // of a waiting result frame.
  always_ff @(posedge tx_clock or negedge tx_reset_n)
    if (!tx_reset_n) begin
      tx_refuse_local <= 1'b1;
      tx_refuse_late  <= 1'b1;
    end else begin
      tx_refuse_local <= tx_refuse;
      tx_refuse_late  <= tx_refuse_local;
    end

  assign rx_refusing = rx_refuse_local;
  assign tx_refusing = tx_refuse_local;

  mac_receive receive (
    .clock             (rgmii_rxc),
    .reset_n           (rx_reset_n),
    .refuse            (rx_refuse_local),
    .rx_valid          (rx_valid),
    .rx_error          (rx_error),
    .rx_data           (rx_data),
    .frame_begin       (frame_begin),
    .word_write        (word_write),
    .word_data         (word_in),
    .word_room         (word_room),
    .frame_commit      (frame_commit),
    .commit_descriptor (commit_descriptor),
    .descriptor_room   (descriptor_room),
    .pause_valid       (received_pause),
    .pause_ready       (received_pause_ready),
    .pause_quanta      (received_quanta),
    .drop_fcs          (rx_drop_fcs),
    .drop_length       (rx_drop_length),
    .drop_overflow     (rx_drop_overflow)
  );

  rx_frame_fifo fifo (
    .rx_clock           (rgmii_rxc),
    .rx_power_reset_n   (rx_power_reset_n),
    .rx_clear           (rx_clear_local),
    .frame_begin        (frame_begin),
    .word_write         (word_write),
    .word_data          (word_in),
    .word_room          (word_room),
    .frame_commit       (frame_commit),
    .commit_descriptor  (commit_descriptor),
    .descriptor_room    (descriptor_room),
    .write_gray         (write_gray),
    .descriptor_write_gray (descriptor_write_gray),
    .core_clock         (core_clock),
    .core_reset_n       (core_reset_n),
    .core_refuse        (core_refuse),
    .core_clear         (core_clear),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_length       (frame_length),
    .frame_job          (frame_job),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_out           (word_data),
    .word_uncorrectable (word_uncorrectable),
    .word_corrected     (word_corrected),
    .fifo_empty         (fifo_empty),
    .read_gray          (read_gray),
    .frames_waiting     (frames_waiting),
    .descriptor_read    (descriptor_read)
  );

  // PARTNER PAUSE TO TX
  logic        partner_pause;
  logic [15:0] partner_quanta;

  handshake_bridge #(.WIDTH(16)) pause_bridge (
    .source_clock        (rgmii_rxc),
    .source_reset_n      (rx_reset_n),
    .source_valid        (received_pause),
    .source_ready        (received_pause_ready),
    .source_data         (received_quanta),
    .destination_clock   (tx_clock),
    .destination_reset_n (tx_reset_n),
    .destination_valid   (partner_pause),
    .destination_ready   (!tx_refuse_local),
    .destination_data    (partner_quanta)
  );

  // FLOW CONTROL
  logic        pause_request;
  logic [15:0] pause_quanta;
  logic        pause_taken;
  logic        paused;
  logic        hold;

  mac_flow_control #(.REFRESH_CYCLES(PAUSE_REFRESH_CYCLES)) flow (
    .clock           (tx_clock),
    .reset_n         (tx_reset_n),
    .flow_reset_n    (tx_flow_reset_n),
    .refuse          (tx_refuse_local),
    .write_gray      (write_gray),
    .read_gray       (read_gray),
    .request         (pause_request),
    .request_quanta  (pause_quanta),
    .request_taken   (pause_taken),
    .paused          (paused),
    .received_valid  (partner_pause && !tx_refuse_local),
    .received_quanta (partner_quanta),
    .sending         (tx_sending),
    .hold            (hold)
  );

  // TRANSMIT
  logic        result_ready;
  logic [9:0]  result_length;
  logic [6:0]  result_address;
  logic [63:0] result_data;
  logic        result_done;

  tx_frame_buffer buffers (
    .core_clock       (core_clock),
    .core_refuse      (core_buffer_refuse),
    .core_clear       (core_buffer_clear),
    .tx_buffer_free   (tx_buffer_free),
    .tx_write_enable  (tx_write_enable),
    .tx_write_address (tx_write_address),
    .tx_write_data    (tx_write_data),
    .tx_commit        (tx_commit),
    .tx_commit_length (tx_commit_length),
    .tx_clock         (tx_clock),
    .tx_clear         (tx_clear),
    .frame_ready      (result_ready),
    .frame_length     (result_length),
    .read_address     (result_address),
    .read_data        (result_data),
    .frame_done       (result_done)
  );

  mac_transmit #(.PORT(PORT)) transmit (
    .clock         (tx_clock),
    .reset_n       (tx_reset_n),
    .refuse        (tx_refuse_local || tx_refuse_late),
    .pause_request (pause_request),
    .pause_quanta  (pause_quanta),
    .pause_taken   (pause_taken),
    .hold          (hold),
    .frame_ready   (result_ready),
    .frame_length  (result_length),
    .read_address  (result_address),
    .read_data     (result_data),
    .frame_done    (result_done),
    .tx_valid      (tx_valid),
    .tx_error      (tx_error),
    .tx_data       (tx_data),
    .sending       (tx_sending)
  );

  // EVENTS TO THE CORE
  event_crossing fcs_event (
    .source_clock       (rgmii_rxc),
    .source_clear       (rx_clear_local),
    .source_event       (rx_drop_fcs),
    .destination_clock  (core_clock),
    .destination_refuse (core_refuse),
    .destination_pulse  (drop_fcs)
  );

  event_crossing length_event (
    .source_clock       (rgmii_rxc),
    .source_clear       (rx_clear_local),
    .source_event       (rx_drop_length),
    .destination_clock  (core_clock),
    .destination_refuse (core_refuse),
    .destination_pulse  (drop_length)
  );

  event_crossing overflow_event (
    .source_clock       (rgmii_rxc),
    .source_clear       (rx_clear_local),
    .source_event       (rx_drop_overflow),
    .destination_clock  (core_clock),
    .destination_refuse (core_refuse),
    .destination_pulse  (drop_overflow)
  );

  // Only PAUSE frames with nonzero quanta are counted.
  event_crossing pause_event (
    .source_clock       (tx_clock),
    .source_clear       (tx_clear),
    .source_event       (pause_taken && pause_quanta != '0),
    .destination_clock  (core_clock),
    .destination_refuse (core_buffer_refuse),
    .destination_pulse  (pause_sent)
  );

  // LEVELS TO THE CORE
  sync_bit link_sync (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (rx_link_up),
    .q       (link_up)
  );

  sync_bit pause_sync (
    .clock   (core_clock),
    .reset_n (core_reset_n),
    .d       (paused),
    .q       (pause_active)
  );

endmodule
