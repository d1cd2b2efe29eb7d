// Self-checking top-level testbench that runs one case file against the model's output.
module tb_top;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID               = 16'h000;
  localparam logic [15:0] REG_CONTROL          = 16'h004;
  localparam logic [15:0] REG_SOFT_RESET       = 16'h008;
  localparam logic [15:0] REG_CLOCK_STATUS     = 16'h00c;
  localparam logic [15:0] REG_IDLE_TIMEOUT     = 16'h010;
  localparam logic [15:0] REG_ABORT            = 16'h014;
  localparam logic [15:0] REG_JOB_START        = 16'h100;
  localparam logic [15:0] REG_JOB_STATUS       = 16'h104;
  localparam logic [15:0] REG_ERROR_FLAGS      = 16'h108;
  localparam logic [15:0] REG_INJECT_SELECT    = 16'h140;
  localparam logic [15:0] REG_INJECT_MASK_0    = 16'h144;
  localparam logic [15:0] REG_INJECT_MASK_1    = 16'h148;
  localparam logic [15:0] REG_INJECT_MASK_2    = 16'h14c;

  localparam logic [31:0] ID_VALUE             = 32'h5455_5245;
  localparam logic [31:0] MODEL_FLAG_MASK      = 32'h3fff_ffff;

  localparam logic [7:0] STATUS_DONE           = 8'h00;
  localparam logic [7:0] STATUS_CORE_STOPPED   = 8'h01;
  localparam logic [7:0] STATUS_REFUSED        = 8'h04;

  // PINS
  logic        clk_osc        = 1'b0;
  logic        button_reset_n = 1'b1;
  wire  [3:0]  led;
  wire         rgmii0_rxc, rgmii0_rx_ctl, rgmii0_txc, rgmii0_tx_ctl;
  wire  [3:0]  rgmii0_rxd, rgmii0_txd;
  wire         rgmii1_rxc, rgmii1_rx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire  [3:0]  rgmii1_rxd, rgmii1_txd;
  wire         phy_mdc, phy_mdio, phy_reset_n;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_data;

  always #20ns clk_osc = ~clk_osc;

  // DESIGN AND BOARD
  tureen_top dut (.*);

  rgmii_partner #(.PORT(0)) partner0 (
    .rxc(rgmii0_rxc), .rx_ctl(rgmii0_rx_ctl), .rxd(rgmii0_rxd),
    .txc(rgmii0_txc), .tx_ctl(rgmii0_tx_ctl), .txd(rgmii0_txd));

  rgmii_partner #(.PORT(1)) partner1 (
    .rxc(rgmii1_rxc), .rx_ctl(rgmii1_rx_ctl), .rxd(rgmii1_rxd),
    .txc(rgmii1_txc), .tx_ctl(rgmii1_tx_ctl), .txd(rgmii1_txd));

  sdram_model sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  usb_fifo_model usb (
    .clkout(usb_clkout), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n));

  // RESULT TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s", text);
  endfunction

  // MODEL COMPARISONS
  // A case passes only when it compared something against the model, so an
  // empty or unreadable expectation can never pass.
  int model_compared = 0;                        // rows, result frames and registers

  string       stream_position[3] = '{"not started", "not started", "not started"};
  logic [31:0] last_job_status = '0;

  task automatic report_state();
      note($sformatf("port 0 stream at: %s", stream_position[0]));
      note($sformatf("port 1 stream at: %s", stream_position[1]));
      note($sformatf("host stream at: %s", stream_position[2]));
      note($sformatf("last JOB_STATUS %08x, %0d jobs completed, %0d and %0d result frames",
                     last_job_status, jobs_completed, partner0.result_frames.size(),
                     partner1.result_frames.size()));
      note($sformatf("partners sent %0d and %0d frames, PAUSE frames %0d and %0d, paused for %0d and %0d more byte times",
                     partner0.frames_sent, partner1.frames_sent, partner0.pause_frames,
                     partner1.pause_frames, partner0.pause_timer, partner1.pause_timer));
      note($sformatf("partner line queues %0d and %0d symbols, clocks %0d and %0d, last frames left at %0.1f and %0.1f us",
                     partner0.line_queue.size(), partner1.line_queue.size(), partner0.clock_running,
                     partner1.clock_running, partner0.last_frame_end / 1us, partner1.last_frame_end / 1us));
  endtask

  task automatic finish_run(input string reason);
    if (reason != "") begin
      check(1'b0, "run", reason);
      report_state();
    end
    if (reason == "" && model_compared == 0) check(1'b0, "model comparison", "nothing was compared with the model");
    $display("simulated %0.1f us", $realtime / 1us);
    $display("model comparisons %0d", model_compared);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $finish;
    else $fatal(1, "case failed");
  endtask

  // CASE FILE
  string case_path;
  string expect_path;
  string port0_events[$];
  string port1_events[$];
  string host_events[$];
  real   stream_time_ns[3];
  longint idle_timeout = 500000;
  int    seed = 1;

  function automatic string trim(input string text);
    int first;
    int last;

    first = 0;
    last  = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t" ||
                             text[first] == "\n" || text[first] == "\r")) first++;
    while (last >= first && (text[last] == " " || text[last] == "\t" ||
                             text[last] == "\n" || text[last] == "\r")) last--;
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic void split_words(input string text, output string words[$]);
    string word;

    words.delete();
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == " " || text[i] == "\t") begin
        if (word != "") words.push_back(word);
        word = "";
      end else begin
        word = {word, text[i]};
      end
    end
    if (word != "") words.push_back(word);
  endfunction

  function automatic bit parse_hex_bytes(input string words[$], input int first,
                                         output logic [7:0] bytes[$]);
    string digits;

    digits = "";
    bytes.delete();
    for (int i = first; i < words.size(); i++) digits = {digits, words[i]};
    if (digits.len() % 2 != 0) return 1'b0;
    for (int i = 0; i < digits.len(); i += 2) begin
      string pair;
      int    value;

      pair = digits.substr(i, i + 1);
      if ($sscanf(pair, "%h", value) != 1) return 1'b0;
      bytes.push_back(value[7:0]);
    end
    return 1'b1;
  endfunction

  function automatic real number_of(input string word);
    real value;

    if ($sscanf(word, "%f", value) != 1) return -1.0;
    return value;
  endfunction

  task automatic read_case();
    int    file;
    string line;
    string words[$];
    int    line_number;

    file = $fopen(case_path, "r");
    if (file == 0) finish_run($sformatf("cannot open case file %s", case_path));
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      int stream;

      line_number++;
      line = trim(line);
      if (line == "" || line[0] == "#") continue;
      split_words(line, words);

      if (words[0] == "set") begin
        if (words.size() != 3) finish_run($sformatf("case line %0d: bad set", line_number));
        case (words[1])
          "idle_timeout":  idle_timeout = longint'(number_of(words[2]));
          "ppm0":          partner0.ppm = number_of(words[2]);
          "ppm1":          partner1.ppm = number_of(words[2]);
          "pause_ignore0": partner0.pause_ignore = number_of(words[2]) != 0.0;
          "pause_ignore1": partner1.pause_ignore = number_of(words[2]) != 0.0;
          "seed":          seed = int'(number_of(words[2]));
          default: finish_run($sformatf("case line %0d: unknown setting %s", line_number, words[1]));
        endcase
        continue;
      end

      if (words[0] == "p0") stream = 0;
      else if (words[0] == "p1") stream = 1;
      else if (words[0] == "host") stream = 2;
      else finish_run($sformatf("case line %0d: unknown stream %s", line_number, words[0]));
      if (words.size() < 2) finish_run($sformatf("case line %0d: no event", line_number));
      if ((words[1] == "idle" || words[1] == "core_stop") && words.size() > 2)
        stream_time_ns[stream] += number_of(words[2]);
      if (words[1] == "frame" || words[1] == "badfcs")
        stream_time_ns[stream] += line.len() * 4.0 + 200.0;
      if (stream == 0) port0_events.push_back($sformatf("%0d %s", line_number, line));
      else if (stream == 1) port1_events.push_back($sformatf("%0d %s", line_number, line));
      else host_events.push_back($sformatf("%0d %s", line_number, line));
    end
    $fclose(file);
  endtask

  // STREAM DEADLINE
  // Every waiting loop of a stream gives up at the deadline, so that the
  // comparisons still run before the watchdog and show what is missing.
  // The streams stop twice the check time before the limit and the wait for
  // quiet once the check time before it, which leaves the comparisons 200 us.
  localparam realtime CHECK_TIME = 200us;

  realtime stream_deadline = 0.0;
  bit      out_of_time     = 1'b0;

  function automatic bit late();
    if (!out_of_time && stream_deadline > 0.0 && $realtime >= stream_deadline) out_of_time = 1'b1;
    return out_of_time;
  endfunction

  // MARKS
  // Waiting streams poll the marks. A named event lost wake-ups here when a
  // mark was set while the waiting stream was inside a forked task.
  bit marks[string];

  task automatic wait_mark(input string name);
    while (!marks.exists(name) && !late()) #100ns;
  endtask

  // REGISTER ACCESS
  task automatic write_register(input logic [15:0] address, input logic [31:0] value,
                                input string name);
    logic [7:0] status;

    usb.reg_write(address, value, status);
    if (status != STATUS_DONE)
      check(1'b0, name, $sformatf("write of 0x%03x answered with status 0x%02x", address, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               output logic [7:0] status);
    usb.reg_read(address, value, status);
  endtask

  // JOB BOOKKEEPING
  // The design counts jobs from 0 after every core reset and picks the SDRAM
  // regions from that count, so each start records its count and time.
  int      hardware_job_count = 0;
  int      job_hardware_index[$];
  realtime job_start_time[$];
  realtime last_reset_time = 0.0;
  longint  jobs_completed  = 0;
  logic [7:0] completed_raw = 8'h00;

  task automatic poll_completed();
    logic [31:0] value;
    logic [7:0]  status;

    read_register(REG_JOB_STATUS, value, status);
    if (status == STATUS_DONE) begin
      last_job_status = value;
      jobs_completed += longint'(8'(value[31:24] - completed_raw));
      completed_raw   = value[31:24];
    end
  endtask

  // JOB START SEEN FROM A PORT
  // A port stream waits until the design has taken the case's N-th start,
  // so that the state of its link and clock at that point is known.
  int starts_written = 0;

  task automatic wait_job_taken(input int count);
    logic [31:0] value;
    logic [7:0]  status;

    forever begin
      if (starts_written >= count) begin
        read_register(REG_JOB_STATUS, value, status);
        if (status == STATUS_DONE && !value[17]) break;
      end
      if (late()) break;
      #2us;
    end
  endtask

  // OVERFLOW DROPS
  // A frame that finds the RX FIFO full is dropped whole and is not counted
  // in FRAMES_DROPPED. Each drop is matched to the partner frame whose FCS
  // ended last before it, and the model is run again at the end of the case
  // with those frames left out of the case file.
  int      sent_frame_lines[2][$];
  realtime overflow_times[2][$];

  // The stub top and the netlist have no RTL hierarchy to probe, so their
  // builds define TB_OPAQUE_DUT and cannot see overflow drops.
