// Top-level testbench with a monitor of the sustained commit rate for the full-length runs.
module tb_full;
  timeunit 1ns;
  timeprecision 1ps;

  tb_top bench ();

  // SETTINGS
  localparam realtime SAMPLE  = 1us;
  localparam realtime PROFILE = 1ms;

  longint expected_rows = 0;                   // both ports, all jobs, from +rate_rows

  initial
    if (!$value$plusargs("rate_rows=%d", expected_rows))
      $display("NOTE rate monitor: no +rate_rows, no window measured");

  // SAMPLES
  function automatic longint rows_now();
    return longint'(bench.dut.registers.rows_committed[0]) +
           longint'(bench.dut.registers.rows_committed[1]);
  endfunction

  realtime window_start_time = 0.0;
  realtime window_end_time   = 0.0;
  longint  window_start_rows = 0;
  longint  window_end_rows   = 0;
  realtime room_start_time   = 0.0;
  longint  room_start_rows   = 0;
  realtime seal_time         = 0.0;
  longint  seal_rows         = 0;
  realtime profile_time      = 0.0;
  longint  profile_rows      = 0;
  int      profile_pause[2]  = '{0, 0};

  // The window runs from 10% to 90% of the rows, which leaves out the first
  // frames and the drain at the end of the last column.
  initial begin
    longint rows;

    forever begin
      #(SAMPLE);
      rows = rows_now();

      if (expected_rows > 0 && window_start_time == 0.0 && rows * 10 >= expected_rows) begin
        window_start_time = $realtime;
        window_start_rows = rows;
      end
      if (expected_rows > 0 && window_end_time == 0.0 && rows * 10 >= expected_rows * 9) begin
        window_end_time = $realtime;
        window_end_rows = rows;
      end

      if (room_start_time == 0.0 && rows >= 1000) begin
        room_start_time = $realtime;
        room_start_rows = rows;
      end
      if ($realtime - profile_time >= PROFILE) begin
        $display("RATE profile %0.0f us: %0d rows, %0.2f million a second, our PAUSE frames %0d and %0d",
                 $realtime / 1us, rows - profile_rows,
                 real'(rows - profile_rows) / (($realtime - profile_time) / 1s) / 1.0e6,
                 bench.partner0.pause_nonzero - profile_pause[0],
                 bench.partner1.pause_nonzero - profile_pause[1]);
        profile_time     = $realtime;
        profile_rows     = rows;
        profile_pause[0] = bench.partner0.pause_nonzero;
        profile_pause[1] = bench.partner1.pause_nonzero;
      end
    end
  end

  // HEAP SEAL
  // The seal of a case that fills the heap ends the span in which a quarter
  // of the strings are new. The allocator flags it for one core cycle only.
  initial begin
    @(posedge bench.dut.sealed);
    seal_time = $realtime;
    seal_rows = rows_now();
  end

  // FLOW EVENTS
  // Every XOFF and XON of our flow control is printed with the rows that each
  // port has received whole, dispatched and committed. The rows of a frame are
  // read from its column header as the MAC writes the header words.
  longint received_rows[2]   = '{0, 0};
  longint dispatched_rows[2] = '{0, 0};
  int      xoff_count[2]     = '{0, 0};
  realtime first_xoff[2]     = '{0.0, 0.0};

  function automatic void print_flow(int port, bit paused);
    string event_name = "XON";
    if (paused) event_name = "XOFF";
    $display("FLOW port %0d %s at %0.1f us: fill %0d words, rows received %0d and %0d, dispatched %0d and %0d, committed %0d and %0d",
             port, event_name, $realtime / 1us,
             port == 0 ? bench.dut.g_port[0].mac.flow.fill : bench.dut.g_port[1].mac.flow.fill,
             received_rows[0], received_rows[1], dispatched_rows[0], dispatched_rows[1],
             bench.dut.registers.rows_committed[0], bench.dut.registers.rows_committed[1]);
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_flow
    int          word_index = 0;
    logic [31:0] first_row  = '0;
    logic [15:0] row_count  = '0;

    always @(posedge bench.dut.g_port[port].mac.rgmii_rxc) begin
      if (bench.dut.g_port[port].mac.receive.frame_start) word_index = 0;
      if (bench.dut.g_port[port].mac.receive.word_write) begin
        if (word_index == 2)
          first_row[31:16] = {bench.dut.g_port[port].mac.receive.word_data[55:48],
                              bench.dut.g_port[port].mac.receive.word_data[63:56]};
        if (word_index == 3) begin
          first_row[15:0] = {bench.dut.g_port[port].mac.receive.word_data[7:0],
                             bench.dut.g_port[port].mac.receive.word_data[15:8]};
          row_count       = {bench.dut.g_port[port].mac.receive.word_data[23:16],
                             bench.dut.g_port[port].mac.receive.word_data[31:24]};
        end
        word_index++;
      end
      if (bench.dut.g_port[port].mac.receive.frame_commit &&
          longint'(first_row) + longint'(row_count) > received_rows[port])
        received_rows[port] = longint'(first_row) + longint'(row_count);
    end

    always @(posedge bench.dut.clock_core)
      if (bench.dut.item_valid[port] && bench.dut.item_ready[port] &&
          longint'(bench.dut.item_row[port]) >= dispatched_rows[port])
        dispatched_rows[port] = longint'(bench.dut.item_row[port]) + 1;

    always @(posedge bench.dut.g_port[port].mac.flow.paused) begin
      if (xoff_count[port] == 0) first_xoff[port] = $realtime;
      xoff_count[port]++;
      print_flow(port, 1'b1);
    end

    always @(negedge bench.dut.g_port[port].mac.flow.paused) print_flow(port, 1'b0);
  end

  // SUMMARY
  final begin
    if (window_end_time > window_start_time)
      $display("RATE sustained %0.3f million strings a second, %0d rows in %0.1f us from %0.1f us",
               real'(window_end_rows - window_start_rows) /
               ((window_end_time - window_start_time) / 1s) / 1.0e6,
               window_end_rows - window_start_rows, (window_end_time - window_start_time) / 1us,
               window_start_time / 1us);
    else
      $display("RATE sustained unknown, %0d of %0d rows committed", rows_now(), expected_rows);

    if (seal_time > room_start_time && room_start_time > 0.0)
      $display("RATE heap room %0.3f million strings a second, %0d rows in %0.1f us before the seal",
               real'(seal_rows - room_start_rows) / ((seal_time - room_start_time) / 1s) / 1.0e6,
               seal_rows - room_start_rows, (seal_time - room_start_time) / 1us);
    else
      $display("RATE heap room, the heap never sealed");

    $display("RATE our PAUSE frames %0d and %0d, partners held %0d and %0d byte times",
             bench.partner0.pause_nonzero, bench.partner1.pause_nonzero,
             bench.partner0.pause_held_cycles, bench.partner1.pause_held_cycles);
    for (int port = 0; port < 2; port++)
      if (xoff_count[port] > 0)
        $display("FLOW port %0d XOFF %0d times, first at %0.1f us", port, xoff_count[port], first_xoff[port] / 1us);
      else
        $display("FLOW port %0d XOFF 0 times", port);
  end
endmodule
