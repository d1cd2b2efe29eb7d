// Cut-off events of both ports stamped on the ctrl clock, and the hold of the core after a clock stop.
module cut_events
  import tureen_pkg::PORTS;
  import mac_pkg::DESCRIPTOR_BITS;
(
  // CTRL SIDE
  input  logic                                 ctrl_clock,
  input  logic                                 ctrl_reset_n,
  input  logic                                 ctrl_refuse,
  input  logic                                 ctrl_clear,
  input  logic                                 core_gate_open,
  input  logic [PORTS-1:0]                     abort_write,           // ABORT bits, one cycle
  input  logic [PORTS-1:0]                     rx_clock_present,      // watchdog, CLOCK_STATUS bits 3-4

  // RX SIDES
  input  logic [PORTS-1:0]                     rx_link_up,            // in-band status, rx domain
  input  logic [PORTS-1:0][DESCRIPTOR_BITS:0]  descriptor_write_gray, // RX FIFO, rx domain

  // CORE SIDE
  input  logic                                 core_clock,
  input  logic                                 core_reset_n,
  input  logic                                 core_refuse,
  input  logic                                 core_clear,
  output logic [PORTS-1:0]                     event_valid,
  input  logic [PORTS-1:0]                     event_ready,
  output logic [PORTS-1:0][DESCRIPTOR_BITS:0]  event_point,
  output logic [PORTS-1:0][1:0]                event_cause,
  output logic                                 core_restart_n
);

  localparam int POINT_BITS  = DESCRIPTOR_BITS + 1;
  localparam int EVENT_DEPTH = 8;                          // address bits, 256 entries

  localparam logic [1:0] CAUSE_ABORT = 2'd0;
  localparam logic [1:0] CAUSE_LINK  = 2'd1;
  localparam logic [1:0] CAUSE_CLOCK = 2'd2;

  function automatic logic [POINT_BITS-1:0] gray_to_binary(logic [POINT_BITS-1:0] value);
    logic [POINT_BITS-1:0] result;
    result[POINT_BITS-1] = value[POINT_BITS-1];
    for (int i = POINT_BITS - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // RESTART HOLD
  // ---------------------------------------------------------------------------
  // The flop follows the gate a ctrl cycle late, so it sets only once the core
  // clock has stopped, and the core sees its release through the synchronizer
  // at least two core edges after the restart.
  logic stop_hold;

  always_ff @(posedge ctrl_clock or negedge ctrl_reset_n)
    if (!ctrl_reset_n) stop_hold <= 1'b0;
    else               stop_hold <= !core_gate_open;

  reset_sync restart_sync (
    .clock         (core_clock),
    .async_reset_n (!stop_hold),
    .reset_n       (core_restart_n)
  );

  // ---------------------------------------------------------------------------
  // PORTS
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                  link_synced;
    logic [2:0]            link_history;
    logic                  present_last;
    logic                  link_drop;
    logic                  clock_drop;
    logic [POINT_BITS-1:0] point;
    logic                  stop_written;              // an event was written in this stop
    logic [POINT_BITS-1:0] stop_point;                // point of the last one
    logic                  write_valid;
    logic                  write_enable;
    logic [1:0]            write_cause;
    logic                  write_full;
    logic                  read_empty;
    logic [POINT_BITS+1:0] read_data;

    (* async_reg = "true" *) logic [1:0][POINT_BITS-1:0] point_chain;

    // POINT
    always_ff @(posedge ctrl_clock or negedge ctrl_reset_n)
      if (!ctrl_reset_n) point_chain <= '0;
      else               point_chain <= {point_chain[0], descriptor_write_gray[port]};

    assign point = gray_to_binary(point_chain[1]);

    // EDGES
    // The in-band status can change a few rx cycles before the commit of the
    // frame ahead of it reaches the descriptor pointer, so its edge is taken
    // two ctrl cycles after the synchronizer shows it.
    sync_bit link_sync (
      .clock   (ctrl_clock),
      .reset_n (ctrl_reset_n),
      .d       (rx_link_up[port]),
      .q       (link_synced)
    );

    always_ff @(posedge ctrl_clock or negedge ctrl_reset_n)
      if (!ctrl_reset_n) begin
        link_history <= '0;
        present_last <= 1'b0;
      end else begin
        link_history <= {link_history[1:0], link_synced};
        present_last <= rx_clock_present[port];
      end

    assign link_drop  = link_history[2] && !link_history[1];
    assign clock_drop = present_last && !rx_clock_present[port];

    // Events of one cycle share a point, so one entry carries the first cause.
    assign write_valid = abort_write[port] || link_drop || clock_drop;
    assign write_cause = clock_drop ? CAUSE_CLOCK : link_drop ? CAUSE_LINK : CAUSE_ABORT;

    // MERGE DURING A STOP
    // No job can start while the core is stopped, so events of one stop with
    // no frame between them count once and are written once.
    assign write_enable = write_valid && !ctrl_refuse &&
                          !(!core_gate_open && stop_written && point == stop_point);

    always_ff @(posedge ctrl_clock or negedge ctrl_reset_n)
      if (!ctrl_reset_n) begin
        stop_written <= 1'b0;
        stop_point   <= '0;
      end else if (ctrl_clear || core_gate_open) begin
        stop_written <= 1'b0;
      end else if (write_enable) begin
        stop_written <= 1'b1;
        stop_point   <= point;
      end

    // EVENT FIFO
    gray_fifo #(.WIDTH(POINT_BITS + 2), .ADDR_BITS(EVENT_DEPTH)) events (
      .write_clock   (ctrl_clock),
      .write_reset_n (ctrl_reset_n),
      .write_clear   (ctrl_clear),
      .write_enable  (write_enable),
      .write_data    ({point, write_cause}),
      .write_full    (write_full),
      /* verilator lint_off PINCONNECTEMPTY */
      .write_level   (),
      /* verilator lint_on PINCONNECTEMPTY */
      .read_clock    (core_clock),
      .read_reset_n  (core_reset_n),
      .read_clear    (core_clear),
      .read_enable   (event_ready[port] && !core_refuse),
      .read_data     (read_data),
      .read_empty    (read_empty),
      /* verilator lint_off PINCONNECTEMPTY */
      .read_level    ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    assign event_valid[port] = !read_empty && !core_refuse;
    assign event_point[port] = read_data[POINT_BITS+1:2];
    assign event_cause[port] = read_data[1:0];

`ifndef SYNTHESIS
    // A stop holds at most 129 points, and at most two events on either side
    // of it wait with them, so 256 entries are never full.
    always @(posedge ctrl_clock)
      if (write_enable)
        assert (!write_full)
          else $error("cut_events %0d: event FIFO written while full", port);
`endif
  end

endmodule
