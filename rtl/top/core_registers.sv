// Core register file with the error flags, counters and fault injection.
module core_registers
  import tureen_pkg::*;
#(
  parameter int CORRECTED_SOURCES = 15
) (
  input  logic                         clock,
  input  logic                         reset_n,

  // REGISTER ACCESS
  input  logic                         request_valid,
  output logic                         request_ready,
  input  logic                         request_write,
  input  logic [15:0]                  request_address,
  input  logic [31:0]                  request_data,
  output logic                         response_valid,
  input  logic                         response_ready,
  output logic [7:0]                   response_status,
  output logic [31:0]                  response_data,

  // JOB CONTROL
  output logic                         start_valid,
  output logic [15:0]                  start_job,
  output logic                         start_collation,
  input  logic                         start_ignored,
  input  logic                         job_abandoned,
  input  logic [31:0]                  job_status,

  // PORT EVENTS, ONE-CYCLE PULSES
  input  logic [PORTS-1:0]             drop_fcs,
  input  logic [PORTS-1:0]             drop_length,
  input  logic [PORTS-1:0]             drop_overflow,
  input  logic [PORTS-1:0]             pause_sent,
  input  logic [PORTS-1:0]             drop_header,
  input  logic [PORTS-1:0]             drop_backwards,
  input  logic [PORTS-1:0]             row_gap,
  input  logic [PORTS-1:0]             drop_row_limit,
  input  logic [PORTS-1:0]             malformed,
  input  logic [PORTS-1:0]             drop_late,
  input  logic [PORTS-1:0]             cut_superseded,
  input  logic [PORTS-1:0]             cut_clock_lost,
  input  logic [PORTS-1:0]             cut_link_down,
  input  logic [PORTS-1:0]             cut_idle,
  input  logic [PORTS-1:0]             cut_abort,
  input  logic [PORTS-1:0]             too_long,
  input  logic [PORTS-1:0]             frame_taken,
  input  logic [PORTS-1:0]             frame_dropped,
  input  logic [PORTS-1:0]             row_committed,

  // CORE EVENTS
  input  logic                         sealed,
  input  logic                         dictionary_uncorrectable,
  input  logic [1:0]                   map_uncorrectable,
  input  logic [1:0][6:0]              pairs_sent,
  input  logic [CORRECTED_SOURCES-1:0] corrected,
  input  logic [CODE_BITS:0]           codes_allocated,
  input  logic [POINTER_BITS-1:0]      heap_words_used,
  output logic                         error_any,

  // FAULT INJECTION
  output logic                         dict_inject_armed,
  output logic                         dict_inject_heap,
  output logic [1:0]                   staging_inject_armed,
  output logic [1:0]                   map_inject_armed,
  output logic [POINTER_BITS-1:0]      inject_address,
  output logic [71:0]                  inject_mask,
  input  logic                         inject_applied
);

  localparam logic [7:0] STATUS_DONE        = 8'h00;
  localparam logic [7:0] STATUS_NO_REGISTER = 8'h02;

  logic [31:0] error_flags;
  logic [31:0] flags_set;
  logic [31:0] corrected_errors;
  logic [PORTS-1:0][31:0] rows_committed;
  logic [1:0][31:0]       pairs;
  logic [PORTS-1:0][31:0] frames_taken;
  logic [PORTS-1:0][31:0] frames_dropped;
  logic [PORTS-1:0][31:0] pauses_sent;
  logic [2:0]  inject_memory;
  logic        inject_armed;

  logic        access;
  logic        write;
  logic [31:0] read_data;
  logic        known;

  // FLAG SOURCES
  assign flags_set = {start_ignored || job_abandoned, |drop_overflow, |map_uncorrectable, |too_long,
                      dictionary_uncorrectable, sealed, cut_abort, cut_idle, cut_link_down,
                      cut_clock_lost, cut_superseded, drop_late, malformed, drop_row_limit, row_gap,
                      drop_backwards, drop_header, drop_length, drop_fcs};

  assign error_any = error_flags != '0;

  // READ DECODE
  always_comb begin
    known     = 1'b1;
    read_data = '0;
    case (request_address)
      16'h100: read_data = '0;
      16'h104: read_data = job_status;
      16'h108: read_data = error_flags;
      16'h10c: read_data = corrected_errors;
      16'h110: read_data = rows_committed[0];
      16'h114: read_data = rows_committed[1];
      16'h118: read_data = 32'(codes_allocated);
      16'h11c: read_data = 32'(heap_words_used);
      16'h120: read_data = pairs[0];
      16'h124: read_data = pairs[1];
      16'h128: read_data = frames_taken[0];
      16'h12c: read_data = frames_taken[1];
      16'h130: read_data = frames_dropped[0];
      16'h134: read_data = frames_dropped[1];
      16'h138: read_data = pauses_sent[0];
      16'h13c: read_data = pauses_sent[1];
      16'h140: read_data = {inject_armed, inject_address, 13'h0, inject_memory};
      16'h144: read_data = inject_mask[31:0];
      16'h148: read_data = inject_mask[63:32];
      16'h14c: read_data = {24'h0, inject_mask[71:64]};
      default: known = 1'b0;
    endcase
  end

  // ACCESS
  assign request_ready = !response_valid;
  assign access        = request_valid && request_ready;
  assign write         = access && request_write && known;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      response_valid  <= 1'b0;
      response_status <= '0;
      response_data   <= '0;
      start_valid     <= 1'b0;
      start_job       <= '0;
      start_collation <= 1'b0;
    end else begin
      start_valid <= write && request_address == 16'h100;
      if (write && request_address == 16'h100) begin
        start_job       <= request_data[15:0];
        start_collation <= request_data[16];
      end
      if (access) begin
        response_valid  <= 1'b1;
        response_status <= known ? STATUS_DONE : STATUS_NO_REGISTER;
        response_data   <= (known && !request_write) ? read_data : '0;
      end else if (response_ready) begin
        response_valid <= 1'b0;
      end
    end

  // ERROR FLAGS
  // A flag raised in the same cycle as a clearing write stays set.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)                                   error_flags <= '0;
    else if (write && request_address == 16'h108)   error_flags <= (error_flags & ~request_data) | flags_set;
    else                                            error_flags <= error_flags | flags_set;

  // COUNTERS
  logic [$clog2(CORRECTED_SOURCES+1)-1:0] corrected_now;
  logic [32:0]                            corrected_sum;

  always_comb begin
    corrected_now = '0;
    for (int source = 0; source < CORRECTED_SOURCES; source++)
      corrected_now = corrected_now + ($bits(corrected_now))'(corrected[source]);
  end

  assign corrected_sum = {1'b0, corrected_errors} + 33'(corrected_now);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      corrected_errors <= '0;
      rows_committed   <= '0;
      pairs            <= '0;
      frames_taken     <= '0;
      frames_dropped   <= '0;
      pauses_sent      <= '0;
    end else begin
      corrected_errors <= corrected_sum[32] ? '1 : corrected_sum[31:0];
      for (int port = 0; port < PORTS; port++) begin
        rows_committed[port] <= rows_committed[port] + 32'(row_committed[port]);
        pairs[port]          <= pairs[port] + 32'(pairs_sent[port]);
        frames_taken[port]   <= frames_taken[port] + 32'(frame_taken[port]);
        frames_dropped[port] <= frames_dropped[port] + 32'(drop_fcs[port]) +
                                32'(drop_length[port]) + 32'(frame_dropped[port]);
        pauses_sent[port]    <= pauses_sent[port] + 32'(pause_sent[port]);
      end
    end

  // FAULT INJECTION
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      inject_memory  <= '0;
      inject_address <= '0;
      inject_armed   <= 1'b0;
      inject_mask    <= '0;
    end else begin
      if (inject_applied) inject_armed <= 1'b0;
      if (write)
        case (request_address)
          16'h140: begin
            inject_memory  <= request_data[2:0];
            inject_address <= request_data[30:16];
            inject_armed   <= request_data[31];
          end
          16'h144: inject_mask[31:0]  <= request_data;
          16'h148: inject_mask[63:32] <= request_data;
          16'h14c: inject_mask[71:64] <= request_data[7:0];
          default: ;
        endcase
    end

  assign dict_inject_armed    = inject_armed && (inject_memory == 3'd1 || inject_memory == 3'd2);
  assign dict_inject_heap     = inject_memory == 3'd2;
  assign staging_inject_armed = {inject_armed && inject_memory == 3'd4, inject_armed && inject_memory == 3'd3};
  assign map_inject_armed     = {inject_armed && inject_memory == 3'd6, inject_armed && inject_memory == 3'd5};

endmodule
