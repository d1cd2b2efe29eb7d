// Unit testbench of the event count crossing across destination clock stops, refuse and clear.
module tb_event_crossing;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  // The source runs at the rx clock of 125 MHz and the destination at the
  // core clock of 50 MHz, which the testbench can stop.
  logic source_clock = 1'b0;
  logic destination_clock = 1'b0;
  bit   destination_running = 1'b1;

  always #4 source_clock = !source_clock;
  initial begin
    #3.1;
    forever begin
      #10;
      if (destination_running || destination_clock) destination_clock = !destination_clock;
    end
  end

  // DUT
  logic source_clear = 1'b0;
  logic source_event = 1'b0;
  logic destination_refuse = 1'b0;
  logic destination_pulse;

  event_crossing dut (.*);

  // PULSE COUNT
  int pulses = 0;

  always @(posedge destination_clock)
    if (destination_pulse) pulses++;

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

  // One event every `spacing` source cycles, as drops of back-to-back frames
  task automatic send_events(int count, int spacing);
    repeat (count) begin
      @(posedge source_clock);
      source_event <= 1'b1;
      @(posedge source_clock);
      source_event <= 1'b0;
      repeat (spacing - 2) @(posedge source_clock);
    end
  endtask

  // Done once no pulse has come for 20 destination cycles
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge destination_clock);
      quiet = destination_pulse ? 0 : quiet + 1;
    end
  endtask

  task automatic stopped_burst(int count);
    int start_count;
    start_count = pulses;
    destination_running = 1'b0;
    repeat (4) @(posedge source_clock);
    send_events(count, 3);
    repeat (10) @(posedge source_clock);
    destination_running = 1'b1;
    settle();
    check(pulses - start_count == count, $sformatf("%0d events in one destination stop replay as %0d pulses",
                                              count, pulses - start_count));
  endtask

  // TESTS
  initial begin
    int start_count;

    // Start from a clear on both sides
    source_clear       <= 1'b1;
    destination_refuse <= 1'b1;
    repeat (8) @(posedge source_clock);
    source_clear <= 1'b0;
    repeat (8) @(posedge destination_clock);
    destination_refuse <= 1'b0;
    settle();
    check(pulses == 0, $sformatf("no pulse after the clear, %0d seen", pulses));

    // Events with both clocks running
    start_count = pulses;
    send_events(40, 20);
    settle();
    check(pulses - start_count == 40, $sformatf("40 spaced events give %0d pulses", pulses - start_count));

    // Events faster than the destination replays them
    start_count = pulses;
    send_events(100, 2);
    settle();
    check(pulses - start_count == 100, $sformatf("100 back-to-back events give %0d pulses", pulses - start_count));

    // Destination clock stops of every size around the old 8-bit wrap
    stopped_burst(255);
    stopped_burst(256);
    stopped_burst(331);
    stopped_burst(512);
    stopped_burst(1100);

    // Events while refused are followed without a pulse
    start_count = pulses;
    destination_refuse <= 1'b1;
    repeat (3) @(posedge destination_clock);
    send_events(300, 3);
    repeat (20) @(posedge source_clock);
    repeat (10) @(posedge destination_clock);
    destination_refuse <= 1'b0;
    settle();
    check(pulses == start_count, $sformatf("300 events while refused give %0d pulses", pulses - start_count));

    // A source clear while refused replays nothing after the release
    start_count = pulses;
    destination_refuse <= 1'b1;
    repeat (3) @(posedge destination_clock);
    source_clear <= 1'b1;
    repeat (4) @(posedge source_clock);
    source_clear <= 1'b0;
    repeat (10) @(posedge destination_clock);
    destination_refuse <= 1'b0;
    settle();
    check(pulses == start_count, $sformatf("a clear while refused gives %0d pulses", pulses - start_count));
    start_count = pulses;
    send_events(7, 5);
    settle();
    check(pulses - start_count == 7, $sformatf("7 events after the clear give %0d pulses", pulses - start_count));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
