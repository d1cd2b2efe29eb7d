// Unit testbench of the PHY management master with two PHY models on one bus.
module tb_mdio_master;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLOCK_PERIOD = 40ns;        // ctrl, 25 MHz
  localparam int      HALF_PERIOD  = 6;
  localparam int      RESET_CYCLES = 50;          // 2 us instead of 10.1 ms
  localparam realtime MDC_PERIOD   = 2 * HALF_PERIOD * CLOCK_PERIOD;

  localparam logic [1:0] PHY_CONTROL  = 2'd0;
  localparam logic [1:0] MDIO_COMMAND = 2'd1;
  localparam logic [1:0] MDIO_STATUS  = 2'd2;

  // DESIGN AND PHYS
  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [1:0]  register_index = '0;
  logic        register_write = 1'b0;
  logic [26:0] register_write_data = '0;
  logic [31:0] register_read_data;
  wire         mdc;
  wire         mdio;
  wire         mdio_out;
  wire         mdio_release;
  wire         mdio_in;
  wire         phy_reset_n;

  always #(CLOCK_PERIOD / 2) clock = ~clock;

  mdio_master #(.HALF_PERIOD(HALF_PERIOD), .RESET_CYCLES(RESET_CYCLES)) dut (.*);

  // A second master keeps the default pulse length and is only reset, so the
  // full count is seen once.
  logic        full_reset_n = 1'b0;
  logic [31:0] full_read_data;
  logic        full_mdc;
  logic        full_mdio_out;
  logic        full_mdio_release;
  logic        full_phy_reset_n;

  mdio_master #(.HALF_PERIOD(HALF_PERIOD)) full_length (
    .clock (clock), .reset_n (full_reset_n),
    .register_index (2'd0), .register_write (1'b0), .register_write_data (27'h0),
    .register_read_data (full_read_data),
    .mdc (full_mdc), .mdio_out (full_mdio_out), .mdio_release (full_mdio_release), .mdio_in (1'b1),
    .phy_reset_n (full_phy_reset_n));

  BB pad (.I(mdio_out), .T(mdio_release), .O(mdio_in), .B(mdio));

  pullup (mdio);

  // PHY 1 answers at the latest time clause 22 allows, PHY 2 at once.
  mdio_phy_model #(.ADDRESS(5'd1), .ID_LOW(16'h7201), .CLOCK_TO_OUTPUT(300ns)) phy1 (
    .mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n));
  mdio_phy_model #(.ADDRESS(5'd2), .ID_LOW(16'h7202), .CLOCK_TO_OUTPUT(0ns)) phy2 (
    .mdc(mdc), .mdio(mdio), .reset_n(phy_reset_n));

  // RESULT TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  // WIRE MONITOR
  // Every MDC rising edge records the level on the wire and whether the
  // master drove it, independently of the PHY models.
  logic    wire_bits[$];
  logic    master_drove[$];
  realtime rise_times[$];
  realtime fall_times[$];
  int      changes_off_edge = 0;

  always @(posedge mdc) begin
    wire_bits.push_back(mdio);
    master_drove.push_back(!mdio_release);
    rise_times.push_back($realtime);
  end

  always @(negedge mdc) fall_times.push_back($realtime);

  // PHY RESET MONITOR
  realtime pin_fall = 0.0;
  realtime pin_rise = 0.0;

  always @(negedge phy_reset_n) pin_fall = $realtime;
  always @(posedge phy_reset_n) pin_rise = $realtime;

  // Waits for phy_reset_n to rise and checks that it was low for at least
  // RESET_CYCLES ctrl cycles from the given time, and not much longer.
  task automatic check_pulse(input string name, input realtime from);
    realtime limit;
    realtime width;

    limit = $realtime + (RESET_CYCLES + 100) * CLOCK_PERIOD;
    while (phy_reset_n !== 1'b1 && $realtime < limit) @(negedge clock);
    width = pin_rise - from;
    check(phy_reset_n === 1'b1 && pin_rise > from && width >= RESET_CYCLES * CLOCK_PERIOD &&
          width <= (RESET_CYCLES + 3) * CLOCK_PERIOD, name,
          $sformatf("phy_reset_n %b, low for %0.0f ns, at least %0.0f ns expected", phy_reset_n,
                    width / 1ns, RESET_CYCLES * CLOCK_PERIOD / 1ns));
  endtask

  // The master may change its output only while MDC is low, and never in
  // the half period before MDC rises.
  realtime last_change = 0.0;

  always @(mdio_out or mdio_release) begin
    if (reset_n && mdc) changes_off_edge++;
    last_change = $realtime;
  end

  always @(posedge mdc)
    if ($realtime - last_change < MDC_PERIOD / 2) changes_off_edge++;

  // REGISTER ACCESS
  task automatic write_register(input logic [1:0] index, input logic [26:0] value);
    @(negedge clock);
    register_index      = index;
    register_write_data = value;
    register_write      = 1'b1;
    @(negedge clock);
    register_write      = 1'b0;
  endtask

  task automatic read_register(input logic [1:0] index, output logic [31:0] value);
    @(negedge clock);
    register_index = index;
    #1ns;
    value = register_read_data;
  endtask

  function automatic logic [26:0] command(input bit read, input int phy, input int register,
                                          input logic [15:0] data);
    return {read, 5'(phy), 5'(register), data};
  endfunction

  task automatic wait_idle(output logic [31:0] status, output realtime taken);
    realtime start;

    start = $realtime;
    do read_register(MDIO_STATUS, status);
    while (status[0] && $realtime - start < 100us);
    taken = $realtime - start;
  endtask

  // FRAME CHECK
  // Runs one command and compares the 65 bits seen on the wire, who drove
  // each, and the MDC edge times with the clause 22 frame.
  task automatic run_frame(input string name, input bit read, input int phy, input int register,
                           input logic [15:0] data, input logic [15:0] expect_data,
                           input bit expect_answer);
    logic [31:0] status;
    realtime     taken;
    logic [63:0] expected;
    int          wrong_bits;
    int          wrong_drive;
    int          wrong_times;
    int          first;

    wire_bits.delete();
    master_drove.delete();
    rise_times.delete();
    fall_times.delete();
    first = 0;
    write_register(MDIO_COMMAND, command(read, phy, register, data));
    read_register(MDIO_STATUS, status);
    check(status[0] && !status[1] && !status[2], {name, " busy"},
          $sformatf("MDIO_STATUS %08x after the command", status));
    wait_idle(status, taken);

    expected = {32'hffff_ffff, 2'b01, read ? 2'b10 : 2'b01, 5'(phy), 5'(register),
                read ? {expect_answer ? 2'b10 : 2'b11} : 2'b10,
                read ? expect_data : data};
    wrong_bits  = 0;
    wrong_drive = 0;
    for (int i = 0; i < 64 && i < wire_bits.size(); i++) begin
      bit drives;

      drives = !read || i < 46;
      if (wire_bits[i] !== expected[63 - i]) wrong_bits++;
      if (master_drove[i] !== drives) wrong_drive++;
    end
    if (wire_bits.size() == 65 && master_drove[64]) wrong_drive++;
    check(wire_bits.size() == 65 && wrong_bits == 0 && wrong_drive == 0, {name, " frame"},
          $sformatf("%0d MDC cycles, %0d bits differ, %0d bits with the wrong driver, %0.2f us",
                    wire_bits.size(), wrong_bits, wrong_drive, taken / 1us));

    wrong_times = 0;
    for (int i = 1; i < rise_times.size(); i++)
      if (rise_times[i] - rise_times[i - 1] != MDC_PERIOD) wrong_times++;
    for (int i = 0; i < fall_times.size() && i < rise_times.size(); i++)
      if (fall_times[i] - rise_times[i] != MDC_PERIOD / 2) wrong_times++;
    check(wrong_times == 0 && rise_times.size() == fall_times.size(), {name, " MDC"},
          $sformatf("%0d edges off the %0.0f ns period or half period", wrong_times, MDC_PERIOD / 1ns));

    if (read)
      check(status[31:16] == expect_data && status[2] == !expect_answer, {name, " result"},
            $sformatf("MDIO_STATUS %08x, expected data %04x and %s", status, expect_data,
                      expect_answer ? "an answer" : "no answer"));
    else
      check(status[2:0] == 3'b000, {name, " result"}, $sformatf("MDIO_STATUS %08x", status));
    check(mdc == 1'b0 && mdio_release && mdio === 1'b1, {name, " idle after"},
          $sformatf("MDC %b, released %b, MDIO %b", mdc, mdio_release, mdio));
  endtask

  // TESTS
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    realtime     taken;
    realtime     released;
    int          writes_before;

    // reset
    #100ns;
    check(phy_reset_n === 1'b0 && mdc === 1'b0 && mdio_release === 1'b1,
          "reset pins", $sformatf("phy_reset_n %b, MDC %b, released %b", phy_reset_n, mdc, mdio_release));
    @(negedge clock);
    reset_n  = 1'b1;
    released = $realtime;
    read_register(PHY_CONTROL, value);
    check(value === 32'h0, "PHY_CONTROL reset value", $sformatf("%08x", value));
    read_register(MDIO_COMMAND, value);
    check(value === 32'h0, "MDIO_COMMAND reset value", $sformatf("%08x", value));
    read_register(MDIO_STATUS, value);
    check(value === 32'h0, "MDIO_STATUS reset value", $sformatf("%08x", value));
    read_register(2'd3, value);
    check(value === 32'h0, "unused index reads 0", $sformatf("%08x", value));
    check_pulse("PHY reset held after the ctrl reset", released);

    // reads and writes on both PHYs
    run_frame("read PHY 1 ID high", 1, 1, 2, 16'h0, 16'h7475, 1);
    run_frame("read PHY 1 ID low", 1, 1, 3, 16'h0, 16'h7201, 1);
    run_frame("read PHY 2 ID low", 1, 2, 3, 16'h0, 16'h7202, 1);
    run_frame("read PHY 2 status", 1, 2, 1, 16'h0, 16'h7949, 1);
    run_frame("write PHY 1 advertisement", 0, 1, 4, 16'h0de1, 16'h0, 1);
    check(phy1.advertise == 16'h0de1 && phy2.advertise == 16'h01e1, "write reaches one PHY only",
          $sformatf("PHY 1 %04x, PHY 2 %04x", phy1.advertise, phy2.advertise));
    run_frame("read back PHY 1 advertisement", 1, 1, 4, 16'h0, 16'h0de1, 1);
    read_register(MDIO_COMMAND, value);
    check(value === {5'h0, command(1, 1, 4, 16'h0)}, "MDIO_COMMAND keeps the last command",
          $sformatf("%08x", value));
    run_frame("write PHY 2 control all ones", 0, 2, 0, 16'h7fff, 16'h0, 1);
    run_frame("read PHY 2 control", 1, 2, 0, 16'h0, 16'h7fff, 1);
    run_frame("soft reset of PHY 2", 0, 2, 0, 16'h8000, 16'h0, 1);
    run_frame("PHY 2 control after soft reset", 1, 2, 0, 16'h0, 16'h1140, 1);
    run_frame("read from an absent PHY", 1, 7, 2, 16'h0, 16'hffff, 0);
    run_frame("write after a read with no answer", 0, 1, 31, 16'h5a5a, 16'h0, 1);
    run_frame("read of register 31 of PHY 1", 1, 1, 31, 16'h0, 16'h0000, 1);

    // a command while busy is dropped and flagged
    write_register(MDIO_COMMAND, command(1, 2, 2, 16'h0));
    repeat (40) @(posedge clock);
    write_register(MDIO_COMMAND, command(0, 1, 4, 16'h1234));
    read_register(MDIO_STATUS, status);
    read_register(MDIO_COMMAND, value);
    check(status[1:0] == 2'b11 && value === {5'h0, command(1, 2, 2, 16'h0)}, "command while busy",
          $sformatf("MDIO_STATUS %08x, MDIO_COMMAND %08x", status, value));
    wait_idle(status, taken);
    check(status[31:16] == 16'h7475 && status[1] && phy1.advertise == 16'h0de1, "dropped command has no effect",
          $sformatf("MDIO_STATUS %08x, PHY 1 advertisement %04x", status, phy1.advertise));
    run_frame("accepted command clears dropped", 1, 1, 1, 16'h0, 16'h7949, 1);
    read_register(MDIO_STATUS, status);
    check(!status[1], "dropped flag cleared", $sformatf("MDIO_STATUS %08x", status));

    // PHY reset under register control
    write_register(PHY_CONTROL, 27'h1);
    @(posedge clock);
    #1ns;
    check(phy_reset_n === 1'b0, "PHY reset asserted by PHY_CONTROL", $sformatf("phy_reset_n %b", phy_reset_n));
    run_frame("read while the PHYs are in reset", 1, 1, 4, 16'h0, 16'hffff, 0);
    write_register(PHY_CONTROL, 27'h0);
    @(posedge clock);
    #1ns;
    check(phy_reset_n === 1'b1, "PHY reset released by PHY_CONTROL", $sformatf("phy_reset_n %b", phy_reset_n));
    run_frame("PHY 1 advertisement after the reset", 1, 1, 4, 16'h0, 16'h01e1, 1);

    // short PHY_CONTROL pulse
    write_register(PHY_CONTROL, 27'h1);
    write_register(PHY_CONTROL, 27'h0);
    check_pulse("PHY_CONTROL set and cleared by two writes in a row", pin_fall);

    // PHY_CONTROL set again while the pin is still held
    write_register(PHY_CONTROL, 27'h1);
    write_register(PHY_CONTROL, 27'h0);
    repeat (RESET_CYCLES / 2) @(negedge clock);
    write_register(PHY_CONTROL, 27'h1);
    repeat (RESET_CYCLES) @(negedge clock);
    check(phy_reset_n === 1'b0, "PHY_CONTROL holds the pin past the shortest pulse",
          $sformatf("phy_reset_n %b", phy_reset_n));
    write_register(PHY_CONTROL, 27'h0);
    @(posedge clock);
    #1ns;
    check(phy_reset_n === 1'b1, "pin follows PHY_CONTROL once the shortest pulse is over",
          $sformatf("phy_reset_n %b", phy_reset_n));

    // ctrl reset glitch of 10 ns
    @(posedge clock);
    #10ns;
    reset_n = 1'b0;
    #10ns;
    reset_n = 1'b1;
    check_pulse("PHY reset after a 10 ns ctrl reset", pin_fall);

    // ctrl reset in mid-frame
    // The reset also resets the PHYs, so the part of the write already sent
    // never completes with preamble bits as data.
    writes_before = phy2.writes;
    write_register(MDIO_COMMAND, command(0, 2, 4, 16'h0021));
    repeat (600) @(posedge clock);
    reset_n = 1'b0;
    #1ns;
    check(mdc === 1'b0 && mdio_release === 1'b1 && phy_reset_n === 1'b0, "ctrl reset in mid-frame",
          $sformatf("MDC %b, released %b, phy_reset_n %b", mdc, mdio_release, phy_reset_n));
    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    // The frame starts in the first cycle after the reset. Its preamble
    // outlasts the 2 us pulse, so the PHY is out of reset before ST.
    run_frame("first frame after the ctrl reset", 1, 2, 4, 16'h0, 16'h01e1, 1);
    check(phy2.writes == writes_before, "cut write never completes",
          $sformatf("%0d writes before the reset, %0d after", writes_before, phy2.writes));

    // PHY models
    check(phy1.errors == 0, "PHY 1 model checks",
          $sformatf("%0d errors, %0d reads, %0d writes%s", phy1.errors, phy1.reads, phy1.writes,
                    phy1.error_messages.size() > 0 ? {", first: ", phy1.error_messages[0]} : ""));
    check(phy2.errors == 0, "PHY 2 model checks",
          $sformatf("%0d errors, %0d reads, %0d writes%s", phy2.errors, phy2.reads, phy2.writes,
                    phy2.error_messages.size() > 0 ? {", first: ", phy2.error_messages[0]} : ""));
    check(phy1.reads + phy1.writes > 0 && phy2.reads + phy2.writes > 0 && phy1.frames_in_reset == 1,
          "PHY models saw the traffic",
          $sformatf("PHY 1 %0d frames and %0d in reset, PHY 2 %0d frames", phy1.reads + phy1.writes,
                    phy1.frames_in_reset, phy2.reads + phy2.writes));
    check(changes_off_edge == 0, "master holds MDIO while MDC is high and a half period before",
          $sformatf("%0d changes elsewhere", changes_off_edge));

    // default pulse length
    wait (full_length_done);
    check(full_widths[0] >= 10.1ms && full_widths[0] <= 10.1ms + 3 * CLOCK_PERIOD,
          "default pulse after the ctrl reset", $sformatf("%0.3f us, at least 10,100 us expected",
                                                          full_widths[0] / 1us));
    check(full_widths[1] >= 10.1ms && full_widths[1] <= 10.1ms + 3 * CLOCK_PERIOD,
          "default pulse after a 10 ns ctrl reset", $sformatf("%0.3f us, at least 10,100 us expected",
                                                              full_widths[1] / 1us));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // DEFAULT PULSE LENGTH
  // The widths are taken from the release of the reset and from the start of
  // the glitch. A pin that never rises leaves them at 0.
  realtime full_widths[2] = '{0.0, 0.0};
  realtime full_rise = 0.0;
  bit      full_length_done = 1'b0;

  always @(posedge full_phy_reset_n) full_rise = $realtime;

  initial begin
    realtime from;

    #100ns;
    @(negedge clock);
    full_reset_n = 1'b1;
    from = $realtime;
    while (full_phy_reset_n !== 1'b1 && $realtime - from < 12ms) @(negedge clock);
    if (full_phy_reset_n === 1'b1) full_widths[0] = full_rise - from;

    @(posedge clock);
    #10ns;
    from = $realtime;
    full_reset_n = 1'b0;
    #10ns;
    full_reset_n = 1'b1;
    while (full_phy_reset_n !== 1'b1 && $realtime - from < 12ms) @(negedge clock);
    if (full_phy_reset_n === 1'b1) full_widths[1] = full_rise - from;
    full_length_done = 1'b1;
  end

  initial begin
    #40ms;
    $display("FAIL watchdog: the bench did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
