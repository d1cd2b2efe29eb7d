// Allocator with the dispatcher, four probe lanes and the dictionary memory against the canonical walk.
module tb_insert_allocator;
  import tureen_pkg::*;

  typedef byte unsigned bytes_t[$];

  localparam int ROW_ABSENT   = -1;
  localparam int ROW_TOO_LONG = -2;
  localparam int ROW_POISONED = -(1 << 24);                 // minus the string index: a bad RX FIFO word past its first beat

  localparam int MEMORY_NONE     = 0;
  localparam int MEMORY_BUCKET   = 1;
  localparam int MEMORY_HEAP     = 2;
  localparam int MEMORY_STAGING0 = 3;
  localparam int MEMORY_STAGING1 = 4;
  localparam int MEMORY_MIRROR   = 5;                       // the heap mirror alone

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  int   cycle = 0;

  always #5 clock = !clock;
  always @(posedge clock) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // DESIGN
  // ---------------------------------------------------------------------------
  logic                                job_begin = 1'b0;
  logic                                collation = 1'b0;
  logic [PORTS-1:0]                    item_valid = '0;
  logic [PORTS-1:0]                    item_ready;
  logic [PORTS-1:0][1:0]               item_kind = '0;
  logic [PORTS-1:0][ROW_BITS-1:0]      item_row = '0;
  logic [PORTS-1:0][LENGTH_BITS-1:0]   item_length = '0;
  logic [PORTS-1:0][63:0]              item_data = '0;
  logic [PORTS-1:0]                    item_first = '0;
  logic [PORTS-1:0]                    item_last = '0;
  logic [PORTS-1:0]                    item_poisoned = '0;
  logic [PORTS-1:0]                    end_valid = '0;
  logic [PORTS-1:0][ROW_BITS:0]        end_rows = '0;

  logic           [LANES-1:0]          load_valid;
  logic           [LANES-1:0]          load_ready;
  string_info_t                        load_info;
  logic [63:0]                         load_data;
  logic                                load_first;
  logic                                load_last;
  logic                                load_poisoned;
  logic [PORTS-1:0]                    staging_write_enable;
  logic [STAGING_BITS-1:0]             staging_write_address;
  logic [63:0]                         staging_write_data;
  logic [PORTS-1:0][STAGING_BITS:0]    staging_free;
  logic                                direct_valid;
  logic                                direct_ready;
  lane_result_t                        direct_result;
  logic [PORTS-1:0]                    port_end_valid;
  logic [PORTS-1:0][ROW_BITS:0]        port_end_rows;
  logic [SEQ_BITS-1:0]                 commit_seq;

  logic           [REQUESTERS-1:0]     request_valid;
  logic           [REQUESTERS-1:0]     request_ready;
  dict_request_t  [REQUESTERS-1:0]     request;
  logic           [REQUESTERS-1:0]     response_valid;
  dict_response_t [REQUESTERS-1:0]     response;
  logic           [LANES-1:0]          result_valid;
  logic           [LANES-1:0]          result_ready;
  lane_result_t   [LANES-1:0]          result;

  logic                                write_valid;
  logic                                write_heap;
  logic [POINTER_BITS-1:0]             write_address;
  logic [63:0]                         write_data;
  logic                                clear_start;
  logic                                clear_busy;
  logic                                dict_inject_armed = 1'b0;
  logic                                dict_inject_heap = 1'b0;
  logic [POINTER_BITS-1:0]             inject_address = '0;
  logic [71:0]                         inject_mask = '0;
  logic                                dict_inject_applied;
  logic [PORTS-1:0]                    staging_inject_armed = '0;
  logic                                staging_inject_applied;
  logic [REQUESTERS-1:0]               corrected_event;
  logic [REQUESTERS-1:0]               uncorrectable_event;

  logic                                commit_valid;
  logic                                commit_ready = 1'b1;
  commit_t                             commit;
  logic                                folded_valid;
  logic                                folded_port;
  logic [ROW_BITS-1:0]                 folded_row;
  logic [CODE_BITS-1:0]                folded_code;
  logic                                job_encoded;
  logic [CODE_BITS:0]                  codes_allocated;
  logic [POINTER_BITS-1:0]             heap_words_used;
  logic                                sealed;
  logic                                uncorrectable;
  logic [3:0]                          staging_corrected;

  dispatcher dispatch (
    .clock                 (clock),
    .reset_n               (reset_n),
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    probe_lane probe (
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

  dict_memory dictionary (
    .clock               (clock),
    .reset_n             (reset_n),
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
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event)
  );

  insert_allocator dut (
    .clock                 (clock),
    .reset_n               (reset_n),
    .job_begin             (job_begin),
    .collation             (collation),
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
    .uncorrectable         (uncorrectable),
    .staging_corrected     (staging_corrected),
    .inject_armed          (staging_inject_armed),
    .inject_address        (inject_address[STAGING_BITS-1:0]),
    .inject_mask           (inject_mask),
    .inject_applied        (staging_inject_applied),
    .dict_inject_armed     (dict_inject_armed),
    .dict_inject_heap      (dict_inject_heap),
    .dict_inject_address   (inject_address)
  );

  // An armed fault clears itself when applied, as the register does.
  always @(posedge clock) begin
    if (dict_inject_applied) dict_inject_armed <= 1'b0;
    if (staging_inject_applied) staging_inject_armed <= '0;
  end

  // ---------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  `define check(condition, message) \
    if (condition) passed++; \
    else begin \
      failed++; \
      if (failed < 40) $display("FAIL cycle %0d: %s", cycle, $sformatf message); \
    end

  // ---------------------------------------------------------------------------
  // HASH AND STRINGS
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc_serial(logic [31:0] crc, logic [63:0] data);
    /* verilator no_inline_task */
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 64; i++)
      state = (state >> 1) ^ ((state[0] ^ data[i]) ? 32'h82f63b78 : 32'h0);
    return state;
  endfunction

  function automatic int segments_of(int length);
    return (length + 7) / 8;
  endfunction

  function automatic logic [63:0] segment(bytes_t text, int index);
    /* verilator no_inline_task */
    logic [63:0] word;
    word = '0;
    for (int b = 0; b < 8; b++)
      if (8 * index + b < text.size()) word[8*b +: 8] = text[8 * index + b];
    return word;
  endfunction

  function automatic logic [31:0] string_hash(bytes_t text);
    /* verilator no_inline_task */
    logic [31:0] crc;
    crc = 32'hffff_ffff ^ 32'(text.size());
    for (int s = 0; s < segments_of(text.size()); s++) crc = crc_serial(crc, segment(text, s));
    return crc ^ 32'hffff_ffff;
  endfunction

  function automatic bytes_t random_string(int length);
    /* verilator no_inline_task */
    bytes_t text;
    for (int i = 0; i < length; i++) text.push_back(8'($urandom));
    return text;
  endfunction

  // COLLATION
  function automatic bit is_letter(byte unsigned value);
    return value >= 8'h41 && value <= 8'h5a || value >= 8'h61 && value <= 8'h7a;
  endfunction

  function automatic bytes_t folded(bytes_t text);
    /* verilator no_inline_task */
    bytes_t result;
    result = text;
    foreach (result[i]) if (result[i] >= 8'h41 && result[i] <= 8'h5a) result[i] = result[i] | 8'h20;
    return result;
  endfunction

  // The case of every letter from first to last swapped, last -1 for the end
  function automatic bytes_t case_swapped(bytes_t text, int first = 0, int last = -1);
    /* verilator no_inline_task */
    bytes_t result;
    result = text;
    foreach (result[i])
      if (i >= first && (last < 0 || i <= last) && is_letter(result[i])) result[i] = result[i] ^ 8'h20;
    return result;
  endfunction

  function automatic bytes_t random_letters(int length);
    /* verilator no_inline_task */
    bytes_t text;
    for (int i = 0; i < length; i++)
      text.push_back(8'($urandom_range(1) ? $urandom_range(8'h41, 8'h5a) : $urandom_range(8'h61, 8'h7a)));
    return text;
  endfunction

  // Hash of a string under the collation, the folded bytes for nocase
  function automatic logic [31:0] collated_hash(bytes_t text, bit nocase);
    return string_hash(nocase ? folded(text) : text);
  endfunction

  // Positions of a string of the given length whose bit-5 flips together
  // leave the hash unchanged, from a dependency among the 32-bit hash
  // changes of single flips. Every flip set with the same length has the
  // same effect on the hash, whatever the other bytes.
  function automatic logic [63:0] bit5_dependency(int length);
    /* verilator no_inline_task */
    logic [31:0] basis [32];
    logic [63:0] combination [32];
    logic [31:0] base;
    logic [31:0] vector;
    logic [63:0] mix;
    bytes_t      zero;
    bytes_t      flipped;
    for (int b = 0; b < 32; b++) begin
      basis[b]       = '0;
      combination[b] = '0;
    end
    zero = {};
    for (int i = 0; i < length; i++) zero.push_back(8'h00);
    base = string_hash(zero);
    for (int i = 0; i < length && i < 64; i++) begin
      flipped    = zero;
      flipped[i] = 8'h20;
      vector     = string_hash(flipped) ^ base;
      mix        = 64'h1 << i;
      for (int b = 31; b >= 0; b--)
        if (vector[b] && basis[b] != '0) begin
          vector ^= basis[b];
          mix    ^= combination[b];
        end
      if (vector == '0) return mix;
      for (int b = 31; b >= 0; b--)
        if (vector[b]) begin
          basis[b]       = vector;
          combination[b] = mix;
          break;
        end
    end
    return '0;
  endfunction

  // Two strings of 64 bytes that differ in bit 5 of the bytes at the positions
  // of a dependency and nowhere else, so that they have one hash. Each differing
  // byte is low in one string and high in the other, alternating.
  bytes_t pair_low;
  bytes_t pair_high;

  function automatic void bit5_pair(byte unsigned low, byte unsigned high);
    logic [63:0] positions;
    bit          side;
    positions = bit5_dependency(64);
    if (positions == '0 || (low ^ high) != 8'h20) $fatal(1, "no bit-5 pair for %02x and %02x", low, high);
    pair_low  = random_letters(64);
    pair_high = pair_low;
    side      = 0;
    for (int i = 0; i < 64; i++)
      if (positions[i]) begin
        pair_low[i]  = side ? high : low;
        pair_high[i] = side ? low : high;
        side         = !side;
      end
    if (string_hash(folded(pair_low)) != string_hash(folded(pair_high))
        || string_hash(pair_low) != string_hash(pair_high))
      $fatal(1, "bit-5 pair for %02x and %02x does not share a hash", low, high);
  endfunction

  // Flipping bit j of a string's last segment changes its hash by crc_serial(0, bit j),
  // so colliding strings come from the null space of those 64 columns.
  function automatic logic [63:0] solve_last_segment(logic [31:0] mask, logic [31:0] want, int kernel_index);
    /* verilator no_inline_task */
    logic [31:0] basis [32];
    logic [63:0] combination [32];
    logic [31:0] vector;
    logic [63:0] mix;
    int          found;
    for (int b = 0; b < 32; b++) basis[b] = '0;
    found = 0;
    for (int j = 0; j < 64; j++) begin
      vector = crc_serial(32'h0, 64'h1 << j) & mask;
      mix    = 64'h1 << j;
      for (int b = 31; b >= 0; b--)
        if (vector[b] && basis[b] != '0) begin
          vector ^= basis[b];
          mix    ^= combination[b];
        end
      if (vector == '0) begin
        if (kernel_index >= 0 && found == kernel_index) return mix;
        found++;
      end else
        for (int b = 31; b >= 0; b--)
          if (vector[b]) begin
            basis[b]       = vector;
            combination[b] = mix;
            break;
          end
    end
    if (kernel_index >= 0) return '0;
    vector = want & mask;
    mix    = '0;
    for (int b = 31; b >= 0; b--)
      if (vector[b]) begin
        vector ^= basis[b];
        mix    ^= combination[b];
      end
    return mix;
  endfunction

  function automatic bytes_t with_last_segment_xor(bytes_t text, logic [63:0] delta);
    /* verilator no_inline_task */
    bytes_t result;
    int     base;
    result = text;
    base   = 8 * (segments_of(text.size()) - 1);
    for (int b = 0; b < 8; b++) result[base + b] = result[base + b] ^ delta[8*b +: 8];
    return result;
  endfunction

  // Same length, bucket and tag as text, differing in the last segment only
  function automatic bytes_t collision_of(bytes_t text, int which);
    return with_last_segment_xor(text, solve_last_segment(32'hffff_ffff, '0, which));
  endfunction

  // A string of a whole number of segments moved into the given bucket
  function automatic bytes_t in_bucket(bytes_t text, int bucket);
    logic [31:0] hash;
    hash = string_hash(text);
    return with_last_segment_xor(text, solve_last_segment(32'h1fff, hash ^ 32'(bucket), -1));
  endfunction

  function automatic int bucket_of(bytes_t text);
    return int'(string_hash(text) & 32'h1fff);
  endfunction

  // ---------------------------------------------------------------------------
  // STRING TABLE AND ROWS
  // ---------------------------------------------------------------------------
  bytes_t strings [$];
  int     rows [PORTS][$];                                  // string index, ROW_ABSENT, ROW_TOO_LONG or poisoned

  function automatic int poisoned(int index);
    return ROW_POISONED - index;
  endfunction

  function automatic bit is_poisoned(int row);
    return row <= ROW_POISONED;
  endfunction

  // String of a row, or -1
  function automatic int string_of(int row);
    return row >= 0 ? row : is_poisoned(row) ? ROW_POISONED - row : -1;
  endfunction

  function automatic int add_string(bytes_t text);
    strings.push_back(text);
    return strings.size() - 1;
  endfunction

  function automatic int new_string(int length);
    return add_string(random_string(length));
  endfunction

  function automatic void clear_rows();
    for (int p = 0; p < PORTS; p++) rows[p].delete();
  endfunction

  function automatic void add_row(int left, int right);
    rows[0].push_back(left);
    rows[1].push_back(right);
  endfunction

  // ---------------------------------------------------------------------------
  // REFERENCE DICTIONARY
  // ---------------------------------------------------------------------------
  // The canonical walk in seq order, as the bit-exact model defines it.
  logic [28:0] reference_bucket [BUCKETS];
  bit          reference_bucket_bad [BUCKETS];
  logic [63:0] reference_heap [HEAP_WORDS];
  bit          reference_heap_bad [HEAP_WORDS];
  int          reference_bump;
  int          reference_codes;
  bit          reference_sealed;
  bit          reference_nocase;
  bit          reference_folded;                            // the last commit was a folded hit
  int          fault_memory;
  int          fault_address;
  bit          fault_uncorrectable;

  function automatic bit reference_write(int memory, int address);
    if (fault_memory == MEMORY_NONE || memory != fault_memory || address != fault_address) return 0;
    fault_memory = MEMORY_NONE;
    return fault_uncorrectable;
  endfunction

  function automatic void reference_clear();
    for (int b = 0; b < BUCKETS; b++) begin
      reference_bucket[b]     = '0;
      reference_bucket_bad[b] = 0;
    end
    reference_bump   = 0;
    reference_codes  = 0;
    reference_sealed = 0;
  endfunction

  function automatic bit words_equal(logic [63:0] stored, logic [63:0] probe);
    for (int b = 0; b < 8; b++) begin
      byte unsigned left;
      byte unsigned right;
      left  = stored[8*b +: 8];
      right = probe[8*b +: 8];
      if (reference_nocase && left >= 8'h41 && left <= 8'h5a) left = left | 8'h20;
      if (reference_nocase && right >= 8'h41 && right <= 8'h5a) right = right | 8'h20;
      if (left != right) return 0;
    end
    return 1;
  endfunction

  function automatic logic [31:0] reference_commit(bytes_t text, bit staging_bad);
    logic [31:0] hash;
    int          bucket;
    int          pointer;
    int          count;
    heap_header_t header;
    hash   = collated_hash(text, reference_nocase);
    bucket = int'(hash & 32'h1fff);
    count  = segments_of(text.size());
    reference_folded = 0;

    // CANONICAL WALK
    if (reference_bucket_bad[bucket]) return CODE_ECC;
    pointer = reference_bucket[bucket][15] ? int'(reference_bucket[bucket][14:0]) : POINTER_NULL;
    while (pointer != POINTER_NULL) begin
      bit equal;
      if (reference_heap_bad[pointer]) return CODE_ECC;
      header = heap_header_t'(reference_heap[pointer]);
      if (int'(header.length) == text.size() && header.tag == hash[31:13]) begin
        bit exact;
        equal = 1;
        exact = 1;
        for (int i = 0; i < count && equal; i++) begin
          if (reference_heap_bad[pointer + 1 + i]) return CODE_ECC;
          equal = words_equal(reference_heap[pointer + 1 + i], segment(text, i));
          exact = exact && reference_heap[pointer + 1 + i] == segment(text, i);
        end
        if (equal) begin
          reference_folded = !exact;
          return 32'(header.code);
        end
      end
      pointer = int'(header.next);
    end

    // SEAL AND INSERT
    if (!reference_sealed && (reference_bump + 1 + count > HEAP_WORDS || reference_codes == CODES))
      reference_sealed = 1;
    if (reference_sealed) return CODE_HEAP_FULL;
    if (staging_bad) return CODE_ECC;

    header = '{zero: '0, tag: hash[31:13], code: CODE_BITS'(reference_codes),
               next: reference_bucket[bucket][15] ? reference_bucket[bucket][14:0] : POINTER_BITS'(POINTER_NULL),
               length: LENGTH_BITS'(text.size())};
    reference_heap[reference_bump]     = header;
    reference_heap_bad[reference_bump] = reference_write(MEMORY_HEAP, reference_bump);
    for (int i = 0; i < count; i++) begin
      reference_heap[reference_bump + 1 + i]     = segment(text, i);
      reference_heap_bad[reference_bump + 1 + i] = reference_write(MEMORY_HEAP, reference_bump + 1 + i);
    end
    reference_bucket[bucket]     = {13'b0, 1'b1, POINTER_BITS'(reference_bump)};
    reference_bucket_bad[bucket] = reference_write(MEMORY_BUCKET, bucket);
    reference_bump  += 1 + count;
    reference_codes += 1;
    return 32'(reference_codes - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // EXPECTED CODES
  // ---------------------------------------------------------------------------
  logic [31:0] expected [PORTS][$];
  int          expected_ecc_rows;
  int          expected_seals;
  int          expected_folded [$];                          // seqs of folded hits in commit order

  // Staging positions follow each port's segments in row order, poisoned
  // strings included, so the row whose segment first lands on the armed word
  // takes the staging fault.
  function automatic void compute_expected();
    int staging_bad_row [PORTS];
    int last_rows;
    for (int p = 0; p < PORTS; p++) begin
      int position;
      staging_bad_row[p] = -1;
      position = 0;
      expected[p].delete();
      if (fault_memory == MEMORY_STAGING0 + p && fault_uncorrectable)
        for (int r = 0; r < rows[p].size() && staging_bad_row[p] < 0; r++)
          if (string_of(rows[p][r]) >= 0)
            for (int s = 0; s < segments_of(strings[string_of(rows[p][r])].size()); s++) begin
              if (position % STAGING_SEGMENTS == fault_address && staging_bad_row[p] < 0)
                staging_bad_row[p] = r;
              position++;
            end
    end
    if (fault_memory == MEMORY_STAGING0 || fault_memory == MEMORY_STAGING1) fault_memory = MEMORY_NONE;

    reference_clear();
    expected_ecc_rows = 0;
    expected_folded.delete();
    last_rows = rows[0].size() > rows[1].size() ? rows[0].size() : rows[1].size();
    for (int r = 0; r < last_rows; r++)
      for (int p = 0; p < PORTS; p++)
        if (r < rows[p].size()) begin
          logic [31:0] code;
          if (rows[p][r] == ROW_ABSENT) code = CODE_ABSENT;
          else if (rows[p][r] == ROW_TOO_LONG) code = CODE_TOO_LONG;
          else if (is_poisoned(rows[p][r])) code = CODE_ECC;
          else begin
            code = reference_commit(strings[rows[p][r]], staging_bad_row[p] == r);
            if (reference_folded) expected_folded.push_back(2 * r + p);
          end
          expected[p].push_back(code);
          if (code == CODE_ECC) expected_ecc_rows++;
        end
    expected_seals = reference_sealed;
  endfunction

  // ---------------------------------------------------------------------------
  // ITEM DRIVERS
  // ---------------------------------------------------------------------------
  int  gap_percent = 0;                                     // chance of an idle cycle before a row
  int  port_delay [PORTS] = '{0, 0};                        // cycles before a port starts

  task automatic send_beat(int p, logic [1:0] kind, int row, int length, logic [63:0] data,
                           bit first, bit last, bit poison);
    @(negedge clock);
    item_valid[p]    = 1'b1;
    item_kind[p]     = kind;
    item_row[p]      = ROW_BITS'(row);
    item_length[p]   = LENGTH_BITS'(length);
    item_data[p]     = data;
    item_first[p]    = first;
    item_last[p]     = last;
    item_poisoned[p] = last ? poison : 1'($urandom);
    #1;
    while (!item_ready[p]) begin
      @(negedge clock);
      #1;
    end
    @(posedge clock);
    #1;
    item_valid[p] = 1'b0;
  endtask

  bit  port_done [PORTS];

  task automatic drive_port(int p);
    port_done[p] = 0;
    repeat (port_delay[p]) @(posedge clock);
    for (int r = 0; r < rows[p].size(); r++) begin
      logic [1:0] kind;
      bytes_t     text;
      int         beats;
      while ($urandom_range(99) < gap_percent) @(posedge clock);
      kind  = rows[p][r] == ROW_ABSENT ? 2'd2 : rows[p][r] == ROW_TOO_LONG ? 2'd1 : 2'd0;
      text.delete();
      if (string_of(rows[p][r]) >= 0) text = strings[string_of(rows[p][r])];
      beats = segments_of(text.size()) > 1 ? segments_of(text.size()) : 1;
      for (int s = 0; s < beats; s++)
        send_beat(p, kind, r, text.size(), segment(text, s), s == 0, s == beats - 1,
                  is_poisoned(rows[p][r]));
    end
    @(negedge clock);
    end_valid[p] = 1'b1;
    end_rows[p]  = (ROW_BITS+1)'(rows[p].size());
    @(negedge clock);
    end_valid[p] = 1'b0;
    port_done[p] = 1;
  endtask

  // ---------------------------------------------------------------------------
  // COMMIT MONITOR
  // ---------------------------------------------------------------------------
  int  ready_percent = 100;
  bit  hold_commits = 0;
  int  committed [PORTS];
  int  expected_seq;
  int  commit_mismatches;
  int  order_errors;
  int  ecc_pulses;
  int  seal_pulses;
  int  encoded_pulses;
  int  held_back_lane_reads;

  always @(negedge clock)
    commit_ready <= !hold_commits && $urandom_range(99) < ready_percent;

  function automatic int next_seq(int seq);
    int candidate;
    candidate = seq + 1;
    while (candidate < 2 * (rows[0].size() > rows[1].size() ? rows[0].size() : rows[1].size())
           && (candidate >> 1) >= rows[candidate & 1].size())
      candidate++;
    return candidate;
  endfunction

  always @(posedge clock)
    if (reset_n) begin
      if (commit_valid && commit_ready) begin
        int p;
        int r;
        p = int'(commit.port);
        r = int'(commit.row);
        if (2 * r + p != expected_seq) begin
          order_errors++;
          if (order_errors < 10)
            $display("FAIL cycle %0d: commit of seq %0d, expected seq %0d", cycle, 2 * r + p, expected_seq);
        end else if (r >= expected[p].size() || commit.code_word != expected[p][r]) begin
          commit_mismatches++;
          if (commit_mismatches < 20)
            $display("FAIL cycle %0d: port %0d row %0d code %08x, expected %08x", cycle, p, r,
                     commit.code_word, r < expected[p].size() ? expected[p][r] : 32'hx);
        end
        committed[p]++;
        expected_seq = next_seq(expected_seq);
      end
      if (uncorrectable) ecc_pulses++;
      if (sealed) seal_pulses++;
      if (job_encoded) encoded_pulses++;
      for (int l = 0; l < LANES; l++)
        if (request_valid[l] && !request_ready[l] && write_valid
            && request[l].heap == write_heap
            && (write_heap ? request[l].address == write_address
                           : request[l].address[12:0] == write_address[12:0]))
          held_back_lane_reads++;
    end

  // FOLDED HITS
  // Each must come with the commit handshake of its own row, in the order of
  // the reference. The step that decided it is counted, to show that every
  // path of the allocator raised one.
  int folded_seen;
  int folded_errors;
  int folded_from_lane = 0;                                 // lane hit at the commit point
  int folded_from_end = 0;                                  // lane hit after a walk of newer entries
  int folded_from_copy = 0;                                 // walk decided on a copy
  int folded_from_mirror = 0;
  int folded_from_heap = 0;
  int folded_from_done = 0;                                 // committed a cycle after its decision

  always @(posedge clock)
    if (reset_n) begin
      if (folded_valid) begin
        int seq;
        seq = 2 * int'(folded_row) + int'(folded_port);
        if (!(commit_valid && commit_ready) || folded_port != commit.port || folded_row != commit.row
            || folded_code != commit.code_word[CODE_BITS-1:0] || commit.code_word[31]) begin
          folded_errors++;
          if (folded_errors < 10)
            $display("FAIL cycle %0d: folded hit port %0d row %0d code %0d off its commit (%0d %0d %0d %08x)",
                     cycle, folded_port, folded_row, folded_code, commit_valid && commit_ready,
                     commit.port, commit.row, commit.code_word);
        end else if (folded_seen >= expected_folded.size() || expected_folded[folded_seen] != seq) begin
          folded_errors++;
          if (folded_errors < 10)
            $display("FAIL cycle %0d: folded hit of seq %0d, expected %s", cycle, seq,
                     folded_seen < expected_folded.size() ? $sformatf("seq %0d", expected_folded[folded_seen])
                                                          : "none");
        end
        folded_seen++;
      end

      // S_IDLE 0, S_DATA 2, S_END 3, S_DONE 5
      if (dut.emit && dut.emit_folded && dut.state == 3'd0) folded_from_lane++;
      if (dut.emit && dut.emit_folded && dut.state == 3'd5) folded_from_done++;
      if (dut.finish && dut.finish_folded && dut.state == 3'd3) folded_from_end++;
      if (dut.finish && dut.finish_folded && dut.state == 3'd2) begin
        if (dut.walk_mirror) folded_from_mirror++;
        else if (dut.data_from_copy) folded_from_copy++;
        else folded_from_heap++;
      end
    end

  // Walks whose first entry is read from the heap mirror
  int mirror_walks = 0;

  always @(posedge clock)
    if (reset_n && dut.mirror_start) mirror_walks++;

  // HEAP MIRROR FAULTS
  // The mirror has no injection port, so its word is flipped in the block RAM
  // model just after the next write of the heap word, and the reference takes
  // the fault as a no-op. The flip stays live until the word is written again.
  bit         mirror_flip_armed = 0;
  bit         mirror_flip_live = 0;
  logic [8:0] mirror_flip_index = '0;
  int         mirror_flip_reads = 0;
  int         corrected_pulses = 0;
  int         corrected_events = 0;
  int         corrected_together = 0;                      // cycles with a staging and a mirror correction
  int         counted_together = 0;                        // and two counted
  int         dictionary_corrected = 0;
  int         copy_reads = 0;                              // data words taken from a copy

  always @(negedge clock)
    if (dut.mirror.write_enable && dut.mirror.write_address == mirror_flip_index) begin
      mirror_flip_live = 0;
      if (mirror_flip_armed) begin
        mirror_flip_armed = 0;
        @(posedge clock);
        #1;
        dut.mirror.memory[mirror_flip_index] ^= inject_mask;
        mirror_flip_live = 1;
      end
    end

  always @(negedge clock)
    if (mirror_flip_live && dut.mirror.read_enable && dut.mirror.read_address == mirror_flip_index)
      mirror_flip_reads++;

  // The count must rise by every correction the allocator takes, two in one cycle included.
  always @(posedge clock) begin
    corrected_pulses += $countones(staging_corrected);
    corrected_events += int'(dut.ring_corrected_read) + int'(dut.mirror_corrected_read)
                        + int'(dut.copy_corrected_read) + int'(dut.copy_header_corrected_read);
    dictionary_corrected += $countones(corrected_event);
    if (dut.candidate_valid && dut.candidate_copy && !dut.candidate_mirror) copy_reads++;
    if (dut.ring_corrected_read && dut.mirror_corrected_read) begin
      corrected_together++;
      if ($countones(staging_corrected) == 2) counted_together++;
    end
  end

  // ---------------------------------------------------------------------------
  // CYCLE ACCOUNTING
  // ---------------------------------------------------------------------------
  // Every cycle in which a row sits at the commit point is charged to that row,
  // by the kind its lane reported and by how it ended.
  bit  measuring = 0;
  int  charge_current;
  int  cycles_hit, cycles_miss, count_hit, count_miss, count_insert, cycles_insert;
  int  cycles_recheck, count_recheck;

  always @(posedge clock)
    if (reset_n && measuring) begin
      if (dut.slot_count != 0 && !dut.slot_skip[dut.slot_front]) begin
        charge_current++;
        if (dut.pop) begin
          if (dut.front.kind == RESULT_HIT) begin
            cycles_hit += charge_current;
            count_hit++;
          end else if (dut.front.kind == RESULT_MISS || dut.front.kind == RESULT_MARKED) begin
            cycles_miss += charge_current;
            count_miss++;
            if (dut.insert_commit) begin
              cycles_insert += charge_current;
              count_insert++;
            end else begin
              cycles_recheck += charge_current;
              count_recheck++;
            end
          end
          charge_current = 0;
        end
      end
    end

  function automatic void reset_accounting();
    charge_current = 0;
    cycles_hit = 0; cycles_miss = 0; count_hit = 0; count_miss = 0;
    count_insert = 0; cycles_insert = 0; cycles_recheck = 0; count_recheck = 0;
  endfunction

  function automatic string ratio(int cycles, int count);
    return count == 0 ? "-" : $sformatf("%0.2f", real'(cycles) / real'(count));
  endfunction

  // ---------------------------------------------------------------------------
  // JOBS
  // ---------------------------------------------------------------------------
  // Cases only queue jobs, and one task runs them all, because every call of a
  // timed task is expanded in place by the simulator.
  class Job;
    string name;
    int    left [$];
    int    right [$];
    int    fault_memory = MEMORY_NONE;
    int    fault_address = 0;
    int    fault_flips = 0;
    int    mirror_flip = -1;                                // a mirror word flipped as well
    int    delay [PORTS] = '{0, 0};
    int    gap_percent = 0;
    int    ready_percent = 100;
    int    hold_cycles = 0;                                 // nonzero: hold commits, then measure
    int    warm_rows = 0;                                   // rows per port committed before the hold
    real   miss_limit = 0.0;                                // cycles per miss, 0 for no limit
    real   hit_limit = 0.0;
    int    timeout = 400000;
    int    expect_codes = -1;
    int    expect_corrected = -1;                           // corrections counted by every source
    bit    expect_held_back = 0;                            // a lane read must meet an allocator write
    bit    nocase = 0;                                      // case-insensitive collation
    int    expect_folded = -1;                              // folded hits the reference must give
    string known_miss = "";                                 // reason the job is expected to fail
  endclass

  Job jobs [$];

  function automatic Job add_job(string name, int delay_left = 0);
    Job job;
    job = new();
    job.name  = name;
    job.left  = rows[0];
    job.right = rows[1];
    job.delay = '{delay_left, 0};
    jobs.push_back(job);
    return job;
  endfunction

  function automatic Job add_fault_job(string name, int memory, int address, int flips, int delay_left = 0);
    Job job;
    job = add_job(name, delay_left);
    job.fault_memory  = memory;
    job.fault_address = address;
    job.fault_flips   = flips;
    return job;
  endfunction

  // Each case runs with the ports level and with port 1 a row ahead.
  function automatic void add_skewed(string name);
    Job job;
    job = add_job({name, ", ports level"});
    job = add_job({name, ", port 1 ahead"}, 40);
  endfunction

  function automatic void add_skewed_fault(string name, int memory, int address, int flips);
    Job job;
    job = add_fault_job({name, ", ports level"}, memory, address, flips);
    job = add_fault_job({name, ", port 1 ahead"}, memory, address, flips, 40);
  endfunction

  int known_misses = 0;

  task automatic run_job(Job job);
    int start;
    int first_row_cycle;
    int held_back_before;
    int failed_before;
    rows[0] = job.left;
    rows[1] = job.right;
    fault_memory = MEMORY_NONE;
    if (job.fault_memory != MEMORY_NONE) begin
      fault_memory         = job.fault_memory;
      fault_address        = job.fault_address;
      fault_uncorrectable  = job.fault_flips >= 2;
      inject_mask          = job.fault_flips >= 2 ? 72'h3 : 72'h1;
      inject_address       = POINTER_BITS'(job.fault_address);
      dict_inject_heap     = job.fault_memory == MEMORY_HEAP;
      dict_inject_armed    = job.fault_memory == MEMORY_BUCKET || job.fault_memory == MEMORY_HEAP;
      staging_inject_armed = {job.fault_memory == MEMORY_STAGING1, job.fault_memory == MEMORY_STAGING0};
      mirror_flip_armed    = job.fault_memory == MEMORY_MIRROR || job.mirror_flip >= 0;
      mirror_flip_index    = 9'(job.mirror_flip >= 0 ? job.mirror_flip : job.fault_address);
    end
    mirror_flip_live   = 0;
    mirror_flip_reads  = 0;
    corrected_pulses   = 0;
    corrected_events   = 0;
    corrected_together = 0;
    counted_together   = 0;
    dictionary_corrected = 0;
    copy_reads         = 0;
    port_delay    = job.delay;
    gap_percent   = job.gap_percent;
    ready_percent = job.ready_percent;
    collation        = job.nocase;
    reference_nocase = job.nocase;
    folded_seen      = 0;
    folded_errors    = 0;
    compute_expected();
    committed         = '{0, 0};
    expected_seq      = next_seq(-1);
    commit_mismatches = 0;
    order_errors      = 0;
    ecc_pulses        = 0;
    seal_pulses       = 0;
    encoded_pulses    = 0;
    hold_commits      = 0;
    held_back_before  = held_back_lane_reads;
    failed_before     = failed;

    @(negedge clock);
    job_begin = 1'b1;
    @(negedge clock);
    job_begin = 1'b0;
    start = cycle;

    port_done = '{0, 0};
    fork
      drive_port(0);
      drive_port(1);
    join_none

    first_row_cycle = cycle;
    if (job.hold_cycles != 0) begin
      while (committed[0] + committed[1] < 2 * job.warm_rows) @(posedge clock);
      hold_commits = 1;
      repeat (job.hold_cycles) @(posedge clock);
      reset_accounting();
      measuring    = 1;
      hold_commits = 0;
    end
    // Only the backlog is charged, so the rate is the allocator's own.
    if (job.hold_cycles != 0) begin
      int released;
      released = committed[0] + committed[1];
      while (encoded_pulses == 0 && committed[0] + committed[1] < released + 240) @(posedge clock);
      measuring = 0;
    end
    while (encoded_pulses == 0 && cycle - start < job.timeout) @(posedge clock);
    repeat (20) @(posedge clock);
    if (encoded_pulses == 0) begin
      $display("FAIL cycle %0d: %s did not finish, commit_seq %0d, committed %0d and %0d", cycle,
               job.name, commit_seq, committed[0], committed[1]);
      failed++;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    while (!(port_done[0] && port_done[1])) @(posedge clock);

    `check(encoded_pulses == 1, ("%s: job_encoded pulses %0d", job.name, encoded_pulses))
    `check(order_errors == 0, ("%s: %0d commits out of seq order", job.name, order_errors))
    `check(commit_mismatches == 0, ("%s: %0d code words differ from the reference", job.name,
                                    commit_mismatches))
    `check(committed[0] == rows[0].size() && committed[1] == rows[1].size(),
           ("%s: committed %0d and %0d rows, expected %0d and %0d", job.name, committed[0],
            committed[1], rows[0].size(), rows[1].size()))
    `check(int'(codes_allocated) == reference_codes,
           ("%s: codes_allocated %0d, expected %0d", job.name, codes_allocated, reference_codes))
    `check(int'(heap_words_used) == reference_bump,
           ("%s: heap_words_used %0d, expected %0d", job.name, heap_words_used, reference_bump))
    `check(ecc_pulses == expected_ecc_rows,
           ("%s: %0d uncorrectable pulses, expected %0d", job.name, ecc_pulses, expected_ecc_rows))
    `check(seal_pulses == expected_seals,
           ("%s: %0d sealed pulses, expected %0d", job.name, seal_pulses, expected_seals))
    `check(staging_free[0] == (STAGING_BITS+1)'(STAGING_SEGMENTS)
           && staging_free[1] == (STAGING_BITS+1)'(STAGING_SEGMENTS),
           ("%s: staging_free %0d and %0d after the job", job.name, staging_free[0], staging_free[1]))
    if (job.fault_memory == MEMORY_MIRROR) begin
      `check(!mirror_flip_armed && mirror_flip_reads > 0,
             ("%s: mirror word %0d %s, %0d reads while flipped", job.name, mirror_flip_index,
              mirror_flip_armed ? "never written" : "flipped", mirror_flip_reads))
      if (job.fault_flips == 1)
        `check(corrected_pulses > 0, ("%s: no corrected word counted", job.name))
    end
    `check(corrected_pulses == corrected_events,
           ("%s: %0d corrections counted, %0d taken", job.name, corrected_pulses, corrected_events))
    if (job.expect_corrected >= 0)
      `check(copy_reads > 0 && corrected_pulses + dictionary_corrected == job.expect_corrected,
             ("%s: %0d corrections counted, %0d by the allocator, %0d expected, %0d copy words read",
              job.name, corrected_pulses + dictionary_corrected, corrected_pulses, job.expect_corrected,
              copy_reads))
    if (job.mirror_flip >= 0)
      `check(corrected_together > 0 && counted_together == corrected_together,
             ("%s: %0d cycles with a staging and a mirror correction, %0d of them counted twice",
              job.name, corrected_together, counted_together))
    `check(folded_errors == 0 && folded_seen == expected_folded.size(),
           ("%s: %0d folded hits, %0d expected, %0d wrong", job.name, folded_seen,
            expected_folded.size(), folded_errors))
    if (job.expect_folded >= 0)
      `check(expected_folded.size() == job.expect_folded,
             ("%s: reference gives %0d folded hits, the case is built for %0d", job.name,
              expected_folded.size(), job.expect_folded))
    if (job.expect_held_back)
      `check(held_back_lane_reads > held_back_before,
             ("%s: no lane read was held back behind an allocator write", job.name))
    if (job.expect_codes >= 0)
      `check(reference_sealed && reference_codes == job.expect_codes,
             ("%s: reference ends with %0d codes, sealed %0d", job.name, reference_codes,
              reference_sealed))
    if (job.hold_cycles != 0)
      $display("rate: %-30s hit %s (%0d), miss %s (%0d): insert %s (%0d), re-check %s (%0d)",
               job.name, ratio(cycles_hit, count_hit), count_hit, ratio(cycles_miss, count_miss),
               count_miss, ratio(cycles_insert, count_insert), count_insert,
               ratio(cycles_recheck, count_recheck), count_recheck);
    if (job.miss_limit > 0.0)
      `check(count_miss > 0 && real'(cycles_miss) <= job.miss_limit * real'(count_miss),
             ("%s: %s cycles per miss over %0d misses, limit %0.2f", job.name,
              ratio(cycles_miss, count_miss), count_miss, job.miss_limit))
    if (job.hit_limit > 0.0)
      `check(count_hit > 0 && real'(cycles_hit) <= job.hit_limit * real'(count_hit),
             ("%s: %s cycles per hit over %0d hits, limit %0.2f", job.name,
              ratio(cycles_hit, count_hit), count_hit, job.hit_limit))
    if (job.hold_cycles == 0)
      $display("%-40s rows %4d + %4d, codes %4d, heap words %5d, ECC rows %0d, folded hits %0d, %0d cycles",
               job.name, rows[0].size(), rows[1].size(), codes_allocated, heap_words_used,
               expected_ecc_rows, expected_folded.size(), cycle - first_row_cycle);

    // LISTED MISS
    if (job.known_miss != "") begin
      if (failed > failed_before) begin
        known_misses += failed - failed_before;
        failed = failed_before;
        $display("KNOWN MISS %s: %s", job.name, job.known_miss);
      end else
        `check(0, ("%s: listed as a known miss but passes", job.name))
    end

    dict_inject_armed    = 1'b0;
    staging_inject_armed = '0;
    mirror_flip_armed    = 0;
    mirror_flip_live     = 0;
    fault_memory         = MEMORY_NONE;
  endtask

  // ---------------------------------------------------------------------------
  // CASES
  // ---------------------------------------------------------------------------
  int pair_a, pair_b, empty_string;

  // A and B of one length, bucket and tag, apart in their last segment, in the empty string's bucket
  function automatic void make_pair(int length);
    bytes_t a;
    bytes_t empty;
    empty        = {};
    a            = in_bucket(random_string(length), bucket_of(empty));
    pair_a       = add_string(a);
    pair_b       = add_string(collision_of(a, 0));
    empty_string = add_string(empty);
    if (string_hash(strings[pair_a]) != string_hash(strings[pair_b]) || strings[pair_a] == strings[pair_b])
      $fatal(1, "collision pair of %0d bytes not built", length);
  endfunction

  function automatic void case_same_row();
    int s;
    clear_rows();
    for (int r = 0; r < 24; r++) begin
      s = new_string(1 + r % 30);
      add_row(s, s);
    end
    add_skewed("same new string, same row");
  endfunction

  function automatic void case_three_in_bucket();
    int bucket;
    int a, b, c;
    clear_rows();
    bucket = 77;
    a = add_string(in_bucket(random_string(16), bucket));
    b = add_string(in_bucket(random_string(16), bucket));
    c = add_string(in_bucket(random_string(24), bucket));
    add_row(a, b);
    add_row(c, a);
    add_row(b, c);
    add_row(c, c);
    add_skewed("three rows in one bucket");
  endfunction

  function automatic void case_ord1();
    int lengths [6] = '{8, 16, 24, 32, 64, 512};
    foreach (lengths[i]) begin
      clear_rows();
      make_pair(lengths[i]);
      add_row(pair_a, pair_b);
      add_row(pair_a, pair_b);
      void'(add_job($sformatf("ORD-1 pair of %0d bytes", lengths[i])));
    end
  endfunction

  function automatic void case_ord2();
    clear_rows();
    make_pair(24);
    add_row(pair_a, pair_a);
    add_skewed_fault("ORD-2 (A, A) header fault", MEMORY_HEAP, 0, 2);
    add_skewed_fault("ORD-2 (A, A) data fault", MEMORY_HEAP, 1, 2);

    // Port 1 re-checks A against the copy of the entry that port 0 has just
    // inserted, and no lane reads A from the heap, so the one-bit fault is
    // read once, from the copy.
    add_skewed_fault("ORD-2 (A, A) single-bit header fault", MEMORY_HEAP, 0, 1);
    jobs[$].expect_corrected = 1;
    jobs[$ - 1].expect_corrected = 1;
    add_skewed_fault("ORD-2 (A, A) single-bit fault in word 1", MEMORY_HEAP, 2, 1);
    jobs[$].expect_corrected = 1;
    jobs[$ - 1].expect_corrected = 1;
    clear_rows();
    add_row(pair_a, pair_b);
    add_skewed_fault("ORD-2 (A, B) header fault", MEMORY_HEAP, 0, 2);
    add_skewed_fault("ORD-2 (A, B) data fault", MEMORY_HEAP, 1, 2);
  endfunction

  function automatic void case_ord3();
    clear_rows();
    make_pair(24);
    add_row(pair_a, empty_string);
    add_row(pair_b, pair_a);
    add_skewed_fault("ORD-3 fault in E's header", MEMORY_HEAP, 4, 2);
  endfunction

  function automatic void case_ord4_ord5();
    clear_rows();
    make_pair(512);
    add_row(pair_a, empty_string);
    add_row(empty_string, pair_b);
    add_skewed("ORD-4 512-byte A and B");
    clear_rows();
    add_row(pair_a, pair_b);
    add_row(pair_b, pair_a);
    add_row(pair_a, pair_b);
    add_row(pair_b, pair_a);
    add_skewed("ORD-5 512-byte A and B");
  endfunction

  function automatic void case_ord6();
    int group [16];
    clear_rows();
    for (int i = 0; i < 16; i++) group[i] = add_string(in_bucket(random_string(8), 1234));
    for (int pass = 0; pass < 2; pass++)
      for (int r = 0; r < 8; r++) add_row(group[2 * r], group[2 * r + 1]);
    add_skewed("ORD-6 sixteen in one bucket");
    jobs[$].expect_held_back = 1;
    jobs[$ - 1].expect_held_back = 1;
  endfunction

  function automatic void case_faults();
    int a, b, c, d;
    // Bucket word of a new string's bucket, then the rows that follow in it
    clear_rows();
    a = add_string(in_bucket(random_string(16), 300));
    b = add_string(in_bucket(random_string(16), 300));
    c = new_string(12);
    add_row(a, c);
    add_row(b, a);
    add_row(c, b);
    add_skewed_fault("bucket fault", MEMORY_BUCKET, 300, 2);
    add_skewed_fault("bucket single-bit fault", MEMORY_BUCKET, 300, 1);

    // Heap header of an entry that later lanes walk past: marked misses
    clear_rows();
    a = add_string(in_bucket(random_string(8), 500));
    b = add_string(in_bucket(random_string(16), 500));
    c = add_string(in_bucket(random_string(24), 500));
    d = new_string(5);
    add_row(a, d);
    for (int r = 0; r < 6; r++) add_row(r % 2 ? b : c, r % 3 ? a : d);
    add_skewed_fault("marked misses on a bad header", MEMORY_HEAP, 0, 2);
    add_skewed_fault("heap single-bit fault", MEMORY_HEAP, 0, 1);

    // Staging segment of a string that is absent at commit, on each port
    clear_rows();
    for (int r = 0; r < 12; r++) add_row(new_string(20), new_string(17));
    add_skewed_fault("staging 0 fault", MEMORY_STAGING0, 7, 2);
    add_skewed_fault("staging 1 fault", MEMORY_STAGING1, 3, 2);
    add_skewed_fault("staging 0 single-bit fault", MEMORY_STAGING0, 7, 1);
    clear_rows();
    a = new_string(40);
    for (int r = 0; r < 4; r++) add_row(r == 0 ? a : new_string(9), r == 0 ? a : new_string(9));
    add_skewed_fault("staging fault, same string", MEMORY_STAGING0, 2, 2);
  endfunction

  // A poisoned row commits with the ECC code, whether its string would hit
  // or insert, gives its staged segments back and inserts nothing, so a later
  // row of the same string inserts it. The staging fault lands on the row
  // after two poisoned strings of 24 and 512 bytes on port 0.
  function automatic void case_poisoned();
    int a, b, c, d, e;
    clear_rows();
    a = new_string(24);
    b = new_string(40);
    c = new_string(24);
    d = new_string(512);
    e = new_string(9);
    add_row(a, b);
    add_row(poisoned(a), poisoned(c));
    add_row(poisoned(c), a);
    add_row(c, poisoned(b));
    add_row(poisoned(d), c);
    add_row(new_string(20), poisoned(d));
    add_row(d, poisoned(e));
    add_row(e, d);
    add_skewed("poisoned strings");
    add_skewed_fault("poisoned strings, staging fault after them", MEMORY_STAGING0, 3 + 3 + 3 + 3 + 64 + 1, 2);
  endfunction

  function automatic void case_ends();
    clear_rows();
    for (int r = 0; r < 30; r++) rows[0].push_back(new_string(10));
    for (int r = 0; r < 4; r++) rows[1].push_back(rows[0][r]);
    void'(add_job("port 0 longer"));
    clear_rows();
    for (int r = 0; r < 3; r++) rows[0].push_back(new_string(10));
    for (int r = 0; r < 25; r++) rows[1].push_back(new_string(3));
    void'(add_job("port 1 longer"));
    clear_rows();
    for (int r = 0; r < 20; r++) rows[1].push_back(new_string(6));
    void'(add_job("empty left column"));
    clear_rows();
    for (int r = 0; r < 20; r++) rows[0].push_back(new_string(6));
    void'(add_job("empty right column"));
    clear_rows();
    void'(add_job("both columns empty"));
    clear_rows();
    for (int r = 0; r < 40; r++)
      add_row(r % 7 == 3 ? ROW_ABSENT : new_string(r % 13),
              r % 5 == 1 ? ROW_TOO_LONG : (r % 11 == 4 ? ROW_ABSENT : new_string(r)));
    add_skewed("absent and too-long rows");
  endfunction

  function automatic void case_seal_heap();
    int first;
    Job job;
    clear_rows();
    first = strings.size();
    for (int r = 0; r < 166; r++) add_row(new_string(512), new_string(512));
    add_row(new_string(1), first);
    add_row(first + 3, new_string(7));
    job = add_job("seal by heap words");
    job.timeout      = 2000000;
    job.expect_codes = 315;
  endfunction

  function automatic void case_seal_codes();
    int first;
    Job job;
    clear_rows();
    first = strings.size();
    for (int r = 0; r < 4100; r++) begin
      bytes_t left;
      bytes_t right;
      left  = {8'(r), 8'(r >> 8), 8'hA5, 8'($urandom)};
      right = {8'(r), 8'(r >> 8), 8'h5A, 8'($urandom), 8'($urandom)};
      add_row(add_string(left), add_string(right));
    end
    add_row(first, first + 1);
    job = add_job("seal by 8,192 codes");
    job.timeout      = 3000000;
    job.expect_codes = CODES;
  endfunction

  function automatic void case_random(int rounds);
    int pool [$];
    Job job;
    for (int round = 0; round < rounds; round++) begin
      clear_rows();
      pool.delete();
      for (int i = 0; i < 24; i++) begin
        int choice;
        int member;
        choice = $urandom_range(3);
        member = pool.size() > 0 ? pool[$urandom_range(pool.size() - 1)] : -1;
        if (choice == 0) pool.push_back(add_string(in_bucket(random_string(8 * $urandom_range(1, 4)), 9)));
        else if (choice == 1 && member >= 0 && strings[member].size() % 8 == 0 && strings[member].size() > 0)
          pool.push_back(add_string(collision_of(strings[member], $urandom_range(2))));
        else pool.push_back(new_string($urandom_range(0, 70)));
      end
      for (int r = 0; r < 60 + $urandom_range(60); r++)
        add_row(pool[$urandom_range(pool.size() - 1)], pool[$urandom_range(pool.size() - 1)]);
      job = add_job($sformatf("random mix %0d", round), $urandom_range(0, 60));
      job.delay[1]      = $urandom_range(0, 60);
      job.gap_percent   = $urandom_range(0, 30);
      job.ready_percent = 50 + $urandom_range(50);
      if (round % 3 == 1) begin
        job.fault_memory  = MEMORY_HEAP;
        job.fault_address = $urandom_range(0, 60);
        job.fault_flips   = 2;
      end
      if (round % 3 == 2) begin
        job.fault_memory  = MEMORY_BUCKET;
        job.fault_address = 9;
        job.fault_flips   = 2;
      end
    end
  endfunction

  // Half of the rows bring a new string on one port, which the other port
  // repeats the given number of rows later. Other rows take one of 96 strings
  // inserted in the first 48 rows.
  function automatic void repeat_rows(int distance, int low, int high, int count);
    int pool [$];
    int later [2][int];
    int column [2];
    int side;
    int target;
    later[0].delete();
    later[1].delete();
    clear_rows();
    for (int i = 0; i < 96; i++) pool.push_back(new_string(24));
    for (int r = 0; r < 48; r++) add_row(pool[2 * r], pool[2 * r + 1]);
    for (int r = 0; r < count; r++) begin
      for (int p = 0; p < 2; p++) column[p] = later[p].exists(r) ? later[p][r] : -1;
      side = $urandom_range(1);
      if (column[side] >= 0) side = 1 - side;
      if (column[side] < 0 && $urandom_range(1) == 0) begin
        column[side] = new_string($urandom_range(low, high));
        target       = r + distance;
        while (later[1 - side].exists(target)) target++;
        later[1 - side][target] = column[side];
      end
      for (int p = 0; p < 2; p++) if (column[p] < 0) column[p] = pool[$urandom_range(95)];
      add_row(column[0], column[1]);
    end
  endfunction

  // Commits are held until every row has been probed, so each repeat is
  // re-checked at its commit, from the heap mirror where it is still held.
  function automatic void add_held(string name, int memory = MEMORY_NONE, int address = 0, int flips = 0);
    Job job;
    job = add_fault_job(name, memory, address, flips);
    job.hold_cycles = 3000;
    job.timeout     = 2000000;
  endfunction

  function automatic void case_mirror();
    int x, a, b, c;
    Job job;

    // One early entry re-checked 16 rows later, with a fault in its words.
    // The first row commits before the hold takes effect, so it carries no
    // string of interest, and the entry of x starts at heap word 4.
    clear_rows();
    add_row(new_string(24), ROW_ABSENT);
    x = new_string(24);
    add_row(x, new_string(24));
    for (int r = 1; r < 16; r++) add_row(new_string(24), new_string(24));
    add_row(new_string(24), x);
    for (int r = 0; r < 4; r++) add_row(x, x);
    add_held("mirror re-check");
    add_held("mirror re-check, bad header", MEMORY_HEAP, 4, 2);
    add_held("mirror re-check, bad word 1", MEMORY_HEAP, 6, 2);
    add_held("mirror re-check, single-bit fault", MEMORY_HEAP, 7, 1);
    add_held("mirror re-check, bad mirror header", MEMORY_MIRROR, 4, 2);
    add_held("mirror re-check, bad mirror word 1", MEMORY_MIRROR, 6, 2);
    add_held("mirror re-check, single-bit mirror fault", MEMORY_MIRROR, 4, 1);

    // The data words of x are heap words 5 to 7, and its repeat on port 1 takes staging words
    // 48 to 50, so the re-check corrects a staging word and a mirror word in the same cycle.
    for (int word = 0; word < 3; word++) begin
      job = add_fault_job($sformatf("mirror re-check, one-bit staging and mirror faults in word %0d", word),
                          MEMORY_STAGING1, 48 + word, 1);
      job.hold_cycles = 3000;
      job.timeout     = 2000000;
      job.mirror_flip = 5 + word;
    end

    // A mirror entry equal up to its last segment, then the older entry from the heap
    clear_rows();
    a = add_string(in_bucket(random_string(24), 700));
    b = add_string(collision_of(strings[a], 0));
    c = add_string(collision_of(strings[a], 1));
    add_row(new_string(24), ROW_ABSENT);
    add_row(a, new_string(24));
    add_row(b, new_string(24));
    for (int r = 2; r < 16; r++) add_row(new_string(24), new_string(24));
    add_row(new_string(24), a);
    add_row(b, c);
    add_row(c, a);
    add_held("mirror entry, then a heap step");
    add_held("mirror entry, then a heap step, bad word", MEMORY_HEAP, 15, 2);

    // Entries of nine words. With 57 inserts after x, the word in the mirror
    // where its header was is the last one written, so x must be read from
    // the heap. The absent row ahead of the repeat keeps that write out of
    // the cycle in which the repeat reaches the commit point.
    for (int distance = 29; distance <= 30; distance++) begin
      clear_rows();
      add_row(new_string(64), ROW_ABSENT);
      x = new_string(64);
      add_row(x, new_string(64));
      add_row(new_string(64), ROW_ABSENT);
      for (int r = 3; r < distance; r++) add_row(new_string(64), new_string(64));
      add_row(ROW_ABSENT, x);
      add_held($sformatf("mirror edge, %0d inserts later", 2 * distance - 3));
    end

    // An insert that ends on a staging fault writes its header 512 words above the header of x,
    // at the same mirror word, while the oldest word held stays at x. The repeat of x then walks
    // from the mirror and meets the aborted header.
    clear_rows();
    add_row(new_string(24), ROW_ABSENT);
    x = new_string(24);
    add_row(x, new_string(24));
    for (int r = 2; r <= 64; r++) add_row(new_string(24), new_string(24));
    add_row(new_string(24), x);
    add_held("mirror re-check after an aborted insert", MEMORY_STAGING0, 195, 2);

    // Lengths of 0 to 70 bytes, and long strings that leave the mirror's range
    repeat_rows(8, 0, 70, 150);
    add_held("mirror re-checks, 0 to 70 bytes");
    repeat_rows(32, 100, 400, 120);
    add_held("mirror re-checks around its oldest word");
  endfunction

  // ---------------------------------------------------------------------------
  // COLLATION
  // ---------------------------------------------------------------------------
  function automatic bytes_t random_case(bytes_t text);
    /* verilator no_inline_task */
    bytes_t result;
    result = text;
    foreach (result[i]) if (is_letter(result[i]) && $urandom_range(1)) result[i] = result[i] ^ 8'h20;
    return result;
  endfunction

  function automatic int new_letters(int length);
    return add_string(random_letters(length));
  endfunction

  // A new 8-byte string without letters in the bucket that text has under nocase
  function automatic bytes_t bucket_mate(bytes_t text);
    /* verilator no_inline_task */
    bytes_t mate;
    int     bucket;
    bucket = int'(collated_hash(text, 1) & 32'h1fff);
    for (int attempt = 0; attempt < 1000000; attempt++) begin
      mate = {};
      for (int i = 0; i < 8; i++) mate.push_back(8'($urandom_range(8'h80, 8'hff)));
      if (int'(string_hash(mate) & 32'h1fff) == bucket) return mate;
    end
    $fatal(1, "no string found for bucket %0d", bucket);
    return {};
  endfunction

  function automatic void set_nocase(int jobs_back, int folded_hits);
    for (int i = 0; i < jobs_back; i++) begin
      jobs[jobs.size() - 1 - i].nocase        = 1;
      jobs[jobs.size() - 1 - i].expect_folded = folded_hits;
    end
  endfunction

  function automatic void case_collation();
    int lengths [8] = '{0, 1, 7, 8, 9, 24, 40, 512};
    int positions [4][2] = '{'{0, 0}, '{8, 15}, '{23, 23}, '{0, 23}};
    byte unsigned edges [5][2] = '{'{8'h40, 8'h60}, '{8'h5b, 8'h7b}, '{8'hc1, 8'he1},
                                   '{8'h41, 8'h61}, '{8'h5a, 8'h7a}};
    int spelling [8][2];
    int a, b, x, y;
    Job job;

    // Two spellings of a new string in one row, and swapped in later rows.
    // Port 0's spelling is inserted and every other spelling is a folded hit.
    clear_rows();
    foreach (lengths[i]) begin
      spelling[i][0] = new_letters(lengths[i]);
      spelling[i][1] = add_string(case_swapped(strings[spelling[i][0]]));
      add_row(spelling[i][0], spelling[i][1]);
    end
    for (int r = 0; r < 12; r++) add_row(new_string(12), new_string(12));
    foreach (lengths[i]) add_row(spelling[i][1], spelling[i][0]);
    add_skewed("nocase, two spellings in one row");
    set_nocase(2, 14);
    void'(add_job("nocase, two spellings in one row, commits stalled"));
    set_nocase(1, 14);
    jobs[$].ready_percent = 20;
    void'(add_job("binary, two spellings in one row"));
    jobs[$].expect_folded = 0;

    // A case difference in the first word, in the second, in the last byte and in both ends.
    // The row of the same spelling is an exact hit decided by the walk.
    clear_rows();
    foreach (positions[i]) begin
      spelling[i][0] = new_letters(24);
      spelling[i][1] = add_string(case_swapped(strings[spelling[i][0]], positions[i][0], positions[i][1]));
      add_row(spelling[i][0], spelling[i][1]);
      add_row(spelling[i][0], spelling[i][0]);
    end
    for (int r = 0; r < 12; r++) add_row(new_string(12), new_string(12));
    foreach (positions[i]) add_row(spelling[i][1], spelling[i][0]);
    add_skewed("nocase, one word in the other case");
    set_nocase(2, 8);

    // Bit-5 pairs of one hash. Under nocase the pairs of 0x40 and 0x60, 0x5B and
    // 0x7B, 0xC1 and 0xE1 are two strings each and the letter pairs are one.
    // Under binary every pair is two strings.
    clear_rows();
    foreach (edges[i]) begin
      bit5_pair(edges[i][0], edges[i][1]);
      spelling[i][0] = add_string(pair_low);
      spelling[i][1] = add_string(pair_high);
      add_row(spelling[i][0], spelling[i][1]);
    end
    for (int r = 0; r < 12; r++) add_row(new_string(12), new_string(12));
    foreach (edges[i]) add_row(spelling[i][1], spelling[i][0]);
    add_skewed("nocase, bit-5 pairs of one hash");
    set_nocase(2, 4);
    void'(add_job("binary, bit-5 pairs of one hash"));
    jobs[$].expect_folded = 0;

    // An insert that ends on a staging fault keeps nothing, and the next
    // spelling inserts its own bytes, on the other port and on the same port.
    clear_rows();
    a = new_letters(24);
    b = add_string(case_swapped(strings[a]));
    add_row(a, b);
    add_row(a, b);
    add_row(b, a);
    for (int r = 0; r < 6; r++) add_row(new_string(9), new_string(9));
    add_row(a, b);
    add_skewed_fault("nocase, aborted insert, other port", MEMORY_STAGING0, 0, 2);
    set_nocase(2, 3);
    add_skewed_fault("binary, aborted insert, other port", MEMORY_STAGING0, 0, 2);
    clear_rows();
    a = new_letters(24);
    b = add_string(case_swapped(strings[a]));
    add_row(a, new_string(9));
    add_row(b, new_string(9));
    add_row(a, a);
    add_row(b, b);
    add_skewed_fault("nocase, aborted insert, same port", MEMORY_STAGING0, 0, 2);
    set_nocase(2, 2);

    // A lane hit whose bucket gets a newer entry on the other port of the row
    // before it commits. The allocator walks the newer entry and keeps the
    // lane's exact bit.
    clear_rows();
    x = new_letters(24);
    y = add_string(case_swapped(strings[x]));
    add_row(x, new_string(9));
    for (int r = 0; r < 8; r++) add_row(new_string(9), new_string(9));
    for (int k = 0; k < 6; k++) begin
      add_row(add_string(bucket_mate(strings[x])), k % 2 ? x : y);
      for (int r = 0; r < 3; r++) add_row(new_string(9), new_string(9));
    end
    add_skewed("nocase, lane hit behind a newer entry");
    set_nocase(2, 3);
    void'(add_job("nocase, lane hit behind a newer entry, commits stalled"));
    set_nocase(1, 3);
    jobs[$].ready_percent = 20;

    // Re-checks from the mirror and from the heap, with commits held
    clear_rows();
    add_row(new_string(24), ROW_ABSENT);
    x = new_letters(24);
    y = add_string(case_swapped(strings[x], 9, 9));
    add_row(x, new_string(24));
    for (int r = 1; r < 16; r++) add_row(new_string(24), new_string(24));
    add_row(new_string(24), y);
    for (int r = 0; r < 4; r++) add_row(y, x);
    add_held("nocase, mirror re-check");
    set_nocase(1, 5);
    add_held("nocase, mirror re-check, bad mirror header", MEMORY_MIRROR, 4, 2);
    set_nocase(1, 5);
    for (int distance = 29; distance <= 30; distance++) begin
      clear_rows();
      add_row(new_string(64), ROW_ABSENT);
      x = new_letters(64);
      y = add_string(case_swapped(strings[x], 60, 63));
      add_row(x, new_string(64));
      add_row(new_string(64), ROW_ABSENT);
      for (int r = 3; r < distance; r++) add_row(new_string(64), new_string(64));
      add_row(ROW_ABSENT, y);
      add_held($sformatf("nocase, mirror edge, %0d inserts later", 2 * distance - 3));
      set_nocase(1, 1);
    end

    // Random mixes of spellings, with heap and bucket faults
    for (int round = 0; round < 6; round++) begin
      int pool [$];
      clear_rows();
      for (int i = 0; i < 16; i++) pool.push_back(new_letters($urandom_range(0, 40)));
      for (int r = 0; r < 60 + $urandom_range(60); r++) begin
        int pick [2];
        for (int p = 0; p < 2; p++) begin
          pick[p] = pool[$urandom_range(pool.size() - 1)];
          if ($urandom_range(1)) pick[p] = add_string(random_case(strings[pick[p]]));
        end
        add_row(pick[0], pick[1]);
      end
      job = add_job($sformatf("nocase, random spellings %0d", round), $urandom_range(0, 60));
      job.nocase        = 1;
      job.delay[1]      = $urandom_range(0, 60);
      job.gap_percent   = $urandom_range(0, 30);
      job.ready_percent = 50 + $urandom_range(50);
      if (round % 3 == 1) begin
        job.fault_memory  = MEMORY_HEAP;
        job.fault_address = $urandom_range(0, 60);
        job.fault_flips   = 2;
      end
      if (round % 3 == 2) begin
        job.fault_memory  = MEMORY_BUCKET;
        job.fault_address = int'(collated_hash(strings[pool[0]], 1) & 32'h1fff);
        job.fault_flips   = 2;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // RATE
  // ---------------------------------------------------------------------------
  // Commits are held until the window has filled, then the backlog drains and
  // every cycle is charged to the row at the commit point.
  // The limits are the design point of a miss and a hit.
  function automatic void add_rate(string name, int warm_rows, int hold_cycles, real miss_limit,
                                   real hit_limit);
    Job job;
    job = add_job(name);
    job.warm_rows   = warm_rows;
    job.hold_cycles = hold_cycles;
    job.miss_limit  = miss_limit;
    job.hit_limit   = hit_limit;
    job.timeout     = 2000000;
  endfunction

  function automatic void case_rates();
    int pool [$];
    int fresh;
    int repeat_distances [3] = '{8, 16, 32};

    // Quarter new, each new string on both ports of its row
    clear_rows();
    for (int i = 0; i < 96; i++) pool.push_back(new_string(24));
    for (int r = 0; r < 48; r++) add_row(pool[2 * r], pool[2 * r + 1]);
    for (int r = 0; r < 400; r++)
      if ($urandom_range(3) == 0) begin
        fresh = new_string(24);
        add_row(fresh, fresh);
      end else add_row(pool[$urandom_range(95)], pool[$urandom_range(95)]);
    add_rate("quarter new, 24 bytes", 48, 4000, 7.0, 1.1);

    // Clustered repeats A B A B C D C D on both ports
    clear_rows();
    for (int g = 0; g < 64; g++) begin
      int a, b;
      a = new_string(24);
      b = new_string(24);
      add_row(a, a);
      add_row(b, b);
      add_row(a, a);
      add_row(b, b);
    end
    add_rate("clustered A B A B, 24 bytes", 0, 3000, 7.0, 0.0);

    // A quarter of the strings new, each again on the other port some rows later
    foreach (repeat_distances[d]) begin
      repeat_rows(repeat_distances[d], 24, 24, 400);
      add_rate($sformatf("repeat %0d rows later, other port", repeat_distances[d]), 48, 4000, 7.0, 1.1);
    end

    // Hits only, once sixteen strings are in
    clear_rows();
    pool.delete();
    for (int i = 0; i < 16; i++) pool.push_back(new_string(24));
    for (int r = 0; r < 8; r++) add_row(pool[2 * r], pool[2 * r + 1]);
    for (int r = 0; r < 300; r++) add_row(pool[$urandom_range(15)], pool[$urandom_range(15)]);
    add_rate("hits only after 16 inserts", 8, 4000, 0.0, 1.1);

    // Quarter new under nocase, port 1 in the other case, repeats in random case
    clear_rows();
    pool.delete();
    for (int i = 0; i < 96; i++) pool.push_back(new_letters(24));
    for (int r = 0; r < 48; r++) add_row(pool[2 * r], pool[2 * r + 1]);
    for (int r = 0; r < 400; r++)
      if ($urandom_range(3) == 0) begin
        fresh = new_letters(24);
        add_row(fresh, add_string(case_swapped(strings[fresh])));
      end else add_row(add_string(random_case(strings[pool[$urandom_range(95)]])),
                       add_string(random_case(strings[pool[$urandom_range(95)]])));
    add_rate("nocase, quarter new, 24 bytes", 48, 4000, 7.0, 1.1);
    jobs[$].nocase = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------
  initial begin
    string only;
    fault_memory = MEMORY_NONE;
    repeat (4) @(posedge clock);
    @(negedge clock);
    reset_n = 1'b1;
    repeat (4) @(posedge clock);

    if (!$value$plusargs("only=%s", only)) only = "";
    if (only == "" || only == "basic") begin
      case_same_row();
      case_three_in_bucket();
    end
    if (only == "" || only == "ord") begin
      case_ord1();
      case_ord2();
      case_ord3();
      case_ord4_ord5();
      case_ord6();
    end
    if (only == "" || only == "faults") begin
      case_faults();
      case_poisoned();
    end
    if (only == "" || only == "ends") case_ends();
    if (only == "" || only == "random") case_random(12);
    if (only == "" || only == "seal") begin
      case_seal_heap();
      case_seal_codes();
    end
    if (only == "" || only == "mirror") case_mirror();
    if (only == "" || only == "collation") case_collation();
    if (only == "" || only == "rate") case_rates();

    foreach (jobs[i]) run_job(jobs[i]);

    $display("lane reads held back behind allocator writes: %0d", held_back_lane_reads);
    if (only == "" || only == "mirror" || only == "rate")
      `check(mirror_walks > 0, ("no walk started from the heap mirror"))
    $display("walks started from the heap mirror: %0d", mirror_walks);
    $display("folded hits decided by the lane at the commit point %0d, after a walk %0d, on a copy %0d, on the mirror %0d, on the heap %0d, committed a cycle later %0d",
             folded_from_lane, folded_from_end, folded_from_copy, folded_from_mirror, folded_from_heap,
             folded_from_done);
    if (only == "" || only == "collation")
      `check(folded_from_lane > 0 && folded_from_end > 0 && folded_from_copy > 0 && folded_from_mirror > 0
             && folded_from_heap > 0 && folded_from_done > 0, ("a step of the allocator raised no folded hit"))
    $display("listed misses: %0d failed checks", known_misses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
