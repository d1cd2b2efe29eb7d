// Hash-and-probe lane: hashes a string while it loads, then walks its bucket chain.
module probe_lane
  import tureen_pkg::*;
(
  input  logic           clock,
  input  logic           reset_n,
  input  logic           collation,                     // 1 case-insensitive, held for the job

  input  logic           load_valid,
  output logic           load_ready,
  input  string_info_t   load_info,
  input  logic [63:0]    load_data,
  input  logic           load_first,
  input  logic           load_last,
  input  logic           load_poisoned,

  output logic           request_valid,
  input  logic           request_ready,
  output dict_request_t  request,
  input  logic           response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dict_response_t response,                      // corrected words are counted by the memory
  /* verilator lint_on UNUSEDSIGNAL */

  output logic           result_valid,
  input  logic           result_ready,
  output lane_result_t   result
);

  localparam int SEGMENT_BITS = $clog2(MAX_SEGMENTS);

  typedef logic [SEGMENT_BITS-1:0] segment_t;
  typedef logic [SEGMENT_BITS:0]   segment_count_t;

  typedef enum logic [1:0] {
    READ_BUCKET,
    READ_HEADER,
    READ_DATA,
    READ_PREFETCH
  } read_kind_t;

  typedef struct packed {
    logic       valid;
    read_kind_t kind;
    segment_t   segment;
    logic       last;
    logic [2:0] epoch;
    logic       slot;
  } read_tag_t;

  function automatic segment_count_t segments_of(logic [LENGTH_BITS-1:0] length);
    return segment_count_t'((11'(length) + 11'd7) >> 3);
  endfunction

  // Reflected CRC-32C over 64 bits, least significant bit first
  function automatic logic [31:0] crc_serial(logic [31:0] crc, logic [63:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? 32'h82f63b78 : 32'h0);
    return state;
  endfunction

  // The CRC is linear, so each output bit is a parity over fixed state and
  // data bits. Writing it that way gives balanced XOR trees, where the
  // serial loop left a chain of 20 LUTs after synthesis. The masks are flat
  // vectors, one 32-bit or 64-bit field per output bit, because Icarus does
  // not take a variable index into a two-dimensional packed parameter.
  typedef logic [32*32-1:0] state_masks_t;
  typedef logic [32*64-1:0] data_masks_t;

  function automatic state_masks_t state_masks();
    state_masks_t masks;
    masks = '0;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column;
      column = crc_serial(32'h1 << i, 64'h0);
      for (int o = 0; o < 32; o++) masks[32 * o + i] = column[o];
    end
    return masks;
  endfunction

  function automatic data_masks_t data_masks();
    data_masks_t masks;
    masks = '0;
    for (int j = 0; j < 64; j++) begin
      logic [31:0] column;
      column = crc_serial(32'h0, 64'h1 << j);
      for (int o = 0; o < 32; o++) masks[64 * o + j] = column[o];
    end
    return masks;
  endfunction

  localparam state_masks_t STATE_MASKS = state_masks();
  localparam data_masks_t  DATA_MASKS  = data_masks();

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [63:0] data);
    logic [31:0] parity;
    for (int o = 0; o < 32; o++)
      parity[o] = ^(crc & STATE_MASKS[32 * o +: 32]) ^ ^(data & DATA_MASKS[64 * o +: 64]);
    return parity;
  endfunction

  // STRING SLOTS
  // Two slots let the next string load and hash while the current one walks.
  string_info_t slot_info [2];
  segment_t     slot_start [2];
  logic [31:0]  slot_hash [2];
  logic [1:0]   slot_poisoned;                          // a bad RX FIFO word after the first beat
  logic [1:0]   slot_busy;
  logic [1:0]   slot_hashed;
  logic         load_slot;
  logic         walk_slot;

  // Bucket heads read ahead for the waiting slot
  logic [1:0]              head_known;
  logic [1:0]              head_pending;
  logic [1:0]              head_bad;
  logic [1:0]              head_read_valid;
  logic [POINTER_BITS-1:0] head_read [2];

  // LOAD
  logic           loading;
  segment_t       write_segment;
  segment_count_t segments_used;
  segment_count_t segments_freed;
  logic [31:0]    crc_state;
  logic [31:0]    crc_next;
  logic [63:0]    crc_data;
  logic           load_fire;

  assign load_ready = loading || (!slot_busy[load_slot]
                                  && segment_count_t'(MAX_SEGMENTS) - segments_used
                                     >= segments_of(load_info.length));
  assign load_fire  = load_valid && load_ready;

  // Only the hash sees the folded bytes, the buffer keeps the string as sent.
  assign crc_data   = collation ? load_data | case_bits(load_data) : load_data;
  assign crc_next   = crc_step(load_first ? 32'hffff_ffff ^ 32'(load_info.length) : crc_state,
                               crc_data);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      loading       <= 1'b0;
      load_slot     <= 1'b0;
      write_segment <= '0;
      crc_state     <= '0;
    end else if (load_fire) begin
      crc_state <= crc_next;
      if (load_info.length != 0) write_segment <= write_segment + 1'b1;
      loading <= !load_last;
      if (load_last) load_slot <= !load_slot;
    end

  always_ff @(posedge clock)
    if (load_fire && load_first) begin
      slot_info[load_slot]  <= load_info;
      slot_start[load_slot] <= write_segment;
    end

  always_ff @(posedge clock)
    if (load_fire && load_last) begin
      slot_hash[load_slot]     <= load_info.length == 0 ? 32'h0 : ~crc_next;
      slot_poisoned[load_slot] <= load_poisoned;
    end

  // SEGMENT BUFFER
  segment_t    buffer_read_segment;
  logic [63:0] buffer_read_data;

  lut_ram #(.DEPTH(MAX_SEGMENTS), .WIDTH(64)) buffer (
    .clock         (clock),
    .write_enable  (load_fire && load_info.length != 0),
    .write_address (write_segment),
    .write_data    (load_data),
    .read_address  (buffer_read_segment),
    .read_data     (buffer_read_data)
  );

  // WALK STATE
  logic                    active;
  logic [2:0]              epoch;
  logic                    head_valid;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] entry_pointer;
  logic [POINTER_BITS-1:0] entry_next;
  logic [CODE_BITS-1:0]    entry_code;
  logic                    entry_exact;                 // no case difference in its words so far

  string_info_t            walk_info;
  logic [31:0]             walk_hash;
  segment_count_t          walk_segments;

  assign walk_info     = slot_info[walk_slot];
  assign walk_hash     = slot_hash[walk_slot];
  assign walk_segments = segments_of(walk_info.length);

  // READ TAGS
  // A tag follows every accepted read for the fixed latency of the memory, so
  // the response needs no identification of its own.
  read_tag_t [DICT_READ_LATENCY-1:0] in_flight;
  /* verilator lint_off UNUSEDSIGNAL */
  read_tag_t                         arriving;          // segment was used a stage earlier
  /* verilator lint_on UNUSEDSIGNAL */
  logic                              response_current;

  assign arriving         = in_flight[DICT_READ_LATENCY-1];
  assign response_current = response_valid && arriving.valid && arriving.epoch == epoch;

