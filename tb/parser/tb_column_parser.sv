// Column parser testbench with a frame builder, a MAC model and a reference of the parsing rules.
module tb_column_parser #(
  parameter int PORT = 1
);
  import tureen_pkg::*;

  localparam int LIMIT    = ROW_NONE;                      // rows per column
  localparam int END_ITEM = 3;                             // expected entry for a column end
  localparam int ECC_ITEM = 4;                             // item kind 3

  typedef byte unsigned frame_t [$];

  typedef struct {
    int          kind;                                     // 0 string, 1 too long, 2 absent, 3 end, 4 ECC
    int          row;
    int          count;                                    // absent rows in a run, rows at an end
    frame_t      text;
    bit          poisoned;                                 // a string with a bad word past its first beat
  } expect_t;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------
  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        frame_valid = 1'b0;
  logic        frame_ready;
  logic [10:0] frame_length = '0;
  logic [15:0] frame_job = '0;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [63:0] word_data = '0;
  logic        word_uncorrectable = 1'b0;
  logic        fifo_empty;
  logic [7:0]  frames_waiting;
  logic [7:0]  descriptor_read;
  logic        event_valid = 1'b0;
  logic        event_ready;
  logic [7:0]  event_point = '0;
  logic [1:0]  event_cause = '0;
  logic        core_restart_n = 1'b1;
  logic        pause_active = 1'b0;
  logic        job_begin = 1'b0;
  logic        job_active = 1'b0;
  logic [15:0] job_number = '0;
  logic        clock_lost = 1'b0;
  logic        link_down = 1'b0;
  logic [31:0] idle_timeout = 32'd100000;
  logic        item_valid;
  logic        item_ready = 1'b0;
  logic [1:0]  item_kind;
  logic [20:0] item_row;
  logic [9:0]  item_length;
  logic [63:0] item_data;
  logic        item_first;
  logic        item_last;
  logic        item_poisoned;
  logic        end_valid;
  logic [21:0] end_rows;
  logic        column_open;
  logic [13:0] flag;
  logic        fifo_uncorrectable;
  logic [20:0] frame_row;

  always #10 clock = !clock;

  column_parser #(.PORT(PORT)) dut (
    .clock, .reset_n,
    .frame_valid, .frame_ready, .frame_length, .frame_job,
    .word_valid, .word_ready, .word_data, .word_uncorrectable,
    .fifo_empty, .frames_waiting, .descriptor_read, .pause_active,
    .event_valid, .event_ready, .event_point, .event_cause, .core_restart_n,
    .job_begin, .job_active, .job_number, .clock_lost, .link_down, .idle_timeout,
    .item_valid, .item_ready, .item_kind, .item_row, .item_length, .item_data, .item_first,
    .item_last, .item_poisoned, .end_valid, .end_rows, .column_open,
    .drop_header(flag[0]), .drop_backwards(flag[1]), .drop_row_limit(flag[2]),
    .drop_late(flag[3]), .row_gap(flag[4]), .malformed(flag[5]), .too_long(flag[6]),
    .cut_superseded(flag[7]), .cut_clock_lost(flag[8]), .cut_link_down(flag[9]),
    .cut_idle(flag[10]), .cut_abort(flag[11]), .frame_taken(flag[12]),
    .frame_dropped(flag[13]), .fifo_uncorrectable, .frame_row
  );

  localparam int F_HEADER = 0, F_BACKWARDS = 1, F_LIMIT = 2, F_LATE = 3, F_GAP = 4,
                 F_MALFORMED = 5, F_TOO_LONG = 6, F_SUPERSEDED = 7, F_CLOCK = 8, F_LINK = 9,
                 F_IDLE = 10, F_ABORT = 11, F_TAKEN = 12, F_DROPPED = 13;
  string flag_name [14] = '{"drop_header", "drop_backwards", "drop_row_limit", "drop_late",
                            "row_gap", "malformed", "too_long", "cut_superseded",
                            "cut_clock_lost", "cut_link_down", "cut_idle", "cut_abort",
                            "frame_taken", "frame_dropped"};

  // ---------------------------------------------------------------------------
  // FRAME BUILDER
  // ---------------------------------------------------------------------------
  typedef struct {
    int     job;
    int     column;
    int     first_row;
    int     count;                                         // -1 takes the number of strings
    bit     end_of_column;
    int     ethertype;
    int     frame_type;
    int     flags_extra;
    int     reserved_19;
    int     reserved_28;
  } header_t;

  function automatic header_t header(int job, int first_row, bit end_of_column = 0);
    header_t h;
    h.job           = job;
    h.column        = PORT;
    h.first_row     = first_row;
    h.count         = -1;
    h.end_of_column = end_of_column;
    h.ethertype     = 16'h88b5;
    h.frame_type    = 1;
    h.flags_extra   = 0;
    h.reserved_19   = 0;
    h.reserved_28   = 0;
    return h;
  endfunction

  function automatic frame_t random_text(int length);
    frame_t text;
    for (int i = 0; i < length; i++) text.push_back(byte'($urandom));
    return text;
  endfunction

  // Strings are given as texts, and a length above 512 is written with random filler.
  function automatic frame_t build(header_t h, frame_t texts [$], int tail = 0);
    frame_t f;
    int     count;
    count = (h.count < 0) ? texts.size() : h.count;
    for (int i = 0; i < 6; i++) f.push_back(8'hff);
    for (int i = 0; i < 6; i++) f.push_back(8'h02 + i);
    f.push_back(byte'(h.ethertype >> 8));
    f.push_back(byte'(h.ethertype));
    f.push_back(byte'(h.frame_type));
    f.push_back(byte'(h.flags_extra | int'(h.end_of_column)));
    f.push_back(byte'(h.job >> 8));
    f.push_back(byte'(h.job));
    f.push_back(byte'(h.column));
    f.push_back(byte'(h.reserved_19));
    f.push_back(8'h12);
    f.push_back(8'h34);
    for (int i = 3; i >= 0; i--) f.push_back(byte'(h.first_row >> (8 * i)));
    f.push_back(byte'(count >> 8));
    f.push_back(byte'(count));
    f.push_back(byte'(h.reserved_28 >> 8));
    f.push_back(byte'(h.reserved_28));
    foreach (texts[i]) begin
      f.push_back(byte'(texts[i].size() >> 8));
      f.push_back(byte'(texts[i].size()));
      foreach (texts[i][j]) f.push_back(texts[i][j]);
    end
    for (int i = 0; i < tail; i++) f.push_back(byte'($urandom));
    while (f.size() < 60) f.push_back(8'h00);
    return f;
  endfunction

  // ---------------------------------------------------------------------------
  // REFERENCE
  // ---------------------------------------------------------------------------
  expect_t expected [$];
  frame_t  parked [$];
  int      parked_bad [$];
  int      model_ecc;
  int      model_row;
  bit      model_open;
  bit      model_active;
  int      model_job;
  int      model_flags [14];
  int      seen_flags [14];
  int      coverage [int];                                 // length * 8 + alignment of strings seen
  int      poisoned_strings;

  function automatic void push_absent(int row, int count);
    expect_t e;
    if (count == 0) return;
    e.kind  = 2;
    e.row   = row;
    e.count = count;
    expected.push_back(e);
  endfunction

  function automatic void push_end(int rows);
    expect_t e;
    e.kind  = END_ITEM;
    e.count = rows;
    expected.push_back(e);
    model_open = 0;
  endfunction

  // Returns 0 when the frame has to wait for its job. bad is the frame's
  // uncorrectable word, or -1.
  function automatic bit model_frame(frame_t f, int bad);
    int job, first_row, count, position, length, difference;
    bit end_of_column;
    if (bad >= 0 && 8 * bad < 30) begin
      model_flags[F_HEADER]++;
      model_flags[F_DROPPED]++;
      model_ecc++;
      return 1;
    end
    if (f[12] != 8'h88 || f[13] != 8'hb5 || f[14] != 8'h01 || (f[15] & 8'hfe) != 0 ||
        f[18] != 8'(PORT) || f[19] != 0 || f[28] != 0 || f[29] != 0) begin
      model_flags[F_HEADER]++;
      model_flags[F_DROPPED]++;
      return 1;
    end
    job           = {f[16], f[17]};
    first_row     = {f[22], f[23], f[24], f[25]};
    count         = {f[26], f[27]};
    end_of_column = f[15][0];
    difference    = (job - model_job) & 16'hffff;
    if (difference != 0 && difference < 32768) begin
      if (model_open) begin
        model_flags[F_SUPERSEDED]++;
        push_end(model_row);
      end
      return 0;
    end
    if (difference != 0 || !model_open) begin
      model_flags[F_LATE]++;
      model_flags[F_DROPPED]++;
      return 1;
    end
    if (longint'(unsigned'(first_row)) < longint'(model_row)) begin
      model_flags[F_BACKWARDS]++;
      model_flags[F_DROPPED]++;
      return 1;
    end
    if (longint'(unsigned'(first_row)) + longint'(count) > longint'(LIMIT)) begin
      model_flags[F_LIMIT]++;
      model_flags[F_DROPPED]++;
      return 1;
    end
    model_flags[F_TAKEN]++;
    if (first_row != model_row) begin
      model_flags[F_GAP]++;
      push_absent(model_row, first_row - model_row);
      model_row = first_row;
    end
    position = 30;
    for (int k = 0; k < count; k++) begin
      expect_t e;
      // A length field in a bad word is not trusted, so the ECC code comes
      // before the check that the string fits.
      if (position + 2 <= f.size()) length = {f[position], f[position + 1]};
      if (position + 2 > f.size() ||
          (position + 2 + length > f.size() && !(bad >= 0 && position + 2 > 8 * bad))) begin
        model_flags[F_MALFORMED]++;
        push_absent(model_row, count - k);
        model_row += count - k;
        break;
      end
      e.row   = model_row;
      e.count = 1;
      if (bad >= 0 && position + 2 + length > 8 * bad) begin
        model_ecc++;
        e.kind = ECC_ITEM;
        // The first beat sees the three words from the length field on. A bad
        // word further on is met once the string has started, so the string
        // goes out whole and its last beat is poisoned.
        if (length <= MAX_STRING_BYTES && bad >= position / 8 + 3) begin
          e.kind     = 0;
          e.poisoned = 1;
          for (int i = 0; i < length; i++) e.text.push_back(f[position + 2 + i]);
          poisoned_strings++;
        end
        expected.push_back(e);
        push_absent(model_row + 1, count - k - 1);
        model_row += count - k;
        break;
      end
      if (length > MAX_STRING_BYTES) begin
        model_flags[F_TOO_LONG]++;
        e.kind = 1;
      end else begin
        e.kind = 0;
        for (int i = 0; i < length; i++) e.text.push_back(f[position + 2 + i]);
      end
      coverage[length * 8 + (position + 2) % 8] = 1;
      expected.push_back(e);
      model_row++;
      position += 2 + length;
    end
    if (end_of_column) push_end(model_row);
    return 1;
  endfunction

  function automatic void model_receive(frame_t f, int bad);
    if (!model_active || parked.size() != 0 || !model_frame(f, bad)) begin
      parked.push_back(f);
      parked_bad.push_back(bad);
    end
  endfunction

  function automatic void model_begin(int job);
    model_active = 1;
    model_job    = job;
    model_open   = 1;
    model_row    = 0;
    while (parked.size() != 0 && model_frame(parked[0], parked_bad[0])) begin
      void'(parked.pop_front());
      void'(parked_bad.pop_front());
    end
  endfunction

  function automatic void model_cut(int which);
    if (!model_open) return;
    model_flags[which]++;
    push_end(model_row);
  endfunction

  // ---------------------------------------------------------------------------
  // MAC MODEL
  // ---------------------------------------------------------------------------
  frame_t      descriptors [$];
  int          descriptor_bad [$];                         // uncorrectable word of each frame, or -1
  logic [63:0] words [$];
  bit          word_marks [$];                             // words delivered as uncorrectable
  int          uncorrectable_seen = 0;
  int          frame_gap_percent = 20;
  int          word_gap_percent  = 20;
  int          ready_percent     = 70;
  bit          hold_items        = 0;
  bit          force_busy        = 0;
  int          popped_frames     = 0;
  int          popped_rows [$];                            // first rows of frames not yet decided

  function automatic void send(frame_t f, int bad = -1);
    descriptors.push_back(f);
    descriptor_bad.push_back(bad);
    model_receive(f, bad);
  endfunction

  bit descriptor_taken = 0;
  bit word_taken       = 0;
  int frame_delay      = 0;

  always @(posedge clock) begin
    if (frame_valid && frame_ready) begin
      frame_t f;
      int     bad;
      f   = descriptors.pop_front();
      bad = descriptor_bad.pop_front();
      popped_frames++;
      popped_rows.push_back({f[22], f[23], f[24], f[25]});
      descriptor_taken = 1;
      for (int w = 0; w < (f.size() + 7) / 8; w++) begin
        logic [63:0] word;
        word = '0;
        for (int b = 0; b < 8; b++) if (8 * w + b < f.size()) word[8*b +: 8] = f[8 * w + b];
        words.push_back(word);
        word_marks.push_back(w == bad);
      end
    end
    if (word_valid && word_ready) begin
      void'(words.pop_front());
      void'(word_marks.pop_front());
      word_taken = 1;
    end
  end

  // A queued descriptor stays valid, apart from a short refill delay after each pop.
  always @(negedge clock) begin
    if (descriptor_taken) frame_delay = (frame_gap_percent == 0) ? 0 : $urandom_range(3);
    if (!frame_valid || descriptor_taken) begin
      frame_valid <= descriptors.size() != 0 && frame_delay == 0;
      if (frame_delay != 0) frame_delay--;
    end
    descriptor_taken = 0;
    if (descriptors.size() != 0) begin
      frame_length <= 11'(descriptors[0].size());
      frame_job    <= {descriptors[0][16], descriptors[0][17]};
    end
    if (!word_valid || word_taken)
      word_valid <= words.size() != 0 && ($urandom_range(99) >= word_gap_percent);
    word_taken = 0;
    if (words.size() != 0) begin
      word_data          <= words[0];
      word_uncorrectable <= word_marks[0];
    end
    item_ready <= !hold_items && ($urandom_range(99) < ready_percent);
  end

  assign fifo_empty = descriptors.size() == 0 && words.size() == 0 && !force_busy;
  assign frames_waiting = 8'(descriptors.size());
  assign descriptor_read = 8'(popped_frames);

  // ---------------------------------------------------------------------------
  // EVENT FIFO MODEL
  // ---------------------------------------------------------------------------
  // An event is stamped with the count of descriptors written when it is
  // raised and reaches the parser a cycle later.
  int events [$];                                          // point * 4 + cause
  int events_taken = 0;

  function automatic int cause_code(int cause);
    return cause == F_CLOCK ? 2 : cause == F_LINK ? 1 : 0;
  endfunction

  function automatic void raise_event(int cause);
    events.push_back(((popped_frames + descriptors.size()) % 256) * 4 + cause_code(cause));
  endfunction

  always @(posedge clock)
    if (event_valid && event_ready) begin
      void'(events.pop_front());
      events_taken++;
    end

  always @(negedge clock) begin
    event_valid <= events.size() != 0;
    if (events.size() != 0) begin
      event_point <= 8'(events[0] / 4);
      event_cause <= 2'(events[0] % 4);
    end
  end

  // ---------------------------------------------------------------------------
  // MONITOR
  // ---------------------------------------------------------------------------
  int errors = 0;
  int beat   = 0;
  int beats  = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clock) if (reset_n) begin
    for (int i = 0; i < 14; i++) seen_flags[i] += int'(flag[i]);
    uncorrectable_seen += int'(fifo_uncorrectable);

    // Every frame popped is taken or dropped exactly once, in order.
    if (flag[F_TAKEN] || flag[F_DROPPED]) begin
      if (popped_rows.size() == 0)
        fail("frame decision with no frame popped");
      else if (frame_row != 21'(popped_rows[0]))
        fail($sformatf("frame_row %0d, expected %0d", frame_row, 21'(popped_rows[0])));
      if (popped_rows.size() != 0) void'(popped_rows.pop_front());
    end

    if (item_valid && item_ready) begin
      beats++;
      if (expected.size() == 0 || expected[0].kind == END_ITEM) begin
        fail($sformatf("unexpected item kind %0d row %0d", item_kind, item_row));
      end else begin
        expect_t     e;
        int          length;
        int          last_beat;
        logic [63:0] data;
        e         = expected[0];
        length    = (e.kind == 0) ? e.text.size() : 0;
        last_beat = (e.kind == 0 && length > 8) ? (length + 7) / 8 - 1 : 0;
        data      = '0;
        if (e.kind == 0)
          for (int b = 0; b < 8; b++) if (8 * beat + b < length) data[8*b +: 8] = e.text[8 * beat + b];
        if (int'(item_kind) != (e.kind == ECC_ITEM ? 3 : e.kind) || int'(item_row) != e.row || int'(item_length) != length ||
            item_first != (beat == 0) || item_last != (beat == last_beat) || item_data != data)
          fail($sformatf("beat %0d: got kind %0d row %0d length %0d first %0b last %0b data %h, expected kind %0d row %0d length %0d data %h",
                         beat, item_kind, item_row, item_length, item_first, item_last, item_data,
                         e.kind, e.row, length, data));
        if (beat == last_beat && item_poisoned != e.poisoned)
          fail($sformatf("row %0d: last beat poisoned %0b, expected %0b", e.row, item_poisoned, e.poisoned));
        if (beat == last_beat) begin
          beat = 0;
          if (e.kind == 2 && e.count > 1) begin
            expected[0].count--;
            expected[0].row++;
          end else begin
            void'(expected.pop_front());
          end
        end else begin
          beat++;
        end
      end
    end

    if (end_valid) begin
      if (expected.size() == 0 || expected[0].kind != END_ITEM)
        fail($sformatf("unexpected column end with %0d rows", end_rows));
      else if (int'(end_rows) != expected[0].count)
        fail($sformatf("column end with %0d rows, expected %0d", end_rows, expected[0].count));
      if (expected.size() != 0 && expected[0].kind == END_ITEM) void'(expected.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // SEQUENCING
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int errors_before = 0;

  task automatic cycles(int count);
    repeat (count) @(negedge clock);
  endtask

  // Waits until every expected item has come out, failing once nothing moves for a while.
  task automatic settle();
    int quiet = 0;
    int last  = beats;
    while ((expected.size() != 0 || descriptors.size() != 0 || words.size() != 0) &&
           quiet < 20000) begin
      @(negedge clock);
      quiet = (beats == last) ? quiet + 1 : 0;
      last  = beats;
    end
    cycles(40);
    if (expected.size() != 0 || descriptors.size() != 0 || words.size() != 0 || parked.size() != 0)
      fail($sformatf("stuck: %0d expected entries, %0d frames and %0d words in the MAC, %0d parked",
                     expected.size(), descriptors.size(), words.size(), parked.size()));
  endtask

  task automatic begin_job(int job);
    @(negedge clock);
    job_active = 1'b1;
    job_number = 16'(job);
    job_begin  = 1'b1;
    model_begin(job);
    @(negedge clock);
    job_begin  = 1'b0;
  endtask

  task automatic end_job();
    @(negedge clock);
    job_active   = 1'b0;
    model_active = 0;
  endtask

  task automatic check(string name);
    settle();
    for (int i = 0; i < 14; i++)
      if (seen_flags[i] != model_flags[i])
        fail($sformatf("%s: %s pulsed %0d times, expected %0d", name, flag_name[i], seen_flags[i],
                       model_flags[i]));
    if (uncorrectable_seen != model_ecc)
      fail($sformatf("%s: fifo_uncorrectable pulsed %0d times, expected %0d", name,
                     uncorrectable_seen, model_ecc));
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    errors_before = errors;
  endtask

  // The link or clock comes back before anything else happens.
  task automatic pulse_cut(int cause);
    if (cause == F_CLOCK) clock_lost = 1'b1;
    if (cause == F_LINK)  link_down  = 1'b1;
    raise_event(cause);
    @(negedge clock);
    cycles(20);
    clock_lost = 1'b0;
    link_down  = 1'b0;
  endtask

  task automatic send_late(frame_t f);
    descriptors.push_back(f);
    descriptor_bad.push_back(-1);
    model_flags[F_LATE]++;
    model_flags[F_DROPPED]++;
  endtask

  // The frame is given to the reference later, once its own job has begun.
  task automatic send_unseen(frame_t f);
    descriptors.push_back(f);
    descriptor_bad.push_back(-1);
  endtask

  function automatic int cut_cause(int index);
    return index % 3 == 0 ? F_ABORT : index % 3 == 1 ? F_LINK : F_CLOCK;
  endfunction

  task automatic wait_end(int limit = 100000);
    int waited = 0;
    while (!end_valid && waited < limit) begin
      @(posedge clock);
      waited++;
    end
    if (!end_valid) fail("no column end seen");
    @(negedge clock);
  endtask

  // ---------------------------------------------------------------------------
  // CASES
  // ---------------------------------------------------------------------------
  int lengths [8] = '{0, 1, 7, 8, 9, 511, 512, 513};
  int job = 100;

  task automatic next_job();
    end_job();
    job++;
    begin_job(job);
  endtask

  initial begin
    cycles(5);
    reset_n = 1'b1;
    cycles(5);

    // LENGTHS AT EVERY ALIGNMENT
    begin_job(job);
    begin
      automatic int row = 0;
      foreach (lengths[l])
        for (int alignment = 0; alignment < 8; alignment++) begin
          automatic frame_t texts [$];
          texts.push_back(random_text((alignment + 6) % 8));
          texts.push_back(random_text(lengths[l]));
          texts.push_back(random_text($urandom_range(12)));
          send(build(header(job, row), texts));
          row += 3;
        end
      foreach (lengths[l])
        for (int alignment = 0; alignment < 8; alignment++)
          if (!coverage.exists(lengths[l] * 8 + alignment))
            fail($sformatf("length %0d never started at byte %0d", lengths[l], alignment));
    end
    check("lengths 0 1 7 8 9 511 512 513 at every alignment");

    // RANDOM FRAMES WITH STALLS
    begin
      automatic int row = model_row;
      repeat (300) begin
        automatic frame_t texts [$];
        automatic int     room = 1514 - 30;
        automatic int     strings = $urandom_range(0, 60);
        for (int s = 0; s < strings; s++) begin
          automatic int length = ($urandom_range(9) == 0) ? $urandom_range(600) : $urandom_range(40);
          if (length + 2 > room) break;
          texts.push_back(random_text(length));
          room -= length + 2;
        end
        send(build(header(job, row), texts, $urandom_range(3) == 0 ? $urandom_range(room) : 0));
        row += texts.size();
      end
    end
    check("random frames with stalls on both sides");

    // STREAMING RATE
    begin
      automatic int          start;
      automatic int          first_beat;
      automatic frame_t      texts [$];
      frame_gap_percent = 0;
      word_gap_percent  = 0;
      ready_percent     = 100;
      for (int s = 0; s < 57; s++) texts.push_back(random_text(24));
      cycles(5);
      beats = 0;
      start = $time;
      send(build(header(job, model_row), texts));
      while (beats == 0) @(posedge clock);
      first_beat = $time;
      while (beats < 171) @(posedge clock);
      $display("57 strings of 24 bytes: %0d beats in %0d cycles after the first", beats,
               ($time - first_beat) / 20);
      if (($time - first_beat) / 20 > 200)
        fail("a full frame of 24-byte strings takes more than 200 cycles");

      texts.delete();
      for (int s = 0; s < 400; s++) texts.push_back(random_text(s % 3));
      settle();
      beats = 0;
      send(build(header(job, model_row), texts));
      while (beats == 0) @(posedge clock);
      first_beat = $time;
      while (beats < 400) @(posedge clock);
      $display("400 strings of 0 to 2 bytes: %0d cycles after the first beat",
               ($time - first_beat) / 20);
      if (($time - first_beat) / 20 > 420) fail("short strings take more than one cycle each");
      frame_gap_percent = 20;
      word_gap_percent  = 20;
      ready_percent     = 70;
    end
    check("streaming rate");

    // UNCORRECTABLE FIFO WORDS
    // Strings of up to 14 bytes lie inside the window of their first beat, so
    // the parser meets every bad word before it sends the string.
    begin
      automatic frame_t texts [$];
      for (int s = 0; s < 20; s++) texts.push_back(random_text(10));
      send(build(header(job, model_row), texts), 5);
    end
    check("an uncorrectable word gives its string the ECC item and ends the frame");

    begin
      automatic frame_t  texts [$];
      automatic header_t h;
      texts.push_back(random_text(6));
      for (int w = 0; w < 4; w++) send(build(header(job, model_row), texts), w);
      h = header(job + 3, model_row);
      send(build(h, texts), 2);
      send(build(header(job, model_row), texts));
    end
    check("an uncorrectable header word drops the frame");

    begin
      automatic int row = model_row;
      repeat (200) begin
        automatic frame_t texts [$];
        automatic frame_t f;
        automatic int     strings = $urandom_range(1, 40);
        automatic int     tail = $urandom_range(3) == 0 ? $urandom_range(40) : 0;
        for (int s = 0; s < strings; s++) texts.push_back(random_text($urandom_range(14)));
        f = build(header(job, row), texts, tail);
        send(f, $urandom_range(4, (f.size() + 7) / 8 - 1));
        row += texts.size();
      end
    end
    check("uncorrectable words at random places, padding included");

    begin
      automatic frame_t texts [$];
      automatic frame_t f;
      texts.push_back(random_text(5));
      texts.push_back(random_text(600));
      texts.push_back(random_text(7));
      f = build(header(job, model_row), texts);
      send(f, 60);
      f = build(header(job, model_row), texts);
      send(f, 79);                                         // end of the long string
      send(build(header(job, model_row), texts), 80);      // length of the last string
    end
    check("an uncorrectable word inside a skipped string");

    // A string of 512 bytes whose length field starts at byte 7 of a word
    // spans 66 words. A bad 3rd word is met by the first beat. Bad words at
    // its 4th, 64th and 66th word, where the last holds one byte of the
    // string and the next length field, are met after the first beat.
    begin
      automatic int offsets [4] = '{2, 3, 63, 65};
      foreach (offsets[i]) begin
        automatic frame_t texts [$];
        texts.push_back(random_text(7));
        texts.push_back(random_text(512));
        texts.push_back(random_text(9));
        send(build(header(job, model_row), texts), 4 + offsets[i]);
      end
    end
    begin
      automatic int row = model_row;
      repeat (100) begin
        automatic frame_t texts [$];
        automatic frame_t f;
        automatic int     strings = $urandom_range(1, 4);
        for (int s = 0; s < strings; s++) texts.push_back(random_text($urandom_range(15, 300)));
        f = build(header(job, row), texts);
        send(f, $urandom_range(4, (f.size() + 7) / 8 - 1));
        row += texts.size();
      end
    end
    $display("strings poisoned after their first beat: %0d", poisoned_strings);
    if (poisoned_strings < 50)
      fail($sformatf("only %0d strings met a bad word after their first beat", poisoned_strings));
    check("an uncorrectable word after a long string's first beat poisons its last beat");

    begin
      automatic frame_t  texts [$];
      automatic frame_t  f;
      automatic header_t h;
      texts.push_back(random_text(8));
      for (int s = 0; s < 3; s++) texts.push_back(random_text(6));
      f = build(header(job, model_row), texts);
      f[40] = 8'h03;                                       // second length runs past the end
      send(f, 5);
      texts.delete();
      texts.push_back(random_text(15));
      texts.push_back(random_text(3));
      texts.push_back(random_text(3));
      f = build(header(job, model_row), texts);
      f[47] = 8'h02;                                       // second length across two words
      send(f, 6);
      texts.delete();
      for (int s = 0; s < 29; s++) texts.push_back(random_text(0));
      h = header(job, model_row); h.count = 30;
      f = build(h, texts);
      f.push_back(8'h00);                                  // one byte left for the last length
      send(f, 11);
    end
    check("an uncorrectable length field is ECC, also when its value runs past the frame");

    begin
      automatic frame_t texts [$];
      automatic int     row = model_row + 2;
      texts.push_back(random_text(12));
      texts.push_back(random_text(12));
      send(build(header(job, row), texts));
      send(build(header(job, row), texts), 5);
      send(build(header(job - 1, row + 2), texts), 5);
    end
    check("an uncorrectable word in a dropped frame is not used");

    // ROWS
    begin
      automatic frame_t texts [$];
      automatic int     row = model_row;
      texts.push_back(random_text(5));
      send(build(header(job, row + 7), texts));           // gap of seven rows
      send(build(header(job, row + 3), texts));           // backwards
      send(build(header(job, row + 8), texts));           // next row again
      send(build(header(job, row + 8), texts));           // backwards by one
    end
    check("row gap and rows going backwards");

    // HEADER ERRORS
    begin
      automatic frame_t  texts [$];
      automatic header_t h;
      texts.push_back(random_text(3));
      h = header(job, model_row); h.ethertype   = 16'h0800; send(build(h, texts));
      h = header(job, model_row); h.frame_type  = 2;        send(build(h, texts));
      h = header(job, model_row); h.flags_extra = 8'h80;    send(build(h, texts));
      h = header(job, model_row); h.column      = 1 - PORT; send(build(h, texts));
      h = header(job, model_row); h.reserved_19 = 1;        send(build(h, texts));
      h = header(job, model_row); h.reserved_28 = 16'h0100; send(build(h, texts));
      h = header(job + 5, model_row); h.ethertype = 16'h86dd; send(build(h, texts));
      send(build(header(job, model_row), texts));
    end
    check("header errors, including one with a newer job number");

    // MALFORMED
    begin
      automatic frame_t  texts [$];
      automatic frame_t  f;
      automatic header_t h;
      texts.push_back(random_text(20));
      texts.push_back(random_text(9));
      h = header(job, model_row); h.count = 5;             // count runs past the strings
      send(build(h, texts));
      f = build(header(job, model_row), texts);
      f[30 + 22 + 1] = 8'd200;                             // second length runs past the end
      send(f);
      texts.delete();
      for (int s = 0; s < 28; s++) texts.push_back(random_text(0));
      h = header(job, model_row); h.count = 30;            // length field cut at the frame end
      f = build(h, texts);
      f.push_back(8'h00);
      send(f);
      texts.delete();
      texts.push_back(random_text(1000));
      texts.push_back(random_text(4));
      h = header(job, model_row); h.count = 3;             // too long, then past the end
      send(build(h, texts));
    end
    check("malformed frames keep the strings that fit");

    // ROW LIMIT
    begin
      automatic frame_t  texts [$];
      automatic header_t h;
      for (int s = 0; s < 11; s++) texts.push_back(random_text(s));
      send(build(header(job, LIMIT - 11), texts));
      texts.delete();
      texts.push_back(random_text(1));
      send(build(header(job, LIMIT), texts));
      h = header(job, LIMIT - 1); h.count = 2; send(build(h, texts));
      h = header(job, 32'hffff_fff0); send(build(h, texts));
      texts.delete();
      send(build(header(job, LIMIT, 1), texts));
    end
    check("row limit and an end at the largest row count");

    // LATE AND OLD FRAMES
    begin
      automatic frame_t texts [$];
      texts.push_back(random_text(4));
      send(build(header(job, LIMIT), texts));
      send(build(header(job - 1, 0), texts));
      send(build(header(job - 30000, 0), texts));
      settle();
      next_job();
      send(build(header(job - 1, 5), texts));
      send(build(header(job, 0), texts));
    end
    check("late frame and old job frames are dropped");

    // NEWER JOB
    begin
      automatic frame_t texts [$];
      texts.push_back(random_text(4));
      texts.push_back(random_text(17));
      send(build(header(job + 1, 0), texts));
      wait_end();
      cycles(30);
      end_job();
      cycles(30);
      job++;
      begin_job(job);
      send(build(header(job, 2, 1), texts));
    end
    check("newer job cuts the column and waits for its job");

    // NO JOB ENCODING
    begin
      automatic frame_t texts [$];
      automatic int     popped;
      end_job();
      cycles(10);
      popped = popped_frames;
      texts.push_back(random_text(3));
      send(build(header(job + 1, 0, 1), texts));
      cycles(200);
      if (popped_frames != popped) fail("frame read while no job was encoding");
      job++;
      begin_job(job);
    end
    check("a frame waits while no job is encoding");

    // CUT WITH FRAMES WAITING
    foreach (flag_name[cause]) if (cause == F_CLOCK || cause == F_LINK || cause == F_ABORT) begin
      automatic frame_t texts [$];
      next_job();
      hold_items = 1;
      for (int s = 0; s < 30; s++) texts.push_back(random_text($urandom_range(30)));
      for (int f = 0; f < 3; f++) send(build(header(job, model_row + 30 * f), texts));
      cycles(50);
      if (cause == F_CLOCK) clock_lost = 1'b1;
      if (cause == F_LINK)  link_down  = 1'b1;
      raise_event(cause);
      @(negedge clock);
      model_cut(cause);
      cycles(20);
      hold_items = 0;
      wait_end();
      clock_lost = 1'b0;
      link_down  = 1'b0;
      check($sformatf("%s after the waiting frames", flag_name[cause]));
    end

    // ABORT BEHIND AN END
    begin
      automatic frame_t texts [$];
      next_job();
      hold_items = 1;
      texts.push_back(random_text(12));
      send(build(header(job, 0, 1), texts));
      cycles(50);
      raise_event(F_ABORT);
      @(negedge clock);
      model_cut(F_ABORT);
      hold_items = 0;
    end
    check("abort behind an end-of-column frame is ignored");

    // CUT BEFORE THE JOB BEGINS
    // The next job's first frame waits while no job encodes, and the cut comes
    // before the begin. A frame queued after the cut must be dropped as late.
    foreach (flag_name[cause]) if (cause == F_CLOCK || cause == F_LINK || cause == F_ABORT) begin
      automatic frame_t texts [$];
      end_job();
      for (int s = 0; s < 6; s++) texts.push_back(random_text($urandom_range(20)));
      send(build(header(job + 1, 0), texts));
      cycles(50);
      pulse_cut(cause);
      send_late(build(header(job + 1, 6), texts));
      cycles(50);
      job++;
      begin_job(job);
      model_cut(cause);
      wait_end();
      check($sformatf("%s before the job begins, behind its first frame", flag_name[cause]));
    end

    // CUT BETWEEN COLUMNS
    begin
      automatic frame_t texts [$];
      end_job();
      raise_event(F_ABORT);
      @(negedge clock);
      link_down = 1'b1;
      raise_event(F_LINK);
      cycles(20);
      link_down = 1'b0;
      cycles(20);
      job++;
      begin_job(job);
      texts.push_back(random_text(9));
      send(build(header(job, 0, 1), texts));
    end
    check("abort and link drop before the next column opens are ignored");

    // CUT BEHIND A LATE FRAME
    // Only the check after the begin shows whether a frame of the new job was
    // ahead of the cut, because a late frame of the old job waits at the head.
    foreach (flag_name[cause]) if (cause == F_CLOCK || cause == F_LINK || cause == F_ABORT) begin
      automatic frame_t texts [$];
      end_job();
      for (int s = 0; s < 4; s++) texts.push_back(random_text($urandom_range(20)));
      send(build(header(job, 50), texts));
      send(build(header(job + 1, 0), texts));
      send(build(header(job + 1, 4), texts));
      cycles(50);
      pulse_cut(cause);
      send_late(build(header(job + 1, 8, 1), texts));
      cycles(50);
      job++;
      begin_job(job);
      model_cut(cause);
      wait_end();
      check($sformatf("%s behind a late frame of the old job", flag_name[cause]));
    end

    begin
      automatic frame_t texts [$];
      end_job();
      texts.push_back(random_text(11));
      send(build(header(job, 60), texts));
      cycles(50);
      pulse_cut(F_ABORT);
      cycles(50);
      job++;
      begin_job(job);
      send(build(header(job, 0, 1), texts));
    end
    check("abort behind a late frame alone is ignored");

    // CUT AFTER THE BEGIN
    foreach (flag_name[cause]) if (cause == F_LINK || cause == F_ABORT) begin
      automatic frame_t texts [$];
      next_job();
      cycles(20);
      model_cut(cause);
      pulse_cut(cause);
      settle();
      texts.push_back(random_text(5));
      send_late(build(header(job, 0, 1), texts));
      check($sformatf("%s after the begin and before the first frame gives an empty column",
                      flag_name[cause]));
    end

    // CUT HELD IN THE JOB
    // The clock comes back and a frame arrives before the waiting frames have
    // gone, and a later abort does not move the cut.
    begin
      automatic frame_t texts [$];
      next_job();
      hold_items = 1;
      for (int s = 0; s < 20; s++) texts.push_back(random_text($urandom_range(30)));
      for (int f = 0; f < 3; f++) send(build(header(job, 20 * f), texts));
      cycles(50);
      model_cut(F_CLOCK);
      pulse_cut(F_CLOCK);
      pulse_cut(F_ABORT);
      send_late(build(header(job, 60, 1), texts));
      hold_items = 0;
      wait_end();
    end
    check("a clock loss is held after the clock returns, and the first cut wins");

    // TWO CUTS
    begin
      automatic frame_t texts [$];
      end_job();
      texts.push_back(random_text(9));
      send(build(header(job, 70), texts));
      cycles(30);
      pulse_cut(F_LINK);
      send(build(header(job + 1, 0), texts));
      cycles(30);
      pulse_cut(F_ABORT);
      send_late(build(header(job + 1, 1, 1), texts));
      cycles(30);
      job++;
      begin_job(job);
      model_cut(F_ABORT);
      wait_end();
    end
    check("a second cut counts when the first came before the column opened");

    begin
      automatic frame_t texts [$];
      next_job();
      hold_items = 1;
      for (int s = 0; s < 10; s++) texts.push_back(random_text($urandom_range(30)));
      for (int f = 0; f < 2; f++) send(build(header(job, 10 * f), texts));
      cycles(50);
      model_cut(F_ABORT);
      pulse_cut(F_ABORT);
      send(build(header(job + 1, 0), texts));
      cycles(30);
      pulse_cut(F_LINK);
      hold_items = 0;
      wait_end();
      next_job();
      model_cut(F_LINK);
      wait_end();
    end
    check("a second cut belongs to the column that a frame between the two opens");

    // THREE CUTS
    // While no job encodes, the first frames of three later columns wait in
    // the FIFO, each followed by a cut. Every cut belongs to the column whose
    // frame is ahead of it, and a frame sent after the last cut is late.
    begin
      automatic frame_t texts [$];
      automatic frame_t later [2];
      end_job();
      texts.push_back(random_text(9));
      send(build(header(job + 1, 0), texts));
      pulse_cut(cut_cause(0));
      for (int k = 0; k < 2; k++) begin
        later[k] = build(header(job + 2 + k, 0), texts);
        send_unseen(later[k]);
        pulse_cut(cut_cause(k + 1));
      end
      send_late(build(header(job + 3, 1, 1), texts));
      cycles(30);
      job++;
      begin_job(job);
      model_cut(cut_cause(0));
      wait_end();
      for (int k = 0; k < 2; k++) begin
        end_job();
        job++;
        begin_job(job);
        void'(model_frame(later[k], -1));
        model_cut(cut_cause(k + 1));
        wait_end();
      end
    end
    check("three cuts held at once, each behind the first frame of its own column");

    // HELD CUTS AT THE BOUND
    // A frame of the next job waits in the parser for its begin, and 128
    // frames of later jobs fill the FIFO's descriptors, each followed by a
    // cut. The first cut has no frame ahead of it, so 129 cuts are held.
    begin
      automatic frame_t texts [$];
      automatic frame_t later [$];
      next_job();
      texts.push_back(random_text(4));
      send(build(header(job + 1, 0), texts));
      cycles(100);
      pulse_cut(cut_cause(0));
      for (int k = 0; k < 128; k++) begin
        later.push_back(build(header(job + 2 + k, 0), texts));
        send_unseen(later[k]);
        pulse_cut(cut_cause(k + 1));
      end
      cycles(30);
      end_job();
      job++;
      begin_job(job);
      model_cut(cut_cause(0));
      wait_end();
      foreach (later[k]) begin
        end_job();
        job++;
        begin_job(job);
        void'(model_frame(later[k], -1));
        model_cut(cut_cause(k + 1));
        wait_end();
      end
    end
    check("129 cuts held at once, one behind every frame in the FIFO");

    // CUTS BEHIND A LATE FRAME OF AN ENDED COLUMN
    // Both cuts come while a long late frame drains, after the column has
    // ended, and the next job's frame arrives after them. Neither may cut
    // the column that this frame opens.
    begin
      automatic frame_t texts [$];
      automatic frame_t long_texts [$];
      next_job();
      texts.push_back(random_text(5));
      send(build(header(job, 0, 1), texts));
      settle();
      long_texts.push_back(random_text(700));
      long_texts.push_back(random_text(700));
      send_late(build(header(job, 1), long_texts));
      cycles(20);
      pulse_cut(F_ABORT);
      pulse_cut(F_LINK);
      send(build(header(job + 1, 0), texts));
      cycles(400);
      end_job();
      job++;
      begin_job(job);
      send(build(header(job, 1, 1), texts));
    end
    check("two cuts behind a late frame of an ended column leave the next column alone");

    // IDLE TIMER
    begin
      automatic frame_t texts [$];
      automatic int     start;
      end_job();
      job++;
      idle_timeout = 32'd300;
      begin_job(job);
      texts.push_back(random_text(12));
      send(build(header(job, 0), texts));
      settle();
      pause_active = 1'b1;
      cycles(1000);
      pause_active = 1'b0;
      force_busy   = 1'b1;
      cycles(1000);
      force_busy   = 1'b0;
      cycles(250);
      send(build(header(job, 1), texts));
      settle();
      if (!column_open) fail("idle timer ran while gated or did not restart");
      start = $time;
      model_cut(F_IDLE);
      wait_end();
      if (($time - start) / 20 < 240 || ($time - start) / 20 > 300)
        fail($sformatf("idle cut %0d cycles after the check, expected 240 to 300",
                       ($time - start) / 20));
      idle_timeout = 32'd100000;
    end
    check("idle timer gating and expiry");

    // EMPTY COLUMN
    begin
      next_job();
      clock_lost = 1'b1;
      model_cut(F_CLOCK);
      wait_end();
      clock_lost = 1'b0;
    end
    check("cut before any frame gives an empty column");

    // STAMPED POINT
    // Frames keep arriving while a restart hold keeps the event in its FIFO.
    // The event cuts at the point it was stamped with, so the frames sent
    // after it are late, and a second event at the same point counts once.
    begin
      automatic frame_t texts [$];
      automatic int     popped;
      automatic int     taken;
      next_job();
      for (int s = 0; s < 8; s++) texts.push_back(random_text($urandom_range(20)));
      settle();
      core_restart_n = 1'b0;
      popped = popped_frames;
      taken  = events_taken;
      for (int f = 0; f < 3; f++) send(build(header(job, 8 * f), texts));
      raise_event(F_ABORT);
      raise_event(F_LINK);
      model_cut(F_ABORT);
      for (int f = 3; f < 5; f++) send_late(build(header(job, 8 * f), texts));
      cycles(100);
      if (popped_frames != popped || events_taken != taken)
        fail("a frame or an event was taken during the restart hold");
      core_restart_n = 1'b1;
      wait_end();
    end
    check("an event cuts at its stamped point, ahead of frames that arrived after it");

    // EVENTS AHEAD OF FRAMES
    // The event has no frame ahead of it and the frames behind it are offered
    // in the same cycle, so the frames are late.
    begin
      automatic frame_t texts [$];
      next_job();
      texts.push_back(random_text(6));
      send(build(header(job, 0), texts));
      settle();
      frame_gap_percent = 0;
      core_restart_n = 1'b0;
      raise_event(F_CLOCK);
      model_cut(F_CLOCK);
      send_late(build(header(job, 1), texts));
      send_late(build(header(job, 2, 1), texts));
      cycles(20);
      core_restart_n = 1'b1;
      wait_end();
      frame_gap_percent = 20;
    end
    check("an event is taken before the frames offered with it");

    // IDLE TIMER THROUGH A HOLD
    begin
      automatic frame_t texts [$];
      automatic int     start;
      next_job();
      idle_timeout = 32'd300;
      texts.push_back(random_text(7));
      send(build(header(job, 0), texts));
      settle();
      cycles(200 - 40);
      core_restart_n = 1'b0;
      cycles(50);
      core_restart_n = 1'b1;
      start = $time;
      model_cut(F_IDLE);
      wait_end();
      if (($time - start) / 20 < 290 || ($time - start) / 20 > 310)
        fail($sformatf("idle cut %0d cycles after the hold, expected 290 to 310", ($time - start) / 20));
      idle_timeout = 32'd100000;
    end
    check("the idle count reloads through a restart hold");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #400ms;
    $display("ERROR timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
