// Random read, write and fault traffic on the dictionary memory against a reference model.
module tb_dict_memory;
  import tureen_pkg::*;

  localparam int CYCLES      = 40000;
  localparam int HOT_WORDS   = 48;
  localparam int MAX_WAIT    = REQUESTERS - 1;

  logic clock = 1'b0;
  logic reset_n = 1'b0;

  always #5 clock = !clock;

  logic           [REQUESTERS-1:0] request_valid = '0;
  logic           [REQUESTERS-1:0] request_ready;
  dict_request_t  [REQUESTERS-1:0] request = '0;
  logic           [REQUESTERS-1:0] response_valid;
  dict_response_t [REQUESTERS-1:0] response;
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

  dict_memory dut (.*);

  // REFERENCE MODEL
  logic [BUCKET_DATA_BITS-1:0] bucket_model [BUCKETS];
  logic [63:0]                 heap_model [HEAP_WORDS];
  int                          bucket_flips [BUCKETS];
  int                          heap_flips [HEAP_WORDS];

  typedef struct {
    bit                          valid;
    logic                        heap;
    logic [POINTER_BITS-1:0]     address;
    logic [63:0]                 data;
    int                          flips;
  } expected_t;

  // expected responses by arrival cycle modulo 8
  expected_t expected [REQUESTERS][8];

  longint cycle = 0;
  int     passed = 0;
  int     failed = 0;
  int     accepted [REQUESTERS];
  int     held_back = 0;
  int     injected = 0;
  int     corrected_seen = 0;
  int     uncorrectable_seen = 0;
  int     waiting [REQUESTERS];
  bit     taken [REQUESTERS];
  int     longest_wait = 0;
  int     sweep_reads = 0;
  bit     check_sweep = 1'b0;

  // The message is formatted only on a failure.
  `define check(condition, message) \
    if (condition) passed++; \
    else begin \
      failed++; \
      if (failed < 20) $display("FAIL cycle %0d: %s", cycle, $sformatf message); \
    end

  function automatic dict_request_t random_word(bit hot);
    dict_request_t word;
    word.heap = $urandom_range(0, 2) != 0;
    if (hot) word.address = word.heap ? 15'($urandom_range(0, HOT_WORDS - 1) * 7)
                                      : 15'($urandom_range(0, HOT_WORDS - 1) * 3);
    else     word.address = word.heap ? 15'($urandom_range(0, HEAP_WORDS - 1))
                                      : 15'($urandom_range(0, BUCKETS - 1));
    return word;
  endfunction

  function automatic bit same_word(dict_request_t word, logic heap, logic [POINTER_BITS-1:0] address);
    return word.heap == heap && word.address == address;
  endfunction

  // CHECKS AT EACH EDGE
  always @(posedge clock) if (reset_n) begin
    cycle++;

    for (int r = 0; r < REQUESTERS; r++) begin
      bit write_same;
      write_same = write_valid && same_word(request[r], write_heap, write_address);

      // held back and clear
      if (request_valid[r] && write_same) begin
        `check(!request_ready[r], ("requester %0d read of the word being written", r))
        held_back++;
      end
      if (request_valid[r] && clear_busy && !request[r].heap)
        `check(!request_ready[r], ("requester %0d bucket read during the clear", r))
      if (!request_valid[r])
        `check(!request_ready[r], ("requester %0d ready without a request", r))

      // round-robin bound
      if (request_valid[r] && !request_ready[r] && !write_same && !(clear_busy && !request[r].heap))
        waiting[r]++;
      else waiting[r] = 0;
      if (waiting[r] > longest_wait) longest_wait = waiting[r];
      `check(waiting[r] <= MAX_WAIT, ("requester %0d waited %0d cycles", r, waiting[r]))

      // accepted reads
      taken[r] = request_valid[r] && request_ready[r];
      if (request_valid[r] && request_ready[r]) begin
        expected_t entry;
        entry.valid   = 1'b1;
        entry.heap    = request[r].heap;
        entry.address = request[r].address;
        entry.data    = request[r].heap ? heap_model[request[r].address]
                                        : 64'(bucket_model[request[r].address[12:0]]);
        entry.flips   = request[r].heap ? heap_flips[request[r].address]
                                        : bucket_flips[request[r].address[12:0]];
        expected[r][(cycle + DICT_READ_LATENCY) % 8] = entry;
        accepted[r]++;
      end

      // responses
      if (expected[r][cycle % 8].valid) begin
        expected_t entry;
        entry = expected[r][cycle % 8];
        expected[r][cycle % 8].valid = 1'b0;
        `check(response_valid[r] === 1'b1, ("requester %0d response missing", r))
        if (!$isunknown(entry.data)) begin
        `check(response[r].corrected === (entry.flips == 1), ("requester %0d corrected flag %b, flips %0d", r, response[r].corrected, entry.flips))
        `check(response[r].uncorrectable === (entry.flips >= 2), ("requester %0d uncorrectable flag %b, flips %0d", r, response[r].uncorrectable,
                        entry.flips))
        `check(corrected_event[r] === (entry.flips == 1), ("corrected event"))
        `check(uncorrectable_event[r] === (entry.flips >= 2), ("uncorrectable event"))
        end
        if ($isunknown(entry.data)) begin
          // never written, the block RAM holds its power-up contents
        end else if (entry.flips < 2)
          `check(response[r].data === entry.data, ("requester %0d %s %0d read %h, expected %h", r, entry.heap ? "heap" : "bucket",
                          entry.address, response[r].data, entry.data))
        if (!check_sweep) sweep_reads++;
        if (entry.flips == 1) corrected_seen++;
        if (entry.flips >= 2) uncorrectable_seen++;
      end else
        `check(response_valid[r] === 1'b0, ("requester %0d response out of turn", r))
    end

    // writes land after the reads of this edge
    if (inject_applied) begin
      `check(inject_armed && write_valid && inject_heap == write_heap && inject_address == write_address, ("injection applied to the wrong word"))
      if (write_heap) heap_flips[write_address] = $countones(inject_mask);
      else            bucket_flips[write_address[12:0]] = $countones(inject_mask);
      injected++;
    end else if (write_valid) begin
      if (write_heap) heap_flips[write_address] = 0;
      else            bucket_flips[write_address[12:0]] = 0;
    end
    if (write_valid) begin
      if (write_heap) heap_model[write_address] = write_data;
      else            bucket_model[write_address[12:0]] = write_data[BUCKET_DATA_BITS-1:0];
    end
  end

  // HEAP MAPPING
  // The sweep writes each heap word with its own index in the low half. At
  // the banks, word 4q + r must reach bank 8 + 4 (q mod 5) + r at row
  // q mod 1024, and no bank row may be written twice.
  int mapped_index [HEAP_BANKS][HEAP_BANK_WORDS];
  int mapped_words = 0;
  bit check_mapping = 1'b0;

  always @(posedge clock) if (check_mapping)
    for (int b = 0; b < HEAP_BANKS; b++)
      if (dut.write_enable[BUCKET_BANKS + b]) begin
        int index;
        int row;
        index = int'(dut.heap_write_data[31:0]);
        row   = int'(dut.heap_write_row);
        `check(b == 4 * ((index / 4) % 5) + index % 4 && row == (index / 4) % HEAP_BANK_WORDS,
               ("heap word %0d written to heap bank %0d row %0d", index, b, row))
        `check(mapped_index[b][row] < 0, ("heap bank %0d row %0d holds words %0d and %0d", b, row,
                                           mapped_index[b][row], index))
        mapped_index[b][row] = index;
        mapped_words++;
      end

  // STIMULUS
  task automatic random_cycle(int read_percent, bit hot);
    @(negedge clock);
    for (int r = 0; r < REQUESTERS; r++) begin
      if (taken[r]) request_valid[r] = 1'b0;
      taken[r] = 1'b0;
      if (!request_valid[r] && $urandom_range(0, 99) < read_percent) begin
        request_valid[r] = 1'b1;
        request[r]       = random_word(hot);
      end
    end
  endtask

  initial begin
    dict_request_t word;

    for (int i = 0; i < BUCKETS; i++) begin
      bucket_model[i] = 'x;
      bucket_flips[i] = 0;
    end
    for (int i = 0; i < HEAP_WORDS; i++) begin
      heap_model[i] = 'x;
      heap_flips[i] = 0;
    end
    for (int b = 0; b < HEAP_BANKS; b++)
      for (int row = 0; row < HEAP_BANK_WORDS; row++) mapped_index[b][row] = -1;

    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    // CLEAR
    @(negedge clock);
    clear_start = 1'b1;
    @(negedge clock);
    clear_start = 1'b0;
    `check(clear_busy === 1'b1, ("clear did not start"))
    for (int i = 0; i < BUCKETS; i++) bucket_model[i] = '0;
    for (int c = 1; c < HEAP_BANK_WORDS; c++) begin
      random_cycle(60, 0);
      `check(clear_busy === 1'b1, ("clear ended early after %0d cycles", c))
    end
    @(negedge clock);
    `check(clear_busy === 1'b0, ("clear still busy after 1,024 cycles"))

    // EVERY WORD
    // Each word is written with its own index and read back once, which shows
    // that the bank and row mapping never folds two words together.
    check_mapping = 1'b1;
    for (int i = 0; i < HEAP_WORDS + BUCKETS; i++) begin
      @(negedge clock);
      write_valid   = 1'b1;
      write_heap    = i < HEAP_WORDS;
      write_address = i < HEAP_WORDS ? 15'(i) : 15'(i - HEAP_WORDS);
      write_data    = {32'(i) ^ 32'h5a5a_0000, 32'(i)};
    end
    @(negedge clock);
    write_valid = 1'b0;
    @(negedge clock);
    check_mapping = 1'b0;
    `check(mapped_words == HEAP_WORDS, ("%0d heap words reached the banks in the sweep", mapped_words))
    for (int b = 0; b < HEAP_BANKS; b++)
      for (int row = 0; row < HEAP_BANK_WORDS; row++)
        `check(mapped_index[b][row] >= 0, ("heap bank %0d row %0d never written in the sweep", b, row))
    for (int i = 0; i < HEAP_WORDS + BUCKETS; i++) begin
      int r;
      r = i % REQUESTERS;
      while (request_valid[r]) begin
        @(negedge clock);
        for (int k = 0; k < REQUESTERS; k++)
          if (taken[k]) begin
            request_valid[k] = 1'b0;
            taken[k]         = 1'b0;
          end
      end
      request_valid[r]     = 1'b1;
      request[r].heap      = i < HEAP_WORDS;
      request[r].address   = i < HEAP_WORDS ? 15'(i) : 15'(i - HEAP_WORDS);
    end
    repeat (REQUESTERS + 8) begin
      @(negedge clock);
      for (int k = 0; k < REQUESTERS; k++)
        if (taken[k]) begin
          request_valid[k] = 1'b0;
          taken[k]         = 1'b0;
        end
    end
    check_sweep = 1'b1;

    // fill the hot words so that reads see known data
    for (int i = 0; i < HOT_WORDS; i++) begin
      for (int heap = 0; heap < 2; heap++) begin
        @(negedge clock);
        write_valid   = 1'b1;
        write_heap    = heap[0];
        write_address = heap != 0 ? 15'(i * 7) : 15'(i * 3);
        write_data    = {$urandom, $urandom};
      end
    end
    @(negedge clock);
    write_valid = 1'b0;

    // RANDOM TRAFFIC
    for (int c = 0; c < CYCLES; c++) begin
      random_cycle(c < CYCLES / 2 ? 90 : 40, c % 3 != 0);

      write_valid = $urandom_range(0, 99) < 30;
      if (write_valid) begin
        // aim some writes at words that are being requested this cycle
        if ($urandom_range(0, 3) == 0) word = request[$urandom_range(0, REQUESTERS - 1)];
        else word = random_word(1);
        write_heap    = word.heap;
        write_address = word.address;
        write_data    = {$urandom, $urandom};
      end

      if (!inject_armed && $urandom_range(0, 199) == 0) begin
        word           = random_word(1);
        inject_armed   = 1'b1;
        inject_heap    = word.heap;
        inject_address = word.address;
        inject_mask    = '0;
        for (int flip = 0; flip <= int'($urandom_range(0, 1)); flip++) begin
          int position;
          do position = $urandom_range(0, word.heap ? 71 : BUCKET_DATA_BITS + 6);
          while (inject_mask[position]);
          inject_mask[position] = 1'b1;
        end
      end
    end

    // drain
    @(negedge clock);
    request_valid = '0;
    write_valid   = 1'b0;
    repeat (8) @(negedge clock);

    for (int r = 0; r < REQUESTERS; r++) begin
      for (int slot = 0; slot < 8; slot++)
        `check(!expected[r][slot].valid, ("requester %0d has responses outstanding", r))
      `check(accepted[r] > CYCLES / 10, ("requester %0d got only %0d reads", r, accepted[r]))
    end
    `check(sweep_reads >= HEAP_WORDS + BUCKETS, ("only %0d words read back in the sweep", sweep_reads))
    `check(held_back > 50, ("only %0d held-back reads were exercised", held_back))
    `check(injected > 20 && corrected_seen > 0 && uncorrectable_seen > 0, ("injection exercised %0d faults, %0d corrected and %0d uncorrectable reads",
                    injected, corrected_seen, uncorrectable_seen))

    $display("reads accepted %0d %0d %0d %0d %0d, held back %0d, faults %0d, corrected reads %0d, uncorrectable reads %0d, longest wait %0d",
             accepted[0], accepted[1], accepted[2], accepted[3], accepted[4], held_back, injected,
             corrected_seen, uncorrectable_seen, longest_wait);
    $display("heap words reaching the banks in the sweep %0d of %0d", mapped_words, HEAP_WORDS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  // injection disarms once applied
  always @(posedge clock) if (inject_applied) #1 inject_armed = 1'b0;

endmodule
