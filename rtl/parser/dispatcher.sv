// Dispatcher that hands the parsers' items in seq order to the lanes, the staging rings and the allocator.
module dispatcher
  import tureen_pkg::*;
(
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              job_begin,

  // PARSER ITEMS
  input  logic [PORTS-1:0]                  item_valid,
  output logic [PORTS-1:0]                  item_ready,
  input  logic [PORTS-1:0][1:0]             item_kind,
  input  logic [PORTS-1:0][ROW_BITS-1:0]    item_row,
  input  logic [PORTS-1:0][LENGTH_BITS-1:0] item_length,
  input  logic [PORTS-1:0][63:0]            item_data,
  input  logic [PORTS-1:0]                  item_first,
  input  logic [PORTS-1:0]                  item_last,
  input  logic [PORTS-1:0]                  item_poisoned,
  input  logic [PORTS-1:0]                  end_valid,
  input  logic [PORTS-1:0][ROW_BITS:0]      end_rows,

  // LANES
  output logic [LANES-1:0]                  load_valid,
  input  logic [LANES-1:0]                  load_ready,
  output string_info_t                      load_info,
  output logic [63:0]                       load_data,
  output logic                              load_first,
  output logic                              load_last,
  output logic                              load_poisoned,

  // STAGING RINGS
  output logic [PORTS-1:0]                  staging_write_enable,
  output logic [STAGING_BITS-1:0]           staging_write_address,
  output logic [63:0]                       staging_write_data,
  input  logic [PORTS-1:0][STAGING_BITS:0]  staging_free,

  // ALLOCATOR
  output logic                              direct_valid,
  input  logic                              direct_ready,
  output lane_result_t                      direct_result,
  output logic [PORTS-1:0]                  port_end_valid,
  output logic [PORTS-1:0][ROW_BITS:0]      port_end_rows,
  input  logic [SEQ_BITS-1:0]               commit_seq
);

  localparam logic [1:0] KIND_STRING   = 2'd0;
  localparam logic [1:0] KIND_TOO_LONG = 2'd1;
  localparam logic [1:0] KIND_ECC      = 2'd3;

  localparam int LANE_BITS      = $clog2(LANES);
  localparam int IN_FLIGHT_BITS = STAGING_BITS + 1;

  // STRING IN PROGRESS
  logic                          busy;
  logic                          busy_port;

  // LOAD STAGE
  logic                          load_held;
  logic [LANE_BITS-1:0]          load_lane;
  logic                          load_port;
  logic                          load_staged;                 // beat also goes to the staging ring
  logic [STAGING_BITS-1:0]       load_address;

  // RINGS AND LANES
  logic [STAGING_BITS-1:0]       write_pointer [PORTS];
  logic [IN_FLIGHT_BITS-1:0]     in_flight [PORTS];           // reserved segments not yet written
  logic [LANE_BITS-1:0]          last_lane;

  // DIRECT STAGE AND ENDS
  logic                          direct_port;
  logic [PORTS-1:0]              end_pending;
  logic [ROW_BITS:0]             pending_rows [PORTS];

  // ---------------------------------------------------------------------------
  // CANDIDATES
  // ---------------------------------------------------------------------------
  logic                          load_fire;
  logic                          load_free;
  logic                          direct_free;
  logic [PORTS-1:0][SEQ_BITS-1:0] item_seq;
  logic [PORTS-1:0]              in_window;
  logic [PORTS-1:0]              ring_room;
  logic [PORTS-1:0]              start_ok;
  logic [PORTS-1:0][6:0]         segments;
  logic                          lower_port;

  assign load_fire   = load_held && load_ready[load_lane];
  assign load_free   = !load_held || load_fire;
  assign direct_free = !direct_valid || direct_ready;

  // staging_free counts the ring writes up to the previous edge only, so the
  // segments reserved for a string and not yet written are taken off here.
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      logic [SEQ_BITS-1:0]       distance;
      logic [IN_FLIGHT_BITS:0]   available;
      item_seq[p]  = {item_row[p], 1'(p)};
      distance     = item_seq[p] - commit_seq;
      in_window[p] = (distance < SEQ_BITS'(WINDOW_SEQS));
      segments[p]  = 7'((11'(item_length[p]) + 11'd7) >> 3);
      available    = (IN_FLIGHT_BITS+1)'(staging_free[p]) - (IN_FLIGHT_BITS+1)'(in_flight[p]);
      ring_room[p] = !available[IN_FLIGHT_BITS] &&
                     (available[IN_FLIGHT_BITS-1:0] >= IN_FLIGHT_BITS'(segments[p]));
    end

  // Port 0 wins a tie because its seq is the even one of the row.
  assign lower_port = item_valid[1] && (!item_valid[0] || item_row[1] < item_row[0]);

  // LANE CHOICE
  // The lane holding an unsent beat is passed over, because a lane usually drops
  // its ready once the last beat of a string has gone in.
  logic [LANES-1:0]     lane_open;
  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_chosen;

  always_comb begin
    lane_open = load_ready;
    if (load_held) lane_open[load_lane] = 1'b0;
    lane_found  = 1'b0;
    lane_chosen = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      logic [LANE_BITS-1:0] lane;
      lane = last_lane + LANE_BITS'(step);
      if (!lane_found && lane_open[lane]) begin
        lane_found  = 1'b1;
        lane_chosen = lane;
      end
    end
  end

  always_comb
    for (int p = 0; p < PORTS; p++)
      start_ok[p] = in_window[p] &&
                    ((item_kind[p] == KIND_STRING) ? (load_free && lane_found && ring_room[p])
                                                   : direct_free);

  // ---------------------------------------------------------------------------
  // TAKE
  // ---------------------------------------------------------------------------
  logic take;
  logic take_port;
  logic take_string;

  always_comb begin
    if (busy) begin
      take_port = busy_port;
      take      = item_valid[busy_port] && load_free;
    end else begin
      take_port = lower_port;
      take      = item_valid[lower_port] && start_ok[lower_port];
    end
    take_string = (item_kind[take_port] == KIND_STRING);
    item_ready  = '0;
    item_ready[take_port] = take;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      busy         <= 1'b0;
      busy_port    <= 1'b0;
      load_held    <= 1'b0;
      load_lane    <= '0;
      load_port    <= 1'b0;
      load_staged  <= 1'b0;
      load_address <= '0;
      load_info    <= '0;
      load_data    <= '0;
      load_first   <= 1'b0;
      load_last    <= 1'b0;
      load_poisoned <= 1'b0;
      last_lane    <= LANE_BITS'(LANES - 1);
      direct_valid <= 1'b0;
      direct_port  <= 1'b0;
      direct_result <= '0;
      for (int p = 0; p < PORTS; p++) begin
        write_pointer[p] <= '0;
        in_flight[p]     <= '0;
      end
    end else begin
      // LOAD STAGE
      if (load_fire) load_held <= 1'b0;

      if (take && take_string) begin
        load_held    <= 1'b1;
        load_port    <= take_port;
        load_data    <= item_data[take_port];
        load_first   <= !busy;
        load_last    <= item_last[take_port];
        load_poisoned <= item_poisoned[take_port];
        load_staged  <= (item_length[take_port] != '0);
        load_address <= write_pointer[take_port];
        busy         <= !item_last[take_port];
        if (!busy) begin
          load_lane                 <= lane_chosen;
          last_lane                 <= lane_chosen;
          busy_port                 <= take_port;
          load_info.seq             <= item_seq[take_port];
          load_info.length          <= item_length[take_port];
          load_info.staging_address <= write_pointer[take_port];
        end
      end

      // RING POINTERS
      for (int p = 0; p < PORTS; p++) begin
        logic reserve;
        logic written;
        reserve = take && take_string && !busy && take_port == 1'(p);
        written = load_fire && load_staged && load_port == 1'(p);
        if (take && take_string && take_port == 1'(p) && item_length[p] != '0)
          write_pointer[p] <= write_pointer[p] + 1'b1;
        in_flight[p] <= in_flight[p] + (reserve ? IN_FLIGHT_BITS'(segments[p]) : '0)
                                     - IN_FLIGHT_BITS'(written);
      end

      // DIRECT STAGE
      if (direct_ready) direct_valid <= 1'b0;

      if (take && !take_string) begin
        direct_valid                  <= 1'b1;
        direct_port                   <= take_port;
        direct_result                 <= '0;
        direct_result.seq             <= item_seq[take_port];
        if (item_kind[take_port] == KIND_TOO_LONG) direct_result.kind <= RESULT_TOO_LONG;
        else if (item_kind[take_port] == KIND_ECC) direct_result.kind <= RESULT_ECC;
        else                                       direct_result.kind <= RESULT_ABSENT;
      end

      // The rings restart with the job, and nothing is in flight by then.
      if (job_begin) begin
        busy      <= 1'b0;
        last_lane <= LANE_BITS'(LANES - 1);
        for (int p = 0; p < PORTS; p++) begin
          write_pointer[p] <= '0;
          in_flight[p]     <= '0;
        end
      end
    end

  always_comb begin
    load_valid = '0;
    load_valid[load_lane] = load_held;
    staging_write_enable = '0;
    staging_write_enable[load_port] = load_fire && load_staged;
  end

  assign staging_write_address = load_address;
  assign staging_write_data    = load_data;

  // ---------------------------------------------------------------------------
  // COLUMN ENDS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      end_pending    <= '0;
      port_end_valid <= '0;
      port_end_rows  <= '0;
      for (int p = 0; p < PORTS; p++) pending_rows[p] <= '0;
    end else begin
      port_end_valid <= '0;
      for (int p = 0; p < PORTS; p++) begin
        if (end_valid[p]) begin
          end_pending[p]  <= 1'b1;
          pending_rows[p] <= end_rows[p];
        end else if (end_pending[p] && !(load_held && load_port == 1'(p)) &&
                     !(direct_valid && direct_port == 1'(p)) && !(busy && busy_port == 1'(p))) begin
          end_pending[p]    <= 1'b0;
          port_end_valid[p] <= 1'b1;
          port_end_rows[p]  <= pending_rows[p];
        end
        if (job_begin) end_pending[p] <= 1'b0;
      end
    end

  // ---------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  always @(posedge clock)
    if (take && (busy == item_first[take_port]))
      $error("dispatcher: item_first %0b on port %0d while busy is %0b", item_first[take_port],
             take_port, busy);
`endif

endmodule
