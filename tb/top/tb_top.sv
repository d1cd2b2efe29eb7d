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
  localparam logic [15:0] REG_HOST_STATUS      = 16'h018;
  localparam logic [15:0] REG_JOB_START        = 16'h100;
  localparam logic [15:0] REG_JOB_STATUS       = 16'h104;
  localparam logic [15:0] REG_ERROR_FLAGS      = 16'h108;
  localparam logic [15:0] REG_INJECT_SELECT    = 16'h140;
  localparam logic [15:0] REG_INJECT_MASK_0    = 16'h144;
  localparam logic [15:0] REG_INJECT_MASK_1    = 16'h148;
  localparam logic [15:0] REG_INJECT_MASK_2    = 16'h14c;

  localparam logic [15:0] REG_PHY_CONTROL      = 16'h0c0;
  localparam logic [15:0] REG_MDIO_COMMAND     = 16'h0c4;
  localparam logic [15:0] REG_MDIO_STATUS      = 16'h0c8;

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

  // Port 0's PHY is strapped to address 1 and answers as late as clause 22
  // allows, port 1's to address 2 and answers at once.
  pullup (phy_mdio);

  mdio_phy_model #(.ADDRESS(5'd1), .ID_LOW(16'h7201), .CLOCK_TO_OUTPUT(300ns)) phy0 (
    .mdc(phy_mdc), .mdio(phy_mdio), .reset_n(phy_reset_n));

  mdio_phy_model #(.ADDRESS(5'd2), .ID_LOW(16'h7202), .CLOCK_TO_OUTPUT(0ns)) phy1 (
    .mdc(phy_mdc), .mdio(phy_mdio), .reset_n(phy_reset_n));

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
          "trace_frame_rows": trace_set_frame_rows(number_of(words[2]) != 0.0);
          "end_paused0", "end_paused1": stop_setting(words[1], words[2]);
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
      if (words[1] == "trace_read") stream_time_ns[stream] += 3.5e6;   // a full buffer at three reads a word
      stream_time_ns[stream] += meet_stream_ns(words);
      stream_time_ns[stream] += board_stream_ns(words);
`ifndef TB_OPAQUE_DUT
      if (words[1] == "phy_pulse" || words[1] == "phy_reset_end") stream_time_ns[stream] += 10.2e6;
`endif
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
  // with each of those frames replaced by an overflow_drop event.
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
    int    drop_line[int];                        // port of each dropped frame line
    int    file;
    int    line_number;
    string line;
    int    status;

`ifdef TB_OPAQUE_DUT
    if (overflow_times[0].size() + overflow_times[1].size() == 0) return;
`else
    if (overflow_times[0].size() + overflow_times[1].size() + refused_frame_lines.size() == 0) return;
    foreach (refused_frame_lines[i]) drop_line[refused_frame_lines[i]] = 1'b1;
`endif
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
        drop_line[sent_frame_lines[port][frame]] = port;
      end
      note($sformatf("port %0d dropped %0d whole frames for lack of FIFO room", port,
                     overflow_times[port].size()));
    end

    if (!$value$plusargs("model=%s", model_path)) begin
      check(1'b0, "overflow drops", "frames were dropped or refused and no +model=PATH was given to run the model again");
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
      if (drop_line.exists(line_number)) $fwrite(file, "p%0d overflow_drop\n", drop_line[line_number]);
      else $fwrite(file, "%s", lines[i]);
    end
    $fclose(file);

    status = $system({"rm -rf ", expect_path, "_overflow && ", model_path, " ", filtered_path, " ",
                      expect_path, "_overflow > ", expect_path, "_overflow.log 2>&1"});
    check(status == 0, "overflow drops", $sformatf("model run again without %0d dropped or refused frames, exit status %0d",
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
      end else if (kind == "idle_timeout" && words.size() == 3) begin
        // Only the model reads this. The design cuts the column when its own
        // idle timer expires, so the case keeps the port quiet from here on.
`ifndef TB_OPAQUE_DUT
      end else if (kind == "first_frame") begin
        sent_frame_lines[port].push_back(line_number);
        send_first_frame(port, words, line_number);
`endif
      end else if (kind == "wait_start" && words.size() == 4) begin
        int count;

        void'($sscanf(words[3], "%d", count));
        wait_job_taken(count);
      end else if (meet_port_event(kind)) begin
        meet_run(port, words, line_number);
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

  task automatic run_reset(input string domain, input int line_number, input bit first_cycle);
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
    if (first_cycle) first_cycle_access(domain, line_number, 1'b0);
    write_register(REG_SOFT_RESET, 32'(1) << bit_index, {"reset ", domain});
    if (first_cycle) first_cycle_access(domain, line_number, 1'b1);
    do read_register(REG_SOFT_RESET, value, status);
    while ((value[bit_index] || status != STATUS_DONE) && !late());

    // An access right after the sequence ends must be refused or served.
    read_register(REG_JOB_STATUS, value, status);
    check(status == STATUS_DONE || status == STATUS_REFUSED, {"reset ", domain},
          $sformatf("first core access after the reset answered with status 0x%02x", status));

    if (domain == "core" || domain == "sdram") last_reset_time = $realtime;
    if (domain == "core") begin
      core_reset_seen        = 1'b1;
      register_fault_armed   = 1'b0;
      register_single_faults = 0;
      hardware_job_count = 0;
      completed_raw      = 8'h00;
      wait_maps_clear({"reset ", domain});
      core_resets_done++;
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

  // JOB START WORD
  // Bits 15-0 carry the job number and bit 16 the collation, 1 for nocase.
  task automatic start_word(input string words[$], input int line_number, output logic [31:0] word);
    int job;

    if (words.size() < 4 || words.size() > 5 || $sscanf(words[3], "%d", job) != 1)
      finish_run($sformatf("case line %0d: %s takes JOB [binary|nocase]", line_number, words[2]));
    word = 32'(job) & 32'hffff;
    if (words.size() == 5) begin
      if (words[4] == "nocase") word[16] = 1'b1;
      else if (words[4] != "binary")
        finish_run($sformatf("case line %0d: unknown collation %s", line_number, words[4]));
    end
  endtask

  // IGNORED JOB START
  // Written at once while another start is pending, so the design drops it
  // with its collation. ERROR_FLAGS bit 31 is cleared first, so that the
  // write must set it again, and the model takes the event as a no-op.
  task automatic run_start_ignored(input string words[$], input int line_number);
    string       name;
    logic [31:0] start;
    logic [31:0] value;
    logic [7:0]  status;

    name = $sformatf("case line %0d job_start_ignored", line_number);
    start_word(words, line_number, start);
    write_register(REG_ERROR_FLAGS, 32'h8000_0000, name);
    read_register(REG_JOB_STATUS, value, status);
    check(status == STATUS_DONE && value[17], name,
          $sformatf("JOB_STATUS %08x status 0x%02x before the write, a pending start expected", value, status));
    write_register(REG_JOB_START, start, name);
    read_register(REG_ERROR_FLAGS, value, status);
    check(status == STATUS_DONE && value[31], name,
          $sformatf("ERROR_FLAGS %08x status 0x%02x after the write, bit 31 expected", value, status));
  endtask

  // COLLATION AT EACH JOB BEGIN
  // Starts begin in the order written, each with its own bit 16, and a core
  // reset drops the start that waits. The stub top and the netlist have no
  // job_collation to probe.
  bit collation_expected[$];
  int collation_begins = 0;
  int collation_wrong  = 0;

`ifndef TB_OPAQUE_DUT
  always @(negedge dut.reset_n_core) collation_expected.delete();

  always @(posedge dut.clock_core)
    if (dut.job_begin) begin
      collation_begins++;
      if (collation_expected.size() == 0 || dut.job_collation !== collation_expected[0]) begin
        if (collation_wrong == 0)
          note($sformatf("job %0d began with collation %b, expected %s", dut.job_number, dut.job_collation,
                         collation_expected.size() == 0 ? "no start" : $sformatf("%b", collation_expected[0])));
        collation_wrong++;
      end
      if (collation_expected.size() > 0) void'(collation_expected.pop_front());
    end
`endif

  task automatic check_collations();
    if (collation_begins == 0) return;
    check(collation_wrong == 0, "job collations",
          $sformatf("%0d jobs began, %0d with a collation other than their start's", collation_begins,
                    collation_wrong));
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
        logic [31:0] start;

        // The design ignores a start written while another is pending, and
        // the model takes every start, so the host first waits for the
        // pending start to begin. The start time is taken before the command
        // goes out, because the design may begin writing before the response
        // comes back.
        start_word(words, line_number, start);
        wait_start_taken();
        job_hardware_index.push_back(hardware_job_count);
        job_start_time.push_back($realtime);
        hardware_job_count++;
        collation_expected.push_back(start[16]);
        write_register(REG_JOB_START, start, "job start");
        starts_written++;
      end else if (kind == "job_start_ignored") begin
        run_start_ignored(words, line_number);
      end else if (kind == "core_stop") begin
        run_core_stop(number_of(words[3]));
`ifndef TB_OPAQUE_DUT
      end else if (kind == "reset" || kind == "reset_first") begin
        run_reset(words[3], line_number, kind == "reset_first");
`else
      end else if (kind == "reset") begin
        run_reset(words[3], line_number, 1'b0);
`endif
      end else if (kind == "inject") begin
        run_inject(words[3], words[4], words[5], line_number);
      end else if (kind == "mdio_read" || kind == "mdio_write" || kind == "phy_reset") begin
        run_management(words, line_number);
`ifndef TB_OPAQUE_DUT
      end else if (kind == "phy_pulse" || kind == "phy_reset_end") begin
        run_phy_pulse(kind == "phy_pulse", line_number);
`endif
      end else if (kind.len() > 6 && kind.substr(0, 5) == "trace_") begin
        run_trace(words, line_number);
      end else if (kind == "reset_start" || kind == "reset_wait" || kind == "usb_stop" || kind == "usb_start" ||
                   kind == "usb_purge" || kind == "host_status" || kind == "host_status_clear") begin
        run_host_clock(words, line_number);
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
      end else if (board_host_event(kind)) begin
        run_board(words, line_number);
      end else if (meet_host_event(kind)) begin
        meet_run(2, words, line_number);
      end else if (stop_host_event(kind)) begin
        stop_host_run(words, line_number);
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
    else if (memory_name == "mirror") memory = 10;
    else if (memory_name == "trace") memory = 11;
    else finish_run($sformatf("case line %0d: unknown memory %s", line_number, memory_name));
    void'($sscanf(address_text, "%h", address));
    mask = '0;
    for (int i = 0; i < mask_text.len(); i++) begin
      int nibble;

      void'($sscanf(mask_text.substr(i, i), "%h", nibble));
      mask = {mask[67:0], nibble[3:0]};
    end
    if ($countones(mask) == 1 && memory != 11) begin
      one_bit_faults++;
      if (memory == 8 || memory == 9) one_bit_rx_fifo_faults++;
    end
    if (memory >= 10) begin
      arm_flip_fault(memory - 10, address, mask);
      return;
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

  // HOST CLOCK EVENTS
  // usb_stop sends one command and stops usb_clkout at a chosen point of it.
  // That command is never answered. Once the clock is back the host empties
  // the FIFO both ways before its next command, as after a lost connection.
  localparam realtime RESET_LIMIT = 2ms;

  int host_resets_stopped = 0;                    // host domain resets asserted with usb_clkout stopped
  int host_resets_before  = 0;

