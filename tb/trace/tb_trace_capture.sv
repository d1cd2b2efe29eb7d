// trace_capture testbench with aligned core and ctrl clocks and a reference model of the capture.
module tb_trace_capture;

  timeunit 1ns;
  timeprecision 1ps;

  import tureen_pkg::*;
  import trace_pkg::*;

  // CLOCKS
  // core_free rises at 10, 30, 50 ns and ctrl at 10, 50 ns, so every ctrl
  // edge lands on a core edge as with the aligned PLL outputs.
  logic core_free   = 1'b0;
  logic clock_ctrl  = 1'b0;
  logic core_run    = 1'b1;                 // ctrl domain, gate enable
  logic gate_enable = 1'b1;
  logic clock_core;

  always #10 core_free = !core_free;

  initial begin
    #10;
    forever begin
      clock_ctrl = !clock_ctrl;
      #20;
    end
  end

  always @(negedge core_free) gate_enable <= core_run;
  assign clock_core = core_free & gate_enable;

  // DUT
  logic                    reset_n_core = 1'b0;
  logic                    reset_n_ctrl = 1'b0;
  logic                    core_refuse  = 1'b0;
  logic                    core_clear   = 1'b0;
  logic                    ctrl_refuse  = 1'b0;
  logic                    ctrl_clear   = 1'b0;
  logic                    core_stopped;

  logic                    commit_valid = 1'b0;
  commit_t                 commit       = '0;
  logic                    result_valid = 1'b0;
  logic [1:0]              result_lane  = '0;
  logic [SEQ_BITS-1:0]     result_seq   = '0;
  result_kind_t            result_kind  = RESULT_HIT;
  logic                    frame_valid  = 1'b0;
  logic                    frame_port   = 1'b0;
  logic [3:0]              frame_reason = '0;
  logic [ROW_BITS-1:0]     frame_row    = '0;
  logic                    cutoff_valid = 1'b0;
  logic                    cutoff_port  = 1'b0;
  logic [2:0]              cutoff_cause = '0;
  logic [ROW_BITS:0]       cutoff_rows  = '0;
  logic                    insert_valid = 1'b0;
  logic [CODE_BITS-1:0]    insert_code  = '0;
  logic [POINTER_BITS-1:0] insert_address = '0;
  logic                    error_valid  = 1'b0;
  logic [31:0]             error_rise   = '0;
  logic                    folded_valid = 1'b0;
  logic                    folded_port  = 1'b0;
  logic [ROW_BITS-1:0]     folded_row   = '0;
  logic [CODE_BITS-1:0]    folded_code  = '0;

  logic [7:0]              register_address    = '0;
  logic                    register_write      = 1'b0;
  logic [31:0]             register_write_data = '0;
  logic                    register_read       = 1'b0;
  logic [31:0]             register_read_data;
  logic                    register_ready;

  assign core_stopped = !core_run;

  trace_capture dut (.*);

  // BOOKKEEPING
  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // REGISTER BUS
  task automatic bus_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(posedge clock_ctrl);
    #1;
    register_address    = address;
    register_write      = write;
    register_read       = !write;
    register_write_data = data;
    forever begin
      @(posedge clock_ctrl);
      #1;
      waited++;
      if (register_ready) break;
      if (waited > 20) begin
        check(0, $sformatf("no register_ready for offset 0x%02h", address));
        break;
      end
    end
    read_data      = register_read_data;
    register_write = 1'b0;
    register_read  = 1'b0;
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    bus_access(1'b0, address, '0, data);
  endtask

  // STATUS FIELDS
  typedef struct packed {
    bit armed;
    bit triggered;
    bit done;
    bit wrapped;
    bit pending;
    bit refused;
    bit readable;
    int write_address;
  } status_view_t;

  function automatic status_view_t decode_status(logic [31:0] word);
    status_view_t view;
    view.armed         = word[0];
    view.triggered     = word[1];
    view.done          = word[2];
    view.wrapped       = word[3];
    view.pending       = word[4];
    view.refused       = word[5];
    view.readable      = word[6];
    view.write_address = int'(word[26:16]);
    return view;
  endfunction

  task automatic read_status(output status_view_t view);
    logic [31:0] word;
    bus_read(OFFSET_STATUS, word);
    view = decode_status(word);
  endtask

  // Polls until no command is pending, which bounds every wait on the crossing.
  task automatic wait_settled(output status_view_t view);
    for (int tries = 0; tries < 50; tries++) begin
      read_status(view);
      if (!view.pending) return;
    end
    check(0, "command still pending after 50 status reads");
  endtask

  function automatic logic [31:0] control_word(bit arm, logic [6:0] record_classes,
                                               logic [6:0] trigger_classes, int post);
    return {arm, record_classes, 1'b0, trigger_classes, 5'b0, 11'(post)};
  endfunction

  task automatic set_match(logic [35:0] value, logic [35:0] mask);
    bus_write(OFFSET_MATCH_VALUE, value[31:0]);
    bus_write(OFFSET_MATCH_MASK, mask[31:0]);
    bus_write(OFFSET_MATCH_HIGH, {12'b0, mask[35:32], 12'b0, value[35:32]});
  endtask

  // REFERENCE MODEL
  // The model follows the capture rules as written in the trace note, event
  // cycle by event cycle, from the first core edge after the arm is seen. It
  // keeps its own class count, so a unit built with fewer classes fails here.
  localparam int MODEL_CLASSES = 7;

  typedef enum { MODEL_IDLE, MODEL_ARMED, MODEL_POST, MODEL_STOPPED } model_state_t;

  model_state_t         model_state = MODEL_IDLE;
  logic [6:0]           model_record_classes;
  logic [6:0]           model_trigger_classes;
  logic [35:0]          model_match_value;
  logic [35:0]          model_match_mask;
  int                   model_post;
  int                   model_remaining;
  int                   model_pointer;
  bit                   model_wrapped;
  bit                   model_triggered;
  bit                   model_done;
  int                   model_lost;
  logic [39:0]          model_word    [BUFFER_WORDS];
  longint               model_cycle   [BUFFER_WORDS];
  bit                   model_written [BUFFER_WORDS];
  longint               core_cycle = 0;
  int                   records_after_trigger;

  task automatic model_arm(logic [6:0] record_classes, logic [6:0] trigger_classes, int post,
                           logic [35:0] match_value, logic [35:0] match_mask);
    model_state           = MODEL_ARMED;
    model_record_classes  = record_classes;
    model_trigger_classes = trigger_classes;
    model_match_value     = match_value;
    model_match_mask      = match_mask;
    model_post            = post;
    model_pointer         = 0;
    model_wrapped         = 0;
    model_triggered       = 0;
    model_done            = 0;
    model_lost            = 0;
    records_after_trigger = 0;
    for (int i = 0; i < BUFFER_WORDS; i++) model_written[i] = 0;
  endtask

  function automatic logic [35:0] expected_payload(int class_number);
    case (class_number)
      0: return {commit.port, commit.row, commit.code_word[31], commit.code_word[12:0]};
      1: return {9'b0, result_lane, 3'(result_kind), result_seq};
      2: return {frame_port, frame_reason, 10'b0, frame_row};
      3: return {cutoff_port, cutoff_cause, 10'b0, cutoff_rows};
      4: return {8'b0, insert_code, insert_address};
      5: return {4'b0, error_rise};
      default: return {folded_port, folded_row, 1'b0, folded_code};
    endcase
  endfunction

  always @(posedge clock_core) begin
    logic [6:0] valid;
    logic [6:0] selected;
    bit         hit;
    int         chosen;
    int         count;

    core_cycle++;
    valid = {folded_valid, error_valid, insert_valid, cutoff_valid, frame_valid, result_valid, commit_valid};
    if (model_state == MODEL_ARMED || model_state == MODEL_POST) begin
      selected = valid & model_record_classes;
      hit      = 0;
      chosen   = -1;
      count    = 0;
      for (int c = 0; c < MODEL_CLASSES; c++) begin
        if (valid[c] && model_trigger_classes[c] &&
            ((expected_payload(c) ^ model_match_value) & model_match_mask) == '0) hit = 1;
        if (selected[c]) begin
          chosen = c;
          count++;
        end
      end

      if (chosen >= 0) begin
        model_word[model_pointer]    = {4'(chosen), expected_payload(chosen)};
        model_cycle[model_pointer]   = core_cycle;
        model_written[model_pointer] = 1;
        model_pointer                = (model_pointer + 1) % BUFFER_WORDS;
        if (model_pointer == 0) model_wrapped = 1;
        model_lost = (model_lost + count - 1 > 65535) ? 65535 : model_lost + count - 1;
      end

      if (model_state == MODEL_ARMED && hit) begin
        model_triggered = 1;
        model_remaining = model_post;
        if (model_post == 0) begin
          model_state = MODEL_STOPPED;
          model_done  = 1;
        end else begin
          model_state = MODEL_POST;
        end
      end else if (model_state == MODEL_POST && chosen >= 0) begin
        records_after_trigger++;
        model_remaining--;
        if (model_remaining == 0) begin
          model_state = MODEL_STOPPED;
          model_done  = 1;
        end
      end
    end
  end

  // EVENT DRIVERS
  // Events change 1 ns after a core edge and are sampled on the next one.
  task automatic clear_events();
    {commit_valid, result_valid, frame_valid, cutoff_valid, insert_valid, error_valid, folded_valid} = '0;
  endtask

  task automatic randomize_payloads();
    commit.port      = 1'($urandom);
    commit.row       = ROW_BITS'($urandom);
    commit.code_word = $urandom_range(1) ? 32'($urandom_range(8191)) : 32'h8000_0000 | 32'($urandom_range(4, 1));
    result_lane      = 2'($urandom);
    result_seq       = SEQ_BITS'($urandom);
    result_kind      = result_kind_t'($urandom_range(4));
    frame_port       = 1'($urandom);
    frame_reason     = 4'($urandom_range(7));
    frame_row        = ROW_BITS'($urandom);
    cutoff_port      = 1'($urandom);
    cutoff_cause     = 3'($urandom_range(5));
    cutoff_rows      = 22'($urandom_range(2097151));
    insert_code      = CODE_BITS'($urandom);
    insert_address   = POINTER_BITS'($urandom);
    error_rise       = 32'(1) << $urandom_range(31);
    folded_port      = 1'($urandom);
    // Random folded hits stay above row 63, which the folded trigger test keeps for itself.
    folded_row       = ROW_BITS'($urandom_range(ROW_NONE - 1, 64));
    folded_code      = CODE_BITS'($urandom);
  endtask

  // drive_random CYCLES PERCENT: each class fires with that chance each cycle.
  task automatic drive_random(int cycles, int percent, logic [6:0] allowed = 7'h7f);
    for (int n = 0; n < cycles; n++) begin
      @(posedge clock_core);
      #1;
      randomize_payloads();
      commit_valid = allowed[0] && $urandom_range(99) < percent;
      result_valid = allowed[1] && $urandom_range(99) < percent;
      frame_valid  = allowed[2] && $urandom_range(99) < percent;
      cutoff_valid = allowed[3] && $urandom_range(99) < percent;
      insert_valid = allowed[4] && $urandom_range(99) < percent;
      error_valid  = allowed[5] && $urandom_range(99) < percent;
      folded_valid = allowed[6] && $urandom_range(99) < percent;
    end
    @(posedge clock_core);
    #1;
    clear_events();
  endtask

  task automatic core_cycles(int cycles);
    repeat (cycles) @(posedge clock_core);
  endtask

  // ARM AND READ BACK
  task automatic arm(logic [6:0] record_classes, logic [6:0] trigger_classes, int post,
                     logic [35:0] match_value = '0, logic [35:0] match_mask = '0);
    status_view_t view;
    set_match(match_value, match_mask);
    bus_write(OFFSET_CONTROL, control_word(1, record_classes, trigger_classes, post));
    wait_settled(view);
    check(view.armed, "capture not armed after the arm command settled");
    check(!view.readable, "buffer readable while the capture is armed");
    @(posedge clock_core);
    #1;
    model_arm(record_classes, trigger_classes, post, match_value, match_mask);
  endtask

  task automatic disarm();
    status_view_t view;
    model_state = MODEL_IDLE;
    bus_write(OFFSET_CONTROL, control_word(0, '0, '0, 0));
    wait_settled(view);
    check(!view.armed, "capture still armed after the stop command settled");
  endtask

  task automatic read_word(int address, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    bus_write(OFFSET_READ_ADDRESS, 32'(address));
    bus_read(OFFSET_DATA_LOW, low);
    bus_read(OFFSET_DATA_HIGH, high);
    word = {high, low};
  endtask

  // Reads every word the model wrote, in address order, with the auto increment.
  task automatic compare_buffer(string name);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] ecc;
    logic [63:0] word;
    longint      offset = -1;
    int          compared = 0;
    logic [23:0] expected_time;

    bus_write(OFFSET_READ_ADDRESS, 0);
    for (int address = 0; address < BUFFER_WORDS; address++) begin
      if (!model_written[address]) begin
        bus_write(OFFSET_READ_ADDRESS, 32'((address + 1) % BUFFER_WORDS));
        continue;
      end
      bus_read(OFFSET_DATA_LOW, low);
      bus_read(OFFSET_DATA_HIGH, high);
      bus_read(OFFSET_ECC, ecc);
      word = {high, low};
      compared++;
      check(word[39:0] == model_word[address],
            $sformatf("%s word %0d is %010h, expected %010h", name, address, word[39:0], model_word[address]));
      check(ecc[1:0] == 2'b00, $sformatf("%s word %0d read with ECC flags %b", name, address, ecc[1:0]));
      // Timestamps must advance exactly with the core cycles of the events.
      if (offset < 0) offset = longint'(word[63:40]) - model_cycle[address];
      expected_time = 24'(model_cycle[address] + offset);
      check(word[63:40] == expected_time,
            $sformatf("%s word %0d timestamp %0d, expected %0d", name, address, word[63:40], expected_time));
    end
    $display("NOTE %s: %0d records compared", name, compared);
  endtask

  task automatic compare_status(string name);
    status_view_t view;
    logic [31:0]  lost;
    read_status(view);
    bus_read(OFFSET_LOST, lost);
    check(view.triggered == model_triggered, $sformatf("%s triggered %0d, expected %0d", name, view.triggered, model_triggered));
    check(view.done == model_done, $sformatf("%s done %0d, expected %0d", name, view.done, model_done));
    check(view.wrapped == model_wrapped, $sformatf("%s wrapped %0d, expected %0d", name, view.wrapped, model_wrapped));
    check(view.write_address == model_pointer,
          $sformatf("%s write address %0d, expected %0d", name, view.write_address, model_pointer));
    check(int'(lost) == model_lost, $sformatf("%s lost %0d, expected %0d", name, lost, model_lost));
  endtask

  // RESET SEQUENCE OF THE CORE DOMAIN
  task automatic core_reset_sequence();
    @(posedge clock_ctrl);
    ctrl_refuse <= 1'b1;
    @(posedge clock_core);
    core_refuse <= 1'b1;
    repeat (4) @(posedge clock_ctrl);
    reset_n_core = 1'b0;
    repeat (16) @(posedge clock_ctrl);
    reset_n_core = 1'b1;
    repeat (2) @(posedge clock_ctrl);
    ctrl_clear  <= 1'b1;
    core_clear  <= 1'b1;
    repeat (4) @(posedge clock_ctrl);
    ctrl_clear  <= 1'b0;
    core_clear  <= 1'b0;
    repeat (4) @(posedge clock_ctrl);
    ctrl_refuse <= 1'b0;
    core_refuse <= 1'b0;
  endtask

  // TESTS
  task automatic test_capture();
    arm(7'h7f, 7'h00, 0);
    drive_random(400, 30);
    core_cycles(4);
    disarm();
    compare_status("capture");
    compare_buffer("capture");
    check(!model_wrapped && model_pointer > 300, "capture wrote too few records to mean anything");
    finish_test("capture");
  endtask

  // Cut-offs of port 1 for an idle timeout trigger. Matching ones are kept
  // out of the random traffic until the chosen cycle.
  task automatic test_trigger();
    logic [35:0] value = {1'b1, 3'd4, 32'b0};
    logic [35:0] mask  = {4'hf, 32'b0};
    arm(7'b1010111, 7'b0001000, 40, value, mask);
    drive_random(300, 25, 7'b1110111);
    @(posedge clock_core);
    #1;
    randomize_payloads();
    cutoff_valid = 1'b1;
    cutoff_port  = 1'b1;
    cutoff_cause = 3'd4;
    @(posedge clock_core);
    #1;
    clear_events();
    drive_random(300, 25, 7'b1110111);
    core_cycles(4);
    check(model_triggered && model_done, "model did not trigger and stop");
    check(records_after_trigger == 40, $sformatf("%0d records after the trigger", records_after_trigger));
    compare_status("trigger");
    compare_buffer("trigger");
    disarm();
    finish_test("trigger with pre and post records");
  endtask

  task automatic test_trigger_match_miss();
    logic [35:0] value = {4'b0, 32'h0000_0080};
    logic [35:0] mask  = {4'b0, 32'h0000_0080};
    status_view_t view;
    // Error rises that never carry bit 7 must not trigger.
    arm(7'h7f, 7'b0100000, 0, value, mask);
    for (int n = 0; n < 200; n++) begin
      @(posedge clock_core);
      #1;
      randomize_payloads();
      error_rise  = 32'(1) << (8 + $urandom_range(23));
      error_valid = $urandom_range(1);
    end
    @(posedge clock_core);
    #1;
    clear_events();
    core_cycles(4);
    read_status(view);
    check(view.armed && !view.triggered, "triggered on a payload outside the match");
    disarm();
    compare_status("match miss");
    finish_test("trigger match and mask");
  endtask

  // Folded hits of port 1 row 25 trigger, with every other class firing in
  // the trigger cycle so that class 6 must win it.
  task automatic test_trigger_folded();
    logic [35:0] value = {1'b1, 21'd25, 14'b0};
    logic [35:0] mask  = {1'b1, 21'h1f_ffff, 14'b0};
    logic [63:0] word;
    int          trigger_address;

    arm(7'b1010001, 7'b1000000, 12, value, mask);
    drive_random(200, 30);
    @(posedge clock_core);
    #1;
    randomize_payloads();
    {commit_valid, result_valid, frame_valid, cutoff_valid, insert_valid, error_valid, folded_valid} = '1;
    folded_port = 1'b1;
    folded_row  = 21'd25;
    folded_code = 13'd4242;
    trigger_address = model_pointer;
    @(posedge clock_core);
    #1;
    clear_events();
    drive_random(200, 30);
    core_cycles(4);
    check(model_triggered && model_done, "model did not trigger and stop on the folded hit");
    check(records_after_trigger == 12, $sformatf("%0d records after the trigger", records_after_trigger));
    compare_status("folded trigger");
    compare_buffer("folded trigger");
    read_word(trigger_address, word);
    check(word[39:0] == {4'd6, 1'b1, 21'd25, 1'b0, 13'd4242},
          $sformatf("trigger cycle record %010h, expected the folded hit", word[39:0]));
    disarm();
    finish_test("trigger on a folded hit");
  endtask

  task automatic test_wrap();
    logic [35:0] value = {4'b0, 32'h0000_0080};
    logic [35:0] mask  = {4'b0, 32'h0000_0080};
    arm(7'b0000001, 7'b0100000, 100, value, mask);
    for (int n = 0; n < 3000; n++) begin
      @(posedge clock_core);
      #1;
      randomize_payloads();
      commit_valid = 1'b1;
      error_valid  = (n == 2500);
      error_rise   = 32'h0000_0180;
    end
    @(posedge clock_core);
    #1;
    clear_events();
    core_cycles(4);
    check(model_wrapped && model_done, "model did not wrap and stop");
    compare_status("wrap");
    compare_buffer("wrap");
    disarm();
    finish_test("wrap-around");
  endtask

  task automatic test_lost();
    logic [63:0]  word;
    status_view_t view;
    logic [31:0]  lost;

    // Every class at once: the folded-hit record is kept and six are lost.
    arm(7'h7f, 7'h00, 0);
    for (int n = 0; n < 50; n++) begin
      @(posedge clock_core);
      #1;
      randomize_payloads();
      {commit_valid, result_valid, frame_valid, cutoff_valid, insert_valid, error_valid, folded_valid} = '1;
    end
    drive_random(200, 50);
    core_cycles(4);
    disarm();
    compare_status("lost");
    compare_buffer("lost");
    read_word(0, word);
    check(word[39:36] == 4'd6, $sformatf("class %0d won a full cycle, expected 6", word[39:36]));

    // The count saturates.
    arm(7'h7f, 7'h00, 0);
    @(posedge clock_core);
    #1;
    {commit_valid, result_valid, frame_valid, cutoff_valid, insert_valid, error_valid, folded_valid} = '1;
    core_cycles(13200);
    #1;
    clear_events();
    core_cycles(4);
    disarm();
    read_status(view);
    bus_read(OFFSET_LOST, lost);
    check(lost == 32'd65535, $sformatf("lost count %0d, expected saturation at 65535", lost));
    check(model_lost == 65535, "model lost count did not saturate");
    finish_test("lost-record count");
  endtask

  task automatic test_core_stopped();
    status_view_t view;
    int           edges;

    arm(7'h7f, 7'h00, 0);
    drive_random(150, 30);
    core_cycles(4);

    // Stop the core while still armed. The buffer is readable from the ctrl
    // clock alone and the capture stays armed.
    @(posedge clock_ctrl);
    core_run <= 1'b0;
    repeat (2) @(posedge clock_ctrl);
    edges = int'(core_cycle);
    read_status(view);
    check(view.armed && view.readable, "buffer not readable with the core clock stopped");
    compare_buffer("core stopped");

    // A command written now waits for the core and does not close the buffer.
    bus_write(OFFSET_CONTROL, control_word(0, '0, '0, 0));
    read_status(view);
    check(view.pending && view.readable, "stop command while stopped: pending or readable wrong");
    check(int'(core_cycle) == edges, "core clock ran while stopped");

    @(posedge clock_ctrl);
    core_run <= 1'b1;
    model_state = MODEL_IDLE;
    wait_settled(view);
    check(!view.armed && view.readable, "stop command did not land after the core restarted");
    compare_status("core stopped");
    finish_test("core clock stopped during readout");
  endtask

  task automatic test_reads_while_capturing();
    status_view_t view;
    logic [63:0]  word;
    logic [31:0]  ecc;
    bit           stop_traffic = 0;

    arm(7'h7f, 7'h00, 0);
    fork
      begin
        while (!stop_traffic) drive_random(1, 60);
      end
      begin
        for (int n = 0; n < 40; n++) begin
          read_word($urandom_range(BUFFER_WORDS - 1), word);
          bus_read(OFFSET_ECC, ecc);
          check(word == '0 && ecc == '0, "refused read returned data");
          read_status(view);
          check(view.refused && !view.readable, "refused read not flagged");
        end
        stop_traffic = 1;
      end
    join
    clear_events();
    core_cycles(4);
    disarm();
    read_status(view);
    check(view.refused && view.readable, "refused flag lost before the next address write");
    bus_write(OFFSET_READ_ADDRESS, 0);
    read_status(view);
    check(!view.refused, "address write did not clear the refused flag");
    compare_status("reads while capturing");
    compare_buffer("reads while capturing");
    finish_test("reads while capturing");
  endtask

  task automatic test_ecc();
    logic [63:0] word;
    logic [31:0] ecc;
    logic [71:0] stored;

    arm(7'h7f, 7'h00, 0);
    drive_random(40, 50);
    core_cycles(4);
    disarm();
    check(model_written[5] && model_written[6], "too few records for the ECC test");

    stored = dut.buffer.memory[5];
    dut.buffer.memory[5] = stored ^ (72'(1) << 17);
    read_word(5, word);
    bus_read(OFFSET_ECC, ecc);
    check(word[39:0] == model_word[5] && ecc[1:0] == 2'b01, "single flip not corrected and flagged");

    dut.buffer.memory[6] = dut.buffer.memory[6] ^ (72'(3) << 40);
    read_word(6, word);
    bus_read(OFFSET_ECC, ecc);
    check(ecc[1:0] == 2'b10, $sformatf("double flip gave ECC flags %b", ecc[1:0]));

    read_word(7, word);
    bus_read(OFFSET_ECC, ecc);
    check(ecc[1:0] == 2'b00, "ECC flags not renewed by the next read");
    finish_test("buffer ECC flags");
  endtask

  task automatic test_core_reset();
    status_view_t view;
    logic [63:0]  word;
    logic [39:0]  kept;

    // A core reset in mid capture stops it and the arm is not replayed.
    arm(7'h7f, 7'h00, 0);
    drive_random(100, 40);
    core_cycles(4);
    kept = model_word[10];
    model_state = MODEL_IDLE;
    fork
      drive_random(60, 40);
      core_reset_sequence();
    join
    clear_events();
    wait_settled(view);
    check(!view.armed && !view.done && view.readable, "capture not idle after a core reset");
    check(view.write_address == 0, "write pointer not reset");
    read_word(10, word);
    check(word[39:0] == kept, "buffer contents lost across a core reset");

    // An arm written while the core is refusing waits and then lands. Events
    // in the refused window must not be captured.
    @(posedge clock_core);
    core_refuse <= 1'b1;
    bus_write(OFFSET_CONTROL, control_word(1, 7'h7f, '0, 0));
    repeat (30) @(posedge clock_ctrl);
    drive_random(50, 40);
    read_status(view);
    check(view.pending && !view.armed, "command crossed while the core side refused");
    @(posedge clock_core);
    core_refuse <= 1'b0;
    wait_settled(view);
    check(view.armed, "command lost after the refuse was released");
    @(posedge clock_core);
    #1;
    model_arm(7'h7f, '0, 0, '0, '0);
    drive_random(50, 40);
    core_cycles(4);
    disarm();
    compare_status("armed while refused");
    compare_buffer("armed while refused");

    // An arm written while the core is held in reset is dropped.
    @(posedge clock_ctrl);
    reset_n_core = 1'b0;
    bus_write(OFFSET_CONTROL, control_word(1, 7'h7f, '0, 0));
    repeat (10) @(posedge clock_ctrl);
    reset_n_core = 1'b1;
    wait_settled(view);
    check(!view.armed, "arm written during a core reset was replayed");

    // The first access after the reset works.
    arm(7'h7f, 7'h00, 0);
    drive_random(50, 40);
    core_cycles(4);
    disarm();
    compare_status("after core reset");
    compare_buffer("after core reset");
    finish_test("core reset alone");
  endtask

  task automatic test_ctrl_reset();
    status_view_t view;
    logic [31:0]  word;
    logic [39:0]  kept;

    // A ctrl reset in mid capture stops it, whichever command bit the core
    // holds. A second arm flips the bit when this round needs the other one.
    for (int round = 0; round < 2; round++) begin
      arm(7'h7f, 7'h00, 0);
      if (dut.recorder.command_seen != 1'(round)) arm(7'h7f, 7'h00, 0);
      check(dut.recorder.command_seen == 1'(round), "core command bit not set up for this round");
      drive_random(80, 40);
      core_cycles(4);
      kept = model_word[3];
      model_state = MODEL_IDLE;
      @(posedge clock_ctrl);
      reset_n_ctrl = 1'b0;
      repeat (3) @(posedge clock_ctrl);
      #1;
      reset_n_ctrl = 1'b1;

      // First access after the reset.
      bus_read(OFFSET_CONTROL, word);
      check(word == '0, "TRACE_CONTROL not reset by the ctrl reset");
      wait_settled(view);
      check(!view.armed && view.readable, "capture still running after a ctrl reset");
      bus_write(OFFSET_READ_ADDRESS, 3);
      bus_read(OFFSET_DATA_LOW, word);
      check(word == kept[31:0], "buffer contents lost across a ctrl reset");
    end
    finish_test("ctrl reset alone");
  endtask

  task automatic test_merged_commands();
    status_view_t view;
    // Two commands inside one round trip: the last one wins.
    bus_write(OFFSET_CONTROL, control_word(1, 7'h7f, '0, 0));
    bus_write(OFFSET_CONTROL, control_word(0, 7'h7f, '0, 0));
    wait_settled(view);
    repeat (20) @(posedge clock_ctrl);
    read_status(view);
    check(!view.armed && !view.pending, "stop written after arm did not win");
    bus_write(OFFSET_CONTROL, control_word(0, 7'h7f, '0, 0));
    bus_write(OFFSET_CONTROL, control_word(1, 7'h7f, '0, 0));
    wait_settled(view);
    check(view.armed, "arm written after stop did not win");
    disarm();

    // The core has taken the arm but its status is held back by refuse, so
    // the stop is written while the arm is still pending on the ctrl side.
    bus_write(OFFSET_CONTROL, control_word(1, 7'h7f, '0, 0));
    @(posedge dut.recorder.running);
    core_refuse <= 1'b1;
    bus_write(OFFSET_CONTROL, control_word(0, 7'h7f, '0, 0));
    read_status(view);
    check(view.pending, "stop not written while the arm was pending");
    @(posedge clock_core);
    core_refuse <= 1'b0;
    wait_settled(view);
    check(!view.armed, "stop written while the arm was pending was lost");
    finish_test("merged commands");
  endtask

  task automatic test_registers();
    logic [31:0] word;
    bus_write(OFFSET_CONTROL, 32'h7fff_ffff);
    bus_read(OFFSET_CONTROL, word);
    check(word == 32'h7f7f_07ff, $sformatf("TRACE_CONTROL reads %08h", word));
    bus_write(OFFSET_MATCH_VALUE, 32'hdead_beef);
    bus_read(OFFSET_MATCH_VALUE, word);
    check(word == 32'hdead_beef, "TRACE_MATCH_VALUE readback");
    bus_write(OFFSET_MATCH_MASK, 32'h1234_5678);
    bus_read(OFFSET_MATCH_MASK, word);
    check(word == 32'h1234_5678, "TRACE_MATCH_MASK readback");
    bus_write(OFFSET_MATCH_HIGH, 32'hfffa_fff5);
    bus_read(OFFSET_MATCH_HIGH, word);
    check(word == 32'h000a_0005, $sformatf("TRACE_MATCH_HIGH reads %08h", word));
    bus_write(OFFSET_READ_ADDRESS, 32'hffff_ffff);
    bus_read(OFFSET_READ_ADDRESS, word);
    check(word == 32'h0000_07ff, "TRACE_READ_ADDRESS keeps 11 bits");
    bus_read(8'h3c, word);
    check(word == '0, "unused offset does not read zero");
    bus_write(OFFSET_CONTROL, '0);
    finish_test("register access");
  endtask

  // MAIN
  initial begin
    logic [31:0] word;
    status_view_t view;

    repeat (3) @(posedge clock_ctrl);
    reset_n_ctrl = 1'b1;
    reset_n_core = 1'b1;

    // First access after reset: the status arrives and nothing is pending.
    wait_settled(view);
    check(!view.armed && view.readable, "idle status after reset");
    bus_read(OFFSET_CONTROL, word);
    check(word == '0, "TRACE_CONTROL reset value");
    finish_test("reset values");

    test_registers();
    test_capture();
    test_trigger();
    test_trigger_match_miss();
    test_trigger_folded();
    test_wrap();
    test_lost();
    test_core_stopped();
    test_reads_while_capturing();
    test_ecc();
    test_core_reset();
    test_ctrl_reset();
    test_merged_commands();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
