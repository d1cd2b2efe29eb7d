// Probe lanes and dictionary memory against a chain-walk model and the reference hash.
module tb_probe_lane;
  import tureen_pkg::*;

  localparam int MAX_STRINGS = 8192;
  localparam int JOBS        = 2;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic collation = 1'b0;

  always #5 clock = !clock;

  // LANES AND MEMORY
  logic           [LANES-1:0]      load_valid = '0;
  logic           [LANES-1:0]      load_ready;
  string_info_t                    load_info = '0;
  logic [63:0]                     load_data = '0;
  logic                            load_first = 1'b0;
  logic                            load_last = 1'b0;
  logic                            load_poisoned = 1'b0;
  logic           [REQUESTERS-1:0] request_valid;
  logic           [REQUESTERS-1:0] request_ready;
  dict_request_t  [REQUESTERS-1:0] request;
  logic           [REQUESTERS-1:0] response_valid;
  dict_response_t [REQUESTERS-1:0] response;
  logic           [LANES-1:0]      result_valid;
  logic           [LANES-1:0]      result_ready = '0;
  lane_result_t   [LANES-1:0]      result;

  logic                            write_valid = 1'b0;
  logic                            write_heap = 1'b0;
  logic [POINTER_BITS-1:0]         write_address = '0;
  logic [63:0]                     write_data = '0;
  logic                            clear_start = 1'b0;
  logic                            clear_busy;
  logic                            inject_armed = 1'b0;
  logic                            inject_heap = 1'b0;
  logic [POINTER_BITS-1:0]         inject_address = '0;
  logic [71:0]                     inject_mask = '0;
  logic                            inject_applied;
  logic [REQUESTERS-1:0]           corrected_event;
  logic [REQUESTERS-1:0]           uncorrectable_event;

  logic                            other_valid = 1'b0;
  dict_request_t                   other_request = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    probe_lane lane_unit (
      .clock          (clock),
      .reset_n        (reset_n),
      .collation      (collation),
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

  assign request_valid[LANES] = other_valid;
  assign request[LANES]       = other_request;

  dict_memory memory (.*);

  // PLAN
  // Each job has its own collation and dictionary. Its build lines run
  // first, then its directed probes, then its rate phase.
  typedef struct {
    byte kind;
    int  first;
    int  second;
    int  third;
    int  fourth;
  } command_t;

  int          string_count = 0;
  int          string_length [MAX_STRINGS];
  logic [31:0] string_hash [MAX_STRINGS];
  logic [31:0] string_hash_folded [MAX_STRINGS];
  logic [63:0] string_segment [MAX_STRINGS][MAX_SEGMENTS];
  int          job_count = 1;
  bit          job_collation [JOBS];
  command_t    builds [JOBS][$];
  int          directed [JOBS][$];
  bit          directed_poisoned [JOBS][$];
  int          poisoned_probes = 0;
  int          rate [JOBS][$];

  // DICTIONARY MODEL
  logic [63:0]             heap_model [HEAP_WORDS];
  bit                      heap_bad [HEAP_WORDS];
  bit                      bucket_valid [BUCKETS];
  logic [POINTER_BITS-1:0] bucket_head [BUCKETS];
  bit                      bucket_bad [BUCKETS];
  bit                      bucket_touched [BUCKETS];
  int                      bucket_fault [BUCKETS];
  int                      bump = 0;
  int                      next_code = 0;

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;

  `define check(condition, message) \
    if (condition) passed++; \
    else begin \
      failed++; \
      if (failed < 30) $display("FAIL cycle %0d: %s", cycle, $sformatf message); \
    end

  always @(posedge clock) cycle++;

  function automatic int segments_of(int length);
    return (length + 7) / 8;
  endfunction

  function automatic logic [31:0] hash_of(int id);
    return collation ? string_hash_folded[id] : string_hash[id];
  endfunction

  // Two words equal under the job's collation, byte by byte
  function automatic bit words_equal(logic [63:0] stored, logic [63:0] probe);
    for (int b = 0; b < 8; b++) begin
      logic [7:0] left, right;
      left  = stored[8*b +: 8];
      right = probe[8*b +: 8];
      if (collation && left >= 8'h41 && left <= 8'h5a) left = left | 8'h20;
      if (collation && right >= 8'h41 && right <= 8'h5a) right = right | 8'h20;
      if (left != right) return 0;
    end
    return 1;
  endfunction

  // MEMORY WRITES
  task automatic write_word(bit heap, int address, logic [63:0] data, int fault_bits);
    @(negedge clock);
    write_valid   = 1'b1;
    write_heap    = heap;
    write_address = POINTER_BITS'(address);
    write_data    = data;
    inject_armed  = fault_bits != 0;
    if (fault_bits != 0) begin
      inject_heap    = heap;
      inject_address = POINTER_BITS'(address);
      inject_mask    = '0;
      for (int flip = 0; flip < fault_bits; flip++) begin
        int position;
        do position = $urandom_range(0, heap ? 63 : 15);
        while (inject_mask[position]);
        inject_mask[position] = 1'b1;
      end
    end
    @(posedge clock);
    `check(inject_applied === (fault_bits != 0), ("injection on write of %0d", address))
    @(negedge clock);
    write_valid  = 1'b0;
    inject_armed = 1'b0;
  endtask

  task automatic insert_entry(int header_id, int data_id, logic [18:0] tag_flip, int fault_word,
                              int fault_bits);
    logic [12:0]  bucket;
    heap_header_t header;
    int           length;

    length        = string_length[header_id];
    bucket        = hash_of(header_id)[12:0];
    header        = '0;
    header.length = LENGTH_BITS'(length);
    header.code   = CODE_BITS'(next_code);
    header.tag    = hash_of(header_id)[31:13] ^ tag_flip;
    header.next   = bucket_valid[bucket] ? bucket_head[bucket] : POINTER_BITS'(POINTER_NULL);

    heap_model[bump] = header;
    heap_bad[bump]   = fault_word == 0 && fault_bits >= 2;
    write_word(1'b1, bump, header, fault_word == 0 ? fault_bits : 0);
    for (int j = 1; j <= segments_of(length); j++) begin
      heap_model[bump + j] = string_segment[data_id][j-1];
      heap_bad[bump + j]   = fault_word == j && fault_bits >= 2;
      write_word(1'b1, bump + j, string_segment[data_id][j-1], fault_word == j ? fault_bits : 0);
    end

    bucket_valid[bucket]   = 1'b1;
    bucket_head[bucket]    = POINTER_BITS'(bump);
    bucket_touched[bucket] = 1'b1;
    bump      += 1 + segments_of(length);
    next_code += 1;
  endtask

  // CANONICAL WALK
  typedef struct {
    result_kind_t            kind;
    logic [CODE_BITS-1:0]    code;
    bit                      exact;
    bit                      head_known;
    logic                    head_valid;
    logic [POINTER_BITS-1:0] head;
  } outcome_t;

  function automatic outcome_t walk(int id);
    outcome_t                outcome;
    logic [12:0]             bucket;
    logic [POINTER_BITS-1:0] pointer;
    heap_header_t            header;
    bit                      equal;
    bit                      exact;

    bucket             = hash_of(id)[12:0];
    outcome.kind       = RESULT_MISS;
    outcome.code       = '0;
    outcome.exact      = 0;
    outcome.head_known = !bucket_bad[bucket];
    outcome.head_valid = bucket_valid[bucket];
    outcome.head       = bucket_valid[bucket] ? bucket_head[bucket] : '0;
    if (bucket_bad[bucket]) begin
      outcome.kind = RESULT_MARKED;
      return outcome;
    end

    pointer = outcome.head;
    while (bucket_valid[bucket] && pointer != POINTER_BITS'(POINTER_NULL)) begin
      if (heap_bad[pointer]) begin
        outcome.kind = RESULT_MARKED;
        return outcome;
      end
      header = heap_model[pointer];
      if (int'(header.length) == string_length[id] && header.tag == hash_of(id)[31:13]) begin
        equal = 1'b1;
        exact = 1'b1;
        for (int j = 1; j <= segments_of(string_length[id]) && equal; j++) begin
          if (heap_bad[int'(pointer) + j]) begin
            outcome.kind = RESULT_MARKED;
            return outcome;
          end
          equal = words_equal(heap_model[int'(pointer) + j], string_segment[id][j-1]);
          exact = exact && heap_model[int'(pointer) + j] == string_segment[id][j-1];
        end
        if (equal) begin
          outcome.kind  = RESULT_HIT;
          outcome.code  = header.code;
          outcome.exact = exact;
          return outcome;
        end
      end
      pointer = header.next;
    end
    return outcome;
  endfunction

  // RESULT CHECK
  int          seq_string [int];
  bit          seq_poisoned [int];
  int          results_seen = 0;
  int          hashes_checked = 0;
  int          kind_count [8];
  int          lane_results [LANES];
  int          folded_hits = 0;

  always @(posedge clock)
    for (int lane = 0; lane < LANES; lane++)
      if (result_valid[lane] && result_ready[lane]) begin
        int       id;
        outcome_t expected;
        if (!seq_string.exists(int'(result[lane].seq))) begin
          `check(0, ("lane %0d result for unknown seq %0d", lane, result[lane].seq))
        end else begin
          id       = seq_string[int'(result[lane].seq)];
          expected = walk(id);
          if (seq_poisoned[int'(result[lane].seq)]) expected.kind = RESULT_ECC;
          seq_string.delete(int'(result[lane].seq));
          `check(result[lane].hash == hash_of(id),
                 ("lane %0d string %0d hash %h, reference %h", lane, id, result[lane].hash,
                  hash_of(id)))
          `check(result[lane].kind == expected.kind,
                 ("lane %0d string %0d (length %0d) kind %0d, expected %0d", lane, id,
                  string_length[id], result[lane].kind, expected.kind))
          if (expected.kind == RESULT_HIT) begin
            `check(result[lane].code == expected.code,
                   ("lane %0d string %0d code %0d, expected %0d", lane, id, result[lane].code,
                    expected.code))
            `check(result[lane].exact == expected.exact,
                   ("lane %0d string %0d exact %b, expected %b", lane, id, result[lane].exact,
                    expected.exact))
            if (!expected.exact) folded_hits++;
          end
          if (expected.head_known)
            `check(result[lane].head_valid == expected.head_valid
                   && (!expected.head_valid || result[lane].head == expected.head),
                   ("lane %0d string %0d head %b %0d, expected %b %0d", lane, id,
                    result[lane].head_valid, result[lane].head, expected.head_valid, expected.head))
          `check(int'(result[lane].length) == string_length[id]
                 && result[lane].staging_address == STAGING_BITS'(result[lane].seq * 3),
                 ("lane %0d string %0d length or staging address", lane, id))
          hashes_checked++;
          kind_count[result[lane].kind]++;
          lane_results[lane]++;
        end
        results_seen++;
      end

  // DISPATCH
  // One string at a time on the shared load bus, to the next lane with room.
  int next_seq = 0;
  int last_lane = LANES - 1;

  task automatic dispatch(int id, int lanes, bit poisoned = 0);
    int lane;
    int beats;

    beats = string_length[id] == 0 ? 1 : segments_of(string_length[id]);
    seq_string[next_seq]   = id;
    seq_poisoned[next_seq] = poisoned;

    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clock);
      load_valid                = '0;
      load_info.seq             = SEQ_BITS'(next_seq);
      load_info.length          = LENGTH_BITS'(string_length[id]);
      load_info.staging_address = STAGING_BITS'(next_seq * 3);
      load_data                 = string_length[id] == 0 ? '0 : string_segment[id][beat];
      load_first                = beat == 0;
      load_last                 = beat == beats - 1;
      load_poisoned             = beat == beats - 1 ? poisoned : 1'($urandom);
      #1;
      if (beat == 0) begin
        lane = -1;
        while (lane < 0) begin
          for (int step = 1; step <= lanes && lane < 0; step++)
            if (load_ready[(last_lane + step) % lanes]) lane = (last_lane + step) % lanes;
          if (lane < 0) begin
            @(negedge clock);
            #1;
          end
        end
        last_lane = lane;
      end
      `check(load_ready[lane], ("lane %0d dropped ready inside a string", lane))
      load_valid[lane] = 1'b1;
    end
    next_seq++;
  endtask

  task automatic end_dispatch();
    @(negedge clock);
    load_valid = '0;
  endtask

  task automatic wait_results(int count, int limit);
    int waited = 0;
    while (results_seen < count && waited < limit) begin
      @(negedge clock);
      waited++;
    end
    `check(results_seen == count, ("%0d results of %0d after %0d cycles", results_seen, count, waited))
  endtask

  // STIMULUS
  int     file;
  string  kind;
  int     id, count, length;
  longint rate_start, rate_cycles;
  bit     ready_random = 1'b1;
  bit     other_traffic = 1'b0;
  int     other_reads = 0;

  always @(negedge clock) begin
    for (int lane = 0; lane < LANES; lane++)
      result_ready[lane] = ready_random ? $urandom_range(0, 9) < 7 : 1'b1;
  end

  always @(posedge clock) begin
    if (other_valid && request_ready[LANES]) other_reads++;
    #1;
    if (!other_valid || request_ready[LANES]) begin
      other_valid   = other_traffic && $urandom_range(0, 3) == 0;
      other_request = '{heap: 1'b1, address: POINTER_BITS'($urandom_range(0, 8191))};
    end
  end

  initial begin
    string plan_name;
    int    job;
    int    results_before;

    if (!$value$plusargs("plan=%s", plan_name)) $fatal(1, "no +plan= given");
    file = $fopen(plan_name, "r");
    if (file == 0) $fatal(1, "cannot open %s", plan_name);

    // READ THE PLAN
    job = 0;
    job_collation[0] = 1'b0;
    while ($fscanf(file, "%s", kind) == 1) begin
      command_t command;
      command = '{kind: kind.getc(0), first: 0, second: 0, third: 0, fourth: 0};
      case (kind)
        "S": begin
          count = $fscanf(file, "%d %d %h %h", id, length, string_hash[string_count],
                          string_hash_folded[string_count]);
          string_length[string_count] = length;
          for (int j = 0; j < segments_of(length); j++)
            count = $fscanf(file, "%h", string_segment[string_count][j]);
          string_count++;
        end
        "C": begin
          count = $fscanf(file, "%d", id);
          job++;
          if (job >= JOBS) $fatal(1, "more than %0d jobs in the plan", JOBS);
          job_collation[job] = id != 0;
          job_count = job + 1;
        end
        "I": begin
          count = $fscanf(file, "%d %d %d", command.first, command.third, command.fourth);
          command.second = command.first;
          builds[job].push_back(command);
        end
        "D", "T": begin
          count = $fscanf(file, "%d %d %d %d", command.first, command.second, command.third,
                          command.fourth);
          builds[job].push_back(command);
        end
        "B": begin
          count = $fscanf(file, "%d %d", command.first, command.second);
          builds[job].push_back(command);
        end
        "P", "Q": begin
          count = $fscanf(file, "%d", id);
          directed[job].push_back(id);
          directed_poisoned[job].push_back(kind == "Q");
          if (kind == "Q") poisoned_probes++;
        end
        "R": begin
          count = $fscanf(file, "%d", id);
          rate[job].push_back(id);
        end
        default: $fatal(1, "bad plan line %s", kind);
      endcase
    end
    $fclose(file);

    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    for (job = 0; job < job_count; job++) begin
      // CLEAR THE DICTIONARY
      collation = job_collation[job];
      for (int i = 0; i < HEAP_WORDS; i++) begin
        heap_model[i] = '0;
        heap_bad[i]   = 1'b0;
      end
      for (int i = 0; i < BUCKETS; i++) begin
        bucket_valid[i]   = 1'b0;
        bucket_head[i]    = '0;
        bucket_bad[i]     = 1'b0;
        bucket_touched[i] = 1'b0;
        bucket_fault[i]   = 0;
      end
      bump      = 0;
      next_code = 0;
      @(negedge clock);
      clear_start = 1'b1;
      @(negedge clock);
      clear_start = 1'b0;
      while (clear_busy) @(negedge clock);

      // BUILD THE DICTIONARY
      foreach (builds[job][i]) begin
        command_t command;
        command = builds[job][i];
        case (command.kind)
          "I", "D": insert_entry(command.first, command.second, '0, command.third, command.fourth);
          "T": insert_entry(command.first, command.first, 19'(command.second), command.third,
                            command.fourth);
          "B": bucket_fault[command.first] = command.second;
          default: $fatal(1, "bad build line");
        endcase
      end

      for (int b = 0; b < BUCKETS; b++)
        if (bucket_touched[b]) begin
          bucket_word_t word;
          word       = '0;
          word.valid = 1'b1;
          word.head  = bucket_head[b];
          bucket_bad[b] = bucket_fault[b] >= 2;
          write_word(1'b0, b, 64'(word), bucket_fault[b]);
        end
      $display("dictionary: job %0d (%s), %0d strings in the plan, %0d entries, %0d heap words", job,
               collation ? "nocase" : "binary", string_count, next_code, bump);

      // DIRECTED PROBES, ONE LANE, RESULT STALLS
      ready_random   = 1'b1;
      results_before = results_seen;
      foreach (directed[job][i]) dispatch(directed[job][i], 1, directed_poisoned[job][i]);
      end_dispatch();
      wait_results(results_before + directed[job].size(), 5000);

      // RATE, FOUR LANES
      ready_random  = 1'b0;
      other_traffic = 1'b1;
      for (int lane = 0; lane < LANES; lane++) lane_results[lane] = 0;
      rate_start = cycle;
      foreach (rate[job][i]) dispatch(rate[job][i], LANES);
      end_dispatch();
      wait_results(results_before + directed[job].size() + rate[job].size(), 5000);
      rate_cycles = cycle - rate_start;
      other_traffic = 1'b0;

      $display("rate: job %0d, %0d strings in %0d cycles on %0d lanes, %0.1f cycles per string per lane (lanes %0d %0d %0d %0d), %0d allocator reads",
               job, rate[job].size(), rate_cycles, LANES, real'(rate_cycles) * LANES / rate[job].size(),
               lane_results[0], lane_results[1], lane_results[2], lane_results[3], other_reads);
      `check(real'(rate_cycles) * LANES / rate[job].size() <= 21.6,
             ("lanes need %0.1f cycles per string, the budget is 21.6", real'(rate_cycles) * LANES / rate[job].size()))
    end

    $display("results: %0d hits (%0d folded), %0d misses, %0d marked, %0d poisoned, %0d hashes checked against the reference",
             kind_count[RESULT_HIT], folded_hits, kind_count[RESULT_MISS], kind_count[RESULT_MARKED],
             kind_count[RESULT_ECC], hashes_checked);
    `check(kind_count[RESULT_MARKED] >= 3 && kind_count[RESULT_HIT] > 100 && kind_count[RESULT_MISS] > 50,
           ("outcome mix too thin"))
    `check(kind_count[RESULT_ECC] == poisoned_probes && poisoned_probes >= 4,
           ("%0d poisoned results, %0d poisoned probes", kind_count[RESULT_ECC], poisoned_probes))
    `check(job_count == 2 && job_collation[1] && folded_hits > 100,
           ("%0d folded hits, the plan needs a nocase job with more than 100", folded_hits))

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
