// Bucket and heap banks of the dictionary behind a fixed-latency read crossbar.
module dict_memory
  import tureen_pkg::*;
(
  input  logic                                  clock,
  input  logic                                  reset_n,

  input  logic           [REQUESTERS-1:0]       request_valid,
  output logic           [REQUESTERS-1:0]       request_ready,
  input  dict_request_t  [REQUESTERS-1:0]       request,
  output logic           [REQUESTERS-1:0]       response_valid,
  output dict_response_t [REQUESTERS-1:0]       response,

  input  logic                                  write_valid,
  input  logic                                  write_heap,
  input  logic           [POINTER_BITS-1:0]     write_address,
  input  logic           [63:0]                 write_data,

  input  logic                                  clear_start,
  output logic                                  clear_busy,

  input  logic                                  inject_armed,
  input  logic                                  inject_heap,
  input  logic           [POINTER_BITS-1:0]     inject_address,
  input  logic           [71:0]                 inject_mask,
  output logic                                  inject_applied,

  output logic           [REQUESTERS-1:0]       corrected_event,
  output logic           [REQUESTERS-1:0]       uncorrectable_event
);

  localparam int BANKS         = BUCKET_BANKS + HEAP_BANKS;
  localparam int BANK_ROW_BITS = 10;
  localparam int BUCKET_CHECK  = secded_pkg::check_bits(BUCKET_DATA_BITS);
  localparam int BUCKET_WORD   = BUCKET_DATA_BITS + BUCKET_CHECK;
  localparam int HEAP_WORD     = 64 + secded_pkg::check_bits(64);

  typedef logic [BANKS-1:0]      bank_set_t;
  typedef logic [REQUESTERS-1:0] requester_set_t;

  function automatic logic same_word(dict_request_t a, dict_request_t b);
    if (a.heap != b.heap) return 1'b0;
    if (a.heap) return a.address == b.address;
    return a.address[12:0] == b.address[12:0];
  endfunction

  // Bank and row of a word. Banks 0-7 hold the bucket table (bank bits 2-0,
  // row bits 12-3) and banks 8-27 the heap. A heap index is 4q + r, so its
  // bank is 8 + 4 (q mod 5) + r and its row is q mod 1024 (bits 11-2). The
  // pair is unique for every q below 5,120 because 5 and 1,024 are coprime.
  // Because 16 is 1 mod 5, q mod 5 follows from the sum of the hex digits of
  // q, and the residues are combined by table lookups rather than added, so
  // that no carry chain sits in front of the bank enables.
  function automatic logic [2:0] sum_mod_5(logic [2:0] a, logic [2:0] b);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        if (a == 3'(i) && b == 3'(j)) result = 3'((i + j) % 5);
    return result;
  endfunction

  function automatic logic [2:0] nibble_mod_5(logic [3:0] nibble);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 16; i++)
      if (nibble == 4'(i)) result = 3'(i % 5);
    return result;
  endfunction

  function automatic logic [2:0] fifth_remainder(logic [12:0] quarter);
    return sum_mod_5(sum_mod_5(nibble_mod_5(quarter[3:0]), nibble_mod_5(quarter[7:4])),
                     sum_mod_5(nibble_mod_5(quarter[11:8]), {2'b00, quarter[12]}));
  endfunction

  function automatic logic [4:0] bank_of(dict_request_t word);
    if (!word.heap) return 5'(word.address[2:0]);
    return 5'(BUCKET_BANKS) + {fifth_remainder(word.address[14:2]), word.address[1:0]};
  endfunction

  function automatic logic [BANK_ROW_BITS-1:0] row_of(dict_request_t word);
    return word.heap ? word.address[11:2] : word.address[12:3];
  endfunction

  // REQUEST DECODE
  bank_set_t                target [REQUESTERS];
  logic [BANK_ROW_BITS-1:0] target_row [REQUESTERS];
  requester_set_t           eligible;
  dict_request_t            write_word;

  assign write_word = {write_heap, write_address};

  // A read of the word being written this cycle is held back one cycle, and
  // bucket reads wait for the clear, so neither meets the block RAM's
  // undefined read-during-write case. Both checks are made at the ports, and
  // reads and writes reach the banks through the same register stage.
  always_comb
    for (int r = 0; r < REQUESTERS; r++) begin
      target[r]     = bank_set_t'(1) << bank_of(request[r]);
      target_row[r] = row_of(request[r]);
      eligible[r]   = request_valid[r]
                      && !(write_valid && same_word(write_word, request[r]))
                      && !(clear_busy && !request[r].heap);
    end

  // ROUND-ROBIN ARBITRATION
  // The priority order rotates by one requester every cycle, so a waiting
  // request is first in line within four cycles. A request waits while a
  // requester ahead of it reads the same table with the same low address bits
  // (two for the heap, three for buckets). That is a superset of a bank
  // conflict, because the heap bank is 8 + 4 (q mod 5) + r and the bucket
  // bank is bits 2-0, and it keeps the mod 5 residue off the path from the
  // lane request registers through request_ready and back into the lanes.
  localparam int PAIRS = REQUESTERS * REQUESTERS;

  logic [2:0]       rotation;
  logic [PAIRS-1:0] ahead;                              // bit s * REQUESTERS + r, s goes before r

  function automatic logic [PAIRS-1:0] order(logic [2:0] first);
    logic [PAIRS-1:0] result;
    for (int s = 0; s < REQUESTERS; s++)
      for (int r = 0; r < REQUESTERS; r++) begin
        int rank_s;
        int rank_r;
        rank_s = s - int'(first);
        rank_r = r - int'(first);
        if (rank_s < 0) rank_s += REQUESTERS;
        if (rank_r < 0) rank_r += REQUESTERS;
        result[s * REQUESTERS + r] = rank_s < rank_r;
      end
    return result;
  endfunction

  function automatic logic may_share_bank(dict_request_t a, dict_request_t b);
    if (a.heap != b.heap) return 1'b0;
    if (a.heap) return a.address[1:0] == b.address[1:0];
    return a.address[2:0] == b.address[2:0];
  endfunction

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      rotation <= '0;
      ahead    <= order('0);
    end else begin
      rotation <= rotation == 3'(REQUESTERS - 1) ? '0 : rotation + 1'b1;
      ahead    <= order(rotation == 3'(REQUESTERS - 1) ? '0 : rotation + 1'b1);
    end

  always_comb
    for (int r = 0; r < REQUESTERS; r++) begin
      request_ready[r] = eligible[r];
      for (int s = 0; s < REQUESTERS; s++)
        if (s != r && ahead[s * REQUESTERS + r] && eligible[s] && may_share_bank(request[s], request[r]))
          request_ready[r] = 1'b0;
    end

  // BANK SELECT
  // The arbitration grants at most one read per bucket bank and one per heap
  // class (index bits 1-0), so a row is taken from the class alone and only
  // the enable needs the mod 5 residue.
  localparam int CLASSES = 4;
  localparam int SOURCES = BUCKET_BANKS + CLASSES;

  typedef logic [SOURCES-1:0] source_set_t;

  source_set_t              request_source [REQUESTERS];
  logic [BANKS-1:0]         bank_enable;
  logic [BANK_ROW_BITS-1:0] source_row [SOURCES];

  always_comb
    for (int r = 0; r < REQUESTERS; r++)
      request_source[r] = request[r].heap ? source_set_t'(1) << (BUCKET_BANKS + int'(request[r].address[1:0]))
                                          : source_set_t'(1) << request[r].address[2:0];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = 1'b0;
      for (int r = 0; r < REQUESTERS; r++)
        if (request_ready[r] && target[r][b]) bank_enable[b] = 1'b1;
    end
    for (int source = 0; source < SOURCES; source++) begin
      source_row[source] = '0;
      for (int r = 0; r < REQUESTERS; r++)
        if (request_ready[r] && request_source[r][source]) source_row[source] |= target_row[r];
    end
  end

  // REQUEST STAGE
  // Every bank takes its enable and row from its own register, so the block
  // RAM address starts at a flop the placer can put beside the block RAM. The
  // row flops load only with their own enable, which also keeps Yosys from
  // merging the five copies of a heap class.
  logic [BANKS-1:0]         read_enable;
  logic [BANK_ROW_BITS-1:0] read_row [BANKS];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) read_enable <= '0;
    else          read_enable <= bank_enable;

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++)
      if (bank_enable[b])
        read_row[b] <= source_row[b < BUCKET_BANKS ? b : BUCKET_BANKS + (b - BUCKET_BANKS) % CLASSES];

  // BUCKET CLEAR
  logic [BANK_ROW_BITS-1:0] clear_row;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      clear_busy <= 1'b0;
      clear_row  <= '0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 1'b1;
      if (&clear_row) clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row  <= '0;
    end

`ifndef SYNTHESIS
  always @(posedge clock)
    if (clear_busy && write_valid && !write_heap)
      $error("dict_memory: bucket write during the bucket clear");
`endif

  // FAULT INJECTION
  // Only allocator writes take a fault. The clear at a job start would
  // otherwise consume every bucket fault on an empty bucket.
  logic       inject_hit;
  logic [4:0] write_bank;

  assign write_bank     = bank_of(write_word);
  assign inject_hit     = inject_armed && write_valid && inject_heap == write_heap
                          && inject_address == write_address;
  assign inject_applied = inject_hit;

  // WRITE STAGE
  // Writes and the clear are delayed by the same one stage as reads, so a
  // read and a write keep the order they had at the ports.
  logic [BANKS-1:0]            write_enable;
  logic [BANK_ROW_BITS-1:0]    bucket_write_row;
  logic [BUCKET_DATA_BITS-1:0] bucket_write_data;
  logic [BUCKET_WORD-1:0]      bucket_write_flip;
  logic [BANK_ROW_BITS-1:0]    heap_write_row;
  logic [63:0]                 heap_write_data;
  logic [HEAP_WORD-1:0]        heap_write_flip;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) write_enable <= '0;
    else
      for (int b = 0; b < BANKS; b++)
        write_enable[b] <= (write_valid && int'(write_bank) == b) || (clear_busy && b < BUCKET_BANKS);

  always_ff @(posedge clock) begin
    bucket_write_row  <= clear_busy ? clear_row : write_address[12:3];
    bucket_write_data <= clear_busy ? '0 : write_data[BUCKET_DATA_BITS-1:0];
    bucket_write_flip <= inject_hit && !clear_busy ? inject_mask[BUCKET_WORD-1:0] : '0;
    heap_write_row    <= write_address[11:2];
    heap_write_data   <= write_data;
    heap_write_flip   <= inject_hit ? inject_mask[HEAP_WORD-1:0] : '0;
  end

  // BANKS
  logic [63:0]      bank_data [BANKS];
  logic [BANKS-1:0] bank_corrected;
  logic [BANKS-1:0] bank_uncorrectable;

  for (genvar b = 0; b < BUCKET_BANKS; b++) begin : g_bucket
    logic [BUCKET_DATA_BITS-1:0] data;

    ecc_ram #(.DEPTH(HEAP_BANK_WORDS), .DATA_BITS(BUCKET_DATA_BITS)) bank (
      .write_clock        (clock),
      .write_enable       (write_enable[b]),
      .write_address      (bucket_write_row),
      .write_data         (bucket_write_data),
      .write_flip         (bucket_write_flip),
      .read_clock         (clock),
      .read_enable        (read_enable[b]),
      .read_address       (read_row[b]),
      .read_data          (data),
      .read_corrected     (bank_corrected[b]),
      .read_uncorrectable (bank_uncorrectable[b])
    );

    assign bank_data[b] = 64'(data);
  end

  for (genvar b = BUCKET_BANKS; b < BANKS; b++) begin : g_heap
    ecc_ram #(.DEPTH(HEAP_BANK_WORDS), .DATA_BITS(64)) bank (
      .write_clock        (clock),
      .write_enable       (write_enable[b]),
      .write_address      (heap_write_row),
      .write_data         (heap_write_data),
      .write_flip         (heap_write_flip),
      .read_clock         (clock),
      .read_enable        (read_enable[b]),
      .read_address       (read_row[b]),
      .read_data          (bank_data[b]),
      .read_corrected     (bank_corrected[b]),
      .read_uncorrectable (bank_uncorrectable[b])
    );
  end

  // DECODED WORD REGISTERS
  // Each bank's decode is registered next to its block RAM so that the
  // return crossbar gets a cycle of its own. A bank that was not read holds
  // zero, which the flop's synchronous reset does without a LUT.
  logic [BANKS-1:0] bank_read;
  logic [63:0]      held_data [BANKS];
  logic [BANKS-1:0] held_corrected;
  logic [BANKS-1:0] held_uncorrectable;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) bank_read <= '0;
    else          bank_read <= read_enable;

  always_ff @(posedge clock)
    for (int b = 0; b < BANKS; b++)
      if (bank_read[b]) begin
        held_data[b]          <= bank_data[b];
        held_corrected[b]     <= bank_corrected[b];
        held_uncorrectable[b] <= bank_uncorrectable[b];
      end else begin
        held_data[b]          <= '0;
        held_corrected[b]     <= 1'b0;
        held_uncorrectable[b] <= 1'b0;
      end

  // HEAP CLASSES
  // Heap bank 4k + c holds the words whose index has c in bits 1-0. With at
  // most one read per class and zero in every unread bank, a class is a plain
  // OR of its five banks and each requester selects from 12 sources instead
  // of 28 banks.
  dict_response_t source_word [SOURCES];

  always_comb begin
    for (int b = 0; b < BUCKET_BANKS; b++)
      source_word[b] = {held_data[b], held_corrected[b], held_uncorrectable[b]};
    for (int c = 0; c < CLASSES; c++) begin
      source_word[BUCKET_BANKS + c] = '0;
      for (int k = 0; k < HEAP_BANKS / CLASSES; k++)
        source_word[BUCKET_BANKS + c] |= {held_data[BUCKET_BANKS + CLASSES * k + c],
                                          held_corrected[BUCKET_BANKS + CLASSES * k + c],
                                          held_uncorrectable[BUCKET_BANKS + CLASSES * k + c]};
    end
  end

  // RETURN PATH
  localparam int RETURN_STAGES = 3;

  logic        [REQUESTERS-1:0] pending [RETURN_STAGES];
  source_set_t                  pending_source [RETURN_STAGES][REQUESTERS];
  logic        [REQUESTERS-1:0] data_pending;
  source_set_t                  data_source [REQUESTERS];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      for (int stage = 0; stage < RETURN_STAGES; stage++) begin
        pending[stage] <= '0;
        for (int r = 0; r < REQUESTERS; r++) pending_source[stage][r] <= '0;
      end
    else begin
      pending[0] <= request_ready;
      for (int r = 0; r < REQUESTERS; r++) pending_source[0][r] <= request_source[r];
      for (int stage = 1; stage < RETURN_STAGES; stage++) begin
        pending[stage] <= pending[stage-1];
        for (int r = 0; r < REQUESTERS; r++) pending_source[stage][r] <= pending_source[stage-1][r];
      end
    end

  always_comb begin
    data_pending = pending[RETURN_STAGES-1];
    for (int r = 0; r < REQUESTERS; r++) data_source[r] = pending_source[RETURN_STAGES-1][r];
  end

  dict_response_t [REQUESTERS-1:0] selected;

  always_comb
    for (int r = 0; r < REQUESTERS; r++) begin
      selected[r] = '0;
      for (int source = 0; source < SOURCES; source++)
        if (data_source[r][source]) selected[r] |= source_word[source];
    end

  // RESPONSE REGISTERS
  // A latency above four adds plain register stages after the crossbar.
  localparam int EXTRA_STAGES = DICT_READ_LATENCY - RETURN_STAGES - 1;

  if (EXTRA_STAGES < 0) begin : g_latency_check
    $error("dict_memory: DICT_READ_LATENCY must be at least %0d", RETURN_STAGES + 1);
  end

  dict_response_t [REQUESTERS-1:0] stage_word  [EXTRA_STAGES + 1];
  logic           [REQUESTERS-1:0] stage_valid [EXTRA_STAGES + 1];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) stage_valid[0] <= '0;
    else          stage_valid[0] <= data_pending;

  always_ff @(posedge clock) stage_word[0] <= selected;

  for (genvar stage = 1; stage <= EXTRA_STAGES; stage++) begin : g_stage
    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) stage_valid[stage] <= '0;
      else          stage_valid[stage] <= stage_valid[stage-1];

    always_ff @(posedge clock) stage_word[stage] <= stage_word[stage-1];
  end

  always_comb
    for (int r = 0; r < REQUESTERS; r++) begin
      response_valid[r]      = stage_valid[EXTRA_STAGES][r];
      response[r]            = stage_word[EXTRA_STAGES][r];
      corrected_event[r]     = response_valid[r] && response[r].corrected;
      uncorrectable_event[r] = response_valid[r] && response[r].uncorrectable;
    end

endmodule
