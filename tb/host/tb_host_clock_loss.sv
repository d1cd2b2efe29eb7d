// Host bridge, register bus and reset sequencer with usb_clkout stopped in each phase of a command.
module tb_host_clock_loss;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0]  STATUS_DONE   = 8'h00;
  localparam logic [15:0] ID            = 16'h000;
  localparam logic [15:0] SOFT_RESET    = 16'h008;
  localparam logic [15:0] IDLE_TIMEOUT  = 16'h010;
  localparam logic [15:0] HOST_STATUS   = 16'h018;
  localparam logic [15:0] CORE_REGISTER = 16'h104;
  localparam logic [15:0] SLOW_REGISTER = 16'h1f0;    // the core stub answers after 400 core cycles
  localparam logic [31:0] ID_VALUE      = 32'h5455_5245;
  localparam realtime     USB_PERIOD    = 1000.0ns / 60.0;

  // CLOCKS
  logic usb_running = 1'b1;
  logic usb_clkout = 1'b0;
  logic clock_ctrl = 1'b0;
  logic clock_core_free = 1'b0;
  logic clock_core;
  logic clock_fast = 1'b0;                          // sdram, tx and both rx

  always #(USB_PERIOD / 2.0) if (usb_running) usb_clkout = ~usb_clkout;
  always #4ns clock_fast = ~clock_fast;
  initial begin
    #3ns;
    forever begin
      clock_core_free = 1'b1;
      clock_ctrl      = ~clock_ctrl;
      #10ns;
      clock_core_free = 1'b0;
      #10ns;
    end
  end

  // USB FIFO MODEL
  wire  [7:0] usb_data;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [7:0] to_device[$];
  logic [7:0] to_host[$];
  logic [7:0] fifo_bus = 8'h00;
  int         bytes_read = 0;
  int         protocol_errors = 0;
  logic [7:0] usb_data_out;
  logic       usb_data_drive;

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (protocol_errors < 5) $display("NOTE %0t: %s", $realtime, message);
  endfunction

  assign usb_data = !usb_oe_n ? fifo_bus : 8'bz;
  assign usb_data = usb_data_drive ? usb_data_out : 8'bz;

  always @(posedge usb_clkout) begin
    if (!usb_rd_n && !usb_rxf_n) begin
      void'(to_device.pop_front());
      bytes_read++;
    end
    if (!usb_wr_n && !usb_txe_n) to_host.push_back(usb_data);
    if (!usb_rd_n && usb_oe_n) protocol_error("RD# without OE#");
    if (!usb_wr_n && !usb_oe_n) protocol_error("WR# with OE#");
    if (usb_data_drive && !usb_oe_n) protocol_error("both drive the data bus");
    #2ns;
    usb_rxf_n = to_device.size() == 0;
    usb_txe_n = 1'b0;
    if (to_device.size() > 0) fifo_bus = to_device[0];
  end

  task automatic purge();
    to_device.delete();
    to_host.delete();
  endtask

  // DESIGN
  logic        global_reset_n = 1'b0;
  logic        reset_n_ctrl, reset_n_core, reset_n_sdram, reset_n_host;
  logic [1:0]  reset_n_tx, reset_n_rx;
  logic [13:0] side_refuse, side_clear, side_idle;
  logic [1:0]  rx_clock_present, rx_clock_lost_core;
  logic        sdram_reset_core;
  logic        host_clock_lost, host_hold;
  logic        core_enable;
  logic [5:0]  bus_reset_start;
  logic [5:0]  bench_reset_start = '0;
  logic [5:0]  soft_reset_busy;
  logic        host_idle, bus_host_idle, bus_core_idle;

  assign side_idle = {2'b11, bus_core_idle, bus_host_idle, host_idle, 9'h1ff};

  reset_sequencer sequencer (
    .clock_ctrl, .clock_core, .clock_sdram (clock_fast), .clock_tx (clock_fast), .clock_host (usb_clkout),
    .clock_rx ({clock_fast, clock_fast}), .global_reset_n, .core_enable,
    .soft_reset_start (bus_reset_start | bench_reset_start), .soft_reset_busy, .rx_clock_present,
    .host_clock_lost, .host_hold,
    .reset_n_ctrl, .reset_n_core, .reset_n_sdram, .reset_n_tx, .reset_n_host, .reset_n_rx,
    .side_refuse, .side_clear, .side_idle, .rx_clock_lost_core, .sdram_reset_core
  );

  logic        request_valid, request_ready, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid, response_ready;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  host_bridge dut_host (
    .usb_clkout, .host_reset_n (reset_n_host), .host_refuse (side_refuse[9]), .host_idle,
    .usb_data_in (usb_data), .usb_data_out, .usb_data_drive, .usb_rxf_n, .usb_txe_n, .usb_rd_n,
    .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .ctrl_clock (clock_ctrl), .ctrl_reset_n (reset_n_ctrl), .ctrl_clear (side_clear[10]),
    .clock_hold (host_hold), .clock_lost (host_clock_lost),
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_ready, .response_status, .response_data
  );

  logic        core_request_valid, core_request_ready, core_request_write;
  logic [15:0] core_request_address;
  logic [31:0] core_request_data;
  logic        core_response_valid = 1'b0;
  logic        core_response_ready;
  logic [7:0]  core_response_status = '0;
  logic [31:0] core_response_data = '0;
  logic [31:0] core_idle_timeout;
  logic [1:0]  abort_write;
  logic [7:0]  trace_address;
  logic        trace_write, trace_read, mdio_write;
  logic [31:0] trace_write_data;

  register_bus dut_bus (
    .clock (clock_ctrl), .reset_n (reset_n_ctrl),
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_ready, .response_status, .response_data,
    .host_refuse (side_refuse[10]), .host_idle (bus_host_idle),
    .core_refuse (side_refuse[11]), .core_idle (bus_core_idle),
    .core_enable, .soft_reset_start (bus_reset_start), .soft_reset_busy,
    .clock_status ({2'b00, rx_clock_present, core_enable, 2'b11}), .host_clock_lost,
    .core_clock (clock_core), .core_reset_n (reset_n_core),
    .core_request_valid, .core_request_ready, .core_request_write, .core_request_address,
    .core_request_data, .core_response_valid, .core_response_ready, .core_response_status,
    .core_response_data, .core_idle_timeout, .abort_write,
    .trace_address, .trace_write, .trace_write_data, .trace_read, .trace_read_data ('0),
    .trace_ready (1'b1), .mdio_write, .mdio_read_data ('0)
  );

  core_clock_gate gate (.clock_free (clock_core_free), .enable (core_enable), .clock_gated (clock_core));

  // CORE REGISTER STUB
  logic [31:0] core_value = '0;
  logic [31:0] slow_value = '0;
  int          slow_writes = 0;
  logic        stub_busy = 1'b0;

  assign core_request_ready = !stub_busy && !core_response_valid;

  always @(posedge clock_core) begin
    if (core_response_valid && core_response_ready) core_response_valid <= 1'b0;
    if (core_request_valid && core_request_ready) begin
      stub_busy <= 1'b1;
      fork
        begin
          logic        write;
          logic [15:0] address;
          logic [31:0] data;
          write   = core_request_write;
          address = core_request_address;
          data    = core_request_data;
          repeat (address == SLOW_REGISTER ? 400 : 2) @(posedge clock_core);
          core_response_status <= STATUS_DONE;
          core_response_data   <= '0;
          if (address == SLOW_REGISTER) begin
            if (write) begin
              slow_value = data;
              slow_writes++;
            end else begin
              core_response_data <= slow_value;
            end
          end else if (write) begin
            core_value = data;
          end else begin
            core_response_data <= core_value;
          end
          core_response_valid <= 1'b1;
          stub_busy           <= 1'b0;
        end
      join_none
    end
  end

  int core_resets = 0;
  always @(negedge reset_n_core) if ($realtime > 1us) core_resets++;

  // TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endfunction

  // HOST ACCESSES
  // Waits are in time, not in usb_clkout edges, because the clock stops.
  task automatic push_write(input logic [15:0] address, input logic [31:0] value);
    to_device.push_back(8'h57);
    to_device.push_back(address[15:8]);
    to_device.push_back(address[7:0]);
    for (int i = 3; i >= 0; i--) to_device.push_back(value[8*i +: 8]);
  endtask

  task automatic push_read(input logic [15:0] address);
    to_device.push_back(8'h52);
    to_device.push_back(address[15:8]);
    to_device.push_back(address[7:0]);
  endtask

  task automatic take_response(input int count, output logic [7:0] bytes[$]);
    realtime limit;
    limit = $realtime + 50us;
    bytes.delete();
    while (to_host.size() < count && $realtime < limit) #10ns;
    while (to_host.size() > 0 && bytes.size() < count) bytes.push_back(to_host.pop_front());
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value, output logic [7:0] status);
    logic [7:0] bytes[$];
    push_write(address, value);
    take_response(2, bytes);
    status = 8'hff;
    if (bytes.size() == 2 && bytes[0] == 8'h57) status = bytes[1];
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    logic [7:0] bytes[$];
    push_read(address);
    take_response(6, bytes);
    status = 8'hff;
    value  = '0;
    if (bytes.size() == 6 && bytes[0] == 8'h52) begin
      status = bytes[1];
      value  = {bytes[2], bytes[3], bytes[4], bytes[5]};
    end
  endtask

  // LOSS AND RETURN
  int      rd_strobes = 0;
  realtime stopped_at;

  always @(posedge usb_clkout) if (!usb_rd_n) rd_strobes++;

  task automatic stop_clock();
    @(posedge usb_clkout);
    #1ns;
    usb_running = 1'b0;
    stopped_at  = $realtime;
  endtask

  // The sequence must end with the clock still stopped, and the ctrl ends
  // of both register handshakes must be at rest.
  task automatic check_stopped(input string name);
    realtime limit;
    wait (host_hold);
    #1us;
    limit = $realtime + 20us;
    while ((soft_reset_busy != '0 || dut_bus.state != dut_bus.IDLE) && $realtime < limit) #10ns;
    check(soft_reset_busy == '0 && !usb_running, {name, ": host reset sequence ends with usb_clkout stopped"});
    check(!reset_n_host && usb_rd_n && usb_wr_n && usb_oe_n && !usb_data_drive,
          {name, ": host domain in reset, strobes high, bus released"});
    check(dut_bus.state == dut_bus.IDLE && response_ready && !request_valid &&
          !dut_host.response_bridge.request && !dut_host.request_bridge.acknowledge,
          {name, ": ctrl ends of both handshakes dropped"});
    check(dut_bus.host_lost_flag, {name, ": HOST_STATUS bit 0 set"});
  endtask

  task automatic restart_clock(input string name);
    realtime limit;
    usb_running = 1'b1;
    limit = $realtime + 50us;
    while (!(reset_n_host && !side_refuse[9]) && $realtime < limit) #10ns;
    check(reset_n_host && !side_refuse[9], {name, ": bridge runs again after the return"});
  endtask

  // After the purge every command must be answered in step.
  task automatic check_recovered(input string name);
    logic [7:0]  status;
    logic [31:0] value;
    #(3 * USB_PERIOD);
    host_read(HOST_STATUS, value, status);
    check(status == STATUS_DONE && value == 1, {name, ": HOST_STATUS reads 1 after the return"});
    host_write(HOST_STATUS, 32'h1, status);
    host_read(HOST_STATUS, value, status);
    check(status == STATUS_DONE && value == 0, {name, ": HOST_STATUS cleared by writing 1"});
    host_read(SOFT_RESET, value, status);
    check(status == STATUS_DONE && value == 0, {name, ": SOFT_RESET reads 0"});
    host_read(ID, value, status);
    check(status == STATUS_DONE && value == ID_VALUE && to_host.size() == 0, {name, ": ID read in step"});
  endtask

  // TESTS
  logic [7:0]  status;
  logic [31:0] value;
  logic [7:0]  bytes[$];
  int          strobes_before;
  int          read_before;

  initial begin
    #200ns;
    global_reset_n = 1'b1;
    #5us;
    host_read(ID, value, status);
    check(status == STATUS_DONE && value == ID_VALUE, "ID read after startup");
    host_write(CORE_REGISTER, 32'h1234_5678, status);
    host_read(CORE_REGISTER, value, status);
    check(status == STATUS_DONE && value == 32'h1234_5678, "core register written and read");

    // READ PHASE, HOST RESET WAITING FOR THE REST OF A COMMAND
    // The host sends three bytes of a write and no more, and a host reset
    // then waits for the rest, until usb_clkout stops.
    to_device.push_back(8'h57);
    to_device.push_back(8'h00);
    to_device.push_back(8'h10);
    #2us;
    @(posedge clock_ctrl);
    bench_reset_start <= 6'h20;
    @(posedge clock_ctrl);
    bench_reset_start <= '0;
    #5us;
    check(soft_reset_busy[5] && dut_host.byte_count == 3'd3, "host reset waits for a command cut short by the host");
    stop_clock();
    #1us;
    @(posedge clock_ctrl);
    bench_reset_start <= 6'h01;
    @(posedge clock_ctrl);
    bench_reset_start <= '0;
    check_stopped("read phase, host reset running");
    check(core_resets == 1 && reset_n_core, "core reset requested during the loss has ended");
    restart_clock("read phase, host reset running");
    check_recovered("read phase, host reset running");
    host_read(IDLE_TIMEOUT, value, status);
    check(value == 500_000, "cut write of IDLE_TIMEOUT not done");

    // READ PHASE, REST OF THE COMMAND STILL IN THE FIFO
    push_write(IDLE_TIMEOUT, 32'h0000_1111);
    wait (dut_host.byte_count == 3'd2);
    stop_clock();
    check_stopped("read phase, bytes left in the FIFO");
    check(to_device.size() > 0, "bytes of the cut command still in the FIFO");
    read_before    = bytes_read;
    strobes_before = rd_strobes;
    restart_clock("read phase, bytes left in the FIFO");
    #5us;
    check(bytes_read == read_before && rd_strobes == strobes_before && to_host.size() == 0,
          "nothing read after the return while the cut command's bytes wait");
    purge();
    check_recovered("read phase, bytes left in the FIFO");
    host_read(IDLE_TIMEOUT, value, status);
    check(value == 500_000, "cut write of IDLE_TIMEOUT not done, its bytes never read");

    // REQUEST PHASE, REGISTER BUS WAITING FOR THE CORE
    push_write(SLOW_REGISTER, 32'hbeef_0001);
    wait (dut_bus.state == dut_bus.CORE_WAIT);
    stop_clock();
    check_stopped("request phase, core access open");
    check(slow_writes == 1 && slow_value == 32'hbeef_0001, "core access completed during the loss");
    purge();
    restart_clock("request phase, core access open");
    check(to_host.size() == 0, "no response to the cut command");
    check_recovered("request phase, core access open");
    host_read(SLOW_REGISTER, value, status);
    check(status == STATUS_DONE && value == 32'hbeef_0001 && to_host.size() == 0,
          "core write done, the next read answered in step");

    // REQUEST PHASE, RESPONSE WAITING IN THE HANDSHAKE
    push_read(CORE_REGISTER);
    wait (dut_host.response_bridge.request);
    stop_clock();
    check_stopped("response waiting for the host");
    purge();
    restart_clock("response waiting for the host");
    check(to_host.size() == 0, "waiting response dropped");
    check_recovered("response waiting for the host");

    // WRITE PHASE
    push_read(CORE_REGISTER);
    wait (to_host.size() == 2);
    stop_clock();
    check_stopped("write phase");
    purge();
    restart_clock("write phase");
    check(to_host.size() == 0, "rest of the cut response never written");
    check_recovered("write phase");

    // EARLIEST PURGE THAT THE INTERFACE ALLOWS
    // Purge on the fourth edge after the return, resend two cycles later.
    push_write(IDLE_TIMEOUT, 32'h0000_3333);
    wait (dut_host.byte_count == 3'd2);
    stop_clock();
    check_stopped("purge four cycles after the return");
    usb_running = 1'b1;
    repeat (4) @(posedge usb_clkout);
    purge();
    repeat (2) @(posedge usb_clkout);
    check_recovered("purge four cycles after the return");

    // PURGE TOO EARLY
    // A command sent on the second edge after the return is never read, and
    // a second purge recovers.
    push_write(IDLE_TIMEOUT, 32'h0000_4444);
    wait (dut_host.byte_count == 3'd2);
    stop_clock();
    check_stopped("purge too early");
    purge();
    usb_running = 1'b1;
    @(posedge usb_clkout);
    push_read(ID);
    #8us;
    check(to_host.size() == 0 && to_device.size() == 3, "command sent before the fourth edge is not read");
    purge();
    #(3 * USB_PERIOD);
    check_recovered("purge too early");
    host_read(IDLE_TIMEOUT, value, status);
    check(value == 500_000, "no cut write of IDLE_TIMEOUT done");

    // SHORT STOP
    push_write(IDLE_TIMEOUT, 32'h0000_2222);
    wait (dut_host.byte_count == 3'd2);
    stop_clock();
    #1.5us;
    usb_running = 1'b1;
    take_response(2, bytes);
    check(bytes.size() == 2 && bytes[0] == 8'h57 && bytes[1] == STATUS_DONE && !dut_bus.host_lost_flag,
          "a 1.5 us stop in the read phase only delays the command");
    host_read(IDLE_TIMEOUT, value, status);
    check(value == 32'h2222, "delayed write done");

    check(protocol_errors == 0, "FIFO protocol");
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