`ifndef TB_OPAQUE_DUT
  for (genvar port = 0; port < 2; port++) begin : g_overflow
    always @(posedge dut.g_port[port].mac.rx_drop_overflow) overflow_times[port].push_back($realtime);
  end
`endif

  function automatic int dropped_frame(input int port, input realtime when);
    int found;

    found = -1;
    if (port == 0) begin
      foreach (partner0.fcs_end_times[i]) if (partner0.fcs_end_times[i] < when) found = i;
    end else begin
      foreach (partner1.fcs_end_times[i]) if (partner1.fcs_end_times[i] < when) found = i;
    end
    return found;
  endfunction

  task automatic model_without_drops();
    string model_path;
    string filtered_path;
    string lines[$];
    bit    drop_line[int];
    int    file;
    int    line_number;
    string line;
    int    status;

    if (overflow_times[0].size() + overflow_times[1].size() == 0) return;
    for (int port = 0; port < 2; port++) begin
      int previous;

      previous = -1;
      foreach (overflow_times[port][i]) begin
        int frame;

        frame = dropped_frame(port, overflow_times[port][i]);
        if (frame < 0 || frame == previous || frame >= sent_frame_lines[port].size()) begin
          check(1'b0, "overflow drops", $sformatf("port %0d drop at %0.3f us matches no frame sent",
                                                  port, overflow_times[port][i] / 1us));
          continue;
        end
        previous = frame;
        drop_line[sent_frame_lines[port][frame]] = 1'b1;
      end
      note($sformatf("port %0d dropped %0d whole frames for lack of FIFO room", port,
                     overflow_times[port].size()));
    end

    if (!$value$plusargs("model=%s", model_path)) begin
      check(1'b0, "overflow drops", "frames were dropped and no +model=PATH was given to run the model again");
      return;
    end
    filtered_path = {expect_path, "_overflow.case"};
    file = $fopen(case_path, "r");
    while (file != 0 && $fgets(line, file) != 0) lines.push_back(line);
    if (file != 0) $fclose(file);
    file = $fopen(filtered_path, "w");
    if (file == 0) begin
      check(1'b0, "overflow drops", {"cannot write ", filtered_path});
      return;
    end
    line_number = 0;
    foreach (lines[i]) begin
      line_number++;
      if (drop_line.exists(line_number)) $fwrite(file, "# dropped for lack of FIFO room\n");
      else $fwrite(file, "%s", lines[i]);
    end
    $fclose(file);

    status = $system({"rm -rf ", expect_path, "_overflow && ", model_path, " ", filtered_path, " ",
                      expect_path, "_overflow > ", expect_path, "_overflow.log 2>&1"});
    check(status == 0, "overflow drops", $sformatf("model run again without %0d dropped frames, exit status %0d",
                                                   drop_line.num(), status));
    if (status == 0) expect_path = {expect_path, "_overflow"};
  endtask

  // PORT STREAMS
  task automatic run_port(input int port, input string events[$]);
    string words[$];
    string kind;
    int    line_number;

    foreach (events[i]) begin
      if (late()) return;
      split_words(events[i], words);
      stream_position[port] = {"case line ", events[i].substr(0, events[i].len() > 60 ? 59 : events[i].len() - 1)};
      void'($sscanf(words[0], "%d", line_number));
      kind = words[2];
      if (kind == "frame" || kind == "badfcs") begin
        logic [7:0] bytes[$];

        if (!parse_hex_bytes(words, 3, bytes))
          finish_run($sformatf("case line %0d: bad hex", line_number));
        sent_frame_lines[port].push_back(line_number);
        if (port == 0) partner0.send_frame(bytes, kind == "badfcs");
        else partner1.send_frame(bytes, kind == "badfcs");
      end else if (kind == "idle") begin
        #(number_of(words[3]) * 1ns);
      end else if (kind == "link_down" || kind == "link_up") begin
        if (port == 0) partner0.set_link(kind == "link_up");
        else partner1.set_link(kind == "link_up");
      end else if (kind == "clock_stop") begin
        if (port == 0) partner0.stop_clock();
        else partner1.stop_clock();
      end else if (kind == "clock_start") begin
        // The rx domain stays in reset until the watchdog has seen the clock
        // again, and a frame that starts before then is lost uncounted. The
        // partner therefore gives the clock 2 us before its next frame.
        if (port == 0) partner0.start_clock();
        else partner1.start_clock();
        #2us;
      end else if (kind == "abort") begin
        // The last frame has left the partner. Give the MAC time to check
        // its FCS and commit it before the abort reaches the parser.
        #2us;
        write_register(REG_ABORT, 32'(1) << port, "abort");
      end else if (kind == "mark") begin
        marks[words[3]] = 1'b1;
      end else if (kind == "wait") begin
        wait_mark(words[3]);
      end else if (kind == "wait_reset") begin
`ifndef TB_OPAQUE_DUT
        if (port == 0) @(negedge dut.reset_n_rx[0]);
        else @(negedge dut.reset_n_rx[1]);
`else
        finish_run($sformatf("case line %0d: wait_reset needs the RTL hierarchy", line_number));
`endif
      end else if (kind == "wait_start" && words.size() == 4) begin
        int count;

        void'($sscanf(words[3], "%d", count));
        wait_job_taken(count);
      end else begin
        finish_run($sformatf("case line %0d: unknown event %s", line_number, kind));
      end
    end
    if (!late()) stream_position[port] = "ended";
  endtask

  // HOST STREAM
  task automatic run_core_stop(input real duration_ns);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     resume_time;
    int          stopped_reads;
    int          wrong_answers;

    resume_time = $realtime + duration_ns * 1ns;
    write_register(REG_CONTROL, 32'h1, "core stop");
    do read_register(REG_CLOCK_STATUS, value, status);
    while (value[2] && $realtime < resume_time);
    check(!value[2], "core stop", $sformatf("CLOCK_STATUS %08x after the stop request", value));

    stopped_reads = 0;
    wrong_answers = 0;
    while ($realtime < resume_time) begin
      read_register(REG_JOB_STATUS, value, status);
      if (status != STATUS_CORE_STOPPED || value != 0) wrong_answers++;
      stopped_reads++;
      #(duration_ns / 4.0 * 1ns);
    end
    check(wrong_answers == 0, "core stop",
          $sformatf("%0d core reads while stopped, %0d not answered with core-stopped",
                    stopped_reads, wrong_answers));

    write_register(REG_CONTROL, 32'h0, "core restart");
    do read_register(REG_CLOCK_STATUS, value, status);
    while (!value[2] && !late());
  endtask

  // MAP CLEAR
  // Every map is cleared after a core reset. A JOB_START written during the
  // clear is held, and a second one would be ignored.
  task automatic wait_maps_clear(input string name);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;
    bit          clear;

    limit = $realtime + 1ms;
    forever begin
      read_register(REG_JOB_STATUS, value, status);
      clear = status == STATUS_DONE && !value[20];
      if (clear || $realtime >= limit || late()) break;
      #2us;
    end
    check(clear, name, $sformatf("JOB_STATUS %08x status 0x%02x, maps %s at %0.1f us", value, status,
                                 clear ? "clear" : "still clearing", $realtime / 1us));
  endtask

  task automatic run_reset(input string domain, input int line_number);
    logic [31:0] value;
    logic [7:0]  status;
    int          bit_index;

    if (domain == "core") bit_index = 0;
    else if (domain == "sdram") bit_index = 1;
    else if (domain == "rx0") bit_index = 2;
    else if (domain == "rx1") bit_index = 3;
    else if (domain == "tx") bit_index = 4;
    else if (domain == "host") bit_index = 5;
    else finish_run($sformatf("case line %0d: unknown domain %s", line_number, domain));

    if (domain == "core") poll_completed();
    write_register(REG_SOFT_RESET, 32'(1) << bit_index, {"reset ", domain});
    do read_register(REG_SOFT_RESET, value, status);
    while ((value[bit_index] || status != STATUS_DONE) && !late());

    // An access right after the sequence ends must be refused or served.
    read_register(REG_JOB_STATUS, value, status);
    check(status == STATUS_DONE || status == STATUS_REFUSED, {"reset ", domain},
          $sformatf("first core access after the reset answered with status 0x%02x", status));

    if (domain == "core" || domain == "sdram") last_reset_time = $realtime;
    if (domain == "core") begin
      register_fault_armed   = 1'b0;
      register_single_faults = 0;
      hardware_job_count = 0;
      completed_raw      = 8'h00;
      wait_maps_clear({"reset ", domain});
    end
  endtask

  task automatic wait_start_taken();
    logic [31:0] value;
    logic [7:0]  status;

    forever begin
      read_register(REG_JOB_STATUS, value, status);
      if ((status == STATUS_DONE && !value[17]) || late()) break;
      #2us;
    end
  endtask

  task automatic run_host();
    string words[$];
    string kind;
    int    line_number;

    foreach (host_events[i]) begin
      if (late()) return;
      split_words(host_events[i], words);
      stream_position[2] = {"case line ", host_events[i]};
      void'($sscanf(words[0], "%d", line_number));
      kind = words[2];
      if (kind == "job_start") begin
        int job;

        // The design ignores a start written while another is pending, and
        // the model takes every start, so the host first waits for the
        // pending start to begin. The start time is taken before the command
        // goes out, because the design may begin writing before the response
        // comes back.
        void'($sscanf(words[3], "%d", job));
        wait_start_taken();
        job_hardware_index.push_back(hardware_job_count);
        job_start_time.push_back($realtime);
        hardware_job_count++;
        write_register(REG_JOB_START, 32'(job) & 32'hffff, "job start");
        starts_written++;
      end else if (kind == "core_stop") begin
        run_core_stop(number_of(words[3]));
      end else if (kind == "reset") begin
        run_reset(words[3], line_number);
      end else if (kind == "inject") begin
        run_inject(words[3], words[4], words[5], line_number);
      end else if (kind == "wait_jobs") begin
        int target;

        void'($sscanf(words[3], "%d", target));
        poll_completed();
        while (jobs_completed < longint'(target) && !late()) begin
          #5us;
          poll_completed();
        end
      end else if (kind == "idle") begin
        #(number_of(words[3]) * 1ns);
      end else if (kind == "mark") begin
        marks[words[3]] = 1'b1;
      end else if (kind == "wait") begin
        wait_mark(words[3]);
      end else begin
        finish_run($sformatf("case line %0d: unknown event %s", line_number, kind));
      end
    end
    if (!late()) stream_position[2] = "ended";
  endtask

  task automatic run_inject(input string memory_name, input string address_text,
                            input string mask_text, input int line_number);
    int          memory;
    logic [31:0] address;
    logic [71:0] mask;

    if (memory_name == "bucket") memory = 1;
    else if (memory_name == "heap") memory = 2;
    else if (memory_name == "staging0") memory = 3;
    else if (memory_name == "staging1") memory = 4;
    else if (memory_name == "map0") memory = 5;
    else if (memory_name == "map1") memory = 6;
    else if (memory_name == "rxfifo0") memory = 8;
    else if (memory_name == "rxfifo1") memory = 9;
    else finish_run($sformatf("case line %0d: unknown memory %s", line_number, memory_name));
    void'($sscanf(address_text, "%h", address));
    mask = '0;
    for (int i = 0; i < mask_text.len(); i++) begin
      int nibble;

      void'($sscanf(mask_text.substr(i, i), "%h", nibble));
      mask = {mask[67:0], nibble[3:0]};
    end
    if (memory >= 8) begin
      arm_rx_fifo_fault(memory - 8, address, mask);
      return;
    end
    check_fault_applied();
    register_fault_armed = 1'b1;
    register_fault_single = $countones(mask) == 1;
    if (register_fault_single) begin
      logic [7:0] status;

      register_single_faults++;
      read_register(16'h10c, corrected_before, status);
    end
    write_register(REG_INJECT_MASK_0, mask[31:0], "inject");
    write_register(REG_INJECT_MASK_1, mask[63:32], "inject");
    write_register(REG_INJECT_MASK_2, {24'h0, mask[71:64]}, "inject");
    write_register(REG_INJECT_SELECT, 32'h8000_0000 | ({17'h0, address[14:0]} << 16) | memory, "inject");
  endtask

  // FAULTS APPLIED
  // A fault that never reaches its word changes nothing, so every armed
  // fault must have been applied by the time the next one is armed or the
  // case ends, and one-bit faults must raise the corrected-error count.
  bit          register_fault_armed   = 1'b0;
  bit          register_fault_single  = 1'b0;
  int          register_single_faults = 0;
  logic [31:0] corrected_before;

  task automatic check_fault_applied();
    logic [31:0] value;
    logic [7:0]  status;

    if (!register_fault_armed) return;
    register_fault_armed = 1'b0;
    read_register(REG_INJECT_SELECT, value, status);
    check(status == STATUS_DONE && !value[31], "inject",
          $sformatf("INJECT_SELECT %08x status %02x, the armed fault was %0s", value, status,
                    value[31] ? "never applied" : "applied"));
    if (!register_fault_single) return;
    read_register(16'h10c, value, status);
    check(status == STATUS_DONE && value > corrected_before, "inject",
          $sformatf("CORRECTED_ERRORS from %0d to %0d over the one-bit fault", corrected_before, value));
  endtask

  task automatic check_single_faults();
    logic [31:0] value;
    logic [7:0]  status;

    if (register_single_faults == 0) return;
    read_register(16'h10c, value, status);
    check(status == STATUS_DONE && value != 0, "inject",
          $sformatf("CORRECTED_ERRORS %0d after %0d one-bit faults", value, register_single_faults));
  endtask

  // RX FIFO FAULTS
  // The RX FIFO has no injection port, so the testbench flips the stored
  // codeword in the block RAM model one nanosecond after the next write of
  // the word, well before the core can read it.
  bit          rx_fifo_armed[2]   = '{1'b0, 1'b0};
  int          rx_fifo_address[2] = '{0, 0};
  logic [71:0] rx_fifo_mask[2];
  int          rx_fifo_applied    = 0;
  bit          rx_fifo_single     = 1'b0;        // a one-bit flip, which must be corrected

  task automatic arm_rx_fifo_fault(input int port, input logic [31:0] address, input logic [71:0] mask);
`ifdef TB_OPAQUE_DUT
    finish_run("an RX FIFO fault needs the RTL hierarchy");
`endif
    rx_fifo_address[port] = int'(address[9:0]);
    rx_fifo_mask[port]    = mask;
    rx_fifo_armed[port]   = 1'b1;
    rx_fifo_single        = $countones(mask) == 1;
  endtask

`ifndef TB_OPAQUE_DUT
  for (genvar port = 0; port < 2; port++) begin : g_rx_fifo_fault
    always @(negedge dut.g_port[port].mac.fifo.rx_clock)
      if (rx_fifo_armed[port] && dut.g_port[port].mac.fifo.word_write &&
          int'(dut.g_port[port].mac.fifo.write_pointer[9:0]) == rx_fifo_address[port]) begin
        rx_fifo_armed[port] = 1'b0;
        @(posedge dut.g_port[port].mac.fifo.rx_clock);
        #1ns;
        dut.g_port[port].mac.fifo.store.memory[rx_fifo_address[port]] ^= rx_fifo_mask[port];
        rx_fifo_applied++;
      end
  end
`endif

  task automatic check_rx_fifo_faults();
    logic [31:0] value;
    logic [7:0]  status;

    if (!rx_fifo_armed[0] && !rx_fifo_armed[1] && rx_fifo_applied == 0) return;
    check(!rx_fifo_armed[0] && !rx_fifo_armed[1], "rx fifo fault", $sformatf("%0d applied, %0d still armed",
          rx_fifo_applied, int'(rx_fifo_armed[0]) + int'(rx_fifo_armed[1])));
    if (!rx_fifo_single) return;
    read_register(16'h10c, value, status);
    check(status == STATUS_DONE && value != 0, "rx fifo fault",
          $sformatf("CORRECTED_ERRORS %0d after the fault", value));
  endtask

  // EXPECTED FILES
  function automatic bit read_lines(input string path, output string lines[$]);
    int    file;
    string line;

    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    while ($fgets(line, file) != 0) begin
      string words[$];
      string joined;

      split_words(trim(line), words);
      joined = "";
      foreach (words[i]) joined = {joined, words[i].tolower()};
      if (joined != "") lines.push_back(joined);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic bit file_exists(input string path);
    int file;

    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // A captured frame matches when its bytes equal the expected ones, apart
  // from zero padding that the MAC adds to reach 60 bytes.
  function automatic bit frame_matches(input string captured, input string expected);
    if (captured == expected) return 1'b1;
    if (captured.len() != 120 || expected.len() >= 120) return 1'b0;
    if (captured.substr(0, expected.len() - 1) != expected) return 1'b0;
    for (int i = expected.len(); i < 120; i++) if (captured[i] != "0") return 1'b0;
    return 1'b1;
  endfunction

  // COMPLETED JOBS
  int    completed_jobs[$];
  string expected_frames[2][$];
  int    expected_frame_job[2][$];

  task automatic load_expected();
    string lines[$];

    for (int job = 0; job < 256; job++) begin
      bit present[4];
      int count;
      string names[4];

      names[0] = $sformatf("%s/job%0d_column0.hex", expect_path, job);
      names[1] = $sformatf("%s/job%0d_column1.hex", expect_path, job);
      names[2] = $sformatf("%s/job%0d_result0.hex", expect_path, job);
      names[3] = $sformatf("%s/job%0d_result1.hex", expect_path, job);
      count = 0;
      foreach (names[i]) begin
        present[i] = file_exists(names[i]);
        count += present[i];
      end
      if (count == 0) continue;
      if (count != 4)
        foreach (names[i])
          if (!present[i]) check(1'b0, $sformatf("job %0d files", job), {"missing ", names[i]});
      if (job >= job_hardware_index.size())
        check(1'b0, $sformatf("job %0d", job), "the model completed a job that the case never started");
      completed_jobs.push_back(job);
      for (int engine = 0; engine < 2; engine++)
        if (read_lines(names[2 + engine], lines))
          foreach (lines[i]) begin
            expected_frames[engine].push_back(lines[i]);
            expected_frame_job[engine].push_back(job);
          end
    end
  endtask

  // COLUMN CHECK
  bit pass_claimed[int];

  task automatic check_column(input int job, input int port);
    string       lines[$];
    string       name;
    int          region;
    realtime     after;
    int          pass;
    logic [31:0] found[int unsigned];
    int          mismatches;
    int          duplicates;
    int          first_bad;
    string       detail;

    name = $sformatf("job %0d column %0d", job, port);
    if (!read_lines($sformatf("%s/job%0d_column%0d.hex", expect_path, job, port), lines)) return;
    if (job >= job_hardware_index.size()) return;
    region = 2 * (job_hardware_index[job] % 2) + port;
    after  = job_start_time[job];

    if (lines.size() == 0) begin
      check(1'b1, name, "empty column");
      return;
    end

    pass = -1;
    foreach (sdram.pass_region[i])
      if (pass < 0 && sdram.pass_region[i] == region && !pass_claimed.exists(i) &&
          sdram.pass_start[i] > after)
        pass = i;
    if (pass < 0) begin
      check(1'b0, name, $sformatf("no write of region %0d after the job started", region));
      return;
    end
    pass_claimed[pass] = 1'b1;

    duplicates = 0;
    foreach (sdram.log_pass[i])
      if (sdram.log_pass[i] == pass) begin
        if (found.exists(sdram.log_row[i])) duplicates++;
        found[sdram.log_row[i]] = sdram.log_value[i];
      end

    mismatches = 0;
    first_bad  = -1;
    foreach (lines[row]) begin
      logic [31:0] expected;

      void'($sscanf(lines[row], "%h", expected));
      if (!found.exists(row) || found[row] != expected) begin
        mismatches++;
        if (first_bad < 0) begin
          first_bad = row;
          detail = found.exists(row)
                 ? $sformatf("row %0d is %08x, expected %08x", row, found[row], expected)
                 : $sformatf("row %0d never written, expected %08x", row, expected);
        end
      end
    end
    if (found.num() > lines.size()) mismatches += found.num() - lines.size();
    model_compared += lines.size();
    if (mismatches == 0 && duplicates == 0)
      check(1'b1, name, $sformatf("%0d rows in region %0d", lines.size(), region));
    else
      check(1'b0, name, $sformatf("%0d rows wrong, %0d written twice, %0d written of %0d%s%s",
                                  mismatches, duplicates, found.num(), lines.size(),
                                  first_bad >= 0 ? ", first: " : "", first_bad >= 0 ? detail : ""));
  endtask

  // RESULT FRAME CHECK
  task automatic check_results(input int engine);
    int next;

    next = 0;
    foreach (completed_jobs[i]) begin
      int job;
      int expected_count;
      int matching;
      string detail;

      job = completed_jobs[i];
      expected_count = 0;
      matching = 0;
      detail = "";
      foreach (expected_frames[engine][k]) begin
        string captured;

        if (expected_frame_job[engine][k] != job) continue;
        expected_count++;
        model_compared++;
        if (engine == 0) captured = next < partner0.result_frames.size() ? partner0.result_frames[next] : "";
        else captured = next < partner1.result_frames.size() ? partner1.result_frames[next] : "";
        next++;
        if (frame_matches(captured, expected_frames[engine][k])) matching++;
        else if (detail == "")
          detail = captured == "" ? $sformatf(", frame %0d missing", expected_count - 1)
                                  : $sformatf(", frame %0d differs: got %s", expected_count - 1,
                                              captured.substr(0, captured.len() > 96 ? 95 : captured.len() - 1));
      end
      check(matching == expected_count, $sformatf("job %0d result frames of engine %0d", job, engine),
            $sformatf("%0d of %0d match%s", matching, expected_count, detail));
    end

    begin
      int captured_total;

      captured_total = engine == 0 ? partner0.result_frames.size() : partner1.result_frames.size();
      check(captured_total <= next, $sformatf("port %0d extra frames", engine),
            $sformatf("%0d result frames captured, %0d expected", captured_total, next));
    end
  endtask

  // REGISTER CHECK
  function automatic int register_address(input string name);
    case (name)
      "ID":                  return 'h000;
      "CONTROL":             return 'h004;
      "IDLE_TIMEOUT":        return 'h010;
      "JOB_STATUS":          return 'h104;
      "ERROR_FLAGS":         return 'h108;
      "ROWS_COMMITTED_0":    return 'h110;
      "ROWS_COMMITTED_1":    return 'h114;
      "CODES_ALLOCATED":     return 'h118;
      "HEAP_WORDS_USED":     return 'h11c;
      "PAIRS_0":             return 'h120;
      "PAIRS_1":             return 'h124;
      "FRAMES_TAKEN_0":      return 'h128;
      "FRAMES_TAKEN_1":      return 'h12c;
      "FRAMES_DROPPED_0":    return 'h130;
      "FRAMES_DROPPED_1":    return 'h134;
      default:               return -1;
    endcase
  endfunction

  task automatic check_registers();
    int    file;
    string line;
    int    compared;

    file = $fopen({expect_path, "/registers.txt"}, "r");
    if (file == 0) begin
      check(1'b0, "registers", {"missing ", expect_path, "/registers.txt"});
      return;
    end
    compared = 0;
    while ($fgets(line, file) != 0) begin
      string       words[$];
      logic [31:0] expected;
      logic [31:0] value;
      logic [7:0]  status;
      int          address;
      logic [31:0] mask;

      split_words(trim(line), words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      address = register_address(words[0]);
      if (words.size() != 2 || address < 0 || $sscanf(words[1], "%h", expected) != 1) begin
        check(1'b0, "registers.txt", {"cannot compare line: ", trim(line)});
        continue;
      end
      mask = address == 'h108 ? MODEL_FLAG_MASK : 32'hffff_ffff;
      read_register(16'(address), value, status);
      compared++;
      model_compared++;
      check(status == STATUS_DONE && (value & mask) == (expected & mask), words[0],
            $sformatf("read %08x status %02x, model %08x", value & mask, status, expected & mask));
    end
    $fclose(file);
    if (compared == 0) check(1'b0, "registers", "registers.txt names no register");
  endtask

  // BOARD CHECKS
  task automatic check_board();
    string detail;
    bit    ok;

    check(sdram.init_done, "sdram initialisation",
          sdram.init_done ? $sformatf("mode register 0x%03x", sdram.mode_register)
                          : "the initialisation sequence never finished");
    detail = $sformatf("%0d violations, %0d reads, %0d writes", sdram.violations, sdram.reads, sdram.writes);
    foreach (sdram.violation_messages[i]) detail = {detail, "\n    ", sdram.violation_messages[i]};
    check(sdram.violations == 0, "sdram protocol", detail);
    ok = sdram.refresh_rate_ok(detail);
    check(ok, "sdram refresh", detail);

    detail = $sformatf("%0d errors in %0d commands", usb.protocol_errors, usb.commands);
    foreach (usb.error_messages[i]) detail = {detail, "\n    ", usb.error_messages[i]};
    check(usb.protocol_errors == 0, "usb protocol", detail);

    detail = $sformatf("%0d errors", partner0.framing_errors);
    foreach (partner0.framing_messages[i]) detail = {detail, "\n    ", partner0.framing_messages[i]};
    check(partner0.framing_errors == 0, "port 0 transmit framing", detail);
    detail = $sformatf("%0d errors", partner1.framing_errors);
    foreach (partner1.framing_messages[i]) detail = {detail, "\n    ", partner1.framing_messages[i]};
    check(partner1.framing_errors == 0, "port 1 transmit framing", detail);

    note($sformatf("port 0 PAUSE frames %0d (%0d nonzero), partner held %0d byte times",
                   partner0.pause_frames, partner0.pause_nonzero, partner0.pause_held_cycles));
    note($sformatf("port 1 PAUSE frames %0d (%0d nonzero), partner held %0d byte times",
                   partner1.pause_frames, partner1.pause_nonzero, partner1.pause_held_cycles));
  endtask

  // QUIESCENCE
  // After the streams end, wait until every completed job the model lists
  // has been counted, no job or join is busy and every expected result frame
  // has arrived, then a little longer to catch stray frames.
  task automatic wait_quiet();
    logic [31:0] value;
    logic [7:0]  status;
    bit          quiet;
    realtime     deadline;

    deadline = time_limit - CHECK_TIME;
    do begin
      #5us;
      read_register(REG_JOB_STATUS, value, status);
      if (status == STATUS_DONE) begin
        last_job_status = value;
        jobs_completed += longint'(8'(value[31:24] - completed_raw));
        completed_raw   = value[31:24];
      end
      quiet = status == STATUS_DONE && value[20:16] == 5'b0 && sdram.init_done &&
              jobs_completed >= longint'(completed_jobs.size()) &&
              partner0.result_frames.size() >= expected_frames[0].size() &&
              partner1.result_frames.size() >= expected_frames[1].size();
    end while (!quiet && $realtime < deadline);
    if (!quiet) begin
      check(1'b0, "end of case", "the design did not go idle before the time limit");
      note($sformatf("last JOB_STATUS %08x, %0d jobs completed, %0d and %0d result frames",
                     last_job_status, jobs_completed, partner0.result_frames.size(),
                     partner1.result_frames.size()));
    end else #20us;
  endtask

  // WATCHDOG
  realtime time_limit;

  initial begin
    wait (time_limit > 0.0);
    #(time_limit);
    finish_run($sformatf("timeout after %0.0f us of simulated time", time_limit / 1us));
  end

  // MAIN
  initial begin
    logic [31:0] value;
    logic [7:0]  status;
    real         limit_us;
    realtime     bring_up_limit;

    if (!$value$plusargs("case=%s", case_path)) begin
      $display("FAIL run: +case=FILE is required");
      $fatal(1, "no case");
    end
    if (!$value$plusargs("expect=%s", expect_path)) begin
      $display("FAIL run: +expect=DIR is required");
      $fatal(1, "no expected output");
    end
    read_case();
    usb.seed = seed;
    if (!file_exists({expect_path, "/registers.txt"}))
      check(1'b0, "expected output", {"missing ", expect_path, "/registers.txt"});

    // Time limit: the longest stream, twice, plus two idle timeouts and 2 ms.
    begin
      real longest;

      longest = 0.0;
      foreach (stream_time_ns[i]) if (stream_time_ns[i] > longest) longest = stream_time_ns[i];
      limit_us = 2000.0 + 2.0 * longest / 1000.0 + 2.0 * idle_timeout * 0.02;
      void'($value$plusargs("timeout_us=%f", limit_us));
      time_limit = limit_us * 1us;
      stream_deadline = time_limit - 2 * CHECK_TIME;
      note($sformatf("case %s, time limit %0.0f us", case_path, limit_us));
    end

    // bring-up
    #1ns;
    button_reset_n = 1'b0;
    #1us;
    button_reset_n = 1'b1;
    bring_up_limit = $realtime + 1ms;
    do begin
      #2us;
      read_register(REG_CLOCK_STATUS, value, status);
    end while ((status != STATUS_DONE || value[6:0] != 7'h7f) && $realtime < bring_up_limit);
    check(status == STATUS_DONE && value[6:0] == 7'h7f, "bring-up",
          $sformatf("CLOCK_STATUS %08x after %0.1f us", value, $realtime / 1us));
    read_register(REG_ID, value, status);
    check(status == STATUS_DONE && value == ID_VALUE, "ID", $sformatf("%08x", value));
    usb.send_unknown(8'ha5, status);
    check(status == 8'h03, "unknown command", $sformatf("answered with status 0x%02x", status));
    write_register(REG_IDLE_TIMEOUT, 32'(idle_timeout), "idle timeout");
    wait_maps_clear("bring-up");

    // streams
    fork
      run_port(0, port0_events);
      run_port(1, port1_events);
      run_host();
    join
    if (out_of_time) begin
      check(1'b0, "run", $sformatf("streams stopped at their deadline of %0.0f us", stream_deadline / 1us));
      report_state();
    end else begin
      note($sformatf("streams ended at %0.1f us", $realtime / 1us));
    end

    model_without_drops();
    load_expected();
    wait_quiet();

    // checks
    foreach (completed_jobs[i]) begin
      check_column(completed_jobs[i], 0);
      check_column(completed_jobs[i], 1);
    end
    check_results(0);
    check_results(1);
    check_registers();
    check_rx_fifo_faults();
    check_fault_applied();
    check_single_faults();
    check_board();
    finish_run("");
  end
endmodule