`ifndef SYNTHESIS
  always @(posedge clock)
    if (response_valid != arriving.valid) $error("probe_lane %m: response off its fixed latency");
`endif

  // DATA COMPARE
  // The buffer word is fetched a cycle ahead from the tag one stage back, so
  // the compare starts from two registers. One XOR gives the exact result and
  // the one of the job's collation.
  logic [63:0] buffer_word;
  logic [63:0] difference;
  logic [63:0] case_mask;
  logic        compare_valid;
  logic        compare_equal;
  logic        compare_exact;
  logic        compare_uncorrectable;
  logic        compare_last;
  logic        squash;

  assign buffer_read_segment = slot_start[walk_slot] + in_flight[DICT_READ_LATENCY-2].segment;

  always_ff @(posedge clock) buffer_word <= buffer_read_data;

  assign difference = response.data ^ buffer_word;
  assign case_mask  = collation ? case_bits(buffer_word) : '0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      compare_valid         <= 1'b0;
      compare_equal         <= 1'b0;
      compare_exact         <= 1'b0;
      compare_uncorrectable <= 1'b0;
      compare_last          <= 1'b0;
    end else begin
      compare_valid         <= response_current && arriving.kind == READ_DATA && !squash;
      compare_equal         <= (difference & ~case_mask) == '0;
      compare_exact         <= difference == '0;
      compare_uncorrectable <= response.uncorrectable;
      compare_last          <= arriving.last;
    end

  // WALK DECISIONS
  /* verilator lint_off UNUSEDSIGNAL */
  heap_header_t header;                                 // zero fields are not checked
  bucket_word_t bucket;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         header_match;

  assign header       = heap_header_t'(response.data);
  assign bucket       = bucket_word_t'(response.data[BUCKET_DATA_BITS-1:0]);
  assign header_match = header.length == walk_info.length && header.tag == walk_hash[31:13];

  logic                    start;
  logic                    replay;
  logic                    bucket_event;
  logic                    event_bad;
  logic                    event_valid;
  logic [POINTER_BITS-1:0] event_head;
  logic                    prefetch_response;
  logic                    finish;
  result_kind_t            finish_kind;
  logic                    issue_header;
  logic [POINTER_BITS-1:0] issue_pointer;
  logic                    issue_data;
  logic                    request_free;

  assign start = !active && slot_busy[walk_slot] && slot_hashed[walk_slot]
                 && !head_pending[walk_slot] && (!result_valid || result_ready) && request_free;

  // A walk whose head was read ahead replays it as a bucket response in the
  // cycle after its start.
  assign bucket_event      = replay || (response_current && arriving.kind == READ_BUCKET);
  assign event_bad         = replay ? head_bad[walk_slot] : response.uncorrectable;
  assign event_valid       = replay ? head_read_valid[walk_slot] : bucket.valid;
  assign event_head        = replay ? head_read[walk_slot] : bucket.head;
  assign prefetch_response = response_valid && arriving.valid && arriving.kind == READ_PREFETCH;

  always_comb begin
    finish        = 1'b0;
    finish_kind   = RESULT_MISS;
    issue_header  = 1'b0;
    issue_pointer = header.next;
    issue_data    = 1'b0;
    squash        = 1'b0;

    if (compare_valid) begin
      if (compare_uncorrectable) begin
        finish      = 1'b1;
        finish_kind = RESULT_MARKED;
      end else if (!compare_equal) begin
        squash = 1'b1;
        if (entry_next == POINTER_BITS'(POINTER_NULL)) finish = 1'b1;
        else begin
          issue_header  = 1'b1;
          issue_pointer = entry_next;
        end
      end else if (compare_last) begin
        finish      = 1'b1;
        finish_kind = RESULT_HIT;
      end
    end else if (bucket_event) begin
      issue_pointer = event_head;
      if (event_bad) begin
        finish      = 1'b1;
        finish_kind = RESULT_MARKED;
      end else if (!event_valid || event_head == POINTER_BITS'(POINTER_NULL)) finish = 1'b1;
      else issue_header = 1'b1;
    end else if (response_current && arriving.kind == READ_HEADER) begin
      if (response.uncorrectable) begin
        finish      = 1'b1;
        finish_kind = RESULT_MARKED;
      end else if (header_match) begin
        if (walk_segments == 0) begin
          finish      = 1'b1;
          finish_kind = RESULT_HIT;
        end else issue_data = 1'b1;
      end else if (header.next == POINTER_BITS'(POINTER_NULL)) finish = 1'b1;
      else issue_header = 1'b1;
    end

    if (finish) squash = 1'b1;
  end

  // REQUEST REGISTER
  read_kind_t     request_kind;
  segment_t       request_segment;
  logic           request_last;
  logic [2:0]     request_epoch;
  segment_count_t data_remaining;
  logic           request_fire;
  logic           continue_data;
  logic           deferred_valid;
  logic [POINTER_BITS-1:0] deferred_pointer;
  logic           request_slot;
  logic           header_in_flight;
  logic           prefetch;

  always_comb begin
    header_in_flight = 1'b0;
    for (int stage = 0; stage < DICT_READ_LATENCY; stage++)
      if (in_flight[stage].valid && in_flight[stage].kind == READ_HEADER
          && in_flight[stage].epoch == epoch)
        header_in_flight = 1'b1;
  end

  // The head of the waiting slot is read only while no header is in flight,
  // because a header response may start a data burst that needs the request
  // register at once.
  assign prefetch = active && !replay && slot_busy[!walk_slot] && slot_hashed[!walk_slot]
                    && !head_known[!walk_slot] && !head_pending[!walk_slot]
                    && !header_in_flight && !(request_valid && request_kind == READ_HEADER)
                    && !issue_header && !issue_data && !deferred_valid && request_free;

  assign request_fire  = request_valid && request_ready;
  assign continue_data = request_kind == READ_DATA && data_remaining > 1
                         && request_epoch == epoch && !squash;
  // request_ready comes through the memory's arbitration, so only the
  // request register itself waits on it and new reads start a cycle later.
  assign request_free  = !request_valid;

  // A header read chosen while a squashed data read still waits for the
  // memory is deferred until that read is accepted, so a pending request is
  // never changed.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      request_valid    <= 1'b0;
      request          <= '0;
      request_kind     <= READ_BUCKET;
      request_segment  <= '0;
      request_last     <= 1'b0;
      request_epoch    <= '0;
      request_slot     <= 1'b0;
      data_remaining   <= '0;
      deferred_valid   <= 1'b0;
      deferred_pointer <= '0;
    end else begin
      if (request_fire) begin
        request_valid    <= continue_data;
        request.address  <= request.address + 1'b1;
        request_segment  <= request_segment + 1'b1;
        request_last     <= data_remaining == 2;
        data_remaining   <= data_remaining - 1'b1;
      end

      if (start) begin
        request_valid   <= !head_known[walk_slot];
        request         <= {1'b0, POINTER_BITS'(walk_hash[12:0])};
        request_kind    <= READ_BUCKET;
        request_last    <= 1'b0;
        request_epoch   <= epoch;
      end else if (issue_data) begin
        request_valid   <= 1'b1;
        request         <= {1'b1, entry_pointer + 1'b1};
        request_kind    <= READ_DATA;
        request_segment <= '0;
        request_last    <= walk_segments == 1;
        request_epoch   <= epoch;
        data_remaining  <= walk_segments;
      end else if ((issue_header || deferred_valid) && request_free) begin
        request_valid   <= 1'b1;
        request         <= {1'b1, deferred_valid ? deferred_pointer : issue_pointer};
        request_kind    <= READ_HEADER;
        request_last    <= 1'b0;
        request_epoch   <= squash ? epoch + 1'b1 : epoch;
        deferred_valid  <= 1'b0;
      end else if (issue_header) begin
        deferred_valid   <= 1'b1;
        deferred_pointer <= issue_pointer;
      end else if (prefetch) begin
        request_valid   <= 1'b1;
        request         <= {1'b0, POINTER_BITS'(slot_hash[!walk_slot][12:0])};
        request_kind    <= READ_PREFETCH;
        request_last    <= 1'b0;
        request_slot    <= !walk_slot;
      end
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) in_flight <= '0;
    else begin
      in_flight[0] <= {request_fire, request_kind, request_segment, request_last, request_epoch,
                       request_slot};
      for (int stage = 1; stage < DICT_READ_LATENCY; stage++)
        in_flight[stage] <= in_flight[stage-1];
    end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (issue_data && request_valid) $error("probe_lane %m: data burst over a pending request");
`endif

  // WALK CONTROL
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      active        <= 1'b0;
      replay        <= 1'b0;
      epoch         <= '0;
      head_valid    <= 1'b0;
      head          <= '0;
      entry_pointer <= '0;
      entry_next    <= '0;
      entry_code    <= '0;
      entry_exact   <= 1'b1;
    end else begin
      replay <= start && head_known[walk_slot];
      if (start) active <= 1'b1;
      if (finish) active <= 1'b0;
      if (squash) epoch <= epoch + 1'b1;

      if (bucket_event) begin
        head_valid <= event_valid;
        head       <= event_head;
      end

      if (issue_header) entry_pointer <= issue_pointer;

      if (response_current && arriving.kind == READ_HEADER) begin
        entry_next <= header.next;
        entry_code <= header.code;
      end

      if (issue_data) entry_exact <= 1'b1;
      else if (compare_valid) entry_exact <= entry_exact && compare_exact;
    end

  // SLOT BOOKKEEPING
  assign segments_freed = finish ? walk_segments : '0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      slot_busy     <= '0;
      slot_hashed   <= '0;
      walk_slot     <= 1'b0;
      segments_used <= '0;
    end else begin
      segments_used <= segments_used - segments_freed
                       + (load_fire && load_first ? segments_of(load_info.length) : '0);
      if (load_fire && load_first) slot_busy[load_slot] <= 1'b1;
      if (load_fire && load_last) slot_hashed[load_slot] <= 1'b1;
      if (finish) begin
        slot_busy[walk_slot]   <= 1'b0;
        slot_hashed[walk_slot] <= 1'b0;
        walk_slot              <= !walk_slot;
      end
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      head_known      <= '0;
      head_pending    <= '0;
      head_bad        <= '0;
      head_read_valid <= '0;
    end else begin
      if (prefetch) head_pending[!walk_slot] <= 1'b1;
      if (prefetch_response) begin
        head_pending[arriving.slot]    <= 1'b0;
        head_known[arriving.slot]      <= 1'b1;
        head_bad[arriving.slot]        <= response.uncorrectable;
        head_read_valid[arriving.slot] <= bucket.valid;
      end
      if (finish) head_known[walk_slot] <= 1'b0;
    end

  always_ff @(posedge clock)
    if (prefetch_response) head_read[arriving.slot] <= bucket.head;

  // RESULT
  // A poisoned string still walks, and its outcome is replaced by the ECC
  // kind, so the allocator neither inserts it nor takes its hit.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      result_valid <= 1'b0;
      result       <= '0;
    end else begin
      if (result_valid && result_ready) result_valid <= 1'b0;
      if (finish) begin
        result_valid           <= 1'b1;
        result.seq             <= walk_info.seq;
        result.kind            <= finish_kind;
        if (slot_poisoned[walk_slot]) result.kind <= RESULT_ECC;
        result.code            <= finish_kind != RESULT_HIT ? '0
                                  : compare_valid ? entry_code : header.code;
        result.exact           <= finish_kind == RESULT_HIT
                                  && (!compare_valid || (entry_exact && compare_exact));
        result.head_valid      <= bucket_event ? event_valid : head_valid;
        result.head            <= bucket_event ? event_head : head;
        result.hash            <= walk_hash;
        result.length          <= walk_info.length;
        result.staging_address <= walk_info.staging_address;
      end
    end

endmodule
