// Self-checking testbench of one MAC port between an RGMII link partner, a parser and a join engine.
module tb_mac_port;
  timeunit 1ns;
  timeprecision 100fs;

  typedef byte unsigned frame_t[$];

  localparam int REFRESH_CYCLES = 25_000;                  // 200 us instead of 16 ms

  // CLOCKS
  // The receive clock runs off by +rx_ppm from 125 MHz (plusarg, default
  // +100), against an exact 125 MHz transmit clock and a 50 MHz core clock.
  realtime rx_half;
  bit      rx_stopped = 0;
  logic    rgmii_rxc  = 1'b0;
  logic    tx_clock   = 1'b0;
  logic    tx90_clock = 1'b0;
  logic    core_clock = 1'b0;

  initial begin
    int ppm;
    if (!$value$plusargs("rx_ppm=%d", ppm)) ppm = 100;
    rx_half = 4.0 / (1.0 + ppm * 1.0e-6);
    $display("tb_mac_port: rx clock %0.4f ns period", 2.0 * rx_half);
    #1.3;
    forever #(rx_half) rgmii_rxc = rx_stopped ? rgmii_rxc : !rgmii_rxc;
  end

  always #4.0 tx_clock = !tx_clock;
  initial begin
    #2.0;
    forever #4.0 tx90_clock = !tx90_clock;
  end
  bit core_stopped = 0;

  always #10.0 core_clock = core_stopped ? 1'b0 : !core_clock;

  // DEVICE UNDER TEST
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd    = 4'h1;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rx_reset_n = 1'b0;
  logic        rx_power_reset_n = 1'b0;
  logic        rx_refuse  = 1'b1;
  logic        rx_clear   = 1'b0;
  logic        tx_reset_n = 1'b0;
  logic        tx_flow_reset_n = 1'b0;
  logic        tx_refuse  = 1'b1;
  logic        tx_clear   = 1'b0;
  logic        tx_sending;
  logic        tx_refusing;
  logic        rx_refusing;
  logic        core_reset_n = 1'b0;
  logic        core_refuse  = 1'b1;
  logic        core_clear   = 1'b0;
  logic        core_buffer_refuse = 1'b1;
  logic        core_buffer_clear = 1'b0;
  logic        frame_valid;
  logic        frame_ready = 1'b0;
  logic [10:0] frame_length;
  logic [15:0] frame_job;
  logic        word_valid;
  logic        word_ready = 1'b0;
  logic [63:0] word_data;
  logic        word_uncorrectable;
  logic        word_corrected;
  logic        fifo_empty;
  logic [7:0]  frames_waiting;
  logic [7:0]  descriptor_read;
  logic [7:0]  descriptor_write_gray;
  logic        rx_link_up;
  logic        pause_active;
  logic        link_up;
  logic        drop_fcs;
  logic        drop_length;
  logic        drop_overflow;
  logic        pause_sent;
  logic        tx_buffer_free;
  logic        tx_write_enable = 1'b0;
  logic [6:0]  tx_write_address = '0;
  logic [63:0] tx_write_data = '0;
  logic        tx_commit = 1'b0;
  logic [9:0]  tx_commit_length = '0;

  mac_port #(.PORT(1), .PAUSE_REFRESH_CYCLES(REFRESH_CYCLES)) dut (.*);

  // CHECK COUNTS
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("FAIL at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_case(input string name, input int errors_at_start);
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_at_start);
    end
  endtask

  // FRAME HELPERS
  function automatic logic [31:0] fcs_of(input frame_t bytes);
    logic [31:0] crc = '1;
    foreach (bytes[i])
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ ((crc[0] ^ bytes[i][b]) ? 32'hedb88320 : 32'h0);
    return ~crc;
  endfunction

  int frame_serial = 0;

  // Column-like frame: the job sits in bytes 16-17, the rest is a counting pattern.
  function automatic frame_t make_frame(input int length, input logic [15:0] job);
    frame_t bytes;
    frame_serial++;
    for (int i = 0; i < length; i++) bytes.push_back(8'((i * 7 + frame_serial * 13) & 8'hff));
    for (int i = 0; i < 6; i++) bytes[i] = 8'hff;
    bytes[12] = 8'h88;
    bytes[13] = 8'hb5;
    bytes[16] = job[15:8];
    bytes[17] = job[7:0];
    return bytes;
  endfunction

  function automatic frame_t make_pause(input logic [15:0] quanta);
    frame_t bytes = '{8'h01, 8'h80, 8'hc2, 8'h00, 8'h00, 8'h01,
                      8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h77,
                      8'h88, 8'h08, 8'h00, 8'h01};
    bytes.push_back(quanta[15:8]);
    bytes.push_back(quanta[7:0]);
    while (bytes.size() < 60) bytes.push_back(8'h00);
    return bytes;
  endfunction

  // LINK PARTNER
  // RGMII-ID: each nibble is set a quarter period after one edge of RXC and
  // sampled on the next, so the data is centred on the clock.
  logic partner_link = 1'b1;

  task automatic put_byte(input logic [7:0] value, input logic valid, input logic error);
    @(negedge rgmii_rxc);
    #(rx_half / 2.0);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = valid;
    @(posedge rgmii_rxc);
    #(rx_half / 2.0);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = valid ^ error;
  endtask

  // Between frames both nibbles carry the in-band status: full duplex,
  // 1000 Mb/s and the link bit.
  task automatic idle_bytes(input int count);
    for (int i = 0; i < count; i++) put_byte({2{3'b110, partner_link}}, 1'b0, 1'b0);
  endtask

  // Sends one frame with preamble and FCS. abort_after > 0 stops the frame
  // after that many bytes, as a lost link or reset would.
  task automatic send_frame(input frame_t bytes, input bit bad_fcs = 0, input int abort_after = 0);
    logic [31:0] fcs = fcs_of(bytes);
    frame_t      wire_bytes;
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hd5);
    foreach (bytes[i]) wire_bytes.push_back(bytes[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      if (abort_after > 0 && i >= abort_after) break;
      put_byte(wire_bytes[i], 1'b1, 1'b0);
    end
    idle_bytes(12);
  endtask

  initial idle_bytes(1);

  // CORE READER
  // Pops descriptors and words whenever reader_run is set, and compares them
  // with the frames expected in order.
  frame_t expected[$];
  bit     reader_run   = 1'b0;
  int     reader_stall = 0;                                // percent of cycles with ready low
  int     frames_read  = 0;
  int     words_left   = 0;
  int     word_index   = 0;
  frame_t current;

  always @(posedge core_clock) begin
    if (frame_valid && frame_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected frame of %0d bytes", frame_length));
        current = {};
      end else begin
        current = expected.pop_front();
        if (frame_length != 11'(current.size()))
          fail($sformatf("frame %0d length %0d, expected %0d", frames_read, frame_length, current.size()));
        if (frame_job != {current[16], current[17]})
          fail($sformatf("frame %0d job %h, expected %h", frames_read, frame_job, {current[16], current[17]}));
      end
      words_left = (int'(frame_length) + 7) / 8;
      word_index = 0;
      frames_read++;
    end

    if (word_valid && word_ready) begin
      if (words_left == 0) fail("word outside a frame");
      for (int b = 0; b < 8; b++) begin
        int position;
        position = 8 * word_index + b;
        if (position < current.size() && word_data[8*b +: 8] != current[position])
          fail($sformatf("frame %0d byte %0d is %h, expected %h", frames_read - 1, position,
                         word_data[8*b +: 8], current[position]));
      end
      if (word_uncorrectable) fail("uncorrectable word reported by the RX FIFO");
      words_left--;
      word_index++;
    end

    frame_ready <= reader_run && words_left == 0 && $urandom_range(99) >= reader_stall;
    word_ready  <= reader_run && $urandom_range(99) >= reader_stall;
  end

  // EVENT COUNTS
  int count_fcs = 0;
  int count_length = 0;
  int count_overflow = 0;
  int count_pause_sent = 0;
  int count_corrected = 0;
  int faults_corrected = 0;                                // one-bit faults made in the store

  always @(posedge core_clock) begin
    if (word_corrected) count_corrected++;
    if (drop_fcs)      count_fcs++;
    if (drop_length)   count_length++;
    if (drop_overflow) count_overflow++;
    if (pause_sent)    count_pause_sent++;
  end

  // TRANSMIT MONITOR
  // Samples TXD and TX_CTL on both edges of the forwarded TXC and keeps every
  // frame that went out, checked for preamble and FCS.
  frame_t  sent[$];
  realtime sent_start[$];
  realtime sent_end[$];
  int      sent_bad = 0;

  initial begin
    frame_t  bytes;
    realtime start;
    logic [3:0] low;
    logic       enable;
    bit         in_frame;
    in_frame = 0;
    forever begin
      @(posedge rgmii_txc);
      low    = rgmii_txd;
      enable = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      if (enable) begin
        if (!in_frame) start = $realtime;
        in_frame = 1;
        bytes.push_back({rgmii_txd, low});
      end else if (in_frame) begin
        frame_t payload;
        logic [31:0] fcs;
        in_frame = 0;
        payload  = {};
        if (bytes.size() < 8 + 64) begin
          sent_bad++;
          fail($sformatf("transmitted frame of %0d bytes on the wire", bytes.size()));
        end else begin
          for (int i = 0; i < 7; i++) if (bytes[i] != 8'h55) sent_bad++;
          if (bytes[7] != 8'hd5) sent_bad++;
          for (int i = 8; i < bytes.size() - 4; i++) payload.push_back(bytes[i]);
          for (int i = 0; i < 4; i++) fcs[8*i +: 8] = bytes[bytes.size() - 4 + i];
          if (fcs != fcs_of(payload)) begin
            sent_bad++;
            fail("transmitted frame with a bad FCS");
          end
          sent.push_back(payload);
          sent_start.push_back(start);
          sent_end.push_back($realtime);
        end
        bytes = {};
      end
    end
  end

  function automatic bit is_pause(input frame_t bytes);
    return bytes.size() >= 18 && bytes[12] == 8'h88 && bytes[13] == 8'h08;
  endfunction

  function automatic int pause_quanta_of(input frame_t bytes);
    return int'({bytes[16], bytes[17]});
  endfunction

  // JOIN ENGINE WRITER
  realtime commit_time[$];

  task automatic write_result(input frame_t bytes, input int stall_cycles = 0);
    int words = (bytes.size() + 7) / 8;
    @(posedge core_clock);
    while (!tx_buffer_free) @(posedge core_clock);
    for (int w = 0; w < words; w++) begin
      logic [63:0] value = '0;
      for (int b = 0; b < 8; b++) if (8 * w + b < bytes.size()) value[8*b +: 8] = bytes[8*w + b];
      #1;
      tx_write_enable  = 1'b1;
      tx_write_address = 7'(w);
      tx_write_data    = value;
      @(posedge core_clock);
      #1 tx_write_enable = 1'b0;
      repeat (stall_cycles) @(posedge core_clock);
    end
    #1;
    tx_commit        = 1'b1;
    tx_commit_length = 10'(bytes.size());
    @(posedge core_clock);
    #1 tx_commit = 1'b0;
    commit_time.push_back($realtime);
  endtask

  function automatic frame_t make_result(input int length);
    frame_t bytes;
    frame_serial++;
    for (int i = 0; i < length; i++) bytes.push_back(8'((i * 3 + frame_serial * 29) & 8'hff));
    for (int i = 0; i < 6; i++) bytes[i] = 8'hff;
    bytes[12] = 8'h88;
    bytes[13] = 8'hb6;
    return bytes;
  endfunction

  // WAITS
  task automatic wait_reader_done(input realtime limit = 2.0e6);
    realtime deadline = $realtime + limit;
    while ((expected.size() != 0 || words_left != 0 || !fifo_empty) && $realtime < deadline)
      @(posedge core_clock);
    if ($realtime >= deadline) fail($sformatf("reader still waits for %0d frames", expected.size()));
  endtask

  task automatic wait_sent(input int count, input realtime limit);
    realtime deadline = $realtime + limit;
    while (sent.size() < count && $realtime < deadline) @(posedge tx_clock);
  endtask

  task automatic drain_to_xon();
    reader_run = 1;
    wait_reader_done();
    #(20.0e3);
    if (!is_pause(sent[sent.size() - 1]) || pause_quanta_of(sent[sent.size() - 1]) != 0)
      fail("no zero PAUSE after the drain");
  endtask

  task automatic settle();
    repeat (20) @(posedge core_clock);
  endtask

  // RESET SEQUENCES
  // The clears are held as the reset sequencer holds them, until both sides
  // have acknowledged, so the core clear ends well after the rx clear began.
  // A lost rx clock leaves its side out.
  task automatic rx_fifo_flush(input bit rx_running = 1);
    fork
      if (rx_running) begin @(posedge rgmii_rxc) #1 rx_clear = 1'b1; end
      begin @(posedge core_clock) #1 core_clear = 1'b1; end
    join
    repeat (6) @(posedge core_clock);
    #1 core_clear = 1'b0;
    if (rx_running) begin @(posedge rgmii_rxc) #1 rx_clear = 1'b0; end
  endtask

  task automatic power_on();
    rx_reset_n       = 1'b0;
    rx_power_reset_n = 1'b0;
    tx_reset_n       = 1'b0;
    tx_flow_reset_n  = 1'b0;
    core_reset_n     = 1'b0;
    repeat (4) @(posedge core_clock);
    rx_reset_n       = 1'b1;
    rx_power_reset_n = 1'b1;
    tx_reset_n       = 1'b1;
    tx_flow_reset_n = 1'b1;
    core_reset_n    = 1'b1;
    fork
      rx_fifo_flush();
      begin @(posedge tx_clock) #1 tx_clear = 1'b1; @(posedge tx_clock) #1 tx_clear = 1'b0; end
      begin
        @(posedge core_clock) #1 core_buffer_clear = 1'b1;
        @(posedge core_clock) #1 core_buffer_clear = 1'b0;
      end
    join
    repeat (4) @(posedge core_clock);
    @(posedge rgmii_rxc) #1 rx_refuse = 1'b0;
    @(posedge tx_clock) #1 tx_refuse = 1'b0;
    @(posedge core_clock) #1 {core_refuse, core_buffer_refuse} = 2'b00;
  endtask

  // An rx reset alone: both sides of the RX FIFO refuse, the rx domain is
  // reset, and no flush follows because complete frames must survive.
  task automatic rx_reset_sequence();
    @(posedge rgmii_rxc) #1 rx_refuse = 1'b1;
    @(posedge core_clock) #1 core_refuse = 1'b1;
    repeat (3) @(posedge core_clock);
    rx_reset_n = 1'b0;
    repeat (16) @(posedge core_clock);
    rx_reset_n = 1'b1;
    repeat (4) @(posedge core_clock);
    @(posedge rgmii_rxc) #1 rx_refuse = 1'b0;
    @(posedge core_clock) #1 core_refuse = 1'b0;
  endtask

  // A core reset alone: the RX FIFO is flushed on both sides, the result
  // buffers are not. With the rx clock lost the core side flushes alone and
  // the rx side keeps its refuse until its clock returns.
  task automatic core_reset_sequence(input bit rx_lost = 0);
    if (!rx_lost) begin @(posedge rgmii_rxc) #1 rx_refuse = 1'b1; end
    @(posedge core_clock) #1 {core_refuse, core_buffer_refuse} = 2'b11;
    @(posedge tx_clock) #1 tx_refuse = 1'b1;
    repeat (3) @(posedge core_clock);
    core_reset_n = 1'b0;
    repeat (16) @(posedge core_clock);
    core_reset_n = 1'b1;
    rx_fifo_flush(!rx_lost);
    repeat (4) @(posedge core_clock);
    if (!rx_lost) begin @(posedge rgmii_rxc) #1 rx_refuse = 1'b0; end
    @(posedge tx_clock) #1 tx_refuse = 1'b0;
    @(posedge core_clock) #1 {core_refuse, core_buffer_refuse} = 2'b00;
  endtask

  // A tx reset waits for the frame being sent to end. It refuses the result
  // buffers on both sides and leaves the RX FIFO alone. The hold is a
  // parameter so that frames can arrive during the reset.
  task automatic tx_reset_sequence(input int hold_cycles = 16);
    @(posedge tx_clock) #1 tx_refuse = 1'b1;
    @(posedge core_clock) #1 core_buffer_refuse = 1'b1;
    @(posedge tx_clock);
    while (tx_sending) @(posedge tx_clock);
    tx_reset_n = 1'b0;
    repeat (hold_cycles) @(posedge core_clock);
    tx_reset_n = 1'b1;
    repeat (4) @(posedge core_clock);
    @(posedge tx_clock) #1 tx_refuse = 1'b0;
    @(posedge core_clock) #1 core_buffer_refuse = 1'b0;
  endtask

  // CASES
  task automatic case_good_frames();
    int start_errors = errors;
    int lengths[] = '{60, 61, 64, 100, 255, 1514, 777, 1513, 60};
    reader_run   = 1;
    reader_stall = 30;
    foreach (lengths[i]) begin
      frame_t f = make_frame(lengths[i], 16'(16'h1200 + i));
      expected.push_back(f);
      send_frame(f);
    end
    wait_reader_done();
    if (count_fcs + count_length + count_overflow != 0) fail("drops counted on good frames");
    if (!link_up) fail("link_up low with the partner's link up");
    finish_case("good_frames", start_errors);
  endtask

  task automatic case_bad_frames();
    int start_errors = errors;
    int fcs0 = count_fcs;
    int length0 = count_length;
    frame_t good0 = make_frame(200, 16'h0001);
    frame_t good1 = make_frame(64, 16'h0002);
    frame_t good2 = make_frame(70, 16'h0003);
    reader_run   = 1;
    reader_stall = 0;
    expected.push_back(good0);
    send_frame(good0);
    send_frame(make_frame(300, 16'hbad0), 1);              // bad FCS
    send_frame(make_frame(40, 16'hbad1));                  // runt
    send_frame(make_frame(59, 16'hbad2));                  // 63 bytes with FCS
    expected.push_back(good1);
    send_frame(good1);
    send_frame(make_frame(1515, 16'hbad3));                // 1,519 bytes with FCS
    send_frame(make_frame(1600, 16'hbad4));
    send_frame(make_frame(50, 16'hbad5), 1);               // runt and bad FCS, counted as length
    expected.push_back(good2);
    send_frame(good2);
    wait_reader_done();
    settle();
    if (count_fcs - fcs0 != 1) fail($sformatf("%0d FCS drops, expected 1", count_fcs - fcs0));
    if (count_length - length0 != 5) fail($sformatf("%0d length drops, expected 5", count_length - length0));
    finish_case("bad_frames", start_errors);
  endtask

  // Frames of 190 words: five fit in the 1,024-word FIFO behind a stalled
  // reader, the sixth and seventh find no room, an 8-word frame still fits.
  // The fill passes XOFF in the fourth frame and our PAUSE must go out. While
  // stalled the PAUSE is refreshed, and after the drain a zero PAUSE follows.
  task automatic case_overflow_and_pause();
    int start_errors = errors;
    int overflow0 = count_overflow;
    int pause_sent0 = count_pause_sent;
    int sent0 = sent.size();
    int nonzero = 0;
    int zero = 0;
    reader_run = 0;
    for (int i = 0; i < 7; i++) begin
      frame_t f = make_frame(1514, 16'(16'h2000 + i));
      if (i < 5) expected.push_back(f);
      send_frame(f);
    end
    begin
      frame_t f = make_frame(60, 16'h2100);
      expected.push_back(f);
      send_frame(f);
    end
    settle();
    if (count_overflow - overflow0 != 2)
      fail($sformatf("%0d overflow drops, expected 2", count_overflow - overflow0));
    if (!pause_active) fail("pause_active low with the FIFO above XOFF");

    // refresh while stalled
    #(3.0 * REFRESH_CYCLES * 8.0);
    reader_run   = 1;
    reader_stall = 50;
    wait_reader_done();
    wait_sent(sent0 + 1, 20.0e3);
    #(20.0e3);
    for (int i = sent0; i < sent.size(); i++)
      if (is_pause(sent[i])) begin
        if (pause_quanta_of(sent[i]) == 'hffff) begin
          nonzero++;
          if (zero != 0) fail("PAUSE 0xFFFF after the zero PAUSE");
        end else if (pause_quanta_of(sent[i]) == 0) begin
          zero++;
        end else begin
          fail("PAUSE with unexpected quanta");
        end
        if (sent[i][11] != 8'h01 || sent[i][6] != 8'h02) fail("PAUSE source address");
        if (sent[i].size() != 60) fail("PAUSE frame not padded to 60 bytes");
      end
    if (nonzero < 3) fail($sformatf("%0d PAUSE 0xFFFF frames, expected a first one and refreshes", nonzero));
    if (zero != 1) fail($sformatf("%0d zero PAUSE frames, expected 1", zero));
    if (count_pause_sent - pause_sent0 != nonzero)
      fail($sformatf("pause_sent counted %0d, %0d sent", count_pause_sent - pause_sent0, nonzero));
    if (pause_active) fail("pause_active still high after the drain");
    finish_case("overflow_and_pause", start_errors);
  endtask

  // A partner PAUSE holds result frames for quanta x 64 tx cycles and a zero
  // PAUSE releases them. PAUSE frames are never stored.
  task automatic case_partner_pause();
    int start_errors = errors;
    int sent0;
    realtime received;
    realtime released;
    frame_t  result = make_result(592);
    reader_run   = 1;
    reader_stall = 0;

    // timed hold
    send_frame(make_pause(16'd50));
    received = $realtime;
    sent0 = sent.size();
    write_result(result);
    wait_sent(sent0 + 1, 100.0e3);
    if (sent.size() != sent0 + 1) fail("result frame never sent after a timed PAUSE");
    else if (sent_start[sent0] - received < 50 * 64 * 8.0 - 500.0)
      fail($sformatf("result frame %0.0f ns after PAUSE of 25600 ns", sent_start[sent0] - received));
    else if (sent_start[sent0] - received > 50 * 64 * 8.0 + 2000.0)
      fail($sformatf("result frame held %0.0f ns by a PAUSE of 25600 ns", sent_start[sent0] - received));
    else if (sent[sent0] != result) fail("result frame content");

    // held until a zero PAUSE
    send_frame(make_pause(16'hffff));
    sent0 = sent.size();
    write_result(result);
    #(100.0e3);
    if (sent.size() != sent0) fail("result frame sent during a PAUSE of 0xFFFF quanta");
    send_frame(make_pause(16'h0000));
    released = $realtime;
    wait_sent(sent0 + 1, 20.0e3);
    if (sent.size() != sent0 + 1) fail("result frame not released by a zero PAUSE");
    else if (sent_start[sent0] - released > 2000.0) fail("slow release after a zero PAUSE");
    wait_reader_done();
    finish_case("partner_pause", start_errors);
  endtask

  // Our XOFF must still go out while a partner PAUSE holds a result frame.
  task automatic case_hold_results_only();
    int start_errors = errors;
    int sent0;
    int pauses = 0;
    frame_t result = make_result(100);
    reader_run = 0;
    send_frame(make_pause(16'hffff));
    sent0 = sent.size();
    write_result(result);
    for (int i = 0; i < 4; i++) begin
      frame_t f = make_frame(1514, 16'(16'h3000 + i));
      expected.push_back(f);
      send_frame(f);
    end
    #(5.0e3);
    for (int i = sent0; i < sent.size(); i++)
      if (is_pause(sent[i])) pauses++;
      else fail("result frame sent during a partner PAUSE");
    if (pauses != 1) fail($sformatf("%0d of our PAUSE frames during the partner PAUSE, expected 1", pauses));
    send_frame(make_pause(16'h0000));
    wait_sent(sent.size() + 1, 20.0e3);
    if (!is_pause(sent[sent.size() - 1]) && sent[sent.size() - 1] != result) fail("released result frame content");
    drain_to_xon();
    finish_case("hold_results_only", start_errors);
  endtask

  // The engine writes slowly, so a frame only starts after its commit.
  task automatic case_stalled_writer();
    int start_errors = errors;
    int sent0 = sent.size();
    int commits0 = commit_time.size();
    frame_t results[3];
    results[0] = make_result(592);
    results[1] = make_result(32);
    results[2] = make_result(600);
    fork
      for (int i = 0; i < 3; i++) write_result(results[i], 40);
    join_none
    wait_sent(sent0 + 3, 200.0e3);
    if (sent.size() != sent0 + 3) fail($sformatf("%0d result frames sent, expected 3", sent.size() - sent0));
    else begin
      for (int i = 0; i < 3; i++) begin
        frame_t expect_bytes = results[i];
        while (expect_bytes.size() < 60) expect_bytes.push_back(8'h00);
        if (sent[sent0 + i] != expect_bytes) fail($sformatf("result frame %0d content", i));
        if (sent_start[sent0 + i] < commit_time[commits0 + i])
          fail($sformatf("result frame %0d started start_errors its commit", i));
      end
      if (sent_start[sent0 + 1] - sent_end[sent0] < 12 * 8.0) fail("gap after a result frame");
    end
    finish_case("stalled_writer", start_errors);
  endtask

  // Single frames, each committed only after the one before has gone out,
  // so every commit is the last one the buffers hold. Five of them take both
  // crossing pointers through their wrap.
  task automatic case_single_commits();
    int start_errors = errors;
    for (int i = 0; i < 5; i++) begin
      int     sent0 = sent.size();
      frame_t result = make_result(i == 2 ? 72 : 592);
      write_result(result);
      wait_sent(sent0 + 1, 20.0e3);
      if (sent.size() != sent0 + 1) fail($sformatf("single result frame %0d never sent", i));
      else if (sent[sent0] != result) fail($sformatf("single result frame %0d content", i));
    end
    finish_case("single_commits", start_errors);
  endtask

  // Runts up to the next multiple of 256 drops, so the last drop is the one
  // that wraps the 8-bit Gray event count.
  task automatic case_many_drops();
    int start_errors = errors;
    int length0 = count_length;
    int runts = 256 - count_length % 256;
    for (int i = 0; i < runts; i++) send_frame(make_frame(40, 16'(16'h7800 + i)));
    settle();
    if (count_length - length0 != runts)
      fail($sformatf("%0d length drops, expected %0d", count_length - length0, runts));
    finish_case("many_drops", start_errors);
  endtask

  // An rx reset in the middle of a frame discards that frame only. Complete
  // frames behind the stalled reader survive, and a frame sent right after
  // the reset is taken.
  task automatic case_rx_reset();
    int start_errors = errors;
    int drops0 = count_fcs + count_length + count_overflow;
    frame_t f0 = make_frame(400, 16'h4000);
    frame_t f1 = make_frame(1000, 16'h4001);
    frame_t f2 = make_frame(600, 16'h4002);
    frame_t f3 = make_frame(80, 16'h4003);
    reader_run = 0;
    expected.push_back(f0);
    send_frame(f0);
    expected.push_back(f1);
    send_frame(f1);
    fork
      send_frame(f2, 0, 300);
      begin
        #(200 * 8.0);
        rx_reset_sequence();
      end
    join
    expected.push_back(f3);
    send_frame(f3);
    reader_run = 1;
    wait_reader_done();
    settle();
    if (count_fcs + count_length + count_overflow != drops0) fail("drop counted for the reset frame");
    finish_case("rx_reset", start_errors);
  endtask

  // A core reset discards the complete frames, and a result frame already
  // committed is still sent.
  task automatic case_core_reset();
    int start_errors = errors;
    int sent0 = sent.size();
    frame_t result = make_result(200);
    frame_t f = make_frame(300, 16'h5002);
    reader_run = 0;
    write_result(result);
    send_frame(make_frame(300, 16'h5000));
    send_frame(make_frame(300, 16'h5001));
    core_reset_sequence();
    reader_run = 1;
    expected.push_back(f);
    send_frame(f);
    wait_reader_done();
    wait_sent(sent0 + 1, 20.0e3);
    if (sent.size() < sent0 + 1 || sent[sent0] != result) fail("committed result frame lost by a core reset");
    finish_case("core_reset", start_errors);
  endtask

  // A core reset while the rx clock is stopped discards every frame that
  // was committed before the stop, and replays none that was already read.
  // The returning clock holds the rx domain in reset and flushes both sides,
  // as the watchdog does, and the next frame is taken.
  task automatic case_core_reset_clock_lost();
    int start_errors = errors;
    frame_t f0 = make_frame(300, 16'h5100);
    frame_t f3 = make_frame(200, 16'h5103);
    reader_run   = 1;
    reader_stall = 0;
    expected.push_back(f0);
    send_frame(f0);
    wait_reader_done();
    reader_run = 0;
    send_frame(make_frame(500, 16'h5101));
    send_frame(make_frame(90, 16'h5102));
    settle();
    if (frames_waiting != 8'd2) fail($sformatf("%0d frames waiting before the stop, expected 2", frames_waiting));

    @(posedge rgmii_rxc) #1 rx_refuse = 1'b1;
    rx_reset_n = 1'b0;
    @(negedge rgmii_rxc) rx_stopped = 1;
    core_reset_sequence(1);
    reader_run = 1;
    repeat (200) @(posedge core_clock);
    if (!fifo_empty) fail("RX FIFO not empty after a core reset with the rx clock lost");
    if (frames_waiting != '0) fail($sformatf("%0d frames waiting after the core reset", frames_waiting));

    rx_stopped = 0;
    repeat (8) @(posedge rgmii_rxc);
    rx_reset_n = 1'b1;
    @(posedge core_clock) #1 core_refuse = 1'b1;
    repeat (3) @(posedge core_clock);
    rx_fifo_flush();
    repeat (4) @(posedge core_clock);
    @(posedge rgmii_rxc) #1 rx_refuse = 1'b0;
    @(posedge core_clock) #1 core_refuse = 1'b0;
    idle_bytes(20);
    expected.push_back(f3);
    send_frame(f3);
    wait_reader_done();
    finish_case("core_reset_clock_lost", start_errors);
  endtask

  // The flush after a returning rx clock, as the reset sequencer runs it. It
  // refuses neither tx side, and its clear reaches the rx side through two rx
  // flops and the MAC's copy but the core side through two core flops, so the
  // rx side clears about two core cycles first.
  task automatic return_flush();
    @(posedge core_clock) #1 core_refuse = 1'b1;
    repeat (3) @(posedge core_clock);
    @(posedge rgmii_rxc) #1 rx_clear = 1'b1;
    repeat (2) @(posedge core_clock);
    #1 core_clear = 1'b1;
    repeat (6) @(posedge core_clock);
    @(posedge rgmii_rxc) #1 rx_clear = 1'b0;
    repeat (2) @(posedge core_clock);
    #1 core_clear = 1'b0;
    repeat (4) @(posedge core_clock);
    @(posedge rgmii_rxc) #1 rx_refuse = 1'b0;
    @(posedge core_clock) #1 core_refuse = 1'b0;
  endtask

  int pause_request_cycles = 0;
  bit request_watch        = 0;

  always @(posedge tx_clock) if (request_watch && dut.pause_request) pause_request_cycles++;

  // Every word written has been read when the rx clock stops, and a core
  // reset then moves the read pointer onto the frozen committed pointer. The
  // frames leave that pointer between 1,024 and 1,408 words, where a fill
  // taken from one side that the return flush has cleared and one that it has
  // not yet cleared lies between XOFF and the FIFO size. No frame arrives, so
  // no PAUSE may be requested.
  task automatic case_return_flush_fill();
    int     start_errors = errors;
    int     serial = 0;
    int     sent0;
    int     pauses = 0;
    frame_t after = make_frame(300, 16'h5300);
    reader_run   = 1;
    reader_stall = 0;
    do begin
      frame_t f = make_frame(1512, 16'(16'h5200 + serial++));
      expected.push_back(f);
      send_frame(f);
    end while (!(int'(dut.fifo.committed) inside {[1100:1350]}));
    wait_reader_done();
    settle();
    $display("tb_mac_port: %0d frames of 189 words, committed pointer at %0d before the stop", serial,
             dut.fifo.committed);

    sent0                = sent.size();
    pause_request_cycles = 0;
    request_watch        = 1;
    @(posedge rgmii_rxc) #1 rx_refuse = 1'b1;
    rx_reset_n = 1'b0;
    @(negedge rgmii_rxc) rx_stopped = 1;
    core_reset_sequence(1);
    repeat (100) @(posedge core_clock);

    rx_stopped = 0;
    repeat (8) @(posedge rgmii_rxc);
    rx_reset_n = 1'b1;
    return_flush();
    #(5.0e3);
    request_watch = 0;

    for (int i = sent0; i < sent.size(); i++)
      if (is_pause(sent[i])) pauses++;
    if (pause_request_cycles != 0 || pauses != 0)
      fail($sformatf("PAUSE requested in %0d tx cycles and %0d PAUSE frames sent with no frame received",
                     pause_request_cycles, pauses));
    if (pause_active) fail("pause_active high after the return flush");

    idle_bytes(20);
    expected.push_back(after);
    send_frame(after);
    wait_reader_done();
    finish_case("return_flush_fill", start_errors);
  endtask

  // A tx reset requested mid-frame waits for the frame's end, and the
  // second committed frame is sent after the reset.
  task automatic case_tx_reset();
    int start_errors = errors;
    int sent0 = sent.size();
    frame_t r0 = make_result(592);
    frame_t r1 = make_result(300);
    write_result(r0);
    write_result(r1);
    @(posedge tx_sending);
    #(1.0e3);
    tx_reset_sequence();
    wait_sent(sent0 + 2, 50.0e3);
    if (sent.size() != sent0 + 2) fail($sformatf("%0d frames after a tx reset, expected 2", sent.size() - sent0));
    else if (sent[sent0] != r0 || sent[sent0 + 1] != r1) fail("result frames around a tx reset");
    finish_case("tx_reset", start_errors);
  endtask

  // FCS and length drops during a tx reset are counted, because a tx reset
  // refuses only the result buffer side of the core.
  task automatic case_tx_reset_drops();
    int start_errors = errors;
    int fcs0 = count_fcs;
    int length0 = count_length;
    reader_run   = 1;
    reader_stall = 0;
    fork
      tx_reset_sequence(200);
      begin
        @(negedge tx_reset_n);
        send_frame(make_frame(60, 16'h7a00), 1);
        send_frame(make_frame(40, 16'h7a01));
      end
    join
    settle();
    if (count_fcs - fcs0 != 1) fail($sformatf("%0d FCS drops over a tx reset, expected 1", count_fcs - fcs0));
    if (count_length - length0 != 1)
      fail($sformatf("%0d length drops over a tx reset, expected 1", count_length - length0));
    finish_case("tx_reset_drops", start_errors);
  endtask

  // Fills the RX FIFO past XOFF with the reader stopped and checks that our
  // PAUSE of 0xFFFF went out.
  task automatic fill_past_xoff(input logic [15:0] job);
    int sent0 = sent.size();
    int pauses = 0;
    reader_run = 0;
    for (int i = 0; i < 4; i++) begin
      frame_t f = make_frame(1514, 16'(job + i));
      expected.push_back(f);
      send_frame(f);
    end
    settle();
    for (int i = sent0; i < sent.size(); i++)
      if (is_pause(sent[i]) && pause_quanta_of(sent[i]) == 'hffff) pauses++;
    if (pauses != 1 || !pause_active) fail("no PAUSE 0xFFFF with the fill past XOFF");
  endtask

  // Our PAUSE state outlives a tx reset and the partner's does not. The fill
  // is between XON and XOFF at the reset, so only the kept state gives the
  // zero PAUSE after the drain. A result frame held by the partner's PAUSE
  // goes out after the reset.
  int pause_low_count = 0;
  bit pause_watch     = 0;

  always @(posedge core_clock) if (pause_watch && !pause_active) pause_low_count++;

  task automatic case_tx_reset_keeps_pause();
    int start_errors = errors;
    int sent0;
    frame_t result = make_result(200);
    fill_past_xoff(16'h7b00);
    reader_stall = 0;
    reader_run   = 1;
    @(posedge tx_clock iff int'(dut.flow.fill) < 450);
    reader_run = 0;
    settle();

    send_frame(make_pause(16'hffff));
    sent0 = sent.size();
    write_result(result);
    #(5.0e3);
    if (sent.size() != sent0) fail("result frame sent during the partner's PAUSE");

    pause_low_count = 0;
    pause_watch     = 1;
    tx_reset_sequence();
    settle();
    pause_watch = 0;
    if (pause_low_count != 0) fail($sformatf("pause_active low for %0d core cycles over a tx reset", pause_low_count));
    wait_sent(sent0 + 1, 20.0e3);
    if (sent.size() < sent0 + 1 || sent[sent0] != result) fail("partner's PAUSE still holds after a tx reset");

    drain_to_xon();
    if (pause_active) fail("pause_active still high after the drain");
    finish_case("tx_reset_keeps_pause", start_errors);
  endtask

  // A zero PAUSE decided while a result frame is on the wire waits for its
  // end, and a tx reset taken at that end must not lose it. Result frames
  // keep the transmitter busy through the drain.
  task automatic case_pending_pause_over_tx_reset();
    int  start_errors = errors;
    int  sent0;
    int  first_after = -1;
    bit  during_frame;
    fill_past_xoff(16'h7c00);
    sent0 = sent.size();
    fork
      for (int i = 0; i < 4; i++) write_result(make_result(592));
      begin
        reader_stall = 0;
        reader_run   = 1;
        @(posedge tx_clock iff dut.pause_request && dut.pause_quanta == '0);
        during_frame = tx_sending;
        if (!during_frame) fail("zero PAUSE decided between frames, the case needs it during one");
        tx_reset_sequence();
        first_after = sent.size();
      end
    join
    wait_reader_done();
    wait_sent(sent0 + 5, 50.0e3);
    if (sent.size() != sent0 + 5)
      fail($sformatf("%0d frames after the drain, expected 4 results and a zero PAUSE", sent.size() - sent0));
    else if (first_after >= 0 && (!is_pause(sent[first_after]) || pause_quanta_of(sent[first_after]) != 0))
      fail("first frame after the tx reset is not the zero PAUSE");
    if (pause_active) fail("pause_active still high after the drain");
    finish_case("pending_pause_over_tx_reset", start_errors);
  endtask

  // With a result frame waiting and the fill past XOFF at the same time, our
  // PAUSE goes first. The transmitter is held off with tx_refuse meanwhile.
  task automatic case_pause_ahead_of_results();
    int start_errors = errors;
    int sent0 = sent.size();
    frame_t result = make_result(300);
    reader_run = 0;
    @(posedge tx_clock) #1 tx_refuse = 1'b1;
    write_result(result);
    for (int i = 0; i < 4; i++) begin
      frame_t f = make_frame(1514, 16'(16'h6000 + i));
      expected.push_back(f);
      send_frame(f);
    end
    settle();
    if (sent.size() != sent0) fail("frame sent while tx refuses");
    if (pause_active || dut.pause_request) fail("flow control decided while tx refuses");
    @(posedge tx_clock) #1 tx_refuse = 1'b0;
    wait_sent(sent0 + 2, 20.0e3);
    if (sent.size() < sent0 + 2) fail("frames missing after tx refuse ends");
    else begin
      if (!is_pause(sent[sent0]) || pause_quanta_of(sent[sent0]) != 'hffff)
        fail("first frame after XOFF is not our PAUSE");
      if (sent[sent0 + 1] != result) fail("result frame after our PAUSE");
    end
    reader_run = 1;
    wait_reader_done();
    #(20.0e3);
    finish_case("pause_ahead_of_results", start_errors);
  endtask

  // Drops that happen while the core clock is stopped are all counted once
  // it runs again.
  task automatic case_core_stop_drops();
    int start_errors = errors;
    int fcs0 = count_fcs;
    int length0 = count_length;
    frame_t good = make_frame(100, 16'h7000);
    reader_run = 1;
    @(negedge core_clock) core_stopped = 1;
    for (int i = 0; i < 3; i++) send_frame(make_frame(100, 16'(16'h7100 + i)), 1);
    send_frame(make_frame(30, 16'h7200));
    expected.push_back(good);
    send_frame(good);
    #(1.0e3);
    core_stopped = 0;
    wait_reader_done();
    settle();
    if (count_fcs - fcs0 != 3) fail($sformatf("%0d FCS drops over a core stop, expected 3", count_fcs - fcs0));
    if (count_length - length0 != 1)
      fail($sformatf("%0d length drops over a core stop, expected 1", count_length - length0));
    finish_case("core_stop_drops", start_errors);
  endtask

  // PAUSE HEADROOM
  // The reader is stalled with the fill one word below XOFF, and the first
  // word of the next frame takes it over. A 592-byte result frame starts at
  // that word, just before our PAUSE can, so the PAUSE goes out behind it.
  // The partner honors PAUSE as late as it may: it keeps the line full until
  // the PAUSE has ended, crossed the 2 us round trip and the 1,024 bit times
  // of its reaction, and then sends one more 1,514-byte frame started at that
  // deadline. The frame that crosses XOFF is sized to end just before the
  // deadline, so that no frame lies between it and the last one and the line
  // time stores as many words as it can. No frame may be dropped.
  localparam realtime BYTE_TIME  = 8.0;
  localparam realtime ROUND_TRIP = 2000.0;
  localparam realtime REACTION   = 1024.0;
  localparam int      CROSSING_BYTES = 1070;

  int peak_used = 0;

  always @(posedge rgmii_rxc)
    if (int'(11'(dut.fifo.write_pointer - dut.fifo.read_seen)) > peak_used)
      peak_used = int'(11'(dut.fifo.write_pointer - dut.fifo.read_seen));

  task automatic send_expected(input int length, input logic [15:0] job);
    frame_t f = make_frame(length, job);
    expected.push_back(f);
    send_frame(f);
  endtask

  task automatic case_pause_headroom();
    int start_errors = errors;
    int overflow0 = count_overflow;
    int sent0 = sent.size();
    int fill_words = mac_pkg::XOFF_WORDS - 1;
    int serial = 0;
    int after_xoff = 0;
    int pause_index = -1;
    realtime release_time;
    realtime deadline = 0.0;
    realtime last_start = 0.0;
    frame_t result = make_result(592);
    reader_run = 0;

    // fill to one word below XOFF
    @(posedge tx_clock) #1 tx_refuse = 1'b1;
    write_result(result);
    while (fill_words > 0) begin
      int words = fill_words >= 198 ? 190 : fill_words > 190 ? fill_words - 8 : fill_words;
      send_expected(words == 190 ? mac_pkg::MAX_FRAME_BYTES : 8 * words, 16'(16'h7400 + serial++));
      fill_words -= words;
    end
    settle();
    if (pause_active) fail("pause_active high one word below XOFF");
    peak_used = 0;

    // frame over XOFF, transmitter released at the word that crosses
    fork
      send_expected(CROSSING_BYTES, 16'(16'h7400 + serial++));
      begin
        @(posedge rgmii_rxc iff int'(11'(dut.fifo.write_pointer - dut.fifo.read_seen)) >= mac_pkg::XOFF_WORDS);
        @(posedge tx_clock) #1 tx_refuse = 1'b0;
        release_time = $realtime;
      end
    join

    // partner keeps the line full until its deadline
    forever begin
      int gap_bytes;
      if (pause_index < 0)
        for (int i = sent0; i < sent.size(); i++)
          if (pause_index < 0 && is_pause(sent[i])) begin
            pause_index = i;
            deadline    = sent_end[i] + ROUND_TRIP + REACTION;
          end
      if (pause_index >= 0 && $realtime > deadline) break;
      if (pause_index < 0 && $realtime > release_time + 20.0e3) break;
      gap_bytes = int'((deadline - $realtime) / BYTE_TIME);
      if (pause_index >= 0 && gap_bytes >= mac_pkg::MIN_FRAME_BYTES + 25) begin
        send_expected(gap_bytes - 25 > mac_pkg::MAX_FRAME_BYTES ? mac_pkg::MAX_FRAME_BYTES : gap_bytes - 25,
                      16'(16'h7400 + serial++));
        after_xoff++;
      end else if (pause_index >= 0) begin
        last_start = $realtime;
        send_expected(mac_pkg::MAX_FRAME_BYTES, 16'(16'h7400 + serial++));
        after_xoff++;
      end else begin
        idle_bytes(1);
      end
    end
    settle();

    if (pause_index < 0) fail("no PAUSE after the fill passed XOFF");
    else begin
      if (pause_index != sent0 + 1 || sent[sent0] != result)
        fail("the result frame did not go out ahead of our PAUSE");
      if (pause_quanta_of(sent[pause_index]) != 'hffff) fail("first PAUSE is not 0xFFFF");
      if (sent_start[pause_index] - sent_end[sent0] > 16 * BYTE_TIME)
        fail($sformatf("our PAUSE started %0.0f ns after the result frame, XOFF was seen late",
                       sent_start[pause_index] - sent_end[sent0]));
      if (last_start == 0.0) fail("no frame started at the deadline");
      $display("tb_mac_port: XOFF %0d words, PAUSE %0.0f ns after the result frame, %0d frames after XOFF, last one started %0.0f ns after the PAUSE ended, peak fill %0d of %0d words",
               mac_pkg::XOFF_WORDS, sent_start[pause_index] - sent_end[sent0], after_xoff,
               last_start - sent_end[pause_index], peak_used, mac_pkg::FIFO_WORDS);
    end
    if (count_overflow != overflow0)
      fail($sformatf("%0d frames dropped although the partner honors PAUSE", count_overflow - overflow0));

    reader_stall = 0;
    drain_to_xon();
    finish_case("pause_headroom", start_errors);
  endtask

  // STORE FAULTS
  // The store has no injection port, so the testbench flips the codeword in
  // the block RAM model 1 ns after the next write of the armed word.
  bit          flip_armed   = 1'b0;
  int          flip_address = 0;
  logic [71:0] flip_mask    = '0;

  always @(negedge rgmii_rxc)
    if (flip_armed && dut.fifo.store.memory_write && int'(dut.fifo.store.memory_address) == flip_address) begin
      flip_armed = 1'b0;
      @(posedge rgmii_rxc);
      #1;
      dut.fifo.store.memory[flip_address] ^= flip_mask;
      faults_corrected++;
    end

  // One bit of the second-to-last word of a frame is flipped and the reader
  // stalls often. The word waits at the head while the reader stalls, and it
  // is still in the buffer slot at the head once the frame has been read, but
  // it must be counted once.
  task automatic case_corrected_word();
    int     start_errors = errors;
    int     corrected0 = count_corrected;
    frame_t f = make_frame(200, 16'h7e00);
    reader_run   = 1;
    reader_stall = 70;
    settle();
    flip_address = (int'(dut.fifo.committed) + 200 / 8 - 2) % mac_pkg::FIFO_WORDS;
    flip_mask    = 72'h1 << 37;
    flip_armed   = 1'b1;
    expected.push_back(f);
    send_frame(f);
    wait_reader_done();
    repeat (200) @(posedge core_clock);
    if (flip_armed) fail($sformatf("store word %0d never written", flip_address));
    if (count_corrected - corrected0 != 1)
      fail($sformatf("%0d corrected words counted for one one-bit fault", count_corrected - corrected0));
    reader_stall = 0;
    finish_case("corrected_word", start_errors);
  endtask

  task automatic case_link_status();
    int start_errors = errors;
    partner_link = 1'b0;
    idle_bytes(8);
    settle();
    if (link_up) fail("link_up high after in-band link down");
    partner_link = 1'b1;
    idle_bytes(8);
    settle();
    if (!link_up) fail("link_up low after in-band link up");
    finish_case("link_status", start_errors);
  endtask

  // SEQUENCE
  initial begin
    power_on();
    idle_bytes(20);
    case_good_frames();
    case_bad_frames();
    case_overflow_and_pause();
    case_partner_pause();
    case_hold_results_only();
    case_stalled_writer();
    case_single_commits();
    case_many_drops();
    case_rx_reset();
    case_core_reset();
    case_core_reset_clock_lost();
    case_return_flush_fill();
    case_tx_reset();
    case_tx_reset_drops();
    case_tx_reset_keeps_pause();
    case_pending_pause_over_tx_reset();
    case_pause_ahead_of_results();
    case_core_stop_drops();
    case_pause_headroom();
    case_link_status();
    case_corrected_word();
    if (count_corrected != faults_corrected) begin
      failed++;
      $display("FAIL %0d corrected words counted over the run, %0d one-bit faults made", count_corrected,
               faults_corrected);
    end
    if (sent_bad != 0) begin
      failed++;
      $display("FAIL transmit framing (%0d bad frames)", sent_bad);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
