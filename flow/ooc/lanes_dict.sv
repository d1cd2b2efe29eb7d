// Four probe lanes on the dictionary memory, for timing out of context.
module lanes_dict
  import tureen_pkg::*;
(
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           collation,

  input  logic           [LANES-1:0]     load_valid,
  output logic           [LANES-1:0]     load_ready,
  input  string_info_t   [LANES-1:0]     load_info,
  input  logic           [LANES-1:0][63:0] load_data,
  input  logic           [LANES-1:0]     load_first,
  input  logic           [LANES-1:0]     load_last,
  input  logic           [LANES-1:0]     load_poisoned,
  output logic           [LANES-1:0]     lane_result_valid,
  input  logic           [LANES-1:0]     lane_result_ready,
  output lane_result_t   [LANES-1:0]     lane_result,

  input  logic                           allocator_request_valid,
  output logic                           allocator_request_ready,
  input  dict_request_t                  allocator_request,
  output logic                           allocator_response_valid,
  output dict_response_t                 allocator_response,

  input  logic                           write_valid,
  input  logic                           write_heap,
  input  logic           [POINTER_BITS-1:0] write_address,
  input  logic           [63:0]          write_data,
  input  logic                           clear_start,
  output logic                           clear_busy,
  input  logic                           inject_armed,
  input  logic                           inject_heap,
  input  logic           [POINTER_BITS-1:0] inject_address,
  input  logic           [71:0]          inject_mask,
  output logic                           inject_applied,
  output logic           [REQUESTERS-1:0] corrected_event,
  output logic           [REQUESTERS-1:0] uncorrectable_event
);

  logic           [REQUESTERS-1:0] request_valid;
  logic           [REQUESTERS-1:0] request_ready;
  dict_request_t  [REQUESTERS-1:0] request;
  logic           [REQUESTERS-1:0] response_valid;
  dict_response_t [REQUESTERS-1:0] response;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    probe_lane probe (
      .clock          (clock),
      .reset_n        (reset_n),
      .collation      (collation),
      .load_valid     (load_valid[lane]),
      .load_ready     (load_ready[lane]),
      .load_info      (load_info[lane]),
      .load_data      (load_data[lane]),
      .load_first     (load_first[lane]),
      .load_last      (load_last[lane]),
      .load_poisoned  (load_poisoned[lane]),
      .request_valid  (request_valid[lane]),
      .request_ready  (request_ready[lane]),
      .request        (request[lane]),
      .response_valid (response_valid[lane]),
      .response       (response[lane]),
      .result_valid   (lane_result_valid[lane]),
      .result_ready   (lane_result_ready[lane]),
      .result         (lane_result[lane])
    );
  end

  assign request_valid[LANES]     = allocator_request_valid;
  assign request[LANES]           = allocator_request;
  assign allocator_request_ready  = request_ready[LANES];
  assign allocator_response_valid = response_valid[LANES];
  assign allocator_response       = response[LANES];

  dict_memory dictionary (.*);

endmodule
