// Top level of the string-join prototype on the LFE5U-85F.
module tureen_top
  import tureen_pkg::*;
(
  // BOARD
  input  logic        clk_osc,
  input  logic        button_reset_n,
  output logic [3:0]  led,

  // RGMII PORT 0
  input  logic        rgmii0_rxc,
  input  logic        rgmii0_rx_ctl,
  input  logic [3:0]  rgmii0_rxd,
  output logic        rgmii0_txc,
  output logic        rgmii0_tx_ctl,
  output logic [3:0]  rgmii0_txd,

  // RGMII PORT 1
  input  logic        rgmii1_rxc,
  input  logic        rgmii1_rx_ctl,
  input  logic [3:0]  rgmii1_rxd,
  output logic        rgmii1_txc,
  output logic        rgmii1_tx_ctl,
  output logic [3:0]  rgmii1_txd,

  // PHY MANAGEMENT
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // USB FIFO BRIDGE
  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // CLOCKS AND RESETS
  logic        clock_tx;
  logic        clock_tx90;
  logic        clock_core;
  logic        clock_ctrl;
  logic        clock_sdram;
  logic        reset_n_ctrl;
  logic        reset_n_core;
  logic        reset_n_sdram;
  logic        reset_n_sdram_power;
  logic [1:0]  reset_n_tx;
  logic [1:0]  reset_n_tx_flow;
  logic        reset_n_host;
  logic [1:0]  reset_n_rx;
  logic [1:0]  reset_n_rx_power;
  logic        core_enable;
  logic        core_gate_open;
  logic [5:0]  soft_reset_start;
  logic [5:0]  soft_reset_busy;
  logic [6:0]  clock_status;
  // The host reset leaves the host ends of the register handshakes at rest,
  // so the clear of side 9 has nothing to act on.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] side_refuse;
  logic [13:0] side_clear;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] side_idle;
  logic [1:0]  rx_clock_lost_core;
  logic        sdram_reset_core;
  logic [1:0]  link_up;
  logic        job_active;
  logic        error_any;
  logic [1:0]  tx_sending;
  logic [1:0]  tx_refusing;
  logic [1:0]  rx_refusing;
  logic        host_idle;
  logic        bus_host_idle;
  logic        bus_core_idle;
  logic        host_clock_lost;
  logic        host_hold;

  clock_reset clocks (
    .clk_osc            (clk_osc),
    .button_reset_n     (button_reset_n),
    .led                (led),
    .clock_rx           ({rgmii1_rxc, rgmii0_rxc}),
    .clock_host         (usb_clkout),
    .clock_tx           (clock_tx),
    .clock_tx90         (clock_tx90),
    .clock_core         (clock_core),
    .clock_ctrl         (clock_ctrl),
    .clock_sdram        (clock_sdram),
    .reset_n_ctrl       (reset_n_ctrl),
    .reset_n_core       (reset_n_core),
    .reset_n_sdram      (reset_n_sdram),
    .reset_n_sdram_power (reset_n_sdram_power),
    .reset_n_tx         (reset_n_tx),
    .reset_n_tx_flow    (reset_n_tx_flow),
    .reset_n_host       (reset_n_host),
    .reset_n_rx         (reset_n_rx),
    .reset_n_rx_power   (reset_n_rx_power),
    .core_enable        (core_enable),
    .core_gate_open     (core_gate_open),
    .soft_reset_start   (soft_reset_start),
    .soft_reset_busy    (soft_reset_busy),
    .clock_status       (clock_status),
    .host_clock_lost    (host_clock_lost),
    .host_hold          (host_hold),
    .side_refuse        (side_refuse),
    .side_clear         (side_clear),
    .side_idle          (side_idle),
    .link_up_core       (link_up),
    .job_encoding_core  (job_active),
    .error_any_core     (error_any),
    .rx_clock_lost_core (rx_clock_lost_core),
    .sdram_reset_core   (sdram_reset_core)
  );

  // Sides 0-1 and 12-13 are the MAC core sides, 2 and 8 the DMA, 3 and 11 the
  // register bridge and the trace crossings, 4-5 rx, 6-7 tx, 9-10 the host bridge.
  // The MAC sides acknowledge from their own refuse copies (mac_port).
  assign side_idle = {2'b11, bus_core_idle, bus_host_idle, host_idle, 1'b1, tx_refusing & ~tx_sending,
                     rx_refusing, 4'b1111};

  // HOST BRIDGE AND REGISTER BUS
  logic [7:0]  usb_data_out;
  logic        usb_data_drive;
  logic        host_request_valid;
  logic        host_request_ready;
  logic        host_request_write;
  logic [15:0] host_request_address;
  logic [31:0] host_request_data;
  logic        host_response_valid;
  logic        host_response_ready;
  logic [7:0]  host_response_status;
  logic [31:0] host_response_data;

  assign usb_data = usb_data_drive ? usb_data_out : 8'bz;

  host_bridge host (
    .usb_clkout      (usb_clkout),
    .host_reset_n    (reset_n_host),
    .host_refuse     (side_refuse[9]),
    .host_idle       (host_idle),
    .usb_data_in     (usb_data),
    .usb_data_out    (usb_data_out),
    .usb_data_drive  (usb_data_drive),
    .usb_rxf_n       (usb_rxf_n),
    .usb_txe_n       (usb_txe_n),
    .usb_rd_n        (usb_rd_n),
    .usb_wr_n        (usb_wr_n),
    .usb_oe_n        (usb_oe_n),
    .usb_siwu_n      (usb_siwu_n),
    .ctrl_clock      (clock_ctrl),
    .ctrl_reset_n    (reset_n_ctrl),
    .ctrl_clear      (side_clear[10]),
    .clock_hold      (host_hold),
    .clock_lost      (host_clock_lost),
    .request_valid   (host_request_valid),
    .request_ready   (host_request_ready),
    .request_write   (host_request_write),
    .request_address (host_request_address),
    .request_data    (host_request_data),
    .response_valid  (host_response_valid),
    .response_ready  (host_response_ready),
    .response_status (host_response_status),
    .response_data   (host_response_data)
  );

  logic        core_request_valid;
  logic        core_request_ready;
  logic        core_request_write;
  logic [15:0] core_request_address;
  logic [31:0] core_request_data;
  logic        core_response_valid;
  logic        core_response_ready;
  logic [7:0]  core_response_status;
  logic [31:0] core_response_data;
  logic [31:0] idle_timeout;
  logic [1:0]  abort_write;
  logic [7:0]  trace_address;
  logic        trace_write;
  logic [31:0] trace_write_data;
  logic        trace_read;
  logic [31:0] trace_read_data;
  logic        trace_ready;
  logic        mdio_write;
  logic [31:0] mdio_read_data;

  register_bus bus (
    .clock                (clock_ctrl),
    .reset_n              (reset_n_ctrl),
    .request_valid        (host_request_valid),
    .request_ready        (host_request_ready),
    .request_write        (host_request_write),
    .request_address      (host_request_address),
    .request_data         (host_request_data),
    .response_valid       (host_response_valid),
    .response_ready       (host_response_ready),
    .response_status      (host_response_status),
    .response_data        (host_response_data),
    .host_refuse          (side_refuse[10]),
    .host_idle            (bus_host_idle),
    .core_refuse          (side_refuse[11]),
    .core_idle            (bus_core_idle),
    .core_enable          (core_enable),
    .soft_reset_start     (soft_reset_start),
    .soft_reset_busy      (soft_reset_busy),
    .clock_status         (clock_status),
    .host_clock_lost      (host_clock_lost),
    .abort_write          (abort_write),
    .core_clock           (clock_core),
    .core_reset_n         (reset_n_core),
    .core_request_valid   (core_request_valid),
    .core_request_ready   (core_request_ready),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_response_valid  (core_response_valid),
    .core_response_ready  (core_response_ready),
    .core_response_status (core_response_status),
    .core_response_data   (core_response_data),
    .core_idle_timeout    (idle_timeout),
    .trace_address        (trace_address),
    .trace_write          (trace_write),
    .trace_write_data     (trace_write_data),
    .trace_read           (trace_read),
    .trace_read_data      (trace_read_data),
    .trace_ready          (trace_ready),
    .mdio_write           (mdio_write),
    .mdio_read_data       (mdio_read_data)
  );

  // PHY MANAGEMENT
  logic        mdio_out;
  logic        mdio_release;
  logic        mdio_in;

  mdio_master management (
    .clock               (clock_ctrl),
    .reset_n             (reset_n_ctrl),
    .register_index      (host_request_address[3:2]),
    .register_write      (mdio_write),
    .register_write_data (host_request_data[26:0]),
    .register_read_data  (mdio_read_data),
    .mdc                 (phy_mdc),
    .mdio_out            (mdio_out),
    .mdio_release        (mdio_release),
    .mdio_in             (mdio_in),
    .phy_reset_n         (phy_reset_n)
  );

`ifdef FPGA_ECP5
  BB mdio_pad (
    .I (mdio_out),
    .T (mdio_release),
    .O (mdio_in),
    .B (phy_mdio)
  );
`else
  assign phy_mdio = mdio_release ? 1'bz : mdio_out;
  assign mdio_in  = phy_mdio;
`endif

  // MAC PORTS AND PARSERS
  logic [1:0]                   frame_valid;
  logic [1:0]                   frame_ready;
  logic [1:0][10:0]             frame_length;
  logic [1:0][15:0]             frame_job;
  logic [1:0]                   word_valid;
  logic [1:0]                   word_ready;
  logic [1:0][63:0]             word_data;
  logic [1:0]                   word_uncorrectable;
  logic [1:0]                   word_corrected;
  logic [1:0]                   fifo_empty;
  logic [1:0][7:0]              frames_waiting;
  logic [1:0][7:0]              descriptor_read;
  logic [1:0]                   rx_link_up;
  logic [1:0][7:0]              descriptor_write_gray;
  logic [1:0]                   pause_active;
  logic [1:0]                   drop_fcs;
  logic [1:0]                   drop_length;
  logic [1:0]                   drop_overflow;
  logic [1:0]                   pause_sent;
  logic [1:0]                   tx_buffer_free;
  logic [1:0]                   tx_write_enable;
  logic [1:0][6:0]              tx_write_address;
  logic [1:0][63:0]             tx_write_data;
  logic [1:0]                   tx_commit;
  logic [1:0][9:0]              tx_commit_length;

  logic [1:0]                   item_valid;
  logic [1:0]                   item_ready;
  logic [1:0][1:0]              item_kind;
  logic [1:0][ROW_BITS-1:0]     item_row;
  logic [1:0][LENGTH_BITS-1:0]  item_length;
  logic [1:0][63:0]             item_data;
  logic [1:0]                   item_first;
  logic [1:0]                   item_last;
  logic [1:0]                   item_poisoned;
  logic [1:0]                   end_valid;
  logic [1:0][ROW_BITS:0]       end_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]                   column_open;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                   drop_header;
  logic [1:0]                   drop_backwards;
  logic [1:0]                   drop_row_limit;
  logic [1:0]                   drop_late;
  logic [1:0]                   row_gap;
  logic [1:0]                   malformed;
  logic [1:0]                   too_long;
  logic [1:0]                   cut_superseded;
  logic [1:0]                   cut_clock_lost;
  logic [1:0]                   cut_link_down;
  logic [1:0]                   cut_idle;
  logic [1:0]                   cut_abort;
  logic [1:0]                   frame_taken;
  logic [1:0]                   frame_dropped;
  logic [1:0]                   fifo_uncorrectable;
  logic [1:0][ROW_BITS-1:0]     frame_row;

  logic                         job_begin;
  logic [15:0]                  job_number;
  logic                         job_parity;
  logic                         job_collation;

  // CUT-OFF EVENTS
  logic [1:0]      event_valid;
  logic [1:0]      event_ready;
  logic [1:0][7:0] event_point;
  logic [1:0][1:0] event_cause;
  logic            core_restart_n;

  cut_events cuts (
    .ctrl_clock            (clock_ctrl),
    .ctrl_reset_n          (reset_n_ctrl),
    .ctrl_refuse           (side_refuse[11]),
    .ctrl_clear            (side_clear[11]),
    .core_gate_open        (core_gate_open),
    .abort_write           (abort_write),
    .rx_clock_present      (clock_status[4:3]),
    .rx_link_up            (rx_link_up),
    .descriptor_write_gray (descriptor_write_gray),
    .core_clock            (clock_core),
    .core_reset_n          (reset_n_core),
    .core_refuse           (side_refuse[3]),
    .core_clear            (side_clear[3]),
    .event_valid           (event_valid),
    .event_ready           (event_ready),
    .event_point           (event_point),
    .event_cause           (event_cause),
    .core_restart_n        (core_restart_n)
  );

  logic [1:0] rgmii_rxc;
  logic [1:0] rgmii_rx_ctl;
  logic [1:0][3:0] rgmii_rxd;
  logic [1:0] rgmii_txc;
  logic [1:0] rgmii_tx_ctl;
  logic [1:0][3:0] rgmii_txd;

  assign rgmii_rxc    = {rgmii1_rxc, rgmii0_rxc};
  assign rgmii_rx_ctl = {rgmii1_rx_ctl, rgmii0_rx_ctl};
  assign rgmii_rxd    = {rgmii1_rxd, rgmii0_rxd};
  assign {rgmii1_txc, rgmii0_txc}       = rgmii_txc;
  assign {rgmii1_tx_ctl, rgmii0_tx_ctl} = rgmii_tx_ctl;
  assign {rgmii1_txd, rgmii0_txd}       = rgmii_txd;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    mac_port #(.PORT(port)) mac (
      .rgmii_rxc          (rgmii_rxc[port]),
      .rgmii_rx_ctl       (rgmii_rx_ctl[port]),
      .rgmii_rxd          (rgmii_rxd[port]),
      .rgmii_txc          (rgmii_txc[port]),
      .rgmii_tx_ctl       (rgmii_tx_ctl[port]),
      .rgmii_txd          (rgmii_txd[port]),
      .rx_reset_n         (reset_n_rx[port]),
      .rx_power_reset_n   (reset_n_rx_power[port]),
      .rx_refuse          (side_refuse[4 + port]),
      .rx_clear           (side_clear[4 + port]),
      .tx_clock           (clock_tx),
      .tx90_clock         (clock_tx90),
      .tx_reset_n         (reset_n_tx[port]),
      .tx_flow_reset_n    (reset_n_tx_flow[port]),
      .tx_refuse          (side_refuse[6 + port]),
      .tx_clear           (side_clear[6 + port]),
      .tx_sending         (tx_sending[port]),
      .tx_refusing        (tx_refusing[port]),
      .rx_refusing        (rx_refusing[port]),
      .core_clock         (clock_core),
      .core_reset_n       (reset_n_core),
      .core_refuse        (side_refuse[port]),
      .core_clear         (side_clear[port]),
      .core_buffer_refuse (side_refuse[12 + port]),
      .core_buffer_clear  (side_clear[12 + port]),
      .frame_valid        (frame_valid[port]),
      .frame_ready        (frame_ready[port]),
      .frame_length       (frame_length[port]),
      .frame_job          (frame_job[port]),
      .word_valid         (word_valid[port]),
      .word_ready         (word_ready[port]),
      .word_data          (word_data[port]),
      .word_uncorrectable (word_uncorrectable[port]),
      .word_corrected     (word_corrected[port]),
      .fifo_empty         (fifo_empty[port]),
      .frames_waiting     (frames_waiting[port]),
      .descriptor_read    (descriptor_read[port]),
      .pause_active       (pause_active[port]),
      .link_up            (link_up[port]),
      .rx_link_up         (rx_link_up[port]),
      .descriptor_write_gray (descriptor_write_gray[port]),
      .drop_fcs           (drop_fcs[port]),
      .drop_length        (drop_length[port]),
      .drop_overflow      (drop_overflow[port]),
      .pause_sent         (pause_sent[port]),
      .tx_buffer_free     (tx_buffer_free[port]),
      .tx_write_enable    (tx_write_enable[port]),
      .tx_write_address   (tx_write_address[port]),
      .tx_write_data      (tx_write_data[port]),
      .tx_commit          (tx_commit[port]),
      .tx_commit_length   (tx_commit_length[port])
    );

    column_parser #(.PORT(port)) parser (
      .clock              (clock_core),
      .reset_n            (reset_n_core),
      .frame_valid        (frame_valid[port]),
      .frame_ready        (frame_ready[port]),
      .frame_length       (frame_length[port]),
      .frame_job          (frame_job[port]),
      .word_valid         (word_valid[port]),
      .word_ready         (word_ready[port]),
      .word_data          (word_data[port]),
      .word_uncorrectable (word_uncorrectable[port]),
      .fifo_empty         (fifo_empty[port]),
      .frames_waiting     (frames_waiting[port]),
      .descriptor_read    (descriptor_read[port]),
      .pause_active       (pause_active[port]),
      .event_valid        (event_valid[port]),
      .event_ready        (event_ready[port]),
      .event_point        (event_point[port]),
      .event_cause        (event_cause[port]),
      .core_restart_n     (core_restart_n),
      .job_begin          (job_begin),
      .job_active         (job_active),
      .job_number         (job_number),
      .clock_lost         (rx_clock_lost_core[port]),
      .link_down          (!link_up[port]),
      .idle_timeout       (idle_timeout),
      .item_valid         (item_valid[port]),
      .item_ready         (item_ready[port]),
      .item_kind          (item_kind[port]),
      .item_row           (item_row[port]),
      .item_length        (item_length[port]),
      .item_data          (item_data[port]),
      .item_first         (item_first[port]),
      .item_last          (item_last[port]),
      .item_poisoned      (item_poisoned[port]),
      .end_valid          (end_valid[port]),
      .end_rows           (end_rows[port]),
      .column_open        (column_open[port]),
      .drop_header        (drop_header[port]),
      .drop_backwards     (drop_backwards[port]),
      .drop_row_limit     (drop_row_limit[port]),
      .drop_late          (drop_late[port]),
      .row_gap            (row_gap[port]),
      .malformed          (malformed[port]),
      .too_long           (too_long[port]),
      .cut_superseded     (cut_superseded[port]),
      .cut_clock_lost     (cut_clock_lost[port]),
      .cut_link_down      (cut_link_down[port]),
      .cut_idle           (cut_idle[port]),
      .cut_abort          (cut_abort[port]),
      .frame_taken        (frame_taken[port]),
      .frame_dropped      (frame_dropped[port]),
      .fifo_uncorrectable (fifo_uncorrectable[port]),
      .frame_row          (frame_row[port])
    );
  end

  // DISPATCHER
  logic [LANES-1:0]                 load_valid;
  logic [LANES-1:0]                 load_ready;
  string_info_t                     load_info;
  logic [63:0]                      load_data;
  logic                             load_first;
  logic                             load_last;
  logic                             load_poisoned;
  logic [PORTS-1:0]                 staging_write_enable;
  logic [STAGING_BITS-1:0]          staging_write_address;
  logic [63:0]                      staging_write_data;
  logic [PORTS-1:0][STAGING_BITS:0] staging_free;
  logic                             direct_valid;
  logic                             direct_ready;
  lane_result_t                     direct_result;
  logic [PORTS-1:0]                 port_end_valid;
  logic [PORTS-1:0][ROW_BITS:0]     port_end_rows;
  logic [SEQ_BITS-1:0]              commit_seq;

  dispatcher dispatch (
    .clock                 (clock_core),
    .reset_n               (reset_n_core),
    .job_begin             (job_begin),
    .item_valid            (item_valid),
    .item_ready            (item_ready),
    .item_kind             (item_kind),
    .item_row              (item_row),
    .item_length           (item_length),
    .item_data             (item_data),
    .item_first            (item_first),
    .item_last             (item_last),
    .item_poisoned         (item_poisoned),
    .end_valid             (end_valid),
    .end_rows              (end_rows),
    .load_valid            (load_valid),
    .load_ready            (load_ready),
    .load_info             (load_info),
    .load_data             (load_data),
    .load_first            (load_first),
    .load_last             (load_last),
    .load_poisoned         (load_poisoned),
    .staging_write_enable  (staging_write_enable),
    .staging_write_address (staging_write_address),
    .staging_write_data    (staging_write_data),
    .staging_free          (staging_free),
    .direct_valid          (direct_valid),
    .direct_ready          (direct_ready),
    .direct_result         (direct_result),
    .port_end_valid        (port_end_valid),
    .port_end_rows         (port_end_rows),
    .commit_seq            (commit_seq)
  );

  // PROBE LANES AND DICTIONARY MEMORY
  logic           [REQUESTERS-1:0] request_valid;
  logic           [REQUESTERS-1:0] request_ready;
  dict_request_t  [REQUESTERS-1:0] request;
  logic           [REQUESTERS-1:0] response_valid;
  dict_response_t [REQUESTERS-1:0] response;
  logic           [LANES-1:0]      result_valid;
  logic           [LANES-1:0]      result_ready;
  lane_result_t   [LANES-1:0]      result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    probe_lane probe (
      .clock          (clock_core),
      .reset_n        (reset_n_core),
      .collation      (job_collation),
      .load_valid     (load_valid[lane]),
      .load_ready     (load_ready[lane]),
      .load_info      (load_info),
      .load_data      (load_data),
      .load_first     (load_first),
      .load_last      (load_last),
      .load_poisoned  (load_poisoned),
      .request_valid  (request_valid[lane]),
      .request_ready  (request_ready[lane]),
      .request        (request[lane]),
      .response_valid (response_valid[lane]),
      .response       (response[lane]),
      .result_valid   (result_valid[lane]),
      .result_ready   (result_ready[lane]),
      .result         (result[lane])
    );
  end

  logic                    write_valid;
  logic                    write_heap;
  logic [POINTER_BITS-1:0] write_address;
  logic [63:0]             write_data;
  logic                    clear_start;
  logic                    clear_busy;
  logic [REQUESTERS-1:0]   dictionary_corrected;
  // Whether a lane met an uncorrectable word depends on timing. The flag is
  // taken from the allocator's canonical walk instead, so this is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUESTERS-1:0]   dictionary_read_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    dict_inject_armed;
  logic                    dict_inject_heap;
  logic [1:0]              staging_inject_armed;
  logic [1:0]              map_inject_armed;
  logic [POINTER_BITS-1:0] inject_address;
  logic [71:0]             inject_mask;
  logic                    dict_inject_applied;
  logic                    staging_inject_applied;
  logic [1:0]              map_inject_applied;

  dict_memory dictionary (
    .clock               (clock_core),
    .reset_n             (reset_n_core),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request             (request),
    .response_valid      (response_valid),
    .response            (response),
    .write_valid         (write_valid),
    .write_heap          (write_heap),
    .write_address       (write_address),
    .write_data          (write_data),
    .clear_start         (clear_start),
    .clear_busy          (clear_busy),
    .inject_armed        (dict_inject_armed),
    .inject_heap         (dict_inject_heap),
    .inject_address      (inject_address),
    .inject_mask         (inject_mask),
    .inject_applied      (dict_inject_applied),
    .corrected_event     (dictionary_corrected),
    .uncorrectable_event (dictionary_read_uncorrectable)
  );

  // ALLOCATOR
  logic                   commit_valid;
  logic                   commit_ready;
  commit_t                commit;
  logic                   job_encoded;
  logic [CODE_BITS:0]     codes_allocated;
  logic [POINTER_BITS-1:0] heap_words_used;
  logic                   sealed;
  logic                   dictionary_uncorrectable;
  logic [3:0]             staging_corrected;
  logic                   folded_valid;
  logic                   folded_port;
  logic [ROW_BITS-1:0]    folded_row;
  logic [CODE_BITS-1:0]   folded_code;

  insert_allocator allocator (
    .clock                 (clock_core),
    .reset_n               (reset_n_core),
    .job_begin             (job_begin),
    .collation             (job_collation),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result                (result),
    .direct_valid          (direct_valid),
    .direct_ready          (direct_ready),
    .direct_result         (direct_result),
    .port_end_valid        (port_end_valid),
    .port_end_rows         (port_end_rows),
    .staging_write_enable  (staging_write_enable),
    .staging_write_address (staging_write_address),
    .staging_write_data    (staging_write_data),
    .staging_free          (staging_free),
    .request_valid         (request_valid[LANES]),
    .request_ready         (request_ready[LANES]),
    .request               (request[LANES]),
    .response_valid        (response_valid[LANES]),
    .response              (response[LANES]),
    .write_valid           (write_valid),
    .write_heap            (write_heap),
    .write_address         (write_address),
    .write_data            (write_data),
    .clear_start           (clear_start),
    .clear_busy            (clear_busy),
    .commit_valid          (commit_valid),
    .commit_ready          (commit_ready),
    .commit                (commit),
    .commit_seq            (commit_seq),
    .folded_valid          (folded_valid),
    .folded_port           (folded_port),
    .folded_row            (folded_row),
    .folded_code           (folded_code),
    .job_encoded           (job_encoded),
    .codes_allocated       (codes_allocated),
    .heap_words_used       (heap_words_used),
    .sealed                (sealed),
    .uncorrectable         (dictionary_uncorrectable),
    .staging_corrected     (staging_corrected),
    .inject_armed          (staging_inject_armed),
    .inject_address        (inject_address[STAGING_BITS-1:0]),
    .inject_mask           (inject_mask),
    .inject_applied        (staging_inject_applied),
    .dict_inject_armed     (dict_inject_armed),
    .dict_inject_heap      (dict_inject_heap),
    .dict_inject_address   (inject_address)
  );

  // SDRAM AND DMA
  // The code word of row r of the encoding job goes to region
  // 2 * parity + port, which starts at word region * 2^21.
  logic                   dma_write_idle;
  logic [1:0]             read_request_valid;
  logic [1:0]             read_request_ready;
  logic [1:0][23:0]       read_request_address;
  logic [1:0][21:0]       read_request_count;
  logic [1:0]             read_data_valid;
  logic [1:0]             read_data_ready;
  logic [1:0][31:0]       read_data;

  sdram_subsystem sdram (
    .core_clock           (clock_core),
    .core_reset_n         (reset_n_core),
    .core_refuse          (side_refuse[2]),
    .core_clear           (side_clear[2]),
    .dma_write_valid      (commit_valid),
    .dma_write_ready      (commit_ready),
    .dma_write_address    ({1'b0, job_parity, commit.port, commit.row}),
    .dma_write_data       (commit.code_word),
    .dma_write_idle       (dma_write_idle),
    .read_request_valid   (read_request_valid),
    .read_request_ready   (read_request_ready),
    .read_request_address (read_request_address),
    .read_request_count   (read_request_count),
    .read_data_valid      (read_data_valid),
    .read_data_ready      (read_data_ready),
    .read_data            (read_data),
    .sdram_clock          (clock_sdram),
    .sdram_reset_n        (reset_n_sdram),
    .sdram_power_reset_n  (reset_n_sdram_power),
    .sdram_refuse         (side_refuse[8]),
    .sdram_clear          (side_clear[8]),
    /* verilator lint_off PINCONNECTEMPTY */
    .sdram_ready          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .sdram_clk            (sdram_clk),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq             (sdram_dq)
  );

  // JOIN ENGINES
  logic [1:0]             join_start;
  logic [15:0]            join_job;
  logic                   join_map;
  logic [1:0][ROW_BITS:0] join_rows;
  logic                   join_abort;
  logic [1:0]             join_busy;
  logic [1:0]             join_done;
  logic [1:0][1:0]        map_clear_busy;
  logic [1:0][6:0]        pairs_sent;
  logic [1:0][1:0]        map_corrected;
  logic [1:0]             map_uncorrectable;

  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    join_engine #(.ENGINE(engine)) join_unit (
      .clock                (clock_core),
      .reset_n              (reset_n_core),
      .commit_valid         (commit_valid),
      .commit_ready         (commit_ready),
      .commit               (commit),
      .build_map            (job_parity),
      .join_start           (join_start[engine]),
      .join_job             (join_job),
      .join_map             (join_map),
      .join_rows            (join_rows[engine]),
      .join_abort           (join_abort),
      .join_busy            (join_busy[engine]),
      .join_done            (join_done[engine]),
      .map_clear_busy       (map_clear_busy[engine]),
      .read_request_valid   (read_request_valid[engine]),
      .read_request_ready   (read_request_ready[engine]),
      .read_request_address (read_request_address[engine]),
      .read_request_count   (read_request_count[engine]),
      .read_data_valid      (read_data_valid[engine]),
      .read_data_ready      (read_data_ready[engine]),
      .read_data            (read_data[engine]),
      .tx_buffer_free       (tx_buffer_free[engine]),
      .tx_write_enable      (tx_write_enable[engine]),
      .tx_write_address     (tx_write_address[engine]),
      .tx_write_data        (tx_write_data[engine]),
      .tx_commit            (tx_commit[engine]),
      .tx_commit_length     (tx_commit_length[engine]),
      .pairs_sent           (pairs_sent[engine]),
      .map_corrected        (map_corrected[engine]),
      .map_uncorrectable    (map_uncorrectable[engine]),
      .inject_armed         (map_inject_armed[engine]),
      .inject_address       (inject_address[CODE_BITS-1:0]),
      .inject_mask          (inject_mask[26:0]),
      .inject_applied       (map_inject_applied[engine])
    );
  end

  // JOB CONTROL
  logic        start_valid;
  logic [15:0] start_job;
  logic        start_collation;
  logic        start_ignored;
  logic        job_abandoned;
  logic [31:0] job_status;

  job_control jobs (
    .clock           (clock_core),
    .reset_n         (reset_n_core),
    .start_valid     (start_valid),
    .start_job       (start_job),
    .start_collation (start_collation),
    .core_restart_n  (core_restart_n),
    .event_valid     (event_valid),
    .start_ignored   (start_ignored),
    .job_abandoned   (job_abandoned),
    .job_status      (job_status),
    .job_begin       (job_begin),
    .job_active      (job_active),
    .job_number      (job_number),
    .job_collation   (job_collation),
    .job_parity      (job_parity),
    .end_valid       (end_valid),
    .end_rows        (end_rows),
    .job_encoded     (job_encoded),
    .dma_write_idle  (dma_write_idle),
    .sdram_reset     (sdram_reset_core),
    .join_start      (join_start),
    .join_job        (join_job),
    .join_map        (join_map),
    .join_rows       (join_rows),
    .join_abort      (join_abort),
    .join_busy       (join_busy),
    .join_done       (join_done),
    .map_clear_busy  (map_clear_busy)
  );

  // CORE REGISTERS
  core_registers registers (
    .clock                    (clock_core),
    .reset_n                  (reset_n_core),
    .request_valid            (core_request_valid),
    .request_ready            (core_request_ready),
    .request_write            (core_request_write),
    .request_address          (core_request_address),
    .request_data             (core_request_data),
    .response_valid           (core_response_valid),
    .response_ready           (core_response_ready),
    .response_status          (core_response_status),
    .response_data            (core_response_data),
    .start_valid              (start_valid),
    .start_job                (start_job),
    .start_collation          (start_collation),
    .start_ignored            (start_ignored),
    .job_abandoned            (job_abandoned),
    .job_status               (job_status),
    .drop_fcs                 (drop_fcs),
    .drop_length              (drop_length),
    .drop_overflow            (drop_overflow),
    .pause_sent               (pause_sent),
    .drop_header              (drop_header),
    .drop_backwards           (drop_backwards),
    .row_gap                  (row_gap),
    .drop_row_limit           (drop_row_limit),
    .malformed                (malformed),
    .drop_late                (drop_late),
    .cut_superseded           (cut_superseded),
    .cut_clock_lost           (cut_clock_lost),
    .cut_link_down            (cut_link_down),
    .cut_idle                 (cut_idle),
    .cut_abort                (cut_abort),
    .too_long                 (too_long),
    .frame_taken              (frame_taken),
    .frame_dropped            (frame_dropped),
    .row_committed            ({commit_valid && commit_ready && commit.port,
                                commit_valid && commit_ready && !commit.port}),
    .sealed                   (sealed),
    .dictionary_uncorrectable (dictionary_uncorrectable || |fifo_uncorrectable),
    .map_uncorrectable        (map_uncorrectable),
    .pairs_sent               (pairs_sent),
    .corrected                ({staging_corrected, map_corrected, word_corrected, dictionary_corrected}),
    .codes_allocated          (codes_allocated),
    .heap_words_used          (heap_words_used),
    .error_any                (error_any),
    .dict_inject_armed        (dict_inject_armed),
    .dict_inject_heap         (dict_inject_heap),
    .staging_inject_armed     (staging_inject_armed),
    .map_inject_armed         (map_inject_armed),
    .inject_address           (inject_address),
    .inject_mask              (inject_mask),
    .inject_applied           (dict_inject_applied || staging_inject_applied || |map_inject_applied)
  );

  // TRACE EVENTS
  // Lane and direct results reach the allocator through one grant, so at most
  // one is taken per cycle. A direct result has no lane and is traced as lane 0.
  logic                 trace_result_valid;
  logic [1:0]           trace_result_lane;
  logic [SEQ_BITS-1:0]  trace_result_seq;
  result_kind_t         trace_result_kind;

  always_comb begin
    trace_result_valid = direct_valid && direct_ready;
    trace_result_lane  = '0;
    trace_result_seq   = direct_result.seq;
    trace_result_kind  = direct_result.kind;
    for (int lane = 0; lane < LANES; lane++)
      if (result_valid[lane] && result_ready[lane]) begin
        trace_result_valid = 1'b1;
        trace_result_lane  = 2'(lane);
        trace_result_seq   = result[lane].seq;
        trace_result_kind  = result[lane].kind;
      end
  end

  // Frame events of both ports wait in a pending set, one bit per port and
  // reason, and leave one per cycle, so two ports or a MAC drop and a parser
  // decision in the same cycle are all recorded.
  logic [PORTS-1:0][7:0] frame_arrival;
  logic [PORTS*8-1:0]    frame_pending;          // bit 8 * port + reason
  logic [PORTS*8-1:0]    frame_issue;
  logic                  trace_frame_valid;
  logic                  trace_frame_port;
  logic [3:0]            trace_frame_reason;
  logic [ROW_BITS-1:0]   trace_frame_row;

  for (genvar port = 0; port < PORTS; port++) begin : g_frame_event
    assign frame_arrival[port] = {drop_overflow[port], drop_late[port], drop_row_limit[port],
                                  drop_backwards[port], drop_header[port], drop_length[port],
                                  drop_fcs[port], frame_taken[port]};
  end

  always_comb begin
    frame_issue        = '0;
    trace_frame_valid  = 1'b0;
    trace_frame_port   = 1'b0;
    trace_frame_reason = '0;
    for (int index = PORTS * 8 - 1; index >= 0; index--)
      if (frame_pending[index]) begin
        frame_issue        = '0;
        frame_issue[index] = 1'b1;
        trace_frame_valid  = 1'b1;
        trace_frame_port   = index[3];
        trace_frame_reason = {1'b0, index[2:0]};
      end
  end

  // The MAC drops a frame without reading its header, and a header on an
  // uncorrectable RX FIFO word is not trusted, so those records carry row 0.
  // The bad-header bit is kept like frame_row, until the port's next header drop.
  logic [PORTS-1:0] header_untrusted;

  always_ff @(posedge clock_core or negedge reset_n_core)
    if (!reset_n_core) header_untrusted <= '0;
    else
      for (int port = 0; port < PORTS; port++)
        if (drop_header[port]) header_untrusted[port] <= fifo_uncorrectable[port];

  assign trace_frame_row = (trace_frame_reason == 4'd1 || trace_frame_reason == 4'd2 ||
                            trace_frame_reason == 4'd7 ||
                            (trace_frame_reason == 4'd3 && header_untrusted[trace_frame_port]))
                           ? '0 : frame_row[trace_frame_port];

  always_ff @(posedge clock_core or negedge reset_n_core)
    if (!reset_n_core) frame_pending <= '0;
    else               frame_pending <= (frame_pending & ~frame_issue) | frame_arrival;

  // A cut-off pulse comes before the column end that it causes, so its cause
  // is held until end_valid. A column end with no cut-off before it is an
  // end-of-column frame.
  logic [PORTS-1:0]             cutoff_pending;
  logic [PORTS-1:0][2:0]        cutoff_cause_held;
  logic [PORTS-1:0][ROW_BITS:0] cutoff_rows_held;
  logic [PORTS-1:0][2:0]        cut_cause;
  logic                         trace_cutoff_valid;
  logic                         trace_cutoff_port;

  for (genvar port = 0; port < PORTS; port++) begin : g_cutoff_event
    always_ff @(posedge clock_core or negedge reset_n_core)
      if (!reset_n_core) begin
        cut_cause[port]         <= '0;
        cutoff_pending[port]    <= 1'b0;
        cutoff_cause_held[port] <= '0;
        cutoff_rows_held[port]  <= '0;
      end else begin
        if (cut_superseded[port])      cut_cause[port] <= 3'd1;
        else if (cut_clock_lost[port]) cut_cause[port] <= 3'd2;
        else if (cut_link_down[port])  cut_cause[port] <= 3'd3;
        else if (cut_idle[port])       cut_cause[port] <= 3'd4;
        else if (cut_abort[port])      cut_cause[port] <= 3'd5;
        else if (end_valid[port])      cut_cause[port] <= 3'd0;

        if (end_valid[port]) begin
          cutoff_pending[port]    <= 1'b1;
          cutoff_cause_held[port] <= cut_cause[port];
          cutoff_rows_held[port]  <= end_rows[port];
        end else if (trace_cutoff_valid && trace_cutoff_port == port[0]) begin
          cutoff_pending[port]    <= 1'b0;
        end
      end
  end

  assign trace_cutoff_valid = |cutoff_pending;
  assign trace_cutoff_port  = !cutoff_pending[0];

  // The bucket head write publishes an entry. The allocator counts the code
  // on the same edge that starts this write, so the new code is one below
  // the count.
  logic                    trace_insert_valid;
  logic [CODE_BITS-1:0]    trace_insert_code;

  assign trace_insert_valid = write_valid && !write_heap;
  assign trace_insert_code  = codes_allocated[CODE_BITS-1:0] - 1'b1;

  // ERROR_FLAGS is kept inside core_registers, so a copy of it is kept here
  // from the same sources and the same clearing write to find the bits that
  // rise.
  logic [31:0] error_sources;
  logic [31:0] error_copy;
  logic        error_clear;
  logic [31:0] error_rise;

  assign error_sources = {start_ignored || job_abandoned, |drop_overflow, |map_uncorrectable, |too_long,
                          dictionary_uncorrectable || |fifo_uncorrectable, sealed, cut_abort, cut_idle, cut_link_down,
                          cut_clock_lost, cut_superseded, drop_late, malformed, drop_row_limit, row_gap,
                          drop_backwards, drop_header, drop_length, drop_fcs};
  assign error_clear   = core_request_valid && core_request_ready && core_request_write &&
                         core_request_address == 16'h108;
  assign error_rise    = error_sources & ~error_copy;

  always_ff @(posedge clock_core or negedge reset_n_core)
    if (!reset_n_core)    error_copy <= '0;
    else if (error_clear) error_copy <= (error_copy & ~core_request_data) | error_sources;
    else                  error_copy <= error_copy | error_sources;

  // TRACE CAPTURE
  trace_capture trace (
    .clock_core          (clock_core),
    .reset_n_core        (reset_n_core),
    .core_refuse         (side_refuse[3]),
    .core_clear          (side_clear[3]),
    .commit_valid        (commit_valid && commit_ready),
    .commit              (commit),
    .result_valid        (trace_result_valid),
    .result_lane         (trace_result_lane),
    .result_seq          (trace_result_seq),
    .result_kind         (trace_result_kind),
    .frame_valid         (trace_frame_valid),
    .frame_port          (trace_frame_port),
    .frame_reason        (trace_frame_reason),
    .frame_row           (trace_frame_row),
    .cutoff_valid        (trace_cutoff_valid),
    .cutoff_port         (trace_cutoff_port),
    .cutoff_cause        (cutoff_cause_held[trace_cutoff_port]),
    .cutoff_rows         (cutoff_rows_held[trace_cutoff_port]),
    .insert_valid        (trace_insert_valid),
    .insert_code         (trace_insert_code),
    .insert_address      (write_data[POINTER_BITS-1:0]),
    .error_valid         (error_rise != '0),
    .error_rise          (error_rise),
    .folded_valid        (folded_valid),
    .folded_port         (folded_port),
    .folded_row          (folded_row),
    .folded_code         (folded_code),
    .clock_ctrl          (clock_ctrl),
    .reset_n_ctrl        (reset_n_ctrl),
    .ctrl_refuse         (side_refuse[11]),
    .ctrl_clear          (side_clear[11]),
    .core_stopped        (!core_gate_open),
    .register_address    (trace_address),
    .register_write      (trace_write),
    .register_write_data (trace_write_data),
    .register_read       (trace_read),
    .register_read_data  (trace_read_data),
    .register_ready      (trace_ready)
  );

endmodule
