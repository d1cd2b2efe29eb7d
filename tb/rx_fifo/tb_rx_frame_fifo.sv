// Unit testbench of the RX frame FIFO flushes around a stopped and a returning receive clock.
module tb_rx_frame_fifo;
  import mac_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int P = FIFO_POINTER_BITS;
  localparam int D = DESCRIPTOR_BITS;

  // CLOCKS
  // The receive clock runs at 125 MHz once started, and the core clock at
  // 50 MHz with an offset, so that no two edges meet.
  logic rx_clock = 1'b0;
  logic core_clock = 1'b0;
  bit   rx_running = 1'b0;

  always #4 if (rx_running || rx_clock) rx_clock = !rx_clock;
  initial begin
    #3.1;
    forever #10 core_clock = !core_clock;
  end

  // DUT
  logic              rx_power_reset_n = 1'b1;
  logic              rx_clear = 1'b0;
  logic              frame_begin = 1'b0;
  logic              word_write = 1'b0;
  logic [63:0]       word_data = '0;
  logic              word_room;
  logic              frame_commit = 1'b0;
  descriptor_t       commit_descriptor = '0;
  logic              descriptor_room;
  logic [P-1:0]      write_gray;
  logic              core_reset_n = 1'b0;
  logic              core_refuse = 1'b1;
  logic              core_clear = 1'b1;
  logic              frame_valid;
  logic              frame_ready = 1'b1;
  logic [10:0]       frame_length;
  logic [15:0]       frame_job;
  logic              word_valid;
  logic              word_ready = 1'b1;
  logic [63:0]       word_out;
  logic              word_uncorrectable;
  logic              word_corrected;
  logic              fifo_empty;
  logic [P-1:0]      read_gray;
  logic [D:0]        frames_waiting;

  // The descriptor pointer outputs are left open.
  rx_frame_fifo dut (
    .rx_clock, .rx_power_reset_n, .rx_clear, .frame_begin, .word_write, .word_data, .word_room,
    .frame_commit, .commit_descriptor, .descriptor_room, .write_gray,
    .core_clock, .core_reset_n, .core_refuse, .core_clear, .frame_valid, .frame_ready,
    .frame_length, .frame_job, .word_valid, .word_ready, .word_out,
    .word_uncorrectable, .word_corrected, .fifo_empty, .read_gray, .frames_waiting
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // READER
  int          frames_taken = 0;
  int          words_taken = 0;
  logic [63:0] words_seen [$];
  descriptor_t frames_seen [$];

  always @(posedge core_clock) begin
    if (frame_valid && frame_ready) begin
      frames_taken++;
      frames_seen.push_back('{job: frame_job, length: frame_length});
    end
    if (word_valid && word_ready) begin
      words_taken++;
      words_seen.push_back(word_out);
    end
  end

  // POWER-UP POINTERS
  // The crossing pointers are deposited with values drawn from the seed. Each
  // Gray copy is drawn apart from its binary pointer, as a side whose clock
  // never ran can hold any pair. The PLL-lock reset then clears the rx side
  // with its clock stopped, and the core side waits for its clear.
  function automatic logic [15:0] draw_unlike(logic [15:0] binary, int bits);
    logic [15:0] gray;
    do gray = 16'($urandom) & 16'((1 << bits) - 1);
    while (from_gray(gray) == binary);
    return gray;
  endfunction

  task automatic deposit_power_up();
    logic [P-1:0] write_pointer;
    logic [D:0]   descriptor_write;
    write_pointer    = P'($urandom);
    descriptor_write = (D+1)'($urandom);

    dut.write_pointer         = write_pointer;
    dut.committed             = P'($urandom);
    dut.committed_gray        = P'(draw_unlike(16'(dut.committed), P));
    dut.write_gray            = P'(draw_unlike(16'(write_pointer), P));
    dut.read_seen             = P'($urandom);
    dut.full_mark             = P'($urandom);
    dut.full_mark_less        = P'($urandom);
    dut.read_gray_chain       = {P'($urandom), P'($urandom)};
    dut.descriptor_write      = descriptor_write;
    dut.descriptor_write_gray = (D+1)'(draw_unlike(16'(descriptor_write), D + 1));
    dut.descriptor_read_chain = {(D+1)'($urandom), (D+1)'($urandom)};

    dut.read_pointer           = P'($urandom);
    dut.read_gray              = P'($urandom);
    dut.descriptor_read        = (D+1)'($urandom);
    dut.descriptor_read_gray   = (D+1)'($urandom);
    dut.committed_chain        = {P'($urandom), P'($urandom)};
    dut.descriptor_write_chain = {(D+1)'($urandom), (D+1)'($urandom)};

    $display("power-up: committed %0d (Gray %0h), descriptor write %0d (Gray %0h)",
             dut.committed, dut.committed_gray, descriptor_write, dut.descriptor_write_gray);

    #1 rx_power_reset_n = 1'b0;
    #1 rx_power_reset_n = 1'b1;
  endtask

  // FRAME WRITER
  task automatic write_frame(int words, logic [15:0] job);
    @(posedge rx_clock);
    frame_begin <= 1'b1;
    @(posedge rx_clock);
    frame_begin <= 1'b0;
    for (int word = 0; word < words; word++) begin
      word_write <= 1'b1;
      word_data  <= {job, 16'(word), 32'hc0de_0000 | 32'(word)};
      @(posedge rx_clock);
    end
    word_write <= 1'b0;
    @(posedge rx_clock);
    frame_commit      <= 1'b1;
    commit_descriptor <= '{job: job, length: 11'(8 * words)};
    @(posedge rx_clock);
    frame_commit <= 1'b0;
  endtask

  // FLUSH
  // Both sides refuse, and the rx clear is taken inside a core clear that is
  // seen on core_cycles edges. The rx pointers reach the core side's clear
  // on its fourth edge.
  task automatic flush(int rx_cycles, int core_cycles);
    @(posedge core_clock);
    core_refuse <= 1'b1;
    core_clear  <= 1'b1;
    fork
      begin
        @(posedge core_clock);
        @(posedge rx_clock);
        rx_clear <= 1'b1;
        repeat (rx_cycles) @(posedge rx_clock);
        rx_clear <= 1'b0;
      end
      begin
        repeat (core_cycles) @(posedge core_clock);
        core_clear <= 1'b0;
      end
    join
    repeat (4) @(posedge core_clock);
    core_refuse <= 1'b0;
  endtask

  task automatic expect_empty(string name);
    int start_frames;
    int start_words;
    start_frames = frames_taken;
    start_words  = words_taken;
    repeat (50) @(posedge core_clock);
    check(fifo_empty, $sformatf("%s: FIFO not empty", name));
    check(frames_waiting == 0, $sformatf("%s: %0d frames waiting", name, frames_waiting));
    check(frames_taken == start_frames && words_taken == start_words,
          $sformatf("%s: %0d frames and %0d words offered", name,
                    frames_taken - start_frames, words_taken - start_words));
  endtask

  task automatic expect_frame(int words, logic [15:0] job);
    int start_frames;
    int start_words;
    start_frames = frames_taken;
    start_words  = words_taken;
    frames_seen.delete();
    words_seen.delete();
    write_frame(words, job);
    repeat (words + 50) @(posedge core_clock);
    check(frames_taken - start_frames == 1 && frames_seen.size() == 1 &&
          frames_seen[0].job == job && frames_seen[0].length == 11'(8 * words),
          $sformatf("frame of job %0h: %0d frames offered", job, frames_taken - start_frames));
    check(words_taken - start_words == words, $sformatf("frame of job %0h: %0d of %0d words read",
                                                        job, words_taken - start_words, words));
    foreach (words_seen[word])
      check(words_seen[word] == {job, 16'(word), 32'hc0de_0000 | 32'(word)},
            $sformatf("frame of job %0h: word %0d reads %h", job, word, words_seen[word]));
  endtask

  // TESTS
  // The case comes from +case. In case early the last core clear ends before
  // a commit just ahead of it has crossed, and the flush check must report it.
  initial begin
    string name;
    int    seed;
    if (!$value$plusargs("case=%s", name)) name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("case %s, seed %0d", name, seed);

    deposit_power_up();

    case (name)
      "stopped", "return": begin
        // Power-on core clear with the rx clock stopped
        repeat (3) @(posedge core_clock);
        core_reset_n <= 1'b1;
        repeat (20) @(posedge core_clock);
        core_clear <= 1'b0;
        repeat (4) @(posedge core_clock);
        core_refuse <= 1'b0;
        expect_empty("core clear with the rx clock stopped");

        if (name == "return") begin
          rx_running = 1'b1;
          repeat (10) @(posedge rx_clock);
          flush(8, 8);
          expect_empty("flush after the rx clock returned");
          expect_frame(3, 16'h0a01);
          expect_frame(190, 16'h0a02);
        end
      end

      "early": begin
        // Power-on flush with both clocks running
        rx_running = 1'b1;
        rx_clear   <= 1'b1;
        repeat (3) @(posedge core_clock);
        core_reset_n <= 1'b1;
        repeat (2) @(posedge core_clock);
        rx_clear <= 1'b0;
        repeat (10) @(posedge core_clock);
        core_clear <= 1'b0;
        repeat (4) @(posedge core_clock);
        core_refuse <= 1'b0;
        expect_empty("power-on flush with the rx clock running");

        // Flush of stored frames held long enough
        core_refuse <= 1'b1;
        write_frame(5, 16'h0b01);
        write_frame(9, 16'h0b02);
        repeat (10) @(posedge core_clock);
        check(frames_waiting == 2, $sformatf("%0d frames waiting before the flush", frames_waiting));
        flush(4, 8);
        expect_empty("flush of two stored frames");
        expect_frame(4, 16'h0b03);

        // Flush too short for the synchronizers, right after a commit
        core_refuse <= 1'b1;
        write_frame(5, 16'h0c01);
        write_frame(9, 16'h0c02);
        $display("short flush starts");
        flush(4, 2);
        core_refuse <= 1'b1;
        repeat (10) @(posedge core_clock);
      end

      default: check(1'b0, $sformatf("unknown case '%s'", name));
    endcase

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
