// Ordered insert allocator with the reorder window, the commit walk and both staging rings.
module insert_allocator
  import tureen_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic                                job_begin,
  input  logic                                collation,          // 1 case-insensitive, held for the job

  // RESULTS
  input  logic           [LANES-1:0]          result_valid,
  output logic           [LANES-1:0]          result_ready,
  input  lane_result_t   [LANES-1:0]          result,
  input  logic                                direct_valid,
  output logic                                direct_ready,
  input  lane_result_t                        direct_result,
  input  logic           [PORTS-1:0]          port_end_valid,
  input  logic           [PORTS-1:0][ROW_BITS:0] port_end_rows,

  // STAGING RINGS
  input  logic           [PORTS-1:0]          staging_write_enable,
  input  logic           [STAGING_BITS-1:0]   staging_write_address,
  input  logic           [63:0]               staging_write_data,
  output logic           [PORTS-1:0][STAGING_BITS:0] staging_free,

  // DICTIONARY MEMORY
  output logic                                request_valid,
  input  logic                                request_ready,
  output dict_request_t                       request,
  input  logic                                response_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  dict_response_t                      response,           // corrected words are counted by dict_memory
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                write_valid,
  output logic                                write_heap,
  output logic           [POINTER_BITS-1:0]   write_address,
  output logic           [63:0]               write_data,
  output logic                                clear_start,
  input  logic                                clear_busy,

  // COMMITS AND STATUS
  output logic                                commit_valid,
  input  logic                                commit_ready,
  output commit_t                             commit,
  output logic           [SEQ_BITS-1:0]       commit_seq,
  output logic                                folded_valid,       // with the commit of a folded hit
  output logic                                folded_port,
  output logic           [ROW_BITS-1:0]       folded_row,
  output logic           [CODE_BITS-1:0]      folded_code,
  output logic                                job_encoded,
  output logic           [CODE_BITS:0]        codes_allocated,
  output logic           [POINTER_BITS-1:0]   heap_words_used,
  output logic                                sealed,
  output logic                                uncorrectable,
  output logic           [3:0]                staging_corrected,  // copy header, copy word, ring, mirror

  // FAULT INJECTION
  input  logic           [PORTS-1:0]          inject_armed,       // staging ring 0 and 1
  input  logic           [STAGING_BITS-1:0]   inject_address,
  input  logic           [71:0]               inject_mask,
  output logic                                inject_applied,
  input  logic                                dict_inject_armed,  // same fault as dict_memory sees
  input  logic                                dict_inject_heap,
  input  logic           [POINTER_BITS-1:0]   dict_inject_address
);

  localparam int SOURCES      = LANES + 1;
  localparam int SOURCE_BITS  = $clog2(SOURCES);
  localparam int WINDOW_BITS  = $clog2(WINDOW_SEQS);
  localparam int SLOTS        = 8;
  localparam int SLOT_BITS    = $clog2(SLOTS);
  localparam int SEGMENT_BITS = $clog2(MAX_SEGMENTS);
  localparam int HEAP_WORD    = 64 + secded_pkg::check_bits(64);
  localparam int BUCKET_CHECK = secded_pkg::check_bits(BUCKET_DATA_BITS);
  localparam int LATENCY      = DICT_READ_LATENCY;
  localparam int COPIES       = 2;                          // recent inserts kept for re-checks
  localparam int COPY_BITS    = $clog2(COPIES);
  localparam int MIRROR_WORDS = 512;                        // newest heap words, for older re-checks
  localparam int MIRROR_BITS  = $clog2(MIRROR_WORDS);

  localparam logic [POINTER_BITS-1:0] NULL = POINTER_BITS'(POINTER_NULL);

  typedef logic [SEGMENT_BITS:0] count_t;

  typedef struct packed {
    result_kind_t            kind;
    logic [CODE_BITS-1:0]    code;
    logic                    exact;
    logic                    head_valid;
    logic [POINTER_BITS-1:0] head;
    logic [31:0]             hash;
    logic [LENGTH_BITS-1:0]  length;
  } window_entry_t;

  typedef struct packed {
    logic                    valid;
    logic                    walk;                          // else a head read for a slot
    logic [SLOT_BITS-1:0]    slot;
    logic [1:0]              generation;
  } read_tag_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_HEADER,
    S_DATA,
    S_END,
    S_INSERT,
    S_DONE
  } state_t;

  typedef enum logic [1:0] {
    WRITE_HEADER,
    WRITE_DATA,
    WRITE_HEAD
  } write_kind_t;

  function automatic count_t segments_of(logic [LENGTH_BITS-1:0] length);
    return count_t'((11'(length) + 11'd7) >> 3);
  endfunction

  function automatic logic has_head(result_kind_t kind);
    return kind == RESULT_HIT || kind == RESULT_MISS || kind == RESULT_MARKED;
  endfunction

  // Head the lane stopped at, where a walk from the current head ends
  function automatic logic [POINTER_BITS-1:0] stop_of(result_kind_t kind, logic head_valid,
                                                       logic [POINTER_BITS-1:0] head);
    return (kind == RESULT_MARKED || !head_valid) ? POINTER_BITS'(POINTER_NULL) : head;
  endfunction

  // ---------------------------------------------------------------------------
  // RESULT INTAKE
  // ---------------------------------------------------------------------------
  lane_result_t [SOURCES-1:0] source_result;
  logic [SOURCES-1:0]         source_valid;
  logic [SOURCES-1:0]         source_grant;
  logic [SOURCE_BITS-1:0]     last_source;
  logic                       intake;
  lane_result_t               intake_result;

  // Round robin, first requester after the last grant
  always_comb begin
    source_result = {direct_result, result};
    source_valid  = {direct_valid, result_valid};
    source_grant  = '0;
    for (int step = SOURCES; step >= 1; step--) begin
      int index;
      index = int'(last_source) + step;
      if (index >= SOURCES) index -= SOURCES;
      if (source_valid[index]) source_grant = SOURCES'(1) << index;
    end
    intake        = |source_grant;
    intake_result = '0;
    for (int s = 0; s < SOURCES; s++)
      if (source_grant[s]) intake_result |= source_result[s];
  end

  assign result_ready = source_grant[LANES-1:0];
  assign direct_ready = source_grant[LANES];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) last_source <= SOURCE_BITS'(SOURCES - 1);
    else
      for (int s = 0; s < SOURCES; s++)
        if (source_grant[s]) last_source <= SOURCE_BITS'(s);

  // ---------------------------------------------------------------------------
  // REORDER WINDOW
  // ---------------------------------------------------------------------------
  window_entry_t           intake_entry;
  window_entry_t           fetch_entry;
  logic [SEQ_BITS-1:0]     fetch_seq;
  logic [WINDOW_SEQS-1:0]  window_valid;
  logic                    fetch_take;

  assign intake_entry = {intake_result.kind, intake_result.code, intake_result.exact,
                         intake_result.head_valid, intake_result.head, intake_result.hash,
                         intake_result.length};

  lut_ram #(.DEPTH(WINDOW_SEQS), .WIDTH($bits(window_entry_t))) window (
    .clock         (clock),
    .write_enable  (intake),
    .write_address (intake_result.seq[WINDOW_BITS-1:0]),
    .write_data    (intake_entry),
    .read_address  (fetch_seq[WINDOW_BITS-1:0]),
    .read_data     (fetch_entry)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) window_valid <= '0;
    else if (job_begin) window_valid <= '0;
    else begin
      if (fetch_take) window_valid[fetch_seq[WINDOW_BITS-1:0]] <= 1'b0;
      if (intake) window_valid[intake_result.seq[WINDOW_BITS-1:0]] <= 1'b1;
    end

  // ---------------------------------------------------------------------------
  // COLUMN ENDS
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]             ended;
  logic [PORTS-1:0][ROW_BITS:0] end_rows;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      ended    <= '0;
      end_rows <= '0;
    end else if (job_begin) begin
      ended    <= '0;
      end_rows <= '0;
    end else
      for (int p = 0; p < PORTS; p++)
        if (port_end_valid[p]) begin
          ended[p]    <= 1'b1;
          end_rows[p] <= port_end_rows[p];
        end

  // A seq is skipped once its port has ended at fewer rows.
  function automatic logic skipped(logic [SEQ_BITS-1:0] seq, logic [PORTS-1:0] port_ended,
                                   logic [PORTS-1:0][ROW_BITS:0] rows);
    return port_ended[seq[0]] && {1'b0, seq[SEQ_BITS-1:1]} >= rows[seq[0]];
  endfunction

  // ---------------------------------------------------------------------------
  // LOOKAHEAD SLOTS
  // ---------------------------------------------------------------------------
  // Results leave the window in seq order into a short ring of slots, where
  // their head reads are issued ahead of the commit.
  window_entry_t           slot_entry      [SLOTS];
  logic [SLOTS-1:0]        slot_skip;
  logic [SLOTS-1:0]        slot_lane;                       // a lane result, so it has a bucket head
  logic [12:0]             slot_bucket     [SLOTS];
  logic [SLOTS-1:0]        slot_ready;                      // head known or not needed
  logic [SLOTS-1:0]        slot_in_flight;                  // head read accepted, data not back
  logic [SLOTS-1:0]        slot_head_valid;
  logic [POINTER_BITS-1:0] slot_head       [SLOTS];
  logic [SLOTS-1:0]        slot_at_stop;                    // head equals the lane's stop, set with the head
  count_t                  slot_segments   [SLOTS];
  logic [SLOTS-1:0]        slot_head_bad;
  logic [SLOT_BITS-1:0]    slot_front;
  logic [SLOT_BITS:0]      slot_count;
  logic [SLOTS-1:0]        slot_used;
  logic [SLOT_BITS-1:0]    slot_tail;
  logic                    pop;

  assign slot_tail = slot_front + SLOT_BITS'(slot_count);

  logic [POINTER_BITS-1:0] slot_stop [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_stop
    /* verilator lint_off UNUSEDSIGNAL */
    window_entry_t entry;
    /* verilator lint_on UNUSEDSIGNAL */
    assign entry        = slot_entry[j];
    assign slot_stop[j] = stop_of(entry.kind, entry.head_valid, entry.head);
  end

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot_used
    logic [SLOT_BITS-1:0] distance;
    assign distance     = SLOT_BITS'(j) - slot_front;
    assign slot_used[j] = {1'b0, distance} < slot_count;
  end

  // FETCH
  logic both_ended;
  logic fetch_present;
  logic fetch_skip;                                         // seq at fetch_seq is skipped
  logic fetch_skip_after;                                   // and the one after it
  logic fetch_finished;

  assign both_ended     = &ended;
  assign fetch_present  = window_valid[fetch_seq[WINDOW_BITS-1:0]];
  assign fetch_finished = both_ended && fetch_skip && fetch_skip_after;
  assign fetch_take     = !job_begin && slot_count != (SLOT_BITS+1)'(SLOTS) && !slot_in_flight[slot_tail]
                          && (fetch_present || (fetch_skip && !fetch_finished));

  // Both skip flags are registered for the fetch_seq of the next cycle,
  // from the column ends of the next cycle, so the row compares stay off the
  // fetch decision and its wide enable.
  logic [PORTS-1:0]             ended_next;
  logic [PORTS-1:0][ROW_BITS:0] end_rows_next;
  logic [SEQ_BITS-1:0]          fetch_seq_after;

  assign fetch_seq_after = fetch_seq + 1'b1;

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      ended_next[p]    = ended[p] || port_end_valid[p];
      end_rows_next[p] = port_end_valid[p] ? port_end_rows[p] : end_rows[p];
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      fetch_skip       <= 1'b0;
      fetch_skip_after <= 1'b0;
    end else if (job_begin) begin
      fetch_skip       <= 1'b0;
      fetch_skip_after <= 1'b0;
    end else if (fetch_take) begin
      fetch_skip       <= skipped(fetch_seq_after, ended_next, end_rows_next);
      fetch_skip_after <= skipped(fetch_seq_after + 1'b1, ended_next, end_rows_next);
    end else begin
      fetch_skip       <= skipped(fetch_seq, ended_next, end_rows_next);
      fetch_skip_after <= skipped(fetch_seq_after, ended_next, end_rows_next);
    end

  // ---------------------------------------------------------------------------
  // CLEAR AT JOB START
  // ---------------------------------------------------------------------------
  logic [1:0] clear_phase;                                  // 0 done, 1 starting, 2 busy
  logic       clear_done;

  assign clear_start = job_begin;
  assign clear_done  = clear_phase == 2'd0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) clear_phase <= 2'd0;
    else if (job_begin) clear_phase <= 2'd1;
    else if (clear_phase == 2'd1 && clear_busy) clear_phase <= 2'd2;
    else if (clear_phase == 2'd2 && !clear_busy) clear_phase <= 2'd0;

  // ---------------------------------------------------------------------------
  // READ PORT
  // ---------------------------------------------------------------------------
  logic                    walk_request;
  logic [POINTER_BITS-1:0] walk_address;
  logic                    head_request;
  logic [SLOT_BITS-1:0]    head_slot;
  logic                    accepted;
  logic [1:0]              generation;
  read_tag_t               read_tags [LATENCY];
  read_tag_t               response_tag;
  logic                    walk_response;
  /* verilator lint_off UNUSEDSIGNAL */
  bucket_word_t            response_bucket;
  /* verilator lint_on UNUSEDSIGNAL */

  // Head reads go out in slot order from a pointer kept as a distance from
  // the front, which avoids a priority search over the slots.
  logic [SLOT_BITS:0] issue_offset;
  logic               issue_used;
  logic               issue_step;

  assign head_slot    = slot_front + SLOT_BITS'(issue_offset);
  assign issue_used   = issue_offset < slot_count;
  assign head_request = issue_used && !slot_ready[head_slot] && !slot_in_flight[head_slot]
                        && clear_done && !job_begin;
  assign issue_step   = issue_used && (slot_ready[head_slot] || slot_in_flight[head_slot]
                                       || (accepted && !walk_request));

  // The walk goes first because the commit waits on it.
  always_comb begin
    request_valid = walk_request || head_request;
    if (walk_request) request = {1'b1, walk_address};
    else request = {1'b0, POINTER_BITS'(slot_bucket[head_slot])};
  end

  assign accepted      = request_valid && request_ready;
  assign response_tag  = read_tags[LATENCY-1];
  assign response_bucket = bucket_word_t'(response.data[BUCKET_DATA_BITS-1:0]);
  assign walk_response = response_valid && response_tag.walk && response_tag.generation == generation;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      for (int k = 0; k < LATENCY; k++) read_tags[k] <= '0;
    else begin
      read_tags[0] <= {accepted, walk_request, head_slot, generation};
      for (int k = 1; k < LATENCY; k++) read_tags[k] <= read_tags[k-1];
    end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (response_valid != response_tag.valid)
      $error("insert_allocator: response does not match the read latency");
`endif

  // ---------------------------------------------------------------------------
  // HEAD BYPASS
  // ---------------------------------------------------------------------------
  // Holds the newest inserted head until its bucket write is performed. A
  // head read takes it when the read is accepted, and an insert also patches
  // every slot of the same bucket whose head read went out earlier.
  logic                    bypass_valid;
  logic [12:0]             bypass_bucket;
  logic [POINTER_BITS-1:0] bypass_head;
  logic                    bypass_bad;
  logic                    bypass_hit;

  assign bypass_hit = bypass_valid && bypass_bucket == slot_bucket[head_slot];

  // ---------------------------------------------------------------------------
  // STAGING RINGS
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]        staging_read_enable;
  logic [STAGING_BITS-1:0] staging_read_address;
  logic [63:0]             ring_data          [PORTS];
  logic [PORTS-1:0]        ring_corrected;
  logic                    ring_corrected_read;
  logic [PORTS-1:0]        ring_uncorrectable;
  logic [PORTS-1:0]        staging_hit;
  logic                    staging_port;                    // ring of the row being committed
  logic                    staging_select;
  logic                    staging_pending;                 // a read was issued last cycle
  logic                    pending_port;                    // and the ring it went to
  logic                    staging_valid;                   // its decoded word, registered
  logic [63:0]             staging_word;
  logic                    staging_bad;

  for (genvar p = 0; p < PORTS; p++) begin : g_ring
    assign staging_hit[p] = inject_armed[p] && staging_write_enable[p]
                            && staging_write_address == inject_address;

    ecc_ram #(.DEPTH(STAGING_SEGMENTS), .DATA_BITS(64)) ring (
      .write_clock        (clock),
      .write_enable       (staging_write_enable[p]),
      .write_address      (staging_write_address),
      .write_data         (staging_write_data),
      .write_flip         (staging_hit[p] ? inject_mask : '0),
      .read_clock         (clock),
      .read_enable        (staging_read_enable[p]),
      .read_address       (staging_read_address),
      .read_data          (ring_data[p]),
      .read_corrected     (ring_corrected[p]),
      .read_uncorrectable (ring_uncorrectable[p])
    );
  end

  assign inject_applied = |staging_hit;

  // Each ring's decoded segment is registered before the port is selected,
  // because the decode already fills the cycle after the block RAM.
  logic [63:0]      ring_word [PORTS];
  logic [PORTS-1:0] ring_bad;
  logic             ring_port;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      staging_valid     <= 1'b0;
      ring_corrected_read <= 1'b0;
      ring_bad          <= '0;
      ring_port         <= 1'b0;
      for (int p = 0; p < PORTS; p++) ring_word[p] <= '0;
    end else begin
      staging_valid     <= staging_pending;
      ring_corrected_read <= staging_pending && ring_corrected[pending_port];
      ring_bad          <= ring_uncorrectable;
      ring_port         <= pending_port;
      for (int p = 0; p < PORTS; p++) ring_word[p] <= ring_data[p];
    end

  assign staging_word = ring_word[ring_port];
  assign staging_bad  = ring_bad[ring_port];

  // ---------------------------------------------------------------------------
  // RECENT-INSERT COPIES
  // ---------------------------------------------------------------------------
  // The newest entries kept as their codewords were written, injected flips
  // included, and decoded like a heap read. Entries are replaced oldest first.
  logic [COPIES-1:0]       copy_valid;
  logic [COPIES-1:0][POINTER_BITS-1:0] copy_slot;
  logic [COPIES-1:0][63:0] copy_header_word;                // flops, not LUT RAM, for the header check
  logic [COPIES-1:0]       copy_header_fault;
  logic [COPIES-1:0]       copy_header_fixed;               // header decode corrected a bit
  logic [COPY_BITS-1:0]    copy_fill;                       // entry the next insert writes
  logic [COPY_BITS-1:0]    copy_read_entry;
  logic [SEGMENT_BITS-1:0] copy_read_index;
  logic [HEAP_WORD-1:0]    copy_read_word;
  logic [63:0]             copy_header_data;
  logic                    copy_header_bad;
  logic                    copy_header_corrected;
  logic                    copy_header_corrected_read;      // a corrected copy header was checked
  logic                    copy_corrected_read;             // a corrected copy word was taken

  logic                    write_copy;
  logic [COPY_BITS-1:0]    write_entry;
  logic [SEGMENT_BITS-1:0] write_index;
  write_kind_t             write_kind;
  logic [HEAP_WORD-1:0]    write_codeword;
  logic [7:0]              write_check;
  logic [HEAP_WORD-1:0]    write_flip;

  secded_encode #(.DATA_BITS(64)) copy_encode (
    .data  (write_data),
    .check (write_check)
  );

  // Same match as dict_memory uses, so the copy takes exactly the flip of the heap word.
  assign write_flip     = dict_inject_armed && dict_inject_heap == write_heap
                          && dict_inject_address == write_address ? inject_mask : '0;
  assign write_codeword = {write_check, write_data} ^ write_flip;

  lut_ram #(.DEPTH(COPIES * MAX_SEGMENTS), .WIDTH(HEAP_WORD)) copy_words (
    .clock         (clock),
    .write_enable  (write_valid && write_copy && write_kind == WRITE_DATA),
    .write_address ({write_entry, write_index}),
    .write_data    (write_codeword),
    .read_address  ({copy_read_entry, copy_read_index}),
    .read_data     (copy_read_word)
  );

  // The header goes through the decode as it is written, and the walk takes
  // the decoded word, so a header fault still stops a re-check of the copy.
  secded_decode #(.DATA_BITS(64)) copy_header_decode (
    .data          (write_codeword[63:0]),
    .check         (write_codeword[HEAP_WORD-1:64]),
    .data_out      (copy_header_data),
    .corrected     (copy_header_corrected),
    .uncorrectable (copy_header_bad)
  );

  always_ff @(posedge clock)
    if (write_valid && write_copy && write_kind == WRITE_HEADER) begin
      copy_header_word[write_entry]  <= copy_header_data;
      copy_header_fault[write_entry] <= copy_header_bad;
      copy_header_fixed[write_entry] <= copy_header_corrected;
    end

  // A copy read starts with word 0 one cycle after the commit at the
  // earliest, so only the header and word 0 of an entry can still be on
  // their way into the table.
  logic copy_settling;

  assign copy_settling = write_valid && write_copy
                         && (write_kind == WRITE_HEADER || write_index == '0);

  // ---------------------------------------------------------------------------
  // HEAP MIRROR
  // ---------------------------------------------------------------------------
  // Every heap write also goes to a block RAM at the low bits of its address,
  // so the newest MIRROR_WORDS words of the heap can be read without the
  // crossbar. The stored codewords carry the injected flips of the heap.
  logic                    mirror_read_enable;
  logic [MIRROR_BITS-1:0]  mirror_read_address;
  logic [63:0]             mirror_data;
  logic                    mirror_bad;
  logic                    mirror_corrected;
  logic                    mirror_corrected_read;           // a corrected mirror word was taken
  logic [POINTER_BITS:0]   mirror_floor;                    // oldest heap word still held
  logic [POINTER_BITS:0]   aborted_floor;                   // same, raised by aborted inserts
  logic [POINTER_BITS:0]   entry_floor;                     // mirror_floor once the row's entry is written

  ecc_ram #(.DEPTH(MIRROR_WORDS), .DATA_BITS(64)) mirror (
    .write_clock        (clock),
    .write_enable       (write_valid && write_heap),
    .write_address      (write_address[MIRROR_BITS-1:0]),
    .write_data         (write_data),
    .write_flip         (write_flip),
    .read_clock         (clock),
    .read_enable        (mirror_read_enable),
    .read_address       (mirror_read_address),
    .read_data          (mirror_data),
    .read_corrected     (mirror_corrected),
    .read_uncorrectable (mirror_bad)
  );

  // A compare can take a corrected staging word together with a corrected
  // mirror or copy word, and a copy header check can meet a copy word read
  // ahead, so each source has its own count input.
  assign staging_corrected = {copy_header_corrected_read, copy_corrected_read, ring_corrected_read,
                              mirror_corrected_read};

  // ---------------------------------------------------------------------------
  // COMMIT STATE
  // ---------------------------------------------------------------------------
  state_t                  state;
  logic                    sealed_state;
  logic [CODE_BITS:0]      code_count;
  logic [POINTER_BITS-1:0] bump;
  logic [STAGING_BITS:0]   staging_used [PORTS];
  logic [STAGING_BITS-1:0] staging_base [PORTS];
  logic                    encoded_sent;

  // Row being committed
  result_kind_t            current_kind;
  logic [CODE_BITS-1:0]    current_code;
  logic                    current_exact;
  logic [12:0]             current_bucket;
  logic [TAG_BITS-1:0]     current_tag;
  logic [LENGTH_BITS-1:0]  current_length;
  count_t                  current_segments;
  logic [POINTER_BITS-1:0] current_head;                    // head at commit, next pointer of an insert
  logic [POINTER_BITS-1:0] stop_pointer;

  // Walk
  logic [POINTER_BITS-1:0] walk_pointer;
  logic                    header_requested;
  logic                    data_from_copy;
  logic [COPY_BITS-1:0]    data_copy_entry;
  logic                    prefetched;                      // copy word 0 read in S_IDLE
  logic                    walk_mirror;                     // first entry of the walk read from the mirror
  logic                    mirror_header_ready;
  logic [63:0]             mirror_header_word;
  logic                    candidate_mirror;
  logic                    header_owed;                     // insert started at the commit point
  logic                    head_pending;                    // head write of the last commit
  logic [12:0]             head_pending_bucket;
  logic [BUCKET_DATA_BITS-1:0] head_pending_word;
  logic [POINTER_BITS-1:0] entry_next;
  logic [CODE_BITS-1:0]    entry_code;
  count_t                  issue_count;                     // data words requested
  count_t                  arrive_count;                    // data words back
  logic                    candidate_valid;
  logic                    candidate_last;
  logic                    candidate_copy;
  logic [63:0]             candidate_data;
  logic                    candidate_bad;
  logic [HEAP_WORD-1:0]    candidate_codeword;
  logic                    compare_valid;                   // candidate decoded, meets its segment
  logic                    compare_last;
  logic [63:0]             compare_data;
  logic                    compare_fault;
  logic                    compare_mirror_bad;              // read the entry again from the heap
  logic                    walk_exact;                      // no case difference in the entry so far

  // Outcome waiting for the commit output
  logic [31:0]             done_code;
  logic                    done_insert;
  logic                    done_folded;
  logic                    commit_folded;

  // ---------------------------------------------------------------------------
  // FRONT SLOT
  // ---------------------------------------------------------------------------
  window_entry_t           front;
  logic                    front_used;
  logic                    front_ready;
  logic [POINTER_BITS-1:0] front_head;
  logic [POINTER_BITS-1:0] front_stop;
  logic                    output_free;

  assign front       = slot_entry[slot_front];
  assign front_used  = slot_count != '0;
  assign front_ready = slot_ready[slot_front];
  assign front_head  = slot_head_valid[slot_front] ? slot_head[slot_front] : NULL;
  assign front_stop  = stop_of(front.kind, front.head_valid, front.head);
  assign output_free = !commit_valid || commit_ready;

  // ---------------------------------------------------------------------------
  // WALK COMPARE
  // ---------------------------------------------------------------------------
  logic                    header_available;
  logic [63:0]             header_word;
  logic                    header_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  heap_header_t            header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    header_match;
  logic [63:0]             candidate_decoded;
  logic                    candidate_decoded_bad;
  logic                    candidate_decoded_corrected;
  logic                    compare_bad;
  logic                    compare_equal;
  logic                    compare_exact;
  logic [63:0]             difference;
  logic [63:0]             case_mask;
  logic                    header_from_copy;
  logic [COPY_BITS-1:0]    header_copy_entry;
  logic [COPIES-1:0]       walk_copy_hit;                   // copies at walk_pointer, set with it

  // The copies cannot change during a walk, so the hits are taken when the
  // walk pointer is loaded and the pointer compare stays off the header check.
  always_comb begin
    header_from_copy  = |walk_copy_hit;
    header_copy_entry = '0;
    for (int c = 0; c < COPIES; c++)
      if (walk_copy_hit[c]) header_copy_entry = COPY_BITS'(c);
  end

  always_comb begin
    if (header_from_copy) begin
      header_available = 1'b1;
      header_word      = copy_header_word[header_copy_entry];
      header_bad       = copy_header_fault[header_copy_entry];
    end else if (walk_mirror) begin
      header_available = mirror_header_ready;
      header_word      = mirror_header_word;
      header_bad       = 1'b0;
    end else begin
      header_available = header_requested && walk_response;
      header_word      = response.data;
      header_bad       = response.uncorrectable;
    end
    header       = heap_header_t'(header_word);
    header_match = header.length == current_length && header.tag == current_tag;
  end

  // FRONT AGAINST THE COPIES
  // Each slot keeps which copy its head points at, so that the commit point
  // can start reading a copy without comparing pointers first. The header
  // check follows a cycle later in S_HEADER.
  logic [COPIES-1:0]       slot_copy_hit   [SLOTS];
  logic                    front_from_copy;
  logic [COPY_BITS-1:0]    front_copy_entry;

  function automatic logic [COPIES-1:0] copies_at(logic [POINTER_BITS-1:0] pointer,
                                                  logic [COPIES-1:0] valid,
                                                  logic [COPIES-1:0][POINTER_BITS-1:0] slots);
    logic [COPIES-1:0] hits;
    for (int c = 0; c < COPIES; c++) hits[c] = valid[c] && slots[c] == pointer;
    return hits;
  endfunction

  always_comb begin
    front_from_copy  = |slot_copy_hit[slot_front];
    front_copy_entry = '0;
    for (int c = 0; c < COPIES; c++)
      if (slot_copy_hit[slot_front][c]) front_copy_entry = COPY_BITS'(c);
  end

  secded_decode #(.DATA_BITS(64)) copy_word_decode (
    .data          (candidate_codeword[63:0]),
    .check         (candidate_codeword[HEAP_WORD-1:64]),
    .data_out      (candidate_decoded),
    .corrected     (candidate_decoded_corrected),
    .uncorrectable (candidate_decoded_bad)
  );

  // Heap, mirror and copy words all meet the staged segment here, so this one
  // compare follows the job's collation for every re-check.
  assign difference    = compare_data ^ staging_word;
  assign case_mask     = collation ? case_bits(compare_data) : '0;
  assign compare_bad   = compare_fault || staging_bad;
  assign compare_equal = (difference & ~case_mask) == '0;
  assign compare_exact = difference == '0;

  // ---------------------------------------------------------------------------
  // INSERTED BUCKET WORD
  // ---------------------------------------------------------------------------
  // The flip that dict_memory will apply to the head write decides whether
  // readers of the bypass see an uncorrectable bucket word.
  logic [BUCKET_DATA_BITS-1:0]              insert_bucket_word;
  logic [BUCKET_CHECK-1:0]                  insert_bucket_check;
  logic [BUCKET_DATA_BITS+BUCKET_CHECK-1:0] insert_bucket_codeword;
  logic [BUCKET_DATA_BITS-1:0]              insert_bucket_decoded;
  logic                                     insert_bucket_bad;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                     insert_bucket_corrected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                     insert_bucket_flip;
  /* verilator lint_off UNUSEDSIGNAL */
  bucket_word_t                             inserted_head;
  /* verilator lint_on UNUSEDSIGNAL */

  assign insert_bucket_word = {13'b0, 1'b1, bump};
  assign insert_bucket_flip = dict_inject_armed && !dict_inject_heap
                              && dict_inject_address == POINTER_BITS'(current_bucket);

  secded_encode #(.DATA_BITS(BUCKET_DATA_BITS)) bucket_encode (
    .data  (insert_bucket_word),
    .check (insert_bucket_check)
  );

  assign inserted_head = bucket_word_t'(insert_bucket_decoded);

  assign insert_bucket_codeword = {insert_bucket_check, insert_bucket_word}
                                  ^ (insert_bucket_flip ? inject_mask[BUCKET_DATA_BITS+BUCKET_CHECK-1:0] : '0);

  secded_decode #(.DATA_BITS(BUCKET_DATA_BITS)) bucket_decode (
    .data          (insert_bucket_codeword[BUCKET_DATA_BITS-1:0]),
    .check         (insert_bucket_codeword[BUCKET_DATA_BITS+BUCKET_CHECK-1:BUCKET_DATA_BITS]),
    .data_out      (insert_bucket_decoded),
    .corrected     (insert_bucket_corrected),
    .uncorrectable (insert_bucket_bad)
  );

  // ---------------------------------------------------------------------------
  // NEXT STATE
  // ---------------------------------------------------------------------------
  logic                    emit;
  logic [31:0]             emit_code;
  logic                    emit_folded;
  logic                    start_entry;                     // load the front into the row registers
  logic                    skip_pop;
  logic                    seal_now;
  logic                    insert_commit;
  logic                    push_valid;
  logic                    push_heap;
  logic [POINTER_BITS-1:0] push_address;
  logic [63:0]             push_data;
  write_kind_t             push_kind;
  logic [SEGMENT_BITS-1:0] push_index;
  logic                    staging_read;
  logic [SEGMENT_BITS-1:0] staging_index;
  logic                    leave_walk;
  state_t                  state_next;
  logic [POINTER_BITS-1:0] walk_pointer_next;
  logic                    to_header;
  logic                    fits;
  logic [POINTER_BITS:0]   bump_after;

  // Outcome of the row, committed at once or from S_DONE when it must wait
  logic                    finish;
  logic [31:0]             finish_code;                     // ECC unless set
  logic                    finish_insert;
  logic                    finish_folded;
  logic                    finish_late;                     // committed from S_DONE in the next cycle

  assign bump_after = (POINTER_BITS+1)'(bump) + (POINTER_BITS+1)'(current_segments) + 1'b1;
  assign fits       = !sealed_state && bump_after <= (POINTER_BITS+1)'(HEAP_WORDS)
                      && code_count != (CODE_BITS+1)'(CODES);

  // Straight from the commit point
  count_t                  front_segments;
  logic [POINTER_BITS:0]   heap_room;                       // HEAP_WORDS - bump
  logic                    front_fits;
  logic                    insert_start;
  logic                    copy_prefetch;                   // first copy word read at the commit point
  logic                    copy_early;                      // and its header matches, one cycle later
  logic                    mirror_prefetch;                 // first mirror word read, header not yet checked
  logic                    front_in_mirror;
  logic                    mirror_start;
  logic                    compare_read;

  // The front's segment count and the free heap words are kept in registers,
  // so the commit point compares them without an adder.
  assign front_segments = slot_segments[slot_front];
  assign front_fits     = !sealed_state && heap_room > (POINTER_BITS+1)'(front_segments)
                          && code_count != (CODE_BITS+1)'(CODES);

  always_comb begin
    state_next        = state;
    finish            = 1'b0;
    finish_code       = CODE_ECC;
    finish_insert     = 1'b0;
    finish_folded     = 1'b0;
    finish_late       = 1'b0;
    emit              = 1'b0;
    emit_code         = '0;
    emit_folded       = 1'b0;
    start_entry       = 1'b0;
    skip_pop          = 1'b0;
    seal_now          = 1'b0;
    insert_commit     = 1'b0;
    push_valid        = 1'b0;
    push_heap         = 1'b1;
    push_address      = bump;
    push_data         = '0;
    push_kind         = WRITE_HEADER;
    push_index        = '0;
    staging_read      = 1'b0;
    staging_index     = '0;
    walk_request      = 1'b0;
    walk_address      = walk_pointer;
    leave_walk        = 1'b0;
    walk_pointer_next = walk_pointer;
    to_header         = 1'b0;
    insert_start      = 1'b0;
    copy_prefetch     = 1'b0;
    copy_early        = 1'b0;
    mirror_prefetch   = 1'b0;
    copy_read_entry   = state == S_IDLE ? front_copy_entry : data_copy_entry;
    copy_read_index   = state == S_IDLE ? '0 : prefetched ? SEGMENT_BITS'(1) : SEGMENT_BITS'(issue_count);

    case (state)
      S_IDLE:
        if (front_used && !job_begin) begin
          if (slot_skip[slot_front]) skip_pop = 1'b1;
          else if (!has_head(front.kind)) begin
            emit      = output_free;
            emit_code = front.kind == RESULT_TOO_LONG ? CODE_TOO_LONG :
                        front.kind == RESULT_ECC      ? CODE_ECC      : CODE_ABSENT;
          end else if (front_ready) begin
            if (slot_head_bad[slot_front]) begin
              emit      = output_free;
              emit_code = CODE_ECC;
            end else if (slot_at_stop[slot_front]) begin
              if (front.kind == RESULT_HIT) begin
                emit        = output_free;
                emit_code   = 32'(front.code);
                emit_folded = !front.exact;
              end else if (front_fits && front_segments != '0) begin
                start_entry  = 1'b1;
                insert_start = 1'b1;
                state_next   = S_INSERT;
              end else begin
                start_entry = 1'b1;
                state_next  = S_END;
              end
            end else begin
              start_entry       = 1'b1;
              walk_pointer_next = front_head;
              to_header         = 1'b1;
              state_next        = S_HEADER;
              if (front_from_copy && !copy_settling && front.length != '0) copy_prefetch = 1'b1;
            end
          end
        end

      S_HEADER: begin
        // A row that ends at a header commits a cycle later from S_DONE,
        // which keeps the header check off the commit and the pop.
        walk_request = !header_from_copy && !walk_mirror && !header_requested;
        if (walk_mirror && !mirror_header_ready && current_segments != '0) begin
          mirror_prefetch = 1'b1;
          staging_read    = 1'b1;
        end
        if (header_available) begin
          if (header_bad) begin
            finish_late = 1'b1;
            state_next  = S_DONE;
          end else if (header_match && current_length == '0) begin
            finish_late = 1'b1;
            finish_code = 32'(header.code);
            state_next  = S_DONE;
          end else if (header_match) begin
            state_next = S_DATA;
            // Word 0 is already on its way and word 1 is read in this cycle
            // whatever the header, so only the valid flags follow the match.
            if (prefetched && (header_from_copy || walk_mirror)) begin
              copy_early   = 1'b1;
              staging_read = current_segments != count_t'(1);
            end
          end else if (header.next == stop_pointer || header.next == NULL) begin
            state_next = S_END;
          end else begin
            walk_pointer_next = header.next;
            to_header         = 1'b1;
          end
        end
      end

      S_DATA: begin
        // Heap words go out as fast as the port takes them, copy words one a
        // cycle, and each meets its staged segment one cycle after arriving.
        walk_request = !data_from_copy && issue_count != current_segments;
        walk_address = walk_pointer + POINTER_BITS'(issue_count) + 1'b1;
        if (data_from_copy ? issue_count != current_segments : walk_response) begin
          staging_read  = 1'b1;
          staging_index = data_from_copy ? SEGMENT_BITS'(issue_count) : SEGMENT_BITS'(arrive_count);
        end
        if (compare_valid) begin
          if (compare_bad) begin
            leave_walk   = 1'b1;
            staging_read = 1'b0;
            finish       = 1'b1;
          end else if (!compare_equal || compare_mirror_bad) begin
            leave_walk   = 1'b1;
            staging_read = 1'b0;
            if (!compare_mirror_bad && (entry_next == stop_pointer || entry_next == NULL)) state_next = S_END;
            else begin
              walk_pointer_next = compare_mirror_bad ? walk_pointer : entry_next;
              to_header         = 1'b1;
              state_next        = S_HEADER;
            end
          end else if (compare_last) begin
            leave_walk    = 1'b1;
            staging_read  = 1'b0;
            finish        = 1'b1;
            finish_code   = 32'(entry_code);
            finish_folded = !(walk_exact && compare_exact);
          end
        end
      end

      S_END:
        if (current_kind == RESULT_HIT) begin
          finish        = 1'b1;
          finish_code   = 32'(current_code);
          finish_folded = !current_exact;
        end else if (!fits) begin
          seal_now    = 1'b1;
          finish      = 1'b1;
          finish_code = CODE_HEAP_FULL;
        end else begin
          push_valid   = 1'b1;
          push_kind    = WRITE_HEADER;
          push_address = bump;
          push_data    = {7'b0, current_tag, current_head, code_count[CODE_BITS-1:0], current_length};
          if (current_segments == '0) begin
            finish        = 1'b1;
            finish_insert = 1'b1;
          end else begin
            staging_read  = 1'b1;
            staging_index = '0;
            state_next    = S_INSERT;
          end
        end

      S_INSERT: begin
        // The header of an insert started at the commit point goes out
        // here, a cycle before the first segment returns.
        if (header_owed) begin
          push_valid   = 1'b1;
          push_kind    = WRITE_HEADER;
          push_address = bump;
          push_data    = {7'b0, current_tag, current_head, code_count[CODE_BITS-1:0], current_length};
        end
        if (issue_count != current_segments) begin
          staging_read  = 1'b1;
          staging_index = SEGMENT_BITS'(issue_count);
        end
        if (staging_valid) begin
          if (staging_bad) begin
            staging_read = 1'b0;
            finish       = 1'b1;
          end else begin
            push_valid   = 1'b1;
            push_kind    = WRITE_DATA;
            push_index   = SEGMENT_BITS'(arrive_count);
            push_address = bump + POINTER_BITS'(arrive_count) + 1'b1;
            push_data    = staging_word;
            if (arrive_count + 1'b1 == current_segments) begin
              finish        = 1'b1;
              finish_insert = 1'b1;
            end
          end
        end
      end

      S_DONE:
        if (output_free) begin
          emit          = 1'b1;
          emit_code     = done_code;
          emit_folded   = done_folded;
          insert_commit = done_insert;
          state_next    = S_IDLE;
        end

      default: state_next = S_IDLE;
    endcase

    // An insert commits with its last data write, and its head write
    // follows in the next cycle, which is always spent in S_IDLE.
    if (finish) begin
      if (output_free) begin
        emit          = 1'b1;
        emit_code     = finish_insert ? 32'(code_count) : finish_code;
        emit_folded   = finish_folded;
        insert_commit = finish_insert;
        state_next    = S_IDLE;
      end else state_next = S_DONE;
    end
    if (head_pending && !job_begin) begin
      push_valid   = 1'b1;
      push_heap    = 1'b0;
      push_kind    = WRITE_HEAD;
      push_address = POINTER_BITS'(head_pending_bucket);
      push_data    = 64'(head_pending_word);
    end
    if (job_begin) state_next = S_IDLE;
  end

  assign compare_read = (state == S_DATA || copy_early) && staging_read || copy_prefetch || mirror_prefetch;

  // MIRROR READS
  // The header of the front head is read in every S_IDLE cycle and used a
  // cycle later only if the walk starts there. The read is dropped when the
  // write stage writes the same mirror word, which can only be a word far
  // outside the mirror's range for that head.
  logic mirror_clash;

  assign front_in_mirror = {1'b0, front_head} >= mirror_floor && {1'b0, front_head} >= aborted_floor;
  assign mirror_clash    = write_valid && write_heap
                           && write_address[MIRROR_BITS-1:0] == front_head[MIRROR_BITS-1:0];
  assign mirror_start    = state == S_IDLE && to_header && front_in_mirror && !front_from_copy && !mirror_clash;

  always_comb
    if (state == S_IDLE) begin
      mirror_read_enable  = !mirror_clash;
      mirror_read_address = front_head[MIRROR_BITS-1:0];
    end else begin
      mirror_read_enable  = walk_mirror && (state == S_HEADER || state == S_DATA);
      mirror_read_address = walk_pointer[MIRROR_BITS-1:0] + 1'b1
                            + (prefetched      ? MIRROR_BITS'(1)
                             : mirror_prefetch ? MIRROR_BITS'(0) : MIRROR_BITS'(issue_count));
    end

  // Segments given back by the row being committed. A direct result has
  // length 0, and an ECC result from a lane gives back its staged string.
  count_t release_count;

  assign release_count = state == S_IDLE ? front_segments : current_segments;

  logic copy_drop;

  assign copy_drop = insert_start || state == S_END && push_valid;

  assign pop = emit || skip_pop;

  // ---------------------------------------------------------------------------
  // STAGING READS
  // ---------------------------------------------------------------------------
  // At the commit point the ring reads word 0 of the front string whatever
  // the row turns out to need, and word 1 follows a copy prefetch in the
  // same way. This keeps the commit decision and the copy header check off
  // the block RAM address and enable. Only staging_pending follows them.
  logic front_staged;

  assign front_staged = front_used && !slot_skip[slot_front] && has_head(front.kind) && front.length != '0;

  always_comb begin
    staging_select       = state == S_IDLE ? commit_seq[0] : staging_port;
    staging_read_address = state == S_IDLE ? staging_base[staging_select]
                         : prefetched      ? staging_base[staging_select] + 1'b1
                                           : staging_base[staging_select] + STAGING_BITS'(staging_index);
    staging_read_enable  = '0;
    staging_read_enable[staging_select] = state == S_IDLE ? front_staged
                                        : prefetched      ? current_segments != count_t'(1)
                                                          : staging_read;
  end

  // ---------------------------------------------------------------------------
  // REGISTERS
  // ---------------------------------------------------------------------------
  logic [SEQ_BITS-1:0] encoded_check;
  logic                finished;

  assign encoded_check = commit_seq + 1'b1;
  assign finished      = both_ended && skipped(commit_seq, ended, end_rows)
                         && skipped(encoded_check, ended, end_rows);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      state            <= S_IDLE;
      commit_seq       <= '0;
      fetch_seq        <= '0;
      slot_front       <= '0;
      slot_count       <= '0;
      issue_offset     <= '0;
      slot_skip        <= '0;
      slot_lane        <= '0;
      slot_ready       <= '0;
      slot_in_flight   <= '0;
      slot_head_valid  <= '0;
      slot_at_stop     <= '0;
      slot_head_bad    <= '0;
      for (int j = 0; j < SLOTS; j++) begin
        slot_entry[j]    <= '0;
        slot_segments[j] <= '0;
        slot_bucket[j] <= '0;
        slot_head[j]  <= '0;
      end
      generation       <= '0;
      bypass_valid     <= 1'b0;
      bypass_bucket    <= '0;
      bypass_head      <= '0;
      bypass_bad       <= 1'b0;
      copy_valid       <= '0;
      copy_fill        <= '0;
      copy_slot        <= '0;
      data_copy_entry  <= '0;
      prefetched       <= 1'b0;
      walk_mirror      <= 1'b0;
      mirror_header_ready <= 1'b0;
      mirror_header_word  <= '0;
      mirror_corrected_read <= 1'b0;
      copy_corrected_read <= 1'b0;
      copy_header_corrected_read <= 1'b0;
      candidate_mirror <= 1'b0;
      mirror_floor     <= '0;
      aborted_floor    <= '0;
      entry_floor      <= '0;
      for (int j = 0; j < SLOTS; j++) slot_copy_hit[j] <= '0;
      header_owed      <= 1'b0;
      head_pending     <= 1'b0;
      head_pending_bucket <= '0;
      head_pending_word   <= '0;
      write_entry      <= '0;
      sealed_state     <= 1'b0;
      code_count       <= '0;
      bump             <= '0;
      heap_room        <= (POINTER_BITS+1)'(HEAP_WORDS);
      encoded_sent     <= 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        staging_used[p] <= '0;
        staging_base[p] <= '0;
      end
      current_kind     <= RESULT_HIT;
      current_code     <= '0;
      current_exact    <= 1'b1;
      current_bucket   <= '0;
      current_tag      <= '0;
      current_length   <= '0;
      current_segments <= '0;
      current_head     <= '0;
      stop_pointer     <= '0;
      staging_port     <= 1'b0;
      walk_pointer     <= '0;
      walk_copy_hit    <= '0;
      header_requested <= 1'b0;
      data_from_copy   <= 1'b0;
      entry_next       <= '0;
      entry_code       <= '0;
      issue_count      <= '0;
      arrive_count     <= '0;
      candidate_valid  <= 1'b0;
      candidate_last   <= 1'b0;
      candidate_copy   <= 1'b0;
      candidate_data   <= '0;
      candidate_bad    <= 1'b0;
      candidate_codeword <= '0;
      compare_valid    <= 1'b0;
      compare_last     <= 1'b0;
      compare_data     <= '0;
      compare_fault    <= 1'b0;
      compare_mirror_bad <= 1'b0;
      walk_exact       <= 1'b1;
      staging_pending  <= 1'b0;
      pending_port     <= 1'b0;
      done_code        <= '0;
      done_insert      <= 1'b0;
      done_folded      <= 1'b0;
      commit_valid     <= 1'b0;
      commit           <= '0;
      commit_folded    <= 1'b0;
      job_encoded      <= 1'b0;
      sealed           <= 1'b0;
      uncorrectable    <= 1'b0;
      write_valid      <= 1'b0;
      write_heap       <= 1'b0;
      write_address    <= '0;
      write_data       <= '0;
      write_kind       <= WRITE_HEADER;
      write_index      <= '0;
      write_copy       <= 1'b0;
    end else begin
      state           <= state_next;
      staging_pending <= staging_read || insert_start || copy_prefetch;
      pending_port    <= staging_select;
      job_encoded     <= 1'b0;
      sealed          <= 1'b0;
      uncorrectable   <= 1'b0;

      // WRITE STAGE
      write_valid   <= push_valid;
      write_heap    <= push_heap;
      write_address <= push_address;
      write_data    <= push_data;
      write_kind    <= push_kind;
      write_index   <= push_index;
      write_copy    <= push_kind != WRITE_HEAD;
      write_entry   <= copy_fill;
      header_owed   <= insert_start;
      head_pending  <= insert_commit && !job_begin;
      if (insert_commit) begin
        head_pending_bucket <= current_bucket;
        head_pending_word   <= insert_bucket_word;
      end
      if (write_valid && !write_heap) bypass_valid <= 1'b0;

      // SLOT HEAD READS
      if (accepted && !walk_request) begin
        slot_in_flight[head_slot] <= 1'b1;
        if (bypass_hit) begin
          slot_ready[head_slot]      <= 1'b1;
          slot_head_valid[head_slot] <= 1'b1;
          slot_head[head_slot]       <= bypass_head;
          slot_at_stop[head_slot]    <= bypass_head == slot_stop[head_slot];
          slot_head_bad[head_slot]   <= bypass_bad;
          slot_copy_hit[head_slot]   <= copies_at(bypass_head, copy_valid, copy_slot);
        end
      end
      if (response_valid && !response_tag.walk) begin
        slot_in_flight[response_tag.slot] <= 1'b0;
        if (!slot_ready[response_tag.slot] && slot_used[response_tag.slot]) begin
          slot_ready[response_tag.slot]      <= 1'b1;
          slot_head_valid[response_tag.slot] <= response_bucket.valid;
          slot_head[response_tag.slot]       <= response_bucket.head;
          slot_at_stop[response_tag.slot]    <= (response_bucket.valid ? response_bucket.head : NULL)
                                                == slot_stop[response_tag.slot];
          slot_head_bad[response_tag.slot]   <= response.uncorrectable;
          slot_copy_hit[response_tag.slot]   <= response_bucket.valid
                                                ? copies_at(response_bucket.head, copy_valid, copy_slot) : '0;
        end
      end

      // FETCH
      if (fetch_take) begin
        slot_entry[slot_tail]      <= fetch_entry;
        slot_segments[slot_tail]   <= segments_of(fetch_entry.length);
        slot_bucket[slot_tail]     <= fetch_entry.hash[12:0];
        slot_lane[slot_tail]       <= fetch_present && has_head(fetch_entry.kind);
        slot_skip[slot_tail]       <= !fetch_present;
        slot_ready[slot_tail]      <= !fetch_present || !has_head(fetch_entry.kind);
        slot_head_valid[slot_tail] <= 1'b0;
        slot_at_stop[slot_tail]    <= stop_of(fetch_entry.kind, fetch_entry.head_valid, fetch_entry.head) == NULL;
        slot_head_bad[slot_tail]   <= 1'b0;
        slot_copy_hit[slot_tail]   <= '0;
        fetch_seq                  <= fetch_seq + 1'b1;
      end
      slot_count <= slot_count + (SLOT_BITS+1)'(fetch_take) - (SLOT_BITS+1)'(pop);
      if (issue_step && !pop) issue_offset <= issue_offset + 1'b1;
      else if (!issue_step && pop && issue_offset != '0) issue_offset <= issue_offset - 1'b1;
      if (pop) begin
        slot_front <= slot_front + 1'b1;
        commit_seq <= commit_seq + 1'b1;
      end

      // ROW REGISTERS
      if (start_entry) begin
        current_kind     <= front.kind;
        current_code     <= front.code;
        current_exact    <= front.exact;
        current_bucket   <= front.hash[12:0];
        current_tag      <= front.hash[31:13];
        current_length   <= front.length;
        current_segments <= segments_of(front.length);
        current_head     <= front_head;
        stop_pointer     <= front_stop;
        staging_port     <= commit_seq[0];
      end

      // WALK
      if (to_header) begin
        walk_pointer     <= walk_pointer_next;
        walk_copy_hit    <= state == S_IDLE ? slot_copy_hit[slot_front]
                                            : copies_at(walk_pointer_next, copy_valid, copy_slot);
        header_requested <= 1'b0;
        walk_mirror      <= mirror_start;
        mirror_header_ready <= 1'b0;
      end else begin
        if (state == S_HEADER && walk_request && request_ready) header_requested <= 1'b1;
        if (state == S_HEADER && walk_mirror) mirror_header_ready <= 1'b1;
      end
      if (state_next != S_HEADER && state_next != S_DATA) walk_mirror <= 1'b0;

      // An uncorrectable mirror header is dropped as it is registered, and
      // the walk reads that header from the heap instead, because only the
      // heap word is what the model defines.
      if (state == S_HEADER && walk_mirror && !mirror_header_ready) begin
        mirror_header_word <= mirror_data;
        if (mirror_bad) walk_mirror <= 1'b0;
      end
      mirror_corrected_read <= mirror_corrected
                               && (state == S_HEADER && walk_mirror && !mirror_header_ready
                                   || candidate_valid && candidate_mirror);
      copy_corrected_read   <= candidate_decoded_corrected && candidate_valid && candidate_copy
                               && !candidate_mirror;
      copy_header_corrected_read <= state == S_HEADER && header_from_copy
                                    && copy_header_fixed[header_copy_entry];

      if (state == S_HEADER && header_available && !header_bad) begin
        entry_next      <= header.next;
        entry_code      <= header.code;
        data_from_copy  <= header_from_copy || walk_mirror;
        data_copy_entry <= header_copy_entry;
      end
      if (copy_prefetch) data_copy_entry <= front_copy_entry;
      prefetched <= copy_prefetch || mirror_prefetch;

      if (state_next == S_DATA && state != S_DATA || state_next == S_INSERT && state != S_INSERT) begin
        if (copy_early) issue_count <= current_segments == count_t'(1) ? count_t'(1) : count_t'(2);
        else issue_count <= state_next == S_INSERT ? count_t'(1) : '0;
        arrive_count <= '0;
      end else if (state == S_DATA) begin
        if (data_from_copy ? issue_count != current_segments : walk_request && request_ready)
          issue_count <= issue_count + 1'b1;
        if (!data_from_copy && walk_response) arrive_count <= arrive_count + 1'b1;
      end else if (state == S_INSERT) begin
        if (staging_read) issue_count <= issue_count + 1'b1;
        if (staging_valid && !staging_bad) arrive_count <= arrive_count + 1'b1;
      end

      candidate_valid <= compare_read && !leave_walk;
      compare_valid   <= (state == S_DATA || copy_early) && candidate_valid && !leave_walk;
      compare_last    <= candidate_last;
      compare_data    <= candidate_mirror ? mirror_data
                       : candidate_copy ? candidate_decoded : candidate_data;
      compare_fault   <= !candidate_mirror && (candidate_copy ? candidate_decoded_bad : candidate_bad);
      compare_mirror_bad <= candidate_mirror && mirror_bad;
      // A candidate is used only in the cycle after it is taken, so it is
      // taken every cycle and candidate_valid says whether it counts.
      candidate_copy     <= data_from_copy || copy_prefetch || prefetched || mirror_prefetch;
      candidate_mirror   <= walk_mirror;
      candidate_codeword <= copy_read_word;
      candidate_data     <= response.data;
      candidate_bad      <= response.uncorrectable;
      if (copy_prefetch) candidate_last <= front_segments == count_t'(1);
      else if (mirror_prefetch) candidate_last <= current_segments == count_t'(1);
      else if (prefetched) candidate_last <= current_segments == count_t'(2);
      else candidate_last <= (data_from_copy ? issue_count : arrive_count) + 1'b1 == current_segments;

      if (leave_walk || state_next != state && (state == S_DATA || state == S_HEADER))
        generation <= generation + 1'b1;

      // Exact result of the entry being compared
      if (state != S_DATA) walk_exact <= 1'b1;
      else if (compare_valid) walk_exact <= walk_exact && compare_exact;

      if (finish || finish_late) begin
        done_code   <= finish_insert ? 32'(code_count) : finish_code;
        done_insert <= finish_insert;
        done_folded <= finish_folded;
      end

      // The oldest copy is dropped when an insert starts to overwrite it.
      if (copy_drop) begin
        copy_valid[copy_fill] <= 1'b0;
        for (int j = 0; j < SLOTS; j++) slot_copy_hit[j][copy_fill] <= 1'b0;
      end

      // ABORTED INSERT
      // The header and some data words of an insert that ends on a staging
      // fault are already in the mirror, so the floor rises to where the
      // whole entry would have ended. entry_floor is a cycle old, which is
      // enough because no staging word returns in the first S_INSERT cycle.
      entry_floor <= bump_after > (POINTER_BITS+1)'(MIRROR_WORDS)
                     ? bump_after - (POINTER_BITS+1)'(MIRROR_WORDS) : '0;
      if (state == S_INSERT && staging_valid && staging_bad && entry_floor > aborted_floor)
        aborted_floor <= entry_floor;

      // SEAL
      if (seal_now) begin
        sealed_state <= 1'b1;
        sealed       <= !sealed_state;
      end

      // INSERT COMMIT
      if (insert_commit) begin
        bump          <= bump_after[POINTER_BITS-1:0];
        heap_room     <= (POINTER_BITS+1)'(HEAP_WORDS) - bump_after;
        mirror_floor  <= bump_after > (POINTER_BITS+1)'(MIRROR_WORDS)
                         ? bump_after - (POINTER_BITS+1)'(MIRROR_WORDS) : '0;
        code_count    <= code_count + 1'b1;
        copy_valid[copy_fill] <= 1'b1;
        copy_slot[copy_fill]  <= bump;
        copy_fill             <= copy_fill + 1'b1;
        bypass_valid  <= 1'b1;
        bypass_bucket <= current_bucket;
        bypass_head   <= inserted_head.head;
        bypass_bad    <= insert_bucket_bad;
        for (int j = 0; j < SLOTS; j++)
          if (slot_used[j] && SLOT_BITS'(j) != slot_front && slot_lane[j]
              && slot_bucket[j] == current_bucket) begin
            slot_ready[j]      <= 1'b1;
            slot_head_valid[j] <= 1'b1;
            slot_head[j]       <= inserted_head.head;
            slot_at_stop[j]    <= inserted_head.head == slot_stop[j];
            slot_head_bad[j]   <= insert_bucket_bad;
            slot_copy_hit[j]   <= inserted_head.head == bump ? COPIES'(1) << copy_fill : '0;
          end
      end

      // COMMIT OUTPUT
      if (commit_ready) commit_valid <= 1'b0;
      if (emit) begin
        commit_valid     <= 1'b1;
        commit.port      <= commit_seq[0];
        commit.row       <= commit_seq[SEQ_BITS-1:1];
        commit.code_word <= emit_code;
        commit_folded    <= emit_folded;
        uncorrectable    <= emit_code == CODE_ECC;
      end

      // STAGING SPACE
      // Both sums are formed ahead of the commit decision, which then only
      // selects one, because emit arrives late in the cycle.
      for (int p = 0; p < PORTS; p++) begin
        logic                  release_port;
        logic [STAGING_BITS:0] used_kept;
        used_kept    = staging_used[p] + (STAGING_BITS+1)'(staging_write_enable[p]);
        release_port = emit && commit_seq[0] == 1'(p);
        if (release_port) begin
          staging_used[p] <= used_kept - (STAGING_BITS+1)'(release_count);
          staging_base[p] <= staging_base[p] + STAGING_BITS'(release_count);
        end else staging_used[p] <= used_kept;
      end

      // JOB END
      if (finished && !encoded_sent && state == S_IDLE && !commit_valid && !head_pending && !write_valid
          && !job_begin) begin
        job_encoded  <= 1'b1;
        encoded_sent <= 1'b1;
      end

      // JOB START
      if (job_begin) begin
        commit_seq   <= '0;
        fetch_seq    <= '0;
        slot_front   <= '0;
        slot_count   <= '0;
        issue_offset <= '0;
        bypass_valid <= 1'b0;
        copy_valid   <= '0;
        copy_fill    <= '0;
        sealed_state <= 1'b0;
        code_count   <= '0;
        bump         <= '0;
        heap_room    <= (POINTER_BITS+1)'(HEAP_WORDS);
        mirror_floor <= '0;
        aborted_floor <= '0;
        encoded_sent <= 1'b0;
        generation   <= generation + 1'b1;
        for (int p = 0; p < PORTS; p++) begin
          staging_used[p] <= '0;
          staging_base[p] <= '0;
        end
      end
    end

  always_comb
    for (int p = 0; p < PORTS; p++)
      staging_free[p] = (STAGING_BITS+1)'(STAGING_SEGMENTS) - staging_used[p];

  assign codes_allocated = code_count;
  assign heap_words_used = bump;

  // FOLDED HITS
  // Raised on the commit handshake, so the event and the commit record of a
  // row are taken in the same cycle.
  assign folded_valid = commit_valid && commit_ready && commit_folded;
  assign folded_port  = commit.port;
  assign folded_row   = commit.row;
  assign folded_code  = commit.code_word[CODE_BITS-1:0];

  // ---------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // End of the highest heap word written in the job, the write stage included
  int written_top;
  int written_now;

  assign written_now = write_valid && write_heap && int'(write_address) >= written_top
                       ? int'(write_address) + 1 : written_top;

  always @(posedge clock)
    written_top <= job_begin ? 0 : written_now;

  always @(posedge clock) begin
      if (state == S_HEADER && header_available && !header_bad && header.next == NULL
          && !header_match && stop_pointer != NULL)
        $error("insert_allocator: walk of seq %0d reached the chain end above its start head",
               commit_seq);
      if (state == S_DATA && compare_valid && !compare_bad && compare_equal && compare_last
          && current_kind == RESULT_HIT)
        $error("insert_allocator: a newer entry equals the string of hit seq %0d", commit_seq);
      if (state == S_IDLE && front_used && front_ready && !slot_skip[slot_front] && has_head(front.kind)
          && !slot_head_bad[slot_front] && slot_copy_hit[slot_front] != copies_at(front_head, copy_valid, copy_slot))
        $error("insert_allocator: copy hits of seq %0d do not match its head", commit_seq);
      if (state == S_IDLE && front_used && front_ready && !slot_skip[slot_front] && has_head(front.kind)
          && slot_at_stop[slot_front] != (front_head == front_stop))
        $error("insert_allocator: stop flag of seq %0d does not match its head", commit_seq);
      if (front_used && heap_room != (POINTER_BITS+1)'(HEAP_WORDS) - (POINTER_BITS+1)'(bump))
        $error("insert_allocator: free heap words %0d do not match the bump pointer %0d", heap_room, bump);
      if (state == S_HEADER && walk_copy_hit != copies_at(walk_pointer, copy_valid, copy_slot))
        $error("insert_allocator: copy hits of the walk of seq %0d do not match its pointer", commit_seq);
      if (fetch_skip != skipped(fetch_seq, ended, end_rows)
          || fetch_skip_after != skipped(fetch_seq + 1'b1, ended, end_rows))
        $error("insert_allocator: registered skip flags differ at fetch seq %0d", fetch_seq);
      if (mirror_read_enable && state != S_IDLE && write_valid && write_heap)
        $error("insert_allocator: mirror read of seq %0d meets a heap write", commit_seq);
      if (mirror_start && int'(front_head) + MIRROR_WORDS < written_now)
        $error("insert_allocator: walk of seq %0d starts from the mirror below its oldest word", commit_seq);
      if (head_pending && state != S_IDLE)
        $error("insert_allocator: head write of seq %0d meets another write", commit_seq - 1'b1);
      if (intake && (intake_result.seq - commit_seq) >= SEQ_BITS'(WINDOW_SEQS))
        $error("insert_allocator: result for seq %0d outside the window", intake_result.seq);
      if (intake && window_valid[intake_result.seq[WINDOW_BITS-1:0]])
        $error("insert_allocator: second result for window entry of seq %0d", intake_result.seq);
      if (direct_valid && direct_ready && direct_result.length != '0)
        $error("insert_allocator: direct result for seq %0d has a length", direct_result.seq);
    end
`endif

endmodule
