// Job start queue, encode tracking and the start of each engine's join.
module job_control
  import tureen_pkg::*;
#(
  parameter int SETTLE_CYCLES = 4
) (
  input  logic                         clock,
  input  logic                         reset_n,

  // REGISTERS
  input  logic                         start_valid,
  input  logic [15:0]                  start_job,
  input  logic                         start_collation,  // 1 ASCII case-insensitive
  input  logic                         core_restart_n,   // low through a clock stop and its restart
  input  logic [PORTS-1:0]             event_valid,      // cut-off events still to be taken
  output logic                         start_ignored,
  output logic                         job_abandoned,
  output logic [31:0]                  job_status,

  // ENCODE
  output logic                         job_begin,
  output logic                         job_active,
  output logic [15:0]                  job_number,
  output logic                         job_collation,    // latched at job_begin
  output logic                         job_parity,       // map and SDRAM regions of the encoding job
  input  logic [PORTS-1:0]             end_valid,
  input  logic [PORTS-1:0][ROW_BITS:0] end_rows,
  input  logic                         job_encoded,
  input  logic                         dma_write_idle,
  input  logic                         sdram_reset,

  // JOIN ENGINES
  output logic [1:0]                   join_start,
  output logic [15:0]                  join_job,
  output logic                         join_map,
  output logic [1:0][ROW_BITS:0]       join_rows,
  output logic                         join_abort,
  input  logic [1:0]                   join_busy,
  input  logic [1:0]                   join_done,
  input  logic [1:0][1:0]              map_clear_busy
);

  logic                         start_pending;
  logic [15:0]                  pending_job;
  logic                         pending_collation;
  logic                         started_parity;          // parity of the next job to start
  logic [PORTS-1:0]             column_ended;
  logic [PORTS-1:0][ROW_BITS:0] column_rows;
  logic                         encoded_seen;
  logic                         abandoned;
  logic [$clog2(SETTLE_CYCLES+1)-1:0] settle_count;
  logic [1:0]                   join_pending;
  logic [1:0]                   joining_map;
  logic [1:0][1:0]              done_count;
  logic [7:0]                   jobs_completed;
  logic                         maps_free;
  logic                         can_start;
  logic                         encode_finished;
  logic                         drop_pending;             // maps of an abandoned job to clear
  logic                         drop_map;
  logic                         drop_started;

  // START QUEUE
  // The cut-off events of a clock stop are taken before the first start after it.
  assign maps_free = !map_clear_busy[0][started_parity] && !map_clear_busy[1][started_parity];
  assign can_start = start_pending && !job_active && !job_begin && join_pending == 2'b00 &&
                     !drop_pending && maps_free && core_restart_n && event_valid == '0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      start_pending     <= 1'b0;
      pending_job       <= '0;
      pending_collation <= 1'b0;
      start_ignored     <= 1'b0;
      job_begin         <= 1'b0;
      job_number        <= '0;
      job_collation     <= 1'b0;
      job_parity        <= 1'b0;
      started_parity    <= 1'b0;
    end else begin
      start_ignored <= start_valid && start_pending && !can_start;
      job_begin     <= can_start;

      if (can_start) begin
        start_pending  <= 1'b0;
        job_number     <= pending_job;
        job_collation  <= pending_collation;
        job_parity     <= started_parity;
        started_parity <= !started_parity;
      end
      if (start_valid && (!start_pending || can_start)) begin
        start_pending     <= 1'b1;
        pending_job       <= start_job;
        pending_collation <= start_collation;
      end
    end

  // ENCODE TRACKING
  // The write DMA may still hold the last code word for a cycle or two after
  // the allocator's last commit, so its idle flag is read only after a short settle.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      job_active   <= 1'b0;
      column_ended <= '0;
      column_rows  <= '0;
      encoded_seen <= 1'b0;
      abandoned    <= 1'b0;
      settle_count <= '0;
    end else begin
      if (job_begin) begin
        job_active   <= 1'b1;
        column_ended <= '0;
        encoded_seen <= 1'b0;
        abandoned    <= 1'b0;
      end else if (job_active) begin
        for (int port = 0; port < PORTS; port++)
          if (end_valid[port] && !column_ended[port]) begin
            column_ended[port] <= 1'b1;
            column_rows[port]  <= end_rows[port];
          end
        if (job_encoded) begin
          encoded_seen <= 1'b1;
          settle_count <= ($bits(settle_count))'(SETTLE_CYCLES);
        end else if (settle_count != '0) begin
          settle_count <= settle_count - 1'b1;
        end
        if (sdram_reset) abandoned <= 1'b1;
        if (encode_finished) job_active <= 1'b0;
      end
    end

  assign encode_finished = job_active && encoded_seen && settle_count == '0 &&
                           column_ended == '1 && dma_write_idle;

  // JOIN START
  // Engine 0 probes with the left column and engine 1 with the right.
  // The engines clear a map only at the end of a join, so the maps of a job
  // abandoned by an sdram reset are cleared by a join of no rows that is
  // aborted in its first cycle, before it can assemble a frame.
  logic drop_ready;

  assign drop_ready = join_busy == 2'b00 && join_start == 2'b00 && !join_abort &&
                      !map_clear_busy[0][drop_map] && !map_clear_busy[1][drop_map];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      join_pending <= '0;
      join_start   <= '0;
      join_job     <= '0;
      join_map     <= 1'b0;
      join_rows    <= '0;
      joining_map  <= '0;
      join_abort   <= 1'b0;
      drop_pending <= 1'b0;
      drop_map     <= 1'b0;
      drop_started <= 1'b0;
    end else begin
      join_start   <= '0;
      drop_started <= 1'b0;
      join_abort   <= sdram_reset || drop_started;

      if (encode_finished && !abandoned && !sdram_reset) begin
        join_pending <= 2'b11;
        join_job     <= job_number;
        join_map     <= job_parity;
        join_rows[0] <= column_rows[0];
        join_rows[1] <= column_rows[1];
      end else if (drop_pending) begin
        if (drop_ready) begin
          join_start   <= 2'b11;
          join_map     <= drop_map;
          join_rows    <= '0;
          joining_map  <= {drop_map, drop_map};
          drop_pending <= 1'b0;
          drop_started <= 1'b1;
        end
      end else begin
        for (int engine = 0; engine < 2; engine++)
          if (join_pending[engine] && !join_busy[engine] && !join_start[engine]) begin
            join_start[engine]   <= 1'b1;
            join_pending[engine] <= 1'b0;
            joining_map[engine]  <= join_map;
          end
        if (sdram_reset) join_pending <= '0;
      end

      // MAPS TO DROP
      if (sdram_reset && join_pending != '0) begin
        drop_pending <= 1'b1;
        drop_map     <= join_map;
      end
      if (encode_finished && (abandoned || sdram_reset)) begin
        drop_pending <= 1'b1;
        drop_map     <= job_parity;
      end
    end

  // COMPLETION
  // A job is complete when both of its joins are done. Joins of one engine
  // finish in job order, so a count per engine pairs them up.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      done_count     <= '0;
      jobs_completed <= '0;
      job_abandoned  <= 1'b0;
    end else begin
      logic [1:0][1:0] count;
      count = done_count;
      for (int engine = 0; engine < 2; engine++)
        if (join_done[engine] && !join_abort) count[engine] = count[engine] + 2'd1;
      if (sdram_reset) count = '0;
      if (count[0] != 2'd0 && count[1] != 2'd0) begin
        count[0] = count[0] - 2'd1;
        count[1] = count[1] - 2'd1;
        jobs_completed <= jobs_completed + 8'd1;
      end
      done_count    <= count;
      job_abandoned <= sdram_reset && (job_active || join_busy != '0 || join_pending != '0);
    end

  // JOB STATUS
  logic       map_clearing;
  logic [1:0] joined_map_0;
  logic [1:0] joined_map_1;

  assign joined_map_0 = join_busy[0] ? (joining_map[0] ? 2'b10 : 2'b01) : 2'b00;
  assign joined_map_1 = join_busy[1] ? (joining_map[1] ? 2'b10 : 2'b01) : 2'b00;
  assign map_clearing = |(map_clear_busy[0] & ~joined_map_0) || |(map_clear_busy[1] & ~joined_map_1);

  assign job_status = {jobs_completed, 3'b000, map_clearing,
                       join_busy[1] || join_pending[1], join_busy[0] || join_pending[0],
                       start_pending, job_active, job_number};

endmodule