`ifndef TB_OPAQUE_DUT
  always @(negedge dut.reset_n_host) if (usb.clock_stopped) host_resets_stopped++;
`endif

  function automatic bit reset_bits(input string text, output logic [31:0] bits);
    string name;

    bits = '0;
    name = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] != ",") begin
        name = {name, text[i]};
        continue;
      end
      case (name)
        "rx0":   bits[2] = 1'b1;
        "rx1":   bits[3] = 1'b1;
        "tx":    bits[4] = 1'b1;
        "host":  bits[5] = 1'b1;
        default: return 1'b0;
      endcase
      name = "";
    end
    return 1'b1;
  endfunction

  task automatic run_host_clock(input string words[$], input int line_number);
    string       name;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0]  status;
    realtime     limit;

    name = $sformatf("case line %0d %s", line_number, words[2]);
    case (words[2])
      "reset_start": begin
        if (words.size() != 4 || !reset_bits(words[3], value))
          finish_run($sformatf("case line %0d: reset_start takes rx0, rx1, tx or host, joined by commas", line_number));
        write_register(REG_SOFT_RESET, value, name);
      end

      "reset_wait": begin
        limit = $realtime + RESET_LIMIT;
        do read_register(REG_SOFT_RESET, value, status);
        while ((status != STATUS_DONE || value[5:0] != 6'h0) && $realtime < limit && !late());
        check(status == STATUS_DONE && value[5:0] == 6'h0, name,
              $sformatf("SOFT_RESET %08x status 0x%02x at %0.1f us", value, status, $realtime / 1us));
      end

      "usb_stop":
        run_usb_stop(words, line_number, name);

      "usb_start": begin
        if (!usb.clock_stopped) begin
          check(1'b0, name, "usb_clkout was not stopped");
        end else begin
`ifndef TB_OPAQUE_DUT
          check(host_resets_stopped > host_resets_before, name,
                $sformatf("host domain reset asserted %0d times while usb_clkout was stopped for %0.1f us",
                          host_resets_stopped - host_resets_before, ($realtime - usb.stop_time) / 1us));
`endif
          usb.restart_clock();
        end
      end

      // The host sends nothing for two cycles after a purge.
      "usb_purge": begin
        usb.purge();
        if (!usb.clock_stopped) repeat (2) @(posedge usb_clkout);
      end

      "host_status": begin
        if (words.size() != 4 || $sscanf(words[3], "%h", expected) != 1)
          finish_run($sformatf("case line %0d: host_status takes a hex value", line_number));
        read_register(REG_HOST_STATUS, value, status);
        check(status == STATUS_DONE && value == expected, name,
              $sformatf("HOST_STATUS %08x status 0x%02x, expected %08x", value, status, expected));
      end

      default: begin
        if (words.size() != 4 || $sscanf(words[3], "%h", value) != 1)
          finish_run($sformatf("case line %0d: host_status_clear takes a hex value", line_number));
        write_register(REG_HOST_STATUS, value, name);
      end
    endcase
  endtask

  task automatic run_usb_stop(input string words[$], input int line_number, input string name);
    int          phase;
    int          count;
    int          response_length;
    logic [15:0] address;
    logic [31:0] data;
    logic [7:0]  bytes[$];
    bit          writing;
    bit          stopped;

    writing = words.size() == 8 && words[5] == "write";
    if (!(writing || words.size() == 7 && words[5] == "read") || $sscanf(words[4], "%d", count) != 1 ||
        $sscanf(words[6], "%h", address) != 1 || (writing && $sscanf(words[7], "%h", data) != 1))
      finish_run($sformatf("case line %0d: usb_stop takes PHASE COUNT read ADDRESS or PHASE COUNT write ADDRESS VALUE",
                           line_number));

    bytes.push_back(writing ? 8'h57 : 8'h52);
    bytes.push_back(address[15:8]);
    bytes.push_back(address[7:0]);
    if (writing) for (int i = 3; i >= 0; i--) bytes.push_back(data[8 * i +: 8]);
    response_length = writing ? 2 : 6;
    case (words[3])
      "read":    phase = usb.CUT_READ;
      "request": phase = usb.CUT_REQUEST;
      "write":   phase = usb.CUT_WRITE;
      default:   finish_run($sformatf("case line %0d: usb_stop phase is read, request or write", line_number));
    endcase
    if (phase == usb.CUT_READ && (count < 1 || count >= bytes.size()) ||
        phase == usb.CUT_REQUEST && count < 0 ||
        phase == usb.CUT_WRITE && (count < 1 || count >= response_length))
      finish_run($sformatf("case line %0d: usb_stop count %0d is outside the %s phase", line_number, count, words[3]));

    host_resets_before = host_resets_stopped;
    usb.cut_command(bytes, phase, count, stopped);
    check(stopped && !usb.cut_late, name,
          !stopped ? string'("the command never reached that point within 100 us")
                   : $sformatf("usb_clkout stopped at %0.3f us after %0d command bytes and %0d response bytes%s",
                               usb.stop_time / 1us, usb.cut_taken, usb.cut_written,
                               usb.cut_late ? string'(", the response began before the request point") : string'("")));
  endtask

  // PHY MANAGEMENT EVENTS
  // A frame takes 65 MDC cycles of 480 ns, so 200 us covers one with room
  // for the register accesses around it.
  localparam realtime MDIO_LIMIT = 200us;

  task automatic run_management(input string words[$], input int line_number);
    string       name;
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;
    int          phy;
    int          register;
    logic [15:0] data;
    bit          reading;
    bit          answer;
    bit          stopped;

    name = $sformatf("case line %0d %s", line_number, words[2]);

    if (words[2] == "phy_reset") begin
      if (words.size() != 4) finish_run($sformatf("case line %0d: phy_reset takes NS", line_number));
      write_register(REG_PHY_CONTROL, 32'h1, name);
      #100ns;
      check(phy_reset_n === 1'b0, name, $sformatf("phy_reset_n %b after PHY_CONTROL 1", phy_reset_n));
      #(number_of(words[3]) * 1ns);
      write_register(REG_PHY_CONTROL, 32'h0, name);
      #100ns;
      check(phy_reset_n === 1'b1, name, $sformatf("phy_reset_n %b after PHY_CONTROL 0", phy_reset_n));
      return;
    end

    if (words.size() != 6 && !(words.size() == 7 && words[6] == "stopped"))
      finish_run($sformatf("case line %0d: %s takes PHY REGISTER VALUE [stopped]", line_number, words[2]));
    reading = words[2] == "mdio_read";
    stopped = words.size() == 7;
    answer  = !(reading && words[5] == "none");
    if ($sscanf(words[3], "%d", phy) != 1 || $sscanf(words[4], "%d", register) != 1 ||
        phy < 0 || phy > 31 || register < 0 || register > 31 ||
        (answer && $sscanf(words[5], "%h", data) != 1))
      finish_run($sformatf("case line %0d: bad %s arguments", line_number, words[2]));
    if (!answer) data = 16'hffff;

    // The core clock is stopped first, so the frame is seen to run without it.
    if (stopped) begin
      write_register(REG_CONTROL, 32'h1, name);
      limit = $realtime + MDIO_LIMIT;
      do read_register(REG_CLOCK_STATUS, value, status);
      while (value[2] && $realtime < limit);
      check(!value[2], name, $sformatf("CLOCK_STATUS %08x after the stop request", value));
    end

    write_register(REG_MDIO_COMMAND, {5'h0, reading, 5'(phy), 5'(register), reading ? 16'h0 : data}, name);
    limit = $realtime + MDIO_LIMIT;
    do read_register(REG_MDIO_STATUS, value, status);
    while ((status != STATUS_DONE || value[0]) && $realtime < limit);
    if (reading)
      check(status == STATUS_DONE && value[2:0] == {!answer, 2'b00} && value[31:16] == data, name,
            $sformatf("MDIO_STATUS %08x status 0x%02x, expected data %04x and %s", value, status, data,
                      answer ? "an answer" : "no answer"));
    else
      check(status == STATUS_DONE && value[1:0] == 2'b00, name,
            $sformatf("MDIO_STATUS %08x status 0x%02x", value, status));

    if (stopped) begin
      read_register(REG_JOB_STATUS, value, status);
      check(status == STATUS_CORE_STOPPED, name,
            $sformatf("core register read after the frame answered with status 0x%02x", status));
      write_register(REG_CONTROL, 32'h0, name);
      do read_register(REG_CLOCK_STATUS, value, status);
      while (!value[2] && !late());
    end
  endtask

  task automatic check_management();
    string detail;

    detail = $sformatf("%0d errors, %0d reads, %0d writes", phy0.errors, phy0.reads, phy0.writes);
    foreach (phy0.error_messages[i]) detail = {detail, "\n    ", phy0.error_messages[i]};
    check(phy0.errors == 0, "port 0 PHY management", detail);
    detail = $sformatf("%0d errors, %0d reads, %0d writes", phy1.errors, phy1.reads, phy1.writes);
    foreach (phy1.error_messages[i]) detail = {detail, "\n    ", phy1.error_messages[i]};
    check(phy1.errors == 0, "port 1 PHY management", detail);
  endtask

  // FIRST CYCLE AFTER A RESET
  // Every access here is timed from the domain's reset net inside the design,
  // and its timing check fails when the access reaches the design a cycle
  // late. A refused frame is left out of the model run like an overflow drop.
  localparam realtime RELEASE_LIMIT = 100us;
  localparam realtime USB_PERIOD    = 1000.0ns / 60.0;

  int      refused_frame_lines[$];
  string   release_domain  = "";
  bit      release_armed   = 1'b0;
  realtime release_time;
  int      release_edge;                          // usb_clkout edge that first saw RXF# low
  int      release_edge_expected;
  realtime usb_edge_time = 0.0;

  always @(posedge usb_clkout) usb_edge_time = $realtime;
  realtime read_strobe_time;
  realtime host_refuse_end;

  task automatic wait_release(input string domain);
`ifndef TB_OPAQUE_DUT
    case (domain)
      "host":  begin wait (!dut.reset_n_host);   @(posedge dut.reset_n_host);   end
      "core":  begin wait (!dut.reset_n_core);   @(posedge dut.reset_n_core);   end
      "sdram": begin wait (!dut.reset_n_sdram);  @(posedge dut.reset_n_sdram);  end
      "tx":    begin wait (!dut.reset_n_tx[0]);  @(posedge dut.reset_n_tx[0]);  end
      "rx0":   begin wait (!dut.reset_n_rx[0]);  @(posedge dut.reset_n_rx[0]);  end
      "rx1":   begin wait (!dut.reset_n_rx[1]);  @(posedge dut.reset_n_rx[1]);  end
      default: finish_run({"no reset net for domain ", domain});
    endcase
`endif
    release_time = $realtime;
  endtask

  // Each access runs in a process of its own, as the trace events do, so
  // that Verilator does not split the streams' main block.
  string first_cycle_domain;
  int    first_cycle_line;
  bit    first_cycle_after;
  bit    first_cycle_pending = 1'b0;

  task automatic first_cycle_access(input string domain, input int line_number, input bit after_write);
    first_cycle_domain  = domain;
    first_cycle_line    = line_number;
    first_cycle_after   = after_write;
    first_cycle_pending = 1'b1;
    wait (!first_cycle_pending);
  endtask

  initial forever begin
    wait (first_cycle_pending);
    first_cycle_run(first_cycle_domain, first_cycle_line, first_cycle_after);
    first_cycle_pending = 1'b0;
  end

  task automatic first_cycle_run(input string domain, input int line_number, input bit after_write);
    string name;

    name = $sformatf("case line %0d first cycle after the %s reset", line_number, domain);
`ifdef TB_OPAQUE_DUT
    finish_run({name, ": needs the RTL hierarchy"});
`else
    // A tx reset waits for the frame being sent, so it is written once port
    // 0 holds a second complete frame behind it, which is then due at the
    // release. An sdram reset is written once the encode commits rows,
    // because the port's mark alone let the reset come before the first commit.
    if (!after_write) begin
      if (domain == "tx") wait_tx_backlog(name);
      if (domain == "sdram") wait_commits(name);
      return;
    end
    if (domain == "host" || domain == "core") first_cycle_register(domain, name);
    else if (domain == "tx") first_cycle_tx(name);
    else if (domain == "sdram") first_cycle_sdram(name);
    else finish_run($sformatf("case line %0d: the rx access is a first_frame of the port stream", line_number));
`endif
  endtask

  // The read waits in the FIFO model with RXF# held high until the reset
  // ends. RXF# then falls 4 ns after a usb_clkout edge, so it is due on the
  // first edge at least a period less 4 ns after the release. For the host
  // reset that is the first edge, as the release is itself on usb_clkout.
  task automatic first_cycle_register(input string domain, input string name);
    logic [15:0] address;
    logic [31:0] value;
    logic [7:0]  status;
    int          refusals;
    realtime     limit;

    address        = domain == "host" ? REG_ID : REG_JOB_STATUS;
    release_domain = domain;
    release_edge   = 0;
    usb.hold_receive = 1'b1;
    release_armed  = 1'b1;
    read_register(address, value, status);

    refusals = 0;
    limit    = $realtime + RELEASE_LIMIT;
    while (status == STATUS_REFUSED && $realtime < limit) begin
      refusals++;
      read_register(address, value, status);
    end
    check(!release_armed && release_edge == release_edge_expected && (domain != "host" || release_edge == 1), name,
          $sformatf("RXF# first seen low on usb_clkout edge %0d after the release, due on edge %0d", release_edge,
                    release_edge_expected));
    if (domain == "host") begin
      check(status == STATUS_DONE && value == ID_VALUE && refusals == 0 && read_strobe_time >= host_refuse_end,
            name, $sformatf("ID read %08x status 0x%02x, first RD# %0.1f ns and host refuse released %0.1f ns after the reset",
                            value, status, (read_strobe_time - release_time) / 1ns,
                            (host_refuse_end - release_time) / 1ns));
    end else begin
      check(status == STATUS_DONE && refusals > 0, name,
            $sformatf("JOB_STATUS read refused %0d times, then status 0x%02x", refusals, status));
    end
  endtask

`ifndef TB_OPAQUE_DUT
  initial forever begin
    wait (release_armed);
    read_strobe_time = 0.0;
    host_refuse_end  = 0.0;
    // Edges are counted by time from the release, so a late hold release
    // cannot restart the count.
    wait_release(release_domain);
    release_edge_expected = usb_edge_time + USB_PERIOD - release_time >= USB_PERIOD - 4.01ns ? 1 : 2;
    usb.hold_receive = 1'b0;
    for (int edge_count = 1; edge_count <= 3 && release_edge == 0; edge_count++) begin
      @(posedge usb_clkout);
      if (dut.host.rxf_n_delayed === 1'b0) release_edge = int'($ceil(($realtime - release_time) / USB_PERIOD - 0.001));
    end
    release_armed = 1'b0;
    while (dut.side_refuse[9] && $realtime < release_time + RELEASE_LIMIT) @(posedge usb_clkout);
    host_refuse_end = $realtime;
    wait (!usb_rd_n || $realtime > release_time + RELEASE_LIMIT);
    read_strobe_time = $realtime;
  end

  task automatic wait_tx_backlog(input string name);
    realtime limit;

    limit = $realtime + RELEASE_LIMIT;
    while (!(dut.g_port[0].mac.buffers.frame_ready && dut.g_port[0].mac.transmit.state != 0 &&
             !dut.g_port[0].mac.buffers.tx_buffer_free) && $realtime < limit)
      @(posedge dut.clock_core);
    check($realtime < limit, name, "port 0 held a result frame behind the one being sent");
  endtask

  task automatic wait_commits(input string name);
    realtime limit;

    limit = $realtime + 500us;
    while (!(dut.commit_valid && dut.commit_ready) && $realtime < limit) @(posedge dut.clock_core);
    check($realtime < limit, name, $sformatf("rows committed from %0.1f us on", $realtime / 1us));
  endtask

  // Both ports' buffers are sent on the one tx clock.
  task automatic first_cycle_tx(input string name);
    logic [1:0] ready;

    wait_release("tx");
    @(posedge dut.clock_tx);
    ready = {dut.g_port[1].mac.buffers.frame_ready, dut.g_port[0].mac.buffers.frame_ready};
    check(ready != 2'b00 && dut.side_refuse[7:6] == 2'b11, name,
          $sformatf("result frame ready on ports %b, tx refuse %b on the first tx edge", ready, dut.side_refuse[7:6]));
  endtask

  task automatic first_cycle_sdram(input string name);
    bit      offered;
    bit      taken;
    realtime limit;

    wait_release("sdram");
    @(posedge dut.clock_core);
    offered = dut.commit_valid;
    taken   = dut.commit_ready;
    limit   = $realtime + RELEASE_LIMIT;
    while (!(dut.commit_valid && dut.commit_ready) && $realtime < limit) @(posedge dut.clock_core);
    check(offered && !taken && dut.commit_valid && dut.commit_ready && !dut.side_refuse[2], name,
          $sformatf("DMA write offered %0d and taken %0d on the first core edge, taken %0.0f ns after the release",
                    offered, taken, ($realtime - release_time) / 1ns));
  endtask
`endif

  // RX FRAME IN THE FIRST RXC CYCLE
  // The partner drives a symbol from its own clock edge 2 ns ahead of RXC, so
  // a frame queued on the release edge has its first preamble nibble sampled
  // on the next RXC edge. A core reset ends on the core clock, and there the
  // first RXC edge more than 2 ns after the release is the one due. The design takes the frame when refuse is low from
  // its delimiter to its decision and discards it whole otherwise.
  bit      first_symbol_armed[2]  = '{1'b0, 1'b0};
  realtime first_release[2];
  string   first_name[2];
  bit      outcome_watch[2]       = '{1'b0, 1'b0};
  bit      outcome_done[2];
  bit      outcome_started[2];
  bit      outcome_refused[2];
  int      outcome_tail[2];
  int      outcome_commits[2];
  int      outcome_drops[2];

  string first_frame_words[2][$];
  int    first_frame_line[2];
  bit    first_frame_pending[2] = '{1'b0, 1'b0};

  task automatic send_first_frame(input int port, input string words[$], input int line_number);
    first_frame_words[port]   = words;
    first_frame_line[port]    = line_number;
    first_frame_pending[port] = 1'b1;
    wait (!first_frame_pending[port]);
  endtask

  for (genvar port = 0; port < 2; port++) begin : g_first_frame_run
    initial forever begin
      wait (first_frame_pending[port]);
      first_frame_run(port, first_frame_words[port], first_frame_line[port]);
      first_frame_pending[port] = 1'b0;
    end
  end

  task automatic first_frame_run(input int port, input string words[$], input int line_number);
    string      name;
    string      domain;
    logic [7:0] bytes[$];
    realtime    limit;

    if (words.size() < 5 || !parse_hex_bytes(words, 4, bytes))
      finish_run($sformatf("case line %0d: first_frame takes DOMAIN HEX", line_number));
    domain = words[3];

    name = $sformatf("case line %0d first RXC cycle after the %s reset", line_number, domain);
`ifdef TB_OPAQUE_DUT
    finish_run({name, ": needs the RTL hierarchy"});
`endif
    if (domain != "rx" && domain != "core")
      finish_run($sformatf("case line %0d: first_frame takes rx or core", line_number));
    wait_release(domain == "core" ? "core" : $sformatf("rx%0d", port));
    check((port == 0 ? partner0.line_queue.size() : partner1.line_queue.size()) == 0, name,
          "the line was idle at the release");
    first_release[port]      = release_time;
    first_name[port]         = name;
    first_symbol_armed[port] = 1'b1;
    outcome_done[port]       = 1'b0;
    outcome_started[port]    = 1'b0;
    outcome_commits[port]    = 0;
    outcome_drops[port]      = 0;
    outcome_watch[port]      = 1'b1;
    if (port == 0) partner0.send_frame(bytes, 1'b0);
    else partner1.send_frame(bytes, 1'b0);

    limit = $realtime + 2us;
    while (!outcome_done[port] && $realtime < limit) #10ns;
    outcome_watch[port] = 1'b0;
    if (!outcome_done[port]) begin
      check(1'b0, name, $sformatf("no decision by the MAC, delimiter %s", outcome_started[port] ? "seen" : "never seen"));
    end else if (!outcome_refused[port]) begin
      check(outcome_commits[port] == 1 && outcome_drops[port] == 0, name,
            $sformatf("refuse low from the delimiter on, %0d commits and %0d counted drops", outcome_commits[port],
                      outcome_drops[port]));
    end else begin
      check(outcome_commits[port] == 0 && outcome_drops[port] == 0, name,
            $sformatf("refused at the delimiter, %0d commits and %0d counted drops", outcome_commits[port],
                      outcome_drops[port]));
      refused_frame_lines.push_back(line_number);
    end
  endtask

  for (genvar port = 0; port < 2; port++) begin : g_first_frame
    wire       pin_rxc = port == 0 ? rgmii0_rxc : rgmii1_rxc;
    wire       pin_ctl = port == 0 ? rgmii0_rx_ctl : rgmii1_rx_ctl;
    wire [3:0] pin_rxd = port == 0 ? rgmii0_rxd : rgmii1_rxd;

    always @(posedge pin_rxc)
      if (first_symbol_armed[port] && $realtime - first_release[port] > 2ns) begin
        first_symbol_armed[port] = 1'b0;
        check(pin_ctl === 1'b1 && pin_rxd === 4'h5 && $realtime - first_release[port] > 2ns &&
              $realtime - first_release[port] <= 10.01ns, first_name[port],
              $sformatf("RX_CTL %b RXD %h on the RXC edge %0.2f ns after the release", pin_ctl, pin_rxd,
                        ($realtime - first_release[port]) / 1ns));
      end

`ifndef TB_OPAQUE_DUT
    // Refuse counts from the delimiter to the decision, two edges after RX_DV falls.
    always @(posedge dut.g_port[port].mac.receive.clock)
      if (outcome_watch[port] && !outcome_done[port]) begin
        if (!outcome_started[port]) begin
          if (dut.g_port[port].mac.receive.frame_start) begin
            outcome_started[port] = 1'b1;
            outcome_refused[port] = dut.g_port[port].mac.receive.refuse;
            outcome_tail[port]    = 0;
          end
        end else begin
          if (outcome_tail[port] == 0 && !dut.g_port[port].mac.receive.rx_valid) outcome_tail[port] = 1;
          else if (outcome_tail[port] > 0) outcome_tail[port]++;
          if (outcome_tail[port] <= 3) outcome_refused[port] |= dut.g_port[port].mac.receive.refuse;
          outcome_commits[port] += int'(dut.g_port[port].mac.receive.frame_commit);
          outcome_drops[port]   += int'(dut.g_port[port].mac.receive.drop_fcs) +
                                   int'(dut.g_port[port].mac.receive.drop_length);
          if (outcome_tail[port] == 4) outcome_done[port] = 1'b1;
        end
      end
`endif
  end

  // PHY RESET PULSE
  // Every low pulse of phy_reset_n is timed from its falling edge, or from the
  // end of the button reset when that came later, to its rising edge. The
  // stub top has no pulse counter, so the opaque builds leave the check out.
  localparam realtime PHY_RESET_MINIMUM = 10.1ms;

  realtime phy_low_since    = 0.0;
  realtime button_release   = 0.0;
  realtime phy_pulse_widths[$];

  always @(posedge button_reset_n) button_release = $realtime;
  always @(negedge phy_reset_n) phy_low_since = $realtime;

`ifndef TB_OPAQUE_DUT
  always @(posedge phy_reset_n)
    if (button_release > 0.0) begin
      realtime width;

      width = $realtime - (phy_low_since > button_release ? phy_low_since : button_release);
      phy_pulse_widths.push_back(width);
      check(width >= PHY_RESET_MINIMUM, "PHY reset pulse",
            $sformatf("phy_reset_n low for %0.6f ms, from %0.6f to %0.6f ms", width / 1ms,
                      (phy_low_since > button_release ? phy_low_since : button_release) / 1ms, $realtime / 1ms));
    end
`endif

  // With pulse set, PHY_CONTROL bit 0 is written as 1 and at once as 0, so
  // the pin is held low by the pulse counter alone.
  bit phy_event_pulse;
  int phy_event_line;
  bit phy_event_pending = 1'b0;

  task automatic run_phy_pulse(input bit pulse, input int line_number);
    phy_event_pulse   = pulse;
    phy_event_line    = line_number;
    phy_event_pending = 1'b1;
    wait (!phy_event_pending);
  endtask

  initial forever begin
    wait (phy_event_pending);
    phy_pulse_run(phy_event_pulse, phy_event_line);
    phy_event_pending = 1'b0;
  end

  task automatic phy_pulse_run(input bit pulse, input int line_number);
    string   name;
    int      measured;
    realtime limit;

    name     = $sformatf("case line %0d %s", line_number, pulse ? "phy_pulse" : "phy_reset_end");
    measured = phy_pulse_widths.size();
    if (pulse) begin
      if (phy_reset_n !== 1'b1) finish_run({name, ": phy_reset_n is already low"});
      write_register(REG_PHY_CONTROL, 32'h1, name);
      write_register(REG_PHY_CONTROL, 32'h0, name);
    end
    limit = $realtime + 11ms;
    while (phy_reset_n !== 1'b1 && $realtime < limit && !late()) #10us;
    #1us;
    check(phy_pulse_widths.size() == measured + 1, name,
          $sformatf("%0d pulses measured, phy_reset_n %b at %0.3f ms", phy_pulse_widths.size() - measured,
                    phy_reset_n, $realtime / 1ms));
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
  // the word, well before the core can read it. The write is taken from the
  // store's own block RAM port, behind its write stage.
  bit          rx_fifo_armed[2]   = '{1'b0, 1'b0};
  int          rx_fifo_address[2] = '{0, 0};
  logic [71:0] rx_fifo_mask[2];
  int          rx_fifo_applied    = 0;
  bit          rx_fifo_single     = 1'b0;        // a one-bit flip, which must be corrected
  bit          rx_fifo_live[2]    = '{1'b0, 1'b0};  // a one-bit flip still in its word
  int          rx_fifo_live_reads = 0;           // fetches of a word holding a one-bit flip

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
      if (rx_fifo_armed[port] && dut.g_port[port].mac.fifo.store.memory_write &&
          int'(dut.g_port[port].mac.fifo.store.memory_address) == rx_fifo_address[port]) begin
        rx_fifo_armed[port] = 1'b0;
        @(posedge dut.g_port[port].mac.fifo.rx_clock);
        #1ns;
        dut.g_port[port].mac.fifo.store.memory[rx_fifo_address[port]] ^= rx_fifo_mask[port];
        rx_fifo_live[port] = $countones(rx_fifo_mask[port]) == 1;
        rx_fifo_applied++;
      end

    always @(negedge dut.g_port[port].mac.fifo.rx_clock)
      if (rx_fifo_live[port] && dut.g_port[port].mac.fifo.store.memory_write &&
          int'(dut.g_port[port].mac.fifo.store.memory_address) == rx_fifo_address[port])
        rx_fifo_live[port] = 1'b0;

    always @(negedge dut.g_port[port].mac.fifo.core_clock)
      if (rx_fifo_live[port] && dut.g_port[port].mac.fifo.fetch &&
          int'(dut.g_port[port].mac.fifo.read_pointer[9:0]) == rx_fifo_address[port])
        rx_fifo_live_reads++;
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

  // EXACT CORRECTED COUNT
  // Without a one-bit fault in a memory that CORRECTED_ERRORS counts, the
  // count must stay 0. Every fetch of an RX FIFO word is taken by the parser,
  // so when one-bit RX FIFO flips are the only one-bit faults and no core
  // reset flushes the FIFO, the count must equal the fetches of flipped words.
  // The count of every other memory depends on how many walks or map reads
  // pass the word, so it is only checked to rise.
  int one_bit_faults         = 0;
  int one_bit_rx_fifo_faults = 0;
  bit core_reset_seen        = 1'b0;

  task automatic check_corrected_exact();
    logic [31:0] value;
    logic [7:0]  status;

    if (one_bit_faults != 0 && (one_bit_faults != one_bit_rx_fifo_faults || core_reset_seen)) return;
    read_register(16'h10c, value, status);
    if (one_bit_faults == 0)
      check(status == STATUS_DONE && value == 0, "corrected count",
            $sformatf("CORRECTED_ERRORS %0d without a one-bit fault", value));
    else
      check(status == STATUS_DONE && rx_fifo_live_reads > 0 && value == 32'(rx_fifo_live_reads), "rx fifo fault",
            $sformatf("CORRECTED_ERRORS %0d after %0d reads of a word with a one-bit flip", value,
                      rx_fifo_live_reads));
  endtask

  // HEAP MIRROR AND TRACE BUFFER FAULTS
  // Neither has an injection port, so these are flipped in the block RAM model
  // like the RX FIFO. A flip stays live until its word is written again, and
  // only a live word may be flagged when it is read.
  localparam int FLIP_MIRROR = 0;
  localparam int FLIP_TRACE  = 1;

  bit          flip_armed[2]   = '{1'b0, 1'b0};
  bit          flip_live[2]    = '{1'b0, 1'b0};
  int          flip_address[2] = '{0, 0};
  logic [71:0] flip_mask[2];
  int          flip_applied[2] = '{0, 0};
  int          flip_seen[2]    = '{0, 0};        // mirror reads, trace readouts that flagged the word
  logic [31:0] flip_corrected_before;

  task automatic arm_flip_fault(input int memory, input logic [31:0] address, input logic [71:0] mask);
    logic [7:0] status;

`ifdef TB_OPAQUE_DUT
    finish_run("a heap mirror or trace buffer fault needs the RTL hierarchy");
`endif
    flip_address[memory] = memory == FLIP_TRACE ? int'(address[10:0]) : int'(address[8:0]);
    flip_mask[memory]    = mask;
    flip_armed[memory]   = 1'b1;
    if (memory == FLIP_MIRROR) read_register(16'h10c, flip_corrected_before, status);
  endtask

  function automatic logic [1:0] trace_flip_flags(input int address);
    if (!flip_live[FLIP_TRACE] || address != flip_address[FLIP_TRACE]) return 2'b00;
    return $countones(flip_mask[FLIP_TRACE]) == 1 ? 2'b01 : 2'b10;
  endfunction

  // True when the flip is to be made after the write that comes at the next edge.
  function automatic bit flip_on_write(input int memory, input bit enable, input int address);
    if (!enable || address != flip_address[memory]) return 1'b0;
    flip_live[memory] = 1'b0;
    if (!flip_armed[memory]) return 1'b0;
    flip_armed[memory] = 1'b0;
    return 1'b1;
  endfunction

  function automatic void flip_made(input int memory);
    flip_live[memory] = 1'b1;
    flip_applied[memory]++;
  endfunction

`ifndef TB_OPAQUE_DUT
  always @(negedge dut.allocator.mirror.write_clock)
    if (flip_on_write(FLIP_MIRROR, dut.allocator.mirror.write_enable, int'(dut.allocator.mirror.write_address))) begin
      @(posedge dut.allocator.mirror.write_clock);
      #1ns;
      dut.allocator.mirror.memory[flip_address[FLIP_MIRROR]] ^= flip_mask[FLIP_MIRROR];
      flip_made(FLIP_MIRROR);
    end

  always @(negedge dut.trace.buffer.write_clock)
    if (flip_on_write(FLIP_TRACE, dut.trace.buffer.write_enable, int'(dut.trace.buffer.write_address))) begin
      @(posedge dut.trace.buffer.write_clock);
      #1ns;
      dut.trace.buffer.memory[flip_address[FLIP_TRACE]] ^= flip_mask[FLIP_TRACE];
      flip_made(FLIP_TRACE);
    end

  always @(negedge dut.allocator.mirror.read_clock)
    if (flip_live[FLIP_MIRROR] && dut.allocator.mirror.read_enable &&
        int'(dut.allocator.mirror.read_address) == flip_address[FLIP_MIRROR])
      flip_seen[FLIP_MIRROR]++;
`endif

  // A mirror flip must be read by the allocator, and a trace flip flagged by a
  // readout. A corrected mirror word must also be counted.
  task automatic check_flip_faults();
    string       names[2] = '{"heap mirror fault", "trace buffer fault"};
    logic [31:0] value;
    logic [7:0]  status;

    for (int memory = 0; memory < 2; memory++) begin
      if (!flip_armed[memory] && flip_applied[memory] == 0) continue;
      check(!flip_armed[memory] && flip_seen[memory] > 0, names[memory],
            $sformatf("word %0d %s, %0d %s", flip_address[memory],
                      flip_armed[memory] ? string'("never written") : string'("flipped"), flip_seen[memory],
                      memory == FLIP_MIRROR ? string'("allocator reads while flipped")
                                            : string'("readouts flagged it")));
    end
    if (flip_applied[FLIP_MIRROR] == 0 || $countones(flip_mask[FLIP_MIRROR]) != 1) return;
    read_register(16'h10c, value, status);
    check(status == STATUS_DONE && value > flip_corrected_before, names[FLIP_MIRROR],
          $sformatf("CORRECTED_ERRORS from %0d to %0d over the one-bit fault", flip_corrected_before, value));
  endtask

  // ===========================================================================
  // REQUESTS THAT MEET
  // ===========================================================================
  // Events that meet a running job, a reset or a management frame. Each runs
  // in a process of its own per stream, as the trace events do.
  localparam realtime MEET_LIMIT = 2ms;
  localparam realtime CTRL_PERIOD = 40ns;

  function automatic bit meet_port_event(input string kind);
    return kind == "clear_flags" || kind == "set_timeout" || kind == "core_reset";
  endfunction

  function automatic bit meet_host_event(input string kind);
    return kind == "inject_now" || kind == "inject_mask" || kind == "reset_join" ||
           kind == "mdio_read_reset";
  endfunction

  // Stream time of the events that wait for the design, for the time limit.
  function automatic real meet_stream_ns(input string words[$]);
    if (words.size() < 2) return 0.0;
    if (words[1] == "reset_join") return 500.0e3;
    if (words[1] == "mdio_read_reset") return 100.0e3;
    return 0.0;
  endfunction

  // Hex words may carry a 0x prefix, which %h would read as an unknown digit.
  function automatic bit meet_hex(input string text, output logic [31:0] value);
    string digits;

    value  = '0;
    digits = text;
    if (digits.len() > 2 && digits[0] == "0" && (digits[1] == "x" || digits[1] == "X"))
      digits = digits.substr(2, digits.len() - 1);
    if (digits.len() == 0 || digits.len() > 8 || $sscanf(digits, "%h", value) != 1) return 1'b0;
    return !$isunknown(value);
  endfunction

  string meet_words[3][$];
  int    meet_line[3];
  bit    meet_pending[3] = '{1'b0, 1'b0, 1'b0};

  task automatic meet_run(input int stream, input string words[$], input int line_number);
    meet_words[stream]   = words;
    meet_line[stream]    = line_number;
    meet_pending[stream] = 1'b1;
    wait (!meet_pending[stream]);
  endtask

  for (genvar stream = 0; stream < 3; stream++) begin : g_meet
    initial forever begin
      wait (meet_pending[stream]);
      meet_dispatch(stream, meet_words[stream], meet_line[stream]);
      meet_pending[stream] = 1'b0;
    end
  end

  task automatic meet_dispatch(input int stream, input string words[$], input int line_number);
    string name;

    name = $sformatf("case line %0d %s", line_number, words[2]);
    case (words[2])
      "clear_flags":       meet_clear_flags(words, name);
      "set_timeout":       meet_set_timeout(words, name);
      "core_reset":        meet_core_reset(stream);
      "inject_now":        meet_inject(words, name);
      "inject_mask":       meet_inject_mask(words, name);
      "reset_join":        meet_reset_join(words, line_number, name);
      "mdio_read_reset":   meet_mdio_read_reset(words, name);
      default:             finish_run($sformatf("case line %0d: unknown event %s", line_number, words[2]));
    endcase
  endtask

  // ERROR_FLAGS CLEARED BY A PORT
  // Every bit of the mask must be raised before the write and clear after it,
  // and no other bit may fall.
  task automatic meet_clear_flags(input string words[$], input string name);
    logic [31:0] mask;
    logic [31:0] flags_before;
    logic [31:0] after;
    logic [7:0]  status;
    realtime     limit;

    if (words.size() != 4 || !meet_hex(words[3], mask)) finish_run({name, " takes MASK"});

    // The parser raises a flag only when it reaches the frame.
    #2us;
    limit = $realtime + 200us;
    do read_register(REG_ERROR_FLAGS, flags_before, status);
    while ((status != STATUS_DONE || (flags_before & mask) != mask) && $realtime < limit && !late());
    check(status == STATUS_DONE && (flags_before & mask) == mask, name,
          $sformatf("ERROR_FLAGS %08x before the clear, %08x to clear", flags_before, mask));

    write_register(REG_ERROR_FLAGS, mask, name);
    read_register(REG_ERROR_FLAGS, after, status);
    check(status == STATUS_DONE && (after & mask) == 0 && (after & flags_before & ~mask) == (flags_before & ~mask), name,
          $sformatf("ERROR_FLAGS %08x after writing %08x over %08x", after, mask, flags_before));
  endtask

  task automatic meet_set_timeout(input string words[$], input string name);
    logic [31:0] value;
    logic [7:0]  status;
    real         cycles;

    cycles = words.size() == 4 ? number_of(words[3]) : -1.0;
    if (cycles < 1.0) finish_run({name, " takes CYCLES"});
    write_register(REG_IDLE_TIMEOUT, 32'(longint'(cycles)), name);
    read_register(REG_IDLE_TIMEOUT, value, status);
    check(status == STATUS_DONE && value == 32'(longint'(cycles)), name,
          $sformatf("IDLE_TIMEOUT reads %0d status 0x%02x", value, status));
  endtask

  // A port waits here for the host's next core reset to end.
  int core_resets_done    = 0;
  int core_resets_seen[2] = '{0, 0};

  task automatic meet_core_reset(input int port);
    core_resets_seen[port]++;
    while (core_resets_done < core_resets_seen[port] && !late()) #1us;
  endtask

  // FAULTS ARMED IN MID-JOB
  // Unlike inject, these do not require the fault armed before to have been
  // applied, because replacing it is the point.
  task automatic meet_inject(input string words[$], input string name);
    int          memory;
    logic [31:0] address;
    logic [31:0] select;
    logic [31:0] value;
    logic [71:0] mask;
    logic [7:0]  status;
    string       names[6] = '{"bucket", "heap", "staging0", "staging1", "map0", "map1"};

    memory = 0;
    if (words.size() == 6) foreach (names[i]) if (words[3] == names[i]) memory = i + 1;
    if (memory == 0 || !meet_hex(words[4], address) || !meet_mask(words[5], mask))
      finish_run({name, " takes a memory of INJECT_SELECT, ADDRESS and MASK"});

    meet_mask_written(mask, name);
    select = 32'h8000_0000 | ({17'h0, address[14:0]} << 16) | 32'(memory);
    write_register(REG_INJECT_SELECT, select, name);
    register_fault_armed = 1'b1;
    read_register(REG_INJECT_SELECT, value, status);
    check(status == STATUS_DONE && (value == select || value == (select & 32'h7fff_ffff)), name,
          $sformatf("INJECT_SELECT reads %08x, written %08x", value, select));
  endtask

  task automatic meet_inject_mask(input string words[$], input string name);
    logic [71:0] mask;

    if (words.size() != 4 || !meet_mask(words[3], mask)) finish_run({name, " takes MASK"});
    if (!register_fault_armed) finish_run({name, " follows no armed fault"});
    meet_mask_written(mask, name);
  endtask

  function automatic bit meet_mask(input string text, output logic [71:0] mask);
    mask = '0;
    if (text.len() == 0 || text.len() > 18) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      logic [31:0] nibble;

      if (!meet_hex(text.substr(i, i), nibble)) return 1'b0;
      mask = {mask[67:0], nibble[3:0]};
    end
    return 1'b1;
  endfunction

  // A one-bit mask must raise CORRECTED_ERRORS once the fault is applied, and
  // a one-bit fault that is replaced before it is applied owes nothing.
  task automatic meet_mask_written(input logic [71:0] mask, input string name);
    logic [31:0] value;
    logic [7:0]  status;

    if (register_fault_armed) begin
      read_register(REG_INJECT_SELECT, value, status);
      note($sformatf("%s: the fault armed before %s", name, value[31] ? "is changed" : "was applied"));
      if (value[31] && register_fault_single) register_single_faults--;
    end
    register_fault_single = $countones(mask) == 1;
    if (register_fault_single) begin
      register_single_faults++;
      read_register(16'h10c, corrected_before, status);
    end
    write_register(REG_INJECT_MASK_0, mask[31:0], name);
    write_register(REG_INJECT_MASK_1, mask[63:32], name);
    write_register(REG_INJECT_MASK_2, {24'h0, mask[71:64]}, name);
  endtask

  // SDRAM RESET DURING A JOIN
  // The reset is written once port 0 has received FRAMES result frames since
  // the event began, and must find a join running. The frames of the cut join
  // are checked against the model's whole join as described in the
  // verification note.
  realtime cut_reset_end[int];                     // end of the reset, per case job index
  string   cut_frames[2][$];
  int      cut_frame_job[2][$];
  int      cut_jobs[$];
  bit      cut_seen[2][int];
  int      cut_pairs[2] = '{0, 0};

  task automatic meet_reset_join(input string words[$], input int line_number, input string name);
    int          frames;
    int          first;
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;

    frames = words.size() == 4 ? int'(number_of(words[3])) : 0;
    if (frames < 1) finish_run({name, " takes FRAMES"});
    first = partner0.result_frames.size();
    limit = $realtime + MEET_LIMIT;
    while (partner0.result_frames.size() < first + frames && $realtime < limit && !late()) #100ns;
    read_register(REG_JOB_STATUS, value, status);
    check(partner0.result_frames.size() >= first + frames && status == STATUS_DONE && value[19:18] != 2'b00, name,
          $sformatf("%0d result frames on port 0, JOB_STATUS %08x when the reset is written",
                    partner0.result_frames.size() - first, value));
    run_reset("sdram", line_number, 1'b0);
    cut_reset_end[job_hardware_index.size() - 1] = $realtime;
    read_register(REG_ERROR_FLAGS, value, status);
    check(status == STATUS_DONE && value[31], name, $sformatf("ERROR_FLAGS %08x after the reset", value));
  endtask

  task automatic meet_load_cut_joins();
    string lines[$];

    for (int job = 0; job < 256; job++) begin
      bit found;

      found = 1'b0;
      for (int engine = 0; engine < 2; engine++)
        if (read_lines($sformatf("%s/job%0d_cut%0d.hex", expect_path, job, engine), lines)) begin
          found = 1'b1;
          foreach (lines[i]) begin
            cut_frames[engine].push_back(lines[i]);
            cut_frame_job[engine].push_back(job);
          end
        end
      if (found) cut_jobs.push_back(job);
    end
  endtask

  // Frames of a cut join must be a first part of the model's frames, and none
  // may start after the reset has ended. Returns the next captured frame.
  function automatic int meet_cut_frames(input int engine, input int below, input int next);
    foreach (cut_jobs[i]) begin
      int      job;
      string   expected[$];
      int      sent;
      int      late_frames;
      realtime ended;

      job = cut_jobs[i];
      if (job >= below || cut_seen[engine].exists(job)) continue;
      cut_seen[engine][job] = 1'b1;
      foreach (cut_frames[engine][k]) if (cut_frame_job[engine][k] == job) expected.push_back(cut_frames[engine][k]);
      ended = cut_reset_end.exists(job) ? cut_reset_end[job] : 0.0;
      sent        = 0;
      late_frames = 0;
      forever begin
        string   captured;
        realtime start;
        int      pairs;

        if (sent >= expected.size()) break;
        if (engine == 0 && next + sent < partner0.result_frames.size()) begin
          captured = partner0.result_frames[next + sent];
          start    = partner0.result_times[next + sent];
        end else if (engine == 1 && next + sent < partner1.result_frames.size()) begin
          captured = partner1.result_frames[next + sent];
          start    = partner1.result_times[next + sent];
        end else begin
          break;
        end
        if (!frame_matches(captured, expected[sent])) break;
        start -= (captured.len() / 2 + 12) * 8ns;
        if (start > ended) late_frames++;
        void'($sscanf(captured.substr(44, 47), "%h", pairs));
        cut_pairs[engine] += pairs;
        sent++;
      end
      model_compared += sent;
      check(cut_reset_end.exists(job) && late_frames == 0, $sformatf("job %0d cut join of engine %0d", job, engine),
            $sformatf("%0d of %0d result frames sent, %0d of them started after the sdram reset ended", sent,
                      expected.size(), late_frames));
      next += sent;
    end
    return next;
  endfunction

  // PAIRS counts the pairs of the frames that a cut join sent.
  function automatic logic [31:0] meet_pairs(input string register);
    if (register == "PAIRS_0") return 32'(cut_pairs[0]);
    if (register == "PAIRS_1") return 32'(cut_pairs[1]);
    return 32'h0;
  endfunction

  // PHY RESET DURING A READ
  // PHY_CONTROL is set once MDC has risen CYCLE times in the frame, and left
  // set. The PHY lets go of MDIO when the pin falls, and the master takes
  // each bit from MDIO one ctrl cycle before MDC rises, so a bit is the
  // PHY's when its rise comes at most one ctrl cycle after the fall. The
  // frame must still run its 65 MDC cycles.
  realtime meet_mdc_rises[$];
  bit      meet_mdc_record = 1'b0;

  always @(posedge phy_mdc) if (meet_mdc_record) meet_mdc_rises.push_back($realtime);

  task automatic meet_mdio_read_reset(input string words[$], input string name);
    int          phy;
    int          register;
    logic [31:0] contents;
    int          cycle;
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;
    realtime     fall;
    logic [15:0] expected;
    bit          answered;
    int          driven;

    if (words.size() != 7 || $sscanf(words[3], "%d", phy) != 1 || $sscanf(words[4], "%d", register) != 1 ||
        !meet_hex(words[5], contents) || $sscanf(words[6], "%d", cycle) != 1 || cycle < 0 || cycle > 64)
      finish_run({name, " takes PHY REGISTER VALUE CYCLE"});
    if (phy_reset_n !== 1'b1) finish_run({name, ": phy_reset_n is already low"});

    meet_mdc_rises.delete();
    meet_mdc_record = 1'b1;
    write_register(REG_MDIO_COMMAND, {5'h0, 1'b1, 5'(phy), 5'(register), 16'h0}, name);
    limit = $realtime + MDIO_LIMIT;
    while (meet_mdc_rises.size() < cycle && $realtime < limit) #10ns;
    write_register(REG_PHY_CONTROL, 32'h1, name);
    check(phy_reset_n === 1'b0, name, $sformatf("phy_reset_n %b when the PHY_CONTROL write is answered", phy_reset_n));
    fall = phy_low_since;
    do read_register(REG_MDIO_STATUS, value, status);
    while ((status != STATUS_DONE || value[0]) && $realtime < limit);
    meet_mdc_record = 1'b0;

    answered = meet_mdc_rises.size() >= 48 && meet_mdc_rises[47] <= fall + CTRL_PERIOD + 0.5ns;
    expected = 16'hffff;
    driven   = 0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (answered && meet_mdc_rises.size() > 48 + bit_index &&
          meet_mdc_rises[48 + bit_index] <= fall + CTRL_PERIOD + 0.5ns) begin
        expected[15 - bit_index] = contents[15 - bit_index];
        driven++;
      end
    check(meet_mdc_rises.size() == 65, name,
          $sformatf("MDC rose %0d times in the frame, PHY reset after rise %0d", meet_mdc_rises.size(), cycle));
    check(status == STATUS_DONE && value[2:0] == {!answered, 2'b00} && value[31:16] == expected, name,
          $sformatf("MDIO_STATUS %08x, expected data %04x and %s (%0d data bits from the PHY)", value, expected,
                    answered ? "an answer" : "no answer", driven));
  endtask
  // END OF REQUESTS THAT MEET
  // ===========================================================================

  // STOPS, RESETS AND PAUSE STATE
  // ===========================================================================
  // Host events that split a core clock stop into its request and its release,
  // run a soft reset while the core clock is stopped, access any register, and
  // check the PAUSE state that each partner has been left in.
  localparam realtime GATE_LIMIT = 100us;

  bit core_halted       = 1'b0;
  bit halted_core_reset = 1'b0;                  // maps still to wait for at the release
  bit end_paused[2]     = '{1'b0, 1'b0};         // case may end with the partner held

  function automatic bit stop_host_event(input string kind);
    return kind == "core_halt" || kind == "core_resume" || kind == "reset_halted" ||
           kind == "write" || kind == "read" || kind == "pause_held" || kind == "pause_released" ||
           kind == "pause_count";
  endfunction

  function automatic void stop_setting(input string name, input string value);
    end_paused[name == "end_paused1"] = number_of(value) != 0.0;
  endfunction

  task automatic stop_host_run(input string words[$], input int line_number);
    string       name;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] mask;

    name = $sformatf("case line %0d %s", line_number, words[2]);
    case (words[2])
      "core_halt":      halt_core(name);
      "core_resume":    resume_core(name);
      "reset_halted":   reset_halted(words, line_number, name);
      "write", "read": begin
        mask = 32'hffff_ffff;
        if (words.size() < 5 || words.size() > 6 || (words[2] == "write" && words.size() != 5) ||
            !meet_hex(words[3], address) || !meet_hex(words[4], value) ||
            (words.size() == 6 && !meet_hex(words[5], mask)))
          finish_run($sformatf("case line %0d: %s takes ADDRESS VALUE%s in hex", line_number, words[2],
                               words[2] == "read" ? " [MASK]" : ""));
        if (words[2] == "write") write_register(address[15:0], value, name);
        else read_compare(address[15:0], value, mask, name);
      end
      "pause_held", "pause_released": begin
        int port;

        if (words.size() != 5 || $sscanf(words[3], "%d", port) != 1 || port < 0 || port > 1)
          finish_run($sformatf("case line %0d: %s takes PORT NS", line_number, words[2]));
        wait_pause_state(port, words[2] == "pause_held", number_of(words[4]) * 1ns, name);
      end
      "pause_count": begin
        int port;
        int count;

        if (words.size() != 5 || $sscanf(words[3], "%d", port) != 1 || port < 0 || port > 1 ||
            $sscanf(words[4], "%d", count) != 1 || count < 0)
          finish_run($sformatf("case line %0d: pause_count takes PORT N", line_number));
        check_pause_count(port, count, name);
      end
      default:          finish_run($sformatf("case line %0d: unknown event %s", line_number, words[2]));
    endcase
  endtask

  // CORE CLOCK REQUEST AND RELEASE
  task automatic halt_core(input string name);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;

    poll_completed();
    write_register(REG_CONTROL, 32'h1, name);
    limit = $realtime + GATE_LIMIT;
    do read_register(REG_CLOCK_STATUS, value, status);
    while (value[2] && $realtime < limit && !late());
    check(status == STATUS_DONE && !value[2], name,
          $sformatf("CLOCK_STATUS %08x status 0x%02x after the stop request", value, status));
    core_halted = 1'b1;
  endtask

  task automatic resume_core(input string name);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;

    write_register(REG_CONTROL, 32'h0, name);
    limit = $realtime + GATE_LIMIT;
    do read_register(REG_CLOCK_STATUS, value, status);
    while (!value[2] && $realtime < limit && !late());
    check(status == STATUS_DONE && value[2], name,
          $sformatf("CLOCK_STATUS %08x status 0x%02x after the release", value, status));
    core_halted = 1'b0;
    if (halted_core_reset) begin
      halted_core_reset = 1'b0;
      wait_maps_clear(name);
      core_resets_done++;
    end
  endtask

  // SOFT RESET WITH THE CORE CLOCK STOPPED
  // The sequence counts the stopped core sides as acknowledged, and every core
  // register must then answer with the core-stopped status. The bookkeeping of
  // a core reset is that of run_reset, and the maps are waited for at the
  // release.
  task automatic reset_halted(input string words[$], input int line_number, input string name);
    logic [31:0] value;
    logic [7:0]  status;
    int          bit_index;
    realtime     limit;

    if (words.size() != 4 || (words[3] != "core" && words[3] != "sdram"))
      finish_run($sformatf("case line %0d: reset_halted takes core or sdram", line_number));
    if (!core_halted) finish_run($sformatf("case line %0d: reset_halted needs a core_halt before it", line_number));
    bit_index = words[3] == "core" ? 0 : 1;

    write_register(REG_SOFT_RESET, 32'(1) << bit_index, name);
    limit = $realtime + RESET_LIMIT;
    do read_register(REG_SOFT_RESET, value, status);
    while ((value[bit_index] || status != STATUS_DONE) && $realtime < limit && !late());
    check(status == STATUS_DONE && !value[bit_index], name,
          $sformatf("SOFT_RESET %08x status 0x%02x at %0.1f us", value, status, $realtime / 1us));

    read_register(REG_JOB_STATUS, value, status);
    check(status == STATUS_CORE_STOPPED && value == 0, name,
          $sformatf("core access after the reset answered with status 0x%02x and %08x", status, value));

    last_reset_time = $realtime;
    if (bit_index == 0) begin
      core_reset_seen        = 1'b1;
      register_fault_armed   = 1'b0;
      register_single_faults = 0;
      hardware_job_count     = 0;
      completed_raw          = 8'h00;
      halted_core_reset      = 1'b1;
    end
  endtask

  // REGISTER READ AND COMPARE
  task automatic read_compare(input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask, input string name);
    logic [31:0] value;
    logic [7:0]  status;

    read_register(address, value, status);
    check(status == STATUS_DONE && (value & mask) == (expected & mask), name,
          $sformatf("0x%03x read %08x status 0x%02x, expected %08x under mask %08x", address, value, status,
                    expected, mask));
  endtask

  // PAUSE STATE OF A PARTNER
  function automatic bit partner_held(input int port);
    return port == 0 ? partner0.held_by_pause : partner1.held_by_pause;
  endfunction

  task automatic wait_pause_state(input int port, input bit held, input realtime limit, input string name);
    realtime deadline;

    deadline = $realtime + limit;
    while (partner_held(port) != held && $realtime < deadline && !late()) #100ns;
    if (partner_held(port)) check(held, name, $sformatf("port %0d partner held by our PAUSE at %0.1f us", port, $realtime / 1us));
    else check(!held, name, $sformatf("port %0d partner not held by our PAUSE at %0.1f us", port, $realtime / 1us));
  endtask

  // The count takes every PAUSE frame that the partner received, whatever its
  // quanta, and lists the first ones.
  task automatic check_pause_count(input int port, input int expected, input string name);
    int      quanta[$];
    realtime times[$];
    string   detail;

    quanta = port == 0 ? partner0.pause_quanta : partner1.pause_quanta;
    times  = port == 0 ? partner0.pause_times : partner1.pause_times;
    detail = $sformatf("port %0d sent %0d PAUSE frames by %0.1f us, %0d expected", port, quanta.size(),
                       $realtime / 1us, expected);
    foreach (quanta[i])
      if (i < 8) detail = {detail, $sformatf("\n    quanta 0x%04x at %0.1f us", quanta[i], times[i] / 1us)};
    check(quanta.size() == expected, name, detail);
  endtask

  // Every partner must be released by a PAUSE with quanta 0 before the case
  // ends, unless the case sets end_paused for it, and must never get a PAUSE
  // with quanta 0 that no nonzero PAUSE came before.
  task automatic check_pause_state();
    string detail;

    for (int port = 0; port < 2; port++) begin
      bit      held;
      int      quanta;
      realtime received;
      int      releases;
      realtime times[$];

      held     = port == 0 ? partner0.held_by_pause : partner1.held_by_pause;
      quanta   = port == 0 ? partner0.hold_quanta : partner1.hold_quanta;
      received = port == 0 ? partner0.hold_start : partner1.hold_start;
      releases = port == 0 ? partner0.unheld_releases : partner1.unheld_releases;
      times    = port == 0 ? partner0.unheld_release_times : partner1.unheld_release_times;

      if (end_paused[port])
        note($sformatf("port %0d may end held by our PAUSE, held %0d", port, held));
      else
        check(!held, $sformatf("port %0d PAUSE release", port),
              held ? $sformatf("partner still held by our PAUSE of quanta 0x%04x received at %0.1f us", quanta,
                               received / 1us)
                   : "every PAUSE from us released");
      detail = $sformatf("%0d PAUSE frames with quanta 0 and no nonzero PAUSE before them", releases);
      foreach (times[i]) detail = {detail, $sformatf("\n    at %0.1f us", times[i] / 1us)};
      check(releases == 0, $sformatf("port %0d PAUSE 0 after XOFF", port), detail);
    end
  endtask
  // END OF STOPS, RESETS AND PAUSE STATE
  // ===========================================================================

  // BUTTON RESET AND REGISTER EVENTS
  // ===========================================================================
  function automatic bit board_host_event(input string kind);
    return kind == "button_reset" || kind == "register_write" || kind == "register_check" ||
           kind == "register_wait";
  endfunction

  // Stream time for the time limit, from words without the line number.
  function automatic real board_stream_ns(input string words[$]);
    if (words.size() < 3) return 0.0;
    if (words[1] == "button_reset") return number_of(words[2]) + 300.0e3;
    if (words[1] == "register_wait" && words.size() == 6) return number_of(words[5]) * 1.0e3;
    return 0.0;
  endfunction

  function automatic int board_register(input string name);
    case (name)
      "SOFT_RESET":       return 'h008;
      "CLOCK_STATUS":     return 'h00c;
      "ABORT":            return 'h014;
      "HOST_STATUS":      return 'h018;
      "CORRECTED_ERRORS": return 'h10c;
      default:            return register_address(name);
    endcase
  endfunction

  task automatic run_board(input string words[$], input int line_number);
    string       name;
    int          address;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] value;
    logic [7:0]  status;
    real         limit_us;
    realtime     limit;
    bit          ok;

    name = $sformatf("case line %0d %s", line_number, words[2]);
    if (words[2] == "button_reset") begin
      if (!(words.size() == 4 || words.size() == 5 && words[4] == "open_row") || number_of(words[3]) <= 0.0)
        finish_run({name, " takes NS and an optional open_row"});
      press_button(number_of(words[3]), words.size() == 5, name);
      return;
    end

    address = words.size() > 4 ? board_register(words[3]) : -1;
    mask    = 32'hffff_ffff;
    if (address < 0 || !meet_hex(words[4], expected) || (words.size() > 5 && !meet_hex(words[5], mask)))
      finish_run({name, " takes a register name and hex values"});

    case (words[2])
      "register_write": begin
        if (words.size() != 5) finish_run({name, " takes NAME VALUE"});
        write_register(16'(address), expected, name);
      end

      "register_check": begin
        if (words.size() > 6) finish_run({name, " takes NAME VALUE and an optional MASK"});
        read_register(16'(address), value, status);
        check(status == STATUS_DONE && (value & mask) == (expected & mask), name,
              $sformatf("%s reads %08x status 0x%02x, %08x expected under mask %08x", words[3], value,
                        status, expected, mask));
      end

      "register_wait": begin
        limit_us = words.size() == 7 ? number_of(words[6]) : -1.0;
        if (limit_us <= 0.0) finish_run({name, " takes NAME VALUE MASK US"});
        limit = $realtime + limit_us * 1us;
        forever begin
          read_register(16'(address), value, status);
          ok = status == STATUS_DONE && (value & mask) == (expected & mask);
          if (ok || $realtime >= limit || late()) break;
          #1us;
        end
        check(ok, name, $sformatf("%s reads %08x status 0x%02x at %0.1f us, %08x expected under mask %08x",
                                  words[3], value, status, $realtime / 1us, expected, mask));
      end
    endcase
  endtask

  // Transmit clock edges, counted to show that PLL A stays locked in a press
  longint tx_clock_edges = 0;

  always @(posedge rgmii0_txc) tx_clock_edges++;

  // The button resets every domain with the PLLs locked. The design then
  // counts jobs from 0 and returns IDLE_TIMEOUT to its reset value, so the
  // event waits for the bridge to answer and writes the case's timeout again.
  task automatic press_button(input real duration_ns, input bit open_row, input string name);
    logic [31:0] value;
    logic [7:0]  status;
    realtime     limit;
    bit          found;
    longint      sdram_edges;
    longint      tx_edges;

    // The job count is read first, so that the press follows the open row within 10 ns.
    poll_completed();
    if (open_row) begin
      limit = $realtime + 200us;
      do begin
        #10ns;
        found = 1'b0;
        for (int bank = 0; bank < 4; bank++) found |= sdram.bank_open[bank];
      end while (!found && $realtime < limit && !late());
      check(found, name, $sformatf("SDRAM row %s at %0.3f us", found ? "open" : "never open", $realtime / 1us));
    end

    sdram_edges    = sdram.edge_count;
    tx_edges       = tx_clock_edges;
    button_reset_n = 1'b0;
    #(duration_ns * 1ns);
    button_reset_n = 1'b1;

    // A PLL that loses lock stops its outputs, so both clocks must run through the press.
    sdram_edges = sdram.edge_count - sdram_edges;
    tx_edges    = tx_clock_edges - tx_edges;
    check(sdram_edges >= longint'(duration_ns / 10.0) - 1 && tx_edges >= longint'(duration_ns / 8.0) - 1,
          {name, " clocks"}, $sformatf("%0d sdram_clk and %0d rgmii0_txc edges in the %0.1f us press",
                                       sdram_edges, tx_edges, duration_ns / 1000.0));

    limit = $realtime + 100us;
    do begin
      #2us;
      read_register(REG_ID, value, status);
    end while ((status != STATUS_DONE || value != ID_VALUE) && $realtime < limit && !late());
    check(status == STATUS_DONE && value == ID_VALUE, name,
          $sformatf("ID %08x status 0x%02x %0.1f us after the release", value, status,
                    ($realtime - button_release) / 1us));
    write_register(REG_IDLE_TIMEOUT, 32'(idle_timeout), name);

    last_reset_time        = $realtime;
    core_reset_seen        = 1'b1;
    register_fault_armed   = 1'b0;
    register_single_faults = 0;
    hardware_job_count     = 0;
    completed_raw          = 8'h00;
    core_resets_done++;
  endtask
  // END OF BUTTON RESET AND REGISTER EVENTS
  // ===========================================================================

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
    meet_load_cut_joins();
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
      next = meet_cut_frames(engine, job, next);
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
    next = meet_cut_frames(engine, 256, next);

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
      expected += meet_pairs(words[0]);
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

  // TRACE CAPTURE
  localparam logic [15:0] REG_TRACE_CONTROL      = 16'h040;
  localparam logic [15:0] REG_TRACE_MATCH_VALUE  = 16'h044;
  localparam logic [15:0] REG_TRACE_MATCH_MASK   = 16'h048;
  localparam logic [15:0] REG_TRACE_MATCH_HIGH   = 16'h04c;
  localparam logic [15:0] REG_TRACE_STATUS       = 16'h050;
  localparam logic [15:0] REG_TRACE_LOST         = 16'h054;
  localparam logic [15:0] REG_TRACE_READ_ADDRESS = 16'h058;
  localparam logic [15:0] REG_TRACE_DATA_LOW     = 16'h05c;
  localparam logic [15:0] REG_TRACE_DATA_HIGH    = 16'h060;
  localparam logic [15:0] REG_TRACE_ECC          = 16'h064;
  localparam logic [15:0] REG_TRACE_UNUSED       = 16'h07c;

  localparam int TRACE_WORDS      = 2048;
  localparam int TRACE_COMMIT     = 0;
  localparam int TRACE_RESULT     = 1;
  localparam int TRACE_FRAME      = 2;
  localparam int TRACE_CUTOFF     = 3;
  localparam int TRACE_INSERT     = 4;
  localparam int TRACE_ERROR      = 5;
  localparam int TRACE_FOLDED     = 6;
  localparam realtime TRACE_POLL_LIMIT = 500us;

  // Payload bits that must be zero in each class.
  localparam logic [35:0] TRACE_ZERO_BITS[7] = '{36'h0, 36'hff800_0000, 36'h07fe0_0000,
                                                 36'h0ffc0_0000, 36'hff000_0000, 36'hf0000_0000,
                                                 36'h00000_2000};

  class trace_readout;
    int          line_number;
    int          arm_index;
    logic [6:0]  record_classes;
    logic [6:0]  trigger_classes;
    int          post;
    logic [35:0] match_value;
    logic [35:0] match_mask;
    int          first_job;                       // jobs started before the arm
    int          last_job;                        // jobs started at the stop or the read
    bit          stopped;                         // stopped by trace_stop before the read
    bit          complete;                        // those jobs had all completed at the stop
    realtime     arm_time;
    realtime     read_time;
    logic [31:0] status;
    logic [15:0] lost;
    logic [63:0] records[$];
  endclass

  bit           trace_frame_rows = 1'b1;
  bit           trace_armed_once = 1'b0;
  int           trace_arms       = 0;
  logic [6:0]   trace_records_setting;
  logic [6:0]   trace_triggers_setting;
  int           trace_post_setting;
  logic [35:0]  trace_value_setting;
  logic [35:0]  trace_mask_setting;
  int           trace_first_job;
  realtime      trace_arm_time;
  bit           trace_stopped;
  bit           trace_complete;
  int           trace_stop_job;
  trace_readout trace_readouts[$];

  function automatic void trace_set_frame_rows(input bit compare);
    trace_frame_rows = compare;
  endfunction

  function automatic bit trace_class_mask(input string text, output logic [6:0] mask);
    string names[7] = '{"commit", "result", "frame", "cutoff", "insert", "error", "folded"};
    string name;

    mask = '0;
    if (text == "none") return 1'b1;
    name = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        bit known;

        known = 1'b0;
        foreach (names[c]) if (name == names[c]) begin
          mask[c] = 1'b1;
          known   = 1'b1;
        end
        if (!known) return 1'b0;
        name = "";
      end else begin
        name = {name, text[i]};
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [35:0] trace_hex36(input string text);
    logic [35:0] value;
    int          nibble;

    value = '0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "x" || text[i] == "X") begin
        value = '0;
        continue;
      end
      void'($sscanf(text.substr(i, i), "%h", nibble));
      value = {value[31:0], nibble[3:0]};
    end
    return value;
  endfunction

  // Polls TRACE_STATUS until no command is pending.
  task automatic trace_wait_landed(input string name, output logic [31:0] status_word);
    logic [7:0] status;
    realtime    limit;

    limit = $realtime + TRACE_POLL_LIMIT;
    do read_register(REG_TRACE_STATUS, status_word, status);
    while ((status != STATUS_DONE || status_word[4]) && $realtime < limit && !late());
    check(status == STATUS_DONE && !status_word[4], name,
          $sformatf("TRACE_STATUS %08x status 0x%02x after the TRACE_CONTROL write", status_word, status));
  endtask

  // The host stream hands each trace event to a process of its own. Inlined
  // into the stream, the trace tasks make Verilator split the main block, and
  // the split loses the join of the streams.
  string trace_command[$];
  int    trace_command_line;
  bit    trace_command_pending = 1'b0;

  task automatic run_trace(input string words[$], input int line_number);
    trace_command         = words;
    trace_command_line    = line_number;
    trace_command_pending = 1'b1;
    wait (!trace_command_pending);
  endtask

  initial forever begin
    wait (trace_command_pending);
    trace_dispatch(trace_command, trace_command_line);
    trace_command_pending = 1'b0;
  end

  task automatic trace_dispatch(input string words[$], input int line_number);
    string kind;

    kind = words[2];
    if (kind == "trace_arm") begin
      if (words.size() != 8) finish_run($sformatf("case line %0d: trace_arm takes 5 arguments", line_number));
      run_trace_arm(words[3], words[4], words[5], words[6], words[7], line_number);
    end else if (kind == "trace_stop") begin
      run_trace_stop();
    end else if (kind == "trace_read") begin
      run_trace_read(line_number);
    end else begin
      finish_run($sformatf("case line %0d: unknown event %s", line_number, kind));
    end
  endtask

  // ARM
  task automatic run_trace_arm(input string records_text, input string triggers_text,
                               input string post_text, input string value_text,
                               input string mask_text, input int line_number);
    logic [6:0]  records;
    logic [6:0]  triggers;
    int          post;
    logic [35:0] value;
    logic [35:0] mask;
    logic [31:0] control;
    logic [31:0] readback;
    logic [31:0] status_word;
    logic [7:0]  status;
    realtime     arm_time;

    if (!trace_class_mask(records_text, records) || !trace_class_mask(triggers_text, triggers))
      finish_run($sformatf("case line %0d: bad trace class list", line_number));
    post  = int'(number_of(post_text));
    value = trace_hex36(value_text);
    mask  = trace_hex36(mask_text);

    // settings
    write_register(REG_TRACE_MATCH_VALUE, value[31:0], "trace arm");
    write_register(REG_TRACE_MATCH_MASK, mask[31:0], "trace arm");
    write_register(REG_TRACE_MATCH_HIGH, {12'h0, mask[35:32], 12'h0, value[35:32]}, "trace arm");
    // A stop goes just ahead of the arm, so the arm is written while the stop
    // is usually still pending and the two commands merge.
    control  = {1'b1, records, 1'b0, triggers, 5'b0, 11'(post)};
    arm_time = $realtime;
    write_register(REG_TRACE_CONTROL, control & 32'h7fff_ffff, "trace arm");
    write_register(REG_TRACE_CONTROL, control, "trace arm");

    // read back
    read_register(REG_TRACE_CONTROL, readback, status);
    check(status == STATUS_DONE && readback == control, "trace arm",
          $sformatf("TRACE_CONTROL reads %08x, written %08x", readback, control));
    read_register(REG_TRACE_MATCH_HIGH, readback, status);
    check(readback == {12'h0, mask[35:32], 12'h0, value[35:32]}, "trace arm",
          $sformatf("TRACE_MATCH_HIGH reads %08x", readback));
    if (!trace_armed_once) begin
      write_register(REG_TRACE_UNUSED, 32'hffff_ffff, "trace unused offset");
      read_register(REG_TRACE_UNUSED, readback, status);
      check(status == STATUS_DONE && readback == 0, "trace unused offset",
            $sformatf("0x%03x reads %08x status 0x%02x", REG_TRACE_UNUSED, readback, status));
      trace_armed_once = 1'b1;
    end

    trace_wait_landed("trace arm", status_word);
    check(status_word[0] || status_word[2], "trace arm",
          $sformatf("TRACE_STATUS %08x once the arm has landed, armed or done expected", status_word));

    trace_arms++;
    trace_records_setting  = records;
    trace_triggers_setting = triggers;
    trace_post_setting     = post;
    trace_value_setting    = value;
    trace_mask_setting     = mask;
    trace_first_job        = job_hardware_index.size();
    trace_arm_time         = arm_time;
    trace_stopped          = 1'b0;
    trace_complete         = 1'b0;
  endtask

  // STOP
  task automatic run_trace_stop();
    logic [31:0] status_word;

    poll_completed();
    trace_stop_job = job_hardware_index.size();
    trace_complete = jobs_completed >= longint'(trace_stop_job);
    write_register(REG_TRACE_CONTROL, {1'b0, trace_records_setting, 1'b0, trace_triggers_setting,
                                       5'b0, 11'(trace_post_setting)}, "trace stop");
    trace_wait_landed("trace stop", status_word);
    check(!status_word[0], "trace stop", $sformatf("TRACE_STATUS %08x once the stop has landed, disarmed expected",
                                                   status_word));
    trace_stopped = 1'b1;
  endtask

  // READOUT
  // The core clock is held stopped for the whole readout, as the host does it.
  task automatic run_trace_read(input int line_number);
    trace_readout readout;
    logic [31:0]  value;
    logic [31:0]  status_word;
    logic [7:0]   status;
    logic [31:0]  low;
    logic [31:0]  high;
    int           start;
    int           count;
    int           ecc_wrong;
    int           bad_status;
    realtime      stop_time;
    realtime      limit;

    readout = new();
    readout.line_number     = line_number;
    readout.arm_index       = trace_arms;
    readout.record_classes  = trace_records_setting;
    readout.trigger_classes = trace_triggers_setting;
    readout.post            = trace_post_setting;
    readout.match_value     = trace_value_setting;
    readout.match_mask      = trace_mask_setting;
    readout.first_job       = trace_first_job;
    readout.last_job        = trace_stopped ? trace_stop_job : job_hardware_index.size();
    readout.stopped         = trace_stopped;
    readout.complete        = trace_stopped && trace_complete;
    readout.arm_time        = trace_arm_time;

    // refused while the capture runs
    read_register(REG_TRACE_STATUS, status_word, status);
    if (status_word[0]) begin
      read_register(REG_TRACE_DATA_LOW, low, status);
      read_register(REG_TRACE_DATA_HIGH, high, status);
      read_register(REG_TRACE_STATUS, status_word, status);
      check(low == 0 && high == 0 && status_word[5] && !status_word[6], "trace read refused",
            $sformatf("read while armed gave %08x %08x, TRACE_STATUS %08x", high, low, status_word));
    end

    // core clock stop
    stop_time = $realtime;
    write_register(REG_CONTROL, 32'h1, "trace read core stop");
    limit = $realtime + TRACE_POLL_LIMIT;
    do read_register(REG_CLOCK_STATUS, value, status);
    while (value[2] && $realtime < limit && !late());
    check(!value[2], "trace read core stop", $sformatf("CLOCK_STATUS %08x after the stop request", value));
    readout.read_time = $realtime;
    do read_register(REG_TRACE_STATUS, status_word, status);
    while (!status_word[6] && $realtime < limit && !late());
    check(status_word[6], "trace readable", $sformatf("TRACE_STATUS %08x with the core clock stopped", status_word));
    read_register(REG_TRACE_LOST, value, status);
    readout.status = status_word;
    readout.lost   = value[15:0];

    // every word that holds a record, oldest first
    start = status_word[3] ? int'(status_word[26:16]) : 0;
    count = status_word[3] ? TRACE_WORDS : int'(status_word[26:16]);
    write_register(REG_TRACE_READ_ADDRESS, 32'(start), "trace read address");
    ecc_wrong = 0;
    bad_status  = 0;
    for (int i = 0; i < count && !late(); i++) begin
      logic [7:0] status_low;
      logic [7:0] status_high;
      logic [1:0] flags;

      read_register(REG_TRACE_DATA_LOW, low, status_low);
      read_register(REG_TRACE_DATA_HIGH, high, status_high);
      read_register(REG_TRACE_ECC, value, status);
      if (status_low != STATUS_DONE || status_high != STATUS_DONE || status != STATUS_DONE) bad_status++;
      flags = trace_flip_flags((start + i) % TRACE_WORDS);
      if (value[1:0] != flags) ecc_wrong++;
      else if (flags != 2'b00) flip_seen[FLIP_TRACE]++;

      // An uncorrectable word is returned as stored, so the flip is undone
      // before the record is compared.
      if (flags == 2'b10) {high, low} ^= flip_mask[FLIP_TRACE][63:0];
      readout.records.push_back({high, low});
    end
    read_register(REG_TRACE_READ_ADDRESS, value, status);
    check(value[10:0] == 11'(start + count), "trace read address",
          $sformatf("TRACE_READ_ADDRESS %0d after %0d words from %0d", value[10:0], count, start));
    read_register(REG_TRACE_STATUS, value, status);
    check(bad_status == 0 && ecc_wrong == 0 && !value[5] && value[6] && value[26:16] == status_word[26:16],
          "trace readout",
          $sformatf("%0d words from %0d, %0d answered with an error, %0d with wrong ECC flags, TRACE_STATUS %08x then %08x",
                    readout.records.size(), start, bad_status, ecc_wrong, status_word, value));

    // restart
    write_register(REG_CONTROL, 32'h0, "trace read core restart");
    do read_register(REG_CLOCK_STATUS, value, status);
    while (!value[2] && !late());
    note($sformatf("trace readout of case line %0d: %0d words, core clock stopped for %0.1f us",
                   line_number, count, ($realtime - stop_time) / 1us));
    trace_readouts.push_back(readout);
  endtask

  // EXPECTED EVENTS
  // events.txt gives frames, cut-offs, inserts, flag rises and folded hits filed by job.
  // Commits and results come from the job's code columns.
  string trace_event_kind[$];
  int    trace_event_job[$];
  int    trace_event_a[$];
  int    trace_event_b[$];
  int    trace_event_c[$];

  task automatic trace_load_events();
    int    file;
    string line;

    file = $fopen({expect_path, "/events.txt"}, "r");
    if (file == 0) begin
      check(1'b0, "trace events", {"missing ", expect_path, "/events.txt"});
      return;
    end
    while ($fgets(line, file) != 0) begin
      string words[$];
      int    job;
      int    a;
      int    b;
      int    c;
      bit    good;

      split_words(trim(line), words);
      if (words.size() == 0) continue;
      good = 1'b1;
      a = 0;
      b = 0;
      c = 0;
      if (words[0] == "flags" && words.size() == 3)
        good = $sscanf(words[1], "%d", job) == 1 && $sscanf(words[2], "%h", a) == 1;
      else if ((words[0] == "frame" || words[0] == "cutoff" || words[0] == "folded") && words.size() == 5)
        good = $sscanf({words[1], " ", words[2], " ", words[3], " ", words[4]}, "%d %d %d %d", job, a, b, c) == 4;
      else if (words[0] == "insert" && words.size() == 4)
        good = $sscanf({words[1], " ", words[2], " ", words[3]}, "%d %d %d", job, a, b) == 3;
      else
        good = 1'b0;
      if (!good) begin
        check(1'b0, "trace events", {"cannot read line: ", trim(line)});
        continue;
      end
      trace_event_kind.push_back(words[0]);
      trace_event_job.push_back(job);
      trace_event_a.push_back(a);
      trace_event_b.push_back(b);
      trace_event_c.push_back(c);
    end
    $fclose(file);
  endtask

  function automatic logic [35:0] trace_commit_payload(input int port, input int row, input logic [31:0] word);
    return {1'(port), 21'(row), word[31], word[12:0]};
  endfunction

  // Commits of the window in seq order, with the code word of each.
  task automatic trace_window_commits(input int first_job, input int last_job,
                                      output logic [35:0] payloads[$], output logic [31:0] words[$],
                                      output int jobs[$]);
    payloads.delete();
    words.delete();
    jobs.delete();
    for (int job = first_job; job < last_job; job++) begin
      string       lines[2][$];
      int          rows;
      logic [31:0] word;

      if (!read_lines($sformatf("%s/job%0d_column0.hex", expect_path, job), lines[0]) ||
          !read_lines($sformatf("%s/job%0d_column1.hex", expect_path, job), lines[1])) begin
        check(1'b0, "trace window", $sformatf("job %0d has no code columns in the model output", job));
        continue;
      end
      rows = lines[0].size() > lines[1].size() ? lines[0].size() : lines[1].size();
      for (int row = 0; row < rows; row++)
        for (int port = 0; port < 2; port++)
          if (row < lines[port].size()) begin
            void'($sscanf(lines[port][row], "%h", word));
            payloads.push_back(trace_commit_payload(port, row, word));
            words.push_back(word);
            jobs.push_back(job);
          end
    end
  endtask

  // ORDERED MATCH
  // Places each record at the next expected event that it equals on mask.
  // Skipped events count as gaps. With anywhere set, the events before the
  // first match are not gaps, as after a wrap.
  function automatic void trace_embed(input logic [35:0] expected[$], input logic [35:0] found[$],
                                      input logic [35:0] mask, input bit anywhere,
                                      output int unmatched, output int gaps, output int first,
                                      output int next, output string detail);
    int position;

    unmatched = 0;
    gaps      = 0;
    first     = -1;
    position  = 0;
    detail    = "";
    foreach (found[i]) begin
      int start;

      start = position;
      while (position < expected.size() && ((expected[position] ^ found[i]) & mask) != '0) position++;
      if (position == expected.size()) begin
        if (unmatched == 0)
          detail = $sformatf(", record %0d (payload %09x) matches no expected event%s", i, found[i],
                             start < expected.size() ? $sformatf(", next expected %09x", expected[start]) : "");
        unmatched++;
        position = start;
        continue;
      end
      if (first < 0) begin
        first = position;
        if (!anywhere) gaps += position - start;
      end else begin
        gaps += position - start;
      end
      position++;
    end
    next = position;
  endfunction

  // CHECK ONE READOUT
  task automatic trace_check_readout(input trace_readout readout, input trace_readout earlier);
    string       name;
    string       mode;
    logic [63:0] records[$];
    int          classes[$];
    logic [35:0] payloads[$];
    bit          wrapped;
    bit          armed;
    bit          triggered;
    bit          done;
    bit          complete;
    bit          trigger_mode;
    int          highest;
    int          compared;
    int          gaps_total;
    int          expected_total;
    bit          total_known;
    logic [35:0] commit_expected[$];
    logic [31:0] commit_words[$];
    int          commit_jobs[$];

    name      = $sformatf("trace readout of case line %0d", readout.line_number);
    records   = readout.records;
    wrapped   = readout.status[3];
    armed     = readout.status[0];
    triggered = readout.status[1];
    done      = readout.status[2];
    complete  = readout.complete && !triggered && !armed;
    trigger_mode = triggered;
    highest   = -1;
    for (int c = 0; c < 7; c++) if (readout.record_classes[c]) highest = c;
    compared   = 0;
    gaps_total = 0;
    expected_total = 0;
    total_known    = 1'b1;
    if (trigger_mode) mode = "stopped by its trigger";
    else if (complete) mode = "complete window";
    else if (armed) mode = "capture still running";
    else mode = "partial window";
    note($sformatf("%s: %0d records, TRACE_STATUS %08x, %0d lost, jobs %0d to %0d, %s", name,
                   records.size(), readout.status, readout.lost, readout.first_job, readout.last_job - 1, mode));

    if (records.size() == 0) begin
      check(1'b0, name, "no record was read, so nothing could be compared");
      return;
    end
    if (readout.trigger_classes != 0 && !readout.stopped)
      check(done && triggered, name, $sformatf("TRACE_STATUS %08x at the read of a capture with a trigger, done expected",
                                               readout.status));

    // record format and timestamps
    begin
      int bad_format;
      int backwards;
      int detail_index;

      bad_format   = 0;
      backwards    = 0;
      detail_index = -1;
      foreach (records[i]) begin
        int class_number;

        class_number = int'(records[i][39:36]);
        classes.push_back(class_number);
        payloads.push_back(records[i][35:0]);
        if (class_number > 6 || !readout.record_classes[class_number % 7] ||
            (records[i][35:0] & TRACE_ZERO_BITS[class_number % 7]) != '0) begin
          bad_format++;
          if (detail_index < 0) detail_index = i;
        end
        if (i > 0 && records[i][63:40] <= records[i - 1][63:40]) backwards++;
      end
      check(bad_format == 0, {name, " format"},
            bad_format == 0 ? $sformatf("%0d records of recorded classes with zero unused bits", records.size())
            : $sformatf("%0d records of a class not recorded or with unused bits set, first %016x at %0d",
                        bad_format, records[detail_index], detail_index));
      check(backwards == 0 && real'(records[$][63:40]) <= (readout.read_time - readout.arm_time) / 20ns,
            {name, " timestamps"},
            $sformatf("%0d steps not increasing, last %0d against %0.0f core cycles since the arm",
                      backwards, records[$][63:40], (readout.read_time - readout.arm_time) / 20ns));
    end

    // commits
    if (readout.record_classes[TRACE_COMMIT] || readout.record_classes[TRACE_RESULT])
      trace_window_commits(readout.first_job, readout.last_job, commit_expected, commit_words, commit_jobs);
    if (readout.record_classes[TRACE_COMMIT]) begin
      logic [35:0] found[$];
      int          unmatched;
      int          gaps;
      int          first;
      int          next;
      string       detail;

      foreach (records[i]) if (classes[i] == TRACE_COMMIT) found.push_back(payloads[i]);
      trace_embed(commit_expected, found, '1, wrapped, unmatched, gaps, first, next, detail);
      compared += found.size();
      gaps_total += gaps;
      expected_total += commit_expected.size();
      check(unmatched == 0 && (highest != TRACE_COMMIT || gaps == 0) &&
            (!complete || highest != TRACE_COMMIT || next == commit_expected.size()),
            {name, " commits"},
            $sformatf("%0d records against %0d model commits (row, port, code word), %0d unmatched, %0d skipped%s",
                      found.size(), commit_expected.size(), unmatched, gaps, detail));
    end

    // results
    // One result per seq. The lane is not compared, because arbitration picks
    // it, and a repeat may hit or miss depending on whether the insert of its
    // string was published first. The row that inserts a code must miss. An
    // ECC row may come from the dictionary or the RX FIFO, kind 5 included. A
    // window of several jobs holds each seq once per job.
    if (readout.record_classes[TRACE_RESULT]) begin
      bit [7:0] allowed[int];
      int       expected_count[int];
      int       seen[int];
      bit       code_seen[int];
      int       wrong;
      int       count;
      string    detail;

      foreach (commit_expected[i]) begin
        int          seq;
        logic [31:0] word;
        bit [7:0]    kinds;

        if (i == 0 || commit_jobs[i] != commit_jobs[i - 1]) code_seen.delete();
        seq  = int'({commit_expected[i][34:14], commit_expected[i][35]});
        word = commit_words[i];
        if (word == 32'h8000_0002) kinds = 8'b0000_1000;
        else if (word == 32'h8000_0004) kinds = 8'b0001_0000;
        else if (word == 32'h8000_0001) kinds = 8'b0000_0010;
        else if (word[31]) kinds = 8'b0010_0111;
        else if (!code_seen.exists(int'(word))) kinds = 8'b0000_0010;
        else kinds = 8'b0000_0011;
        if (!word[31]) code_seen[int'(word)] = 1'b1;
        allowed[seq] = allowed.exists(seq) ? allowed[seq] | kinds : kinds;
        expected_count[seq] = expected_count.exists(seq) ? expected_count[seq] + 1 : 1;
      end
      wrong  = 0;
      count  = 0;
      detail = "";
      foreach (records[i]) if (classes[i] == TRACE_RESULT) begin
        int seq;
        int kind;

        seq  = int'(payloads[i][21:0]);
        kind = int'(payloads[i][24:22]);
        count++;
        seen[seq] = seen.exists(seq) ? seen[seq] + 1 : 1;
        if (!allowed.exists(seq) || seen[seq] > expected_count[seq] || !allowed[seq][kind]) begin
          if (wrong == 0)
            detail = $sformatf(", first: row %0d port %0d kind %0d lane %0d%s", seq >> 1, seq & 1, kind,
                               payloads[i][26:25], !allowed.exists(seq) ? string'(" outside the window")
                               : seen[seq] > expected_count[seq] ? string'(" seen too often")
                               : string'(" not allowed for its code word"));
          wrong++;
        end
      end
      compared += count;
      expected_total += commit_expected.size();
      if (complete && highest == TRACE_RESULT && !wrapped && count != commit_expected.size()) wrong++;
      check(wrong == 0, {name, " results"},
            $sformatf("%0d records against %0d seqs of the window, %0d wrong%s", count,
                      commit_expected.size(), wrong, detail));
    end

    // frames, per port and per deciding stage, in order
    // The MAC decides bad FCS, length and overflow as a frame arrives, and the
    // parser decides the others later, so only each stage's own order is fixed.
    if (readout.record_classes[TRACE_FRAME]) begin
      int    unmatched_total;
      int    found_total;
      int    expected_count;
      string details;
      logic [35:0] mask;

      mask = trace_frame_rows ? 36'hf801f_ffff : 36'hf8000_0000;
      unmatched_total = 0;
      found_total     = 0;
      expected_count  = 0;
      details         = "";
      for (int port = 0; port < 2; port++)
        for (int stage = 0; stage < 2; stage++) begin
          logic [35:0] expected[$];
          logic [35:0] found[$];
          int          unmatched;
          int          gaps;
          int          first;
          int          next;
          string       detail;

          foreach (trace_event_kind[e])
            if (trace_event_kind[e] == "frame" && trace_event_job[e] >= readout.first_job &&
                trace_event_job[e] < readout.last_job && trace_event_a[e] == port &&
                (trace_event_b[e] inside {1, 2, 7}) == (stage == 0))
              expected.push_back({1'(port), 4'(trace_event_b[e]), 10'b0, 21'(trace_event_c[e])});
          foreach (records[i])
            if (classes[i] == TRACE_FRAME && payloads[i][35] == 1'(port) &&
                (payloads[i][34:31] inside {4'd1, 4'd2, 4'd7}) == (stage == 0))
              found.push_back(payloads[i]);
          trace_embed(expected, found, mask, wrapped, unmatched, gaps, first, next, detail);
          unmatched_total += unmatched;
          found_total     += found.size();
          expected_count  += expected.size();
          gaps_total      += gaps;
          if (highest == TRACE_FRAME && (gaps != 0 || (complete && next != expected.size()))) unmatched_total++;
          if (detail != "" && details == "")
            details = $sformatf(", port %0d %s%s", port, stage == 0 ? string'("MAC") : string'("parser"), detail);
        end
      compared += found_total;
      expected_total += expected_count;
      check(unmatched_total == 0, {name, " frames"},
            {$sformatf("%0d records against %0d frames driven ", found_total, expected_count),
             trace_frame_rows ? string'("(port, reason, first row)") : string'("(port, reason)"),
             $sformatf(", %0d wrong", unmatched_total), details});
      if (!trace_frame_rows) note("frame rows are not compared in this case");
    end

    // cut-offs, per port in order
    if (readout.record_classes[TRACE_CUTOFF]) begin
      int    unmatched_total;
      int    found_total;
      int    expected_count;
      string details;

      unmatched_total = 0;
      found_total     = 0;
      expected_count  = 0;
      details         = "";
      for (int port = 0; port < 2; port++) begin
        logic [35:0] expected[$];
        logic [35:0] found[$];
        int          unmatched;
        int          gaps;
        int          first;
        int          next;
        string       detail;

        foreach (trace_event_kind[e])
          if (trace_event_kind[e] == "cutoff" && trace_event_job[e] >= readout.first_job &&
              trace_event_job[e] < readout.last_job && trace_event_a[e] == port)
            expected.push_back({1'(port), 3'(trace_event_b[e]), 10'b0, 22'(trace_event_c[e])});
        foreach (records[i])
          if (classes[i] == TRACE_CUTOFF && payloads[i][35] == 1'(port)) found.push_back(payloads[i]);
        trace_embed(expected, found, '1, wrapped, unmatched, gaps, first, next, detail);
        unmatched_total += unmatched;
        found_total     += found.size();
        expected_count  += expected.size();
        gaps_total      += gaps;
        if (highest == TRACE_CUTOFF && (gaps != 0 || (complete && next != expected.size()))) unmatched_total++;
        if (detail != "" && details == "") details = $sformatf(", port %0d%s", port, detail);
      end
      compared += found_total;
      expected_total += expected_count;
      check(unmatched_total == 0, {name, " cut-offs"},
            $sformatf("%0d records against %0d column ends (port, cause, rows), %0d wrong%s", found_total,
                      expected_count, unmatched_total, details));
    end

    // inserts in code order
    if (readout.record_classes[TRACE_INSERT]) begin
      logic [35:0] expected[$];
      logic [35:0] found[$];
      int          unmatched;
      int          gaps;
      int          first;
      int          next;
      string       detail;

      foreach (trace_event_kind[e])
        if (trace_event_kind[e] == "insert" && trace_event_job[e] >= readout.first_job &&
            trace_event_job[e] < readout.last_job)
          expected.push_back({8'b0, 13'(trace_event_a[e]), 15'(trace_event_b[e])});
      foreach (records[i]) if (classes[i] == TRACE_INSERT) found.push_back(payloads[i]);
      trace_embed(expected, found, '1, wrapped, unmatched, gaps, first, next, detail);
      compared += found.size();
      gaps_total += gaps;
      expected_total += expected.size();
      check(unmatched == 0 && (highest != TRACE_INSERT || gaps == 0) &&
            (!complete || highest != TRACE_INSERT || next == expected.size()),
            {name, " inserts"},
            $sformatf("%0d records against %0d model inserts (code, header address), %0d unmatched, %0d skipped%s",
                      found.size(), expected.size(), unmatched, gaps, detail));
    end

    // folded hits in seq order
    if (readout.record_classes[TRACE_FOLDED]) begin
      logic [35:0] expected[$];
      logic [35:0] found[$];
      int          unmatched;
      int          gaps;
      int          first;
      int          next;
      string       detail;

      foreach (trace_event_kind[e])
        if (trace_event_kind[e] == "folded" && trace_event_job[e] >= readout.first_job &&
            trace_event_job[e] < readout.last_job)
          expected.push_back({1'(trace_event_a[e]), 21'(trace_event_b[e]), 1'b0, 13'(trace_event_c[e])});
      foreach (records[i]) if (classes[i] == TRACE_FOLDED) found.push_back(payloads[i]);
      trace_embed(expected, found, '1, wrapped, unmatched, gaps, first, next, detail);
      compared += found.size();
      gaps_total += gaps;
      expected_total += expected.size();
      check(unmatched == 0 && (highest != TRACE_FOLDED || gaps == 0) &&
            (!complete || highest != TRACE_FOLDED || next == expected.size()),
            {name, " folded hits"},
            $sformatf("%0d records against %0d model folded hits (port, row, code), %0d unmatched, %0d skipped%s",
                      found.size(), expected.size(), unmatched, gaps, detail));
    end

    // error flag rises
    // Bits 30 and 31 are not model-compared and are left out. Every other bit
    // rises once, because no case that arms the trace clears ERROR_FLAGS.
    if (readout.record_classes[TRACE_ERROR]) begin
      logic [31:0] expected_bits;
      logic [31:0] union_bits;
      int          twice;
      int          count;

      expected_bits = '0;
      foreach (trace_event_kind[e])
        if (trace_event_kind[e] == "flags" && trace_event_job[e] >= readout.first_job &&
            trace_event_job[e] < readout.last_job)
          expected_bits |= 32'(trace_event_a[e]);
      expected_bits &= MODEL_FLAG_MASK;
      union_bits = '0;
      twice      = 0;
      count      = 0;
      foreach (records[i]) if (classes[i] == TRACE_ERROR) begin
        logic [31:0] rise;

        rise = payloads[i][31:0] & MODEL_FLAG_MASK;
        count++;
        if ((union_bits & rise) != 0 || rise == 0 && payloads[i][31:30] == 2'b00) twice++;
        union_bits |= rise;
      end
      compared += count;
      if (wrapped) total_known = 1'b0;
      else expected_total += count;
      check(twice == 0 && (union_bits & ~expected_bits) == 0 && (!complete || wrapped || union_bits == expected_bits),
            {name, " error rises"},
            $sformatf("%0d records, bits %08x against %08x from the model, %0d repeated or empty",
                      count, union_bits, expected_bits, twice));
    end

    // lost records and the write pointer
    // A complete window writes every event of its record classes or counts it
    // lost, so the events less the lost count give the words written.
    check(gaps_total <= int'(readout.lost), {name, " lost count"},
          $sformatf("TRACE_LOST %0d, %0d events missing between records", readout.lost, gaps_total));
    if (complete && total_known && readout.lost != 16'hffff) begin
      int written;

      written = expected_total - int'(readout.lost);
      check(written >= 0 && written % TRACE_WORDS == int'(readout.status[26:16]) &&
            wrapped == (written >= TRACE_WORDS), {name, " write pointer"},
            $sformatf("%0d events less %0d lost is %0d words, write pointer %0d, wrapped %0d",
                      expected_total, readout.lost, written, readout.status[26:16], wrapped));
    end

    // trigger
    // The record of the trigger cycle sits just before the post-trigger
    // records. It is known to be the trigger event when the trigger class is
    // the highest class recorded, because that class never loses its cycle.
    if (trigger_mode) begin
      int   position;
      int   early;
      logic [35:0] mask;

      position = records.size() - 1 - readout.post;
      mask     = readout.match_mask;
      early    = 0;
      for (int i = 0; i < position && i < records.size(); i++)
        if (readout.trigger_classes[classes[i]] && ((payloads[i] ^ readout.match_value) & mask) == '0) early++;
      check(position >= 0 && early == 0, {name, " pre-trigger records"},
            $sformatf("%0d records before the trigger cycle, %0d of them match the trigger", position, early));
      if (position >= 0 && highest >= 0 && readout.trigger_classes[highest]) begin
        check(classes[position] == highest && ((payloads[position] ^ readout.match_value) & mask) == '0,
              {name, " trigger record"},
              $sformatf("record %0d of %0d, class %0d payload %09x, then %0d post-trigger records",
                        position, records.size(), classes[position], payloads[position], readout.post));
        compared++;
      end else begin
        note($sformatf("%s: the trigger class is not the highest class recorded, so the record of the trigger cycle is not known",
                       name));
      end
    end

    // an earlier readout of the same capture is a prefix of this one
    if (earlier != null && !wrapped) begin
      int differ;

      differ = 0;
      foreach (earlier.records[i])
        if (i >= records.size() || earlier.records[i] != records[i]) differ++;
      check(differ == 0, {name, " continues"},
            $sformatf("%0d of the %0d words read at case line %0d differ or are gone", differ,
                      earlier.records.size(), earlier.line_number));
    end

    check(compared > 0, {name, " comparisons"}, $sformatf("%0d records compared", compared));
  endtask

  task automatic check_trace();
    if (trace_arms == 0) return;
    if (trace_readouts.size() == 0) begin
      check(1'b0, "trace", "the case arms the trace but never reads it");
      return;
    end
    trace_load_events();
    foreach (trace_readouts[i]) begin
      trace_readout earlier;

      earlier = null;
      if (i > 0 && trace_readouts[i - 1].arm_index == trace_readouts[i].arm_index)
        earlier = trace_readouts[i - 1];
      trace_check_readout(trace_readouts[i], earlier);
    end
  endtask

  // The trace check runs in its own process too, for the same reason.
  bit trace_check_start = 1'b0;
  bit trace_check_done  = 1'b0;

  initial begin
    wait (trace_check_start);
    check_trace();
    trace_check_done = 1'b1;
  end

  // WATCHDOG
  realtime time_limit;

  initial begin
    wait (time_limit > 0.0);
    #(time_limit);
    finish_run($sformatf("timeout after %0.0f us of simulated time", time_limit / 1us));
  end

  // ORDERING COVERS
  // Counted from the allocator's own signals, so the stub top and the
  // netlist, which have no RTL hierarchy, report nothing and require nothing.
  // A case named here fails when its count stays at zero.
  int head_write_meets_read = 0;                 // head write performed over a head read in flight

`ifndef TB_OPAQUE_DUT
  // Slots whose head read took the bypass when it was accepted
  logic [7:0] bypass_taken = '0;

  always @(posedge dut.clock_core) begin
    if (dut.allocator.accepted && !dut.allocator.walk_request)
      bypass_taken[dut.allocator.head_slot] <= dut.allocator.bypass_hit;
    if (dut.allocator.write_valid && !dut.allocator.write_heap)
      for (int slot = 0; slot < 8; slot++)
        if (dut.allocator.slot_used[slot] && dut.allocator.slot_in_flight[slot] && bypass_taken[slot]
            && dut.allocator.slot_bucket[slot] == dut.allocator.write_address[12:0])
          head_write_meets_read++;
  end
`endif

  task automatic check_ordering_covers();
    string name;
    int    slash;

    name  = case_path;
    slash = -1;
    for (int i = 0; i < name.len(); i++) if (name[i] == "/") slash = i;
    name = name.substr(slash + 1, name.len() - 1);
    note($sformatf("head writes performed over a bypassed head read in flight: %0d", head_write_meets_read));
`ifndef TB_OPAQUE_DUT
    if (name == "ord1_head_bypass.case")
      check(head_write_meets_read > 0, "head bypass cover",
            $sformatf("%0d head writes over a bypassed head read", head_write_meets_read));
`endif
  endtask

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

    // The checks below need the bridge.
    if (usb.clock_stopped) begin
      check(1'b0, "usb_clkout", "still stopped at the end of the streams");
      usb.restart_clock();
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
    trace_check_start = 1'b1;
    wait (trace_check_done);
    check_rx_fifo_faults();
    check_flip_faults();
    check_fault_applied();
    check_single_faults();
    check_corrected_exact();
    check_board();
    check_pause_state();
    check_management();
    check_ordering_covers();
    check_collations();
    finish_run("");
  end
endmodule
