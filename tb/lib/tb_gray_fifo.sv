// gray_fifo testbench on two unrelated clocks with random enables and clears.
module tb_gray_fifo;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH     = 16;
  localparam int ADDR_BITS = 4;
  localparam int DEPTH     = 1 << ADDR_BITS;

  realtime write_half = 3.65;
  realtime read_half  = 5.95;

  logic               write_clock = 1'b0;
  logic               write_reset_n = 1'b0;
  logic               write_clear = 1'b0;
  logic               write_enable = 1'b0;
  logic [WIDTH-1:0]   write_data = '0;
  logic               write_full;
  logic [ADDR_BITS:0] write_level;
  logic               read_clock = 1'b0;
  logic               read_reset_n = 1'b0;
  logic               read_clear = 1'b0;
  logic               read_enable = 1'b0;
  logic [WIDTH-1:0]   read_data;
  logic               read_empty;
  logic [ADDR_BITS:0] read_level;

  always #(write_half) write_clock = !write_clock;
  always #(read_half)  read_clock  = !read_clock;

  gray_fifo #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS)) dut (.*);

  // SCOREBOARD
  logic [WIDTH-1:0] expected [$];
  int               write_percent = 0;
  int               read_percent  = 0;
  int               written       = 0;
  int               read_count    = 0;
  int               full_seen     = 0;
  int               errors        = 0;
  int               cleared       = 0;
  logic             checking      = 1'b1;
  logic [WIDTH-1:0] next_word     = '0;
  int               last_level    = 0;
  logic             last_push     = 1'b0;
  int               full_late     = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("FAIL tb_gray_fifo at %0t: %s", $time, message);
  endtask

  // WRITER
  // Inputs change 1 ns after the edge. The push is booked before the edge
  // that takes it, which is safe because the reader sees it only later.
  // The full flag is registered from the level of the cycle before and that
  // cycle's push, so it may lag a freed slot by one cycle but never a fill.
  initial forever begin
    @(posedge write_clock);
    #1;
    if (write_reset_n && checking) begin
      if (int'(write_level) > DEPTH || int'(write_level) < expected.size())
        fail($sformatf("write_level %0d with %0d words queued", write_level, expected.size()));
      if (int'(write_level) == DEPTH && !write_full)
        fail("write_full clear at a full write_level");
      if (write_full !== (last_level + int'(last_push) == DEPTH))
        fail($sformatf("write_full %b after write_level %0d and push %b", write_full,
                       last_level, last_push));
      if (write_full) full_seen++;
      if (write_full && int'(write_level) < DEPTH) full_late++;
    end
    write_enable = write_reset_n && $urandom_range(99) < write_percent;
    write_data   = next_word;
    last_level   = int'(write_level);
    last_push    = write_enable && !write_full;
    if (last_push) begin
      expected.push_back(next_word);
      next_word++;
      written++;
    end
  end

  // READER
  // Level and data checks pause while a clear is in flight, because the
  // pointers then cross as multi-bit jumps that only refusal makes safe.
  initial forever begin
    @(posedge read_clock);
    #1;
    if (read_reset_n && checking) begin
      if (int'(read_level) > expected.size())
        fail($sformatf("read_level %0d with %0d words queued", read_level, expected.size()));
      if (read_empty !== (read_level == 0))
        fail($sformatf("read_empty %b at read_level %0d", read_empty, read_level));
      if (!read_empty && (expected.size() == 0 || read_data !== expected[0]))
        fail($sformatf("read_data %h expected %h", read_data,
                       expected.size() == 0 ? 'x : expected[0]));
    end
    read_enable = read_reset_n && $urandom_range(99) < read_percent;
    if (read_enable && !read_empty && expected.size() != 0) begin
      void'(expected.pop_front());
      read_count++;
    end
  end

  task automatic wait_writes(input int count);
    automatic int target = written + count;
    while (written < target) @(posedge write_clock);
  endtask

  task automatic drain();
    write_percent = 0;
    read_percent  = 100;
    repeat (4 * DEPTH + 10) @(posedge read_clock);
    if (expected.size() != 0 || !read_empty)
      fail($sformatf("%0d words left after drain", expected.size()));
  endtask

  initial begin
    // RESET
    repeat (3) @(posedge write_clock);
    write_reset_n = 1'b1;
    @(posedge read_clock);
    read_reset_n = 1'b1;

    // RANDOM TRAFFIC, FAST WRITER
    write_percent = 70;
    read_percent  = 50;
    wait_writes(3000);

    // RANDOM TRAFFIC, FAST READER
    write_half = 6.1;
    read_half  = 2.9;
    write_percent = 60;
    read_percent  = 40;
    wait_writes(3000);

    // FILL TO FULL AND DRAIN
    read_percent  = 0;
    write_percent = 100;
    full_seen     = 0;
    repeat (3 * DEPTH) @(posedge write_clock);
    if (full_seen == 0 || expected.size() != DEPTH)
      fail($sformatf("fill stopped at %0d words", expected.size()));
    drain();

    // CLEARS WITH WORDS INSIDE
    // Both sides refuse transfers around the clears, as the flush requires.
    read_percent  = 0;
    write_percent = 100;
    repeat (5) @(posedge write_clock);
    write_percent = 0;
    repeat (4) @(posedge read_clock);
    if (read_empty) fail("no words in the FIFO before the clears");
    checking = 1'b0;
    @(posedge write_clock);
    #1;
    write_clear = 1'b1;
    @(posedge write_clock);
    #1;
    write_clear = 1'b0;
    repeat (2) @(posedge read_clock);
    #1;
    read_clear = 1'b1;
    @(posedge read_clock);
    #1;
    read_clear = 1'b0;
    repeat (4) @(posedge write_clock);
    repeat (4) @(posedge read_clock);
    cleared = expected.size();
    expected.delete();
    checking = 1'b1;
    #1;
    if (!read_empty || read_level != 0 || write_level != 0 || write_full)
      fail($sformatf("after clears read_empty %b read_level %0d write_level %0d",
                     read_empty, read_level, write_level));

    // TRAFFIC AFTER CLEARS
    write_half    = 4.4;
    read_half     = 3.3;
    write_percent = 50;
    read_percent  = 60;
    wait_writes(1000);
    drain();

    if (written != read_count + cleared)
      fail($sformatf("%0d written, %0d read, %0d cleared", written, read_count, cleared));
    if (errors != 0) $fatal(1, "FAIL tb_gray_fifo: %0d errors", errors);
    $display("PASS tb_gray_fifo: %0d words written, %0d read, full a cycle late %0d times", written,
             read_count, full_late);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL tb_gray_fifo: timeout");
  end

endmodule
