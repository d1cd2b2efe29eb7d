// Host bridge and register bus against a 245 FIFO model and a core register stub.
module tb_host;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [7:0] STATUS_DONE         = 8'h00;
  localparam logic [7:0] STATUS_CORE_STOPPED = 8'h01;
  localparam logic [7:0] STATUS_NO_REGISTER  = 8'h02;
  localparam logic [7:0] STATUS_UNKNOWN      = 8'h03;
  localparam logic [7:0] STATUS_REFUSED      = 8'h04;

  // CLOCKS
  logic usb_clkout = 1'b0;
  logic clock_ctrl = 1'b0;
  logic clock_core_free = 1'b0;
  logic clock_core;

  always #(1000.0ns / 120.0) usb_clkout = ~usb_clkout;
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

  logic host_reset_n = 1'b0;
  logic ctrl_reset_n = 1'b0;
  logic core_reset_n = 1'b0;

  // USB FIFO MODEL
  wire  [7:0] usb_data;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic [7:0] to_device[$];
  logic [7:0] to_host[$];
  logic [7:0] fifo_bus = 8'h00;
  int         stall_percent = 0;
  int         protocol_errors = 0;

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (protocol_errors < 5) $display("NOTE %0t: %s", $realtime, message);
  endfunction

  logic [7:0] usb_data_out;
  logic       usb_data_drive;

  assign usb_data = !usb_oe_n ? fifo_bus : 8'bz;
  assign usb_data = usb_data_drive ? usb_data_out : 8'bz;

  always @(posedge usb_clkout) begin
    if (!usb_rd_n && !usb_rxf_n) void'(to_device.pop_front());
    if (!usb_wr_n && !usb_txe_n) to_host.push_back(usb_data);
    if (!usb_rd_n && usb_oe_n) protocol_error("RD# without OE#");
    if (!usb_wr_n && !usb_oe_n) protocol_error("WR# with OE#");
    if (dut_host.drive_data && !usb_oe_n) protocol_error("both drive the data bus");
    if (usb_siwu_n !== 1'b1) protocol_error("SIWU# not high");
    #2ns;
    usb_rxf_n = to_device.size() == 0 || ($urandom % 100) < stall_percent;
    usb_txe_n = ($urandom % 100) < stall_percent;
    if (to_device.size() > 0) fifo_bus = to_device[0];
  end

  // DESIGN
  logic        request_valid, request_ready, request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        response_valid, response_ready;
  logic [7:0]  response_status;
  logic [31:0] response_data;

  logic        bridge_request_valid, bridge_request_write;
  logic [15:0] bridge_request_address;
  logic [31:0] bridge_request_data;
  logic        direct_mode = 1'b0;
  logic        direct_valid = 1'b0;
  logic        direct_write = 1'b0;
  logic [15:0] direct_address = '0;
  logic [31:0] direct_data = '0;

  logic        host_refuse = 1'b0;
  logic        host_idle;
  logic        ctrl_host_refuse = 1'b0;
  logic        ctrl_host_idle;
  logic        ctrl_core_refuse = 1'b0;
  logic        ctrl_core_idle;
  logic        core_enable;
  logic [5:0]  soft_reset_start;
  logic [5:0]  soft_reset_busy = 6'h00;
  logic        host_clock_lost = 1'b0;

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
  logic        trace_write, trace_read, trace_ready;
  logic [31:0] trace_write_data, trace_read_data;

  host_bridge dut_host (
    .usb_clkout, .host_reset_n, .host_refuse, .host_idle,
    .usb_data_in (usb_data), .usb_data_out, .usb_data_drive, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .ctrl_clock (clock_ctrl), .ctrl_reset_n, .ctrl_clear (1'b0), .clock_hold (1'b0), .clock_lost (1'b0),
    .request_valid (bridge_request_valid), .request_ready (request_ready && !direct_mode),
    .request_write (bridge_request_write), .request_address (bridge_request_address),
    .request_data (bridge_request_data),
    .response_valid (response_valid && !direct_mode), .response_ready,
    .response_status, .response_data
  );

  assign request_valid   = direct_mode ? direct_valid   : bridge_request_valid;
  assign request_write   = direct_mode ? direct_write   : bridge_request_write;
  assign request_address = direct_mode ? direct_address : bridge_request_address;
  assign request_data    = direct_mode ? direct_data    : bridge_request_data;

  register_bus dut_bus (
    .clock (clock_ctrl), .reset_n (ctrl_reset_n),
    .request_valid, .request_ready, .request_write, .request_address, .request_data,
    .response_valid, .response_ready (direct_mode ? 1'b1 : response_ready),
    .response_status, .response_data,
    .host_refuse (ctrl_host_refuse), .host_idle (ctrl_host_idle),
    .core_refuse (ctrl_core_refuse), .core_idle (ctrl_core_idle),
    .core_enable, .soft_reset_start, .soft_reset_busy,
    .clock_status ({4'h0, core_enable, 2'b11}), .host_clock_lost, .abort_write,
    .core_clock (clock_core), .core_reset_n,
    .core_request_valid, .core_request_ready, .core_request_write, .core_request_address,
    .core_request_data, .core_response_valid, .core_response_ready, .core_response_status,
    .core_response_data, .core_idle_timeout,
    .trace_address, .trace_write, .trace_write_data, .trace_read, .trace_read_data, .trace_ready
  );

  core_clock_gate gate (.clock_free (clock_core_free), .enable (core_enable), .clock_gated (clock_core));

  // TRACE BLOCK
  logic                    trace_core_refuse = 1'b0;
  logic                    trace_ctrl_refuse = 1'b0;
  logic                    commit_valid = 1'b0;
  tureen_pkg::commit_t     commit = '0;
  logic                    error_valid = 1'b0;
  logic [31:0]             error_rise = '0;
  int                      buffer_reads = 0;

  trace_capture dut_trace (
    .clock_core (clock_core), .reset_n_core (core_reset_n),
    .core_refuse (trace_core_refuse), .core_clear (1'b0),
    .commit_valid, .commit,
    .result_valid (1'b0), .result_lane (2'd0), .result_seq ('0), .result_kind (tureen_pkg::RESULT_HIT),
    .frame_valid (1'b0), .frame_port (1'b0), .frame_reason (4'd0), .frame_row ('0),
    .cutoff_valid (1'b0), .cutoff_port (1'b0), .cutoff_cause (3'd0), .cutoff_rows ('0),
    .insert_valid (1'b0), .insert_code ('0), .insert_address ('0),
    .error_valid, .error_rise,
    .folded_valid (1'b0), .folded_port (1'b0), .folded_row ('0), .folded_code ('0),
    .clock_ctrl (clock_ctrl), .reset_n_ctrl (ctrl_reset_n),
    .ctrl_refuse (trace_ctrl_refuse), .ctrl_clear (1'b0), .core_stopped (!core_enable),
    .register_address (trace_address), .register_write (trace_write),
    .register_write_data (trace_write_data), .register_read (trace_read),
    .register_read_data (trace_read_data), .register_ready (trace_ready)
  );

  always @(posedge clock_ctrl) if (dut_trace.buffer_read_enable) buffer_reads++;

  // CORE REGISTER STUB
  // 0x100 to 0x10C hold values, 0x1F0 answers after 40 cycles, others have no register.
  logic [31:0] core_registers [4];
  int          core_requests = 0;
  int          abort_pulses[2] = '{0, 0};
  logic        stub_busy = 1'b0;

  assign core_request_ready = !stub_busy && !core_response_valid;

  always @(posedge clock_ctrl) begin
    if (abort_write[0]) abort_pulses[0]++;
    if (abort_write[1]) abort_pulses[1]++;
  end

  always @(posedge clock_core) begin
    if (core_response_valid && core_response_ready) core_response_valid <= 1'b0;
    if (core_request_valid && core_request_ready) begin
      core_requests++;
      stub_busy <= 1'b1;
      fork
        begin
          logic        write;
          logic [15:0] address;
          logic [31:0] data;
          write   = core_request_write;
          address = core_request_address;
          data    = core_request_data;
          repeat (address == 16'h1f0 ? 40 : 2) @(posedge clock_core);
          core_response_data   <= '0;
          core_response_status <= STATUS_DONE;
          if (address >= 16'h100 && address <= 16'h10c && address[1:0] == 2'b00) begin
            if (write) core_registers[address[3:2]] = data;
            else       core_response_data <= core_registers[address[3:2]];
          end else if (address != 16'h1f0) begin
            core_response_status <= STATUS_NO_REGISTER;
          end
          core_response_valid <= 1'b1;
          stub_busy           <= 1'b0;
        end
      join_none
    end
  end

  // GATE MONITOR
  // The last core edge before the gate closes must leave both register
  // handshakes at rest on the core side.
  int  gate_closings = 0;
  int  gate_violations = 0;
  logic core_at_rest;

  assign core_at_rest = !core_request_valid && core_response_ready && !core_response_valid &&
                        !stub_busy;

  always @(negedge core_enable) begin
    gate_closings++;
    if (!core_at_rest) gate_violations++;
  end

  // TALLY
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", name);
  endfunction

  // HOST ACCESSES
  task automatic take_response(input int count, output logic [7:0] bytes[$]);
    int waited = 0;
    bytes.delete();
    while (to_host.size() < count && waited < 20000) begin
      @(posedge usb_clkout);
      waited++;
    end
    while (to_host.size() > 0 && bytes.size() < count) bytes.push_back(to_host.pop_front());
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] value,
                            output logic [7:0] status);
    logic [7:0] bytes[$];
    to_device.push_back(8'h57);
    to_device.push_back(address[15:8]);
    to_device.push_back(address[7:0]);
    for (int i = 3; i >= 0; i--) to_device.push_back(value[8*i +: 8]);
    take_response(2, bytes);
    status = 8'hff;
    if (bytes.size() == 2 && bytes[0] == 8'h57) status = bytes[1];
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] value,
                           output logic [7:0] status);
    logic [7:0] bytes[$];
    to_device.push_back(8'h52);
    to_device.push_back(address[15:8]);
    to_device.push_back(address[7:0]);
    take_response(6, bytes);
    status = 8'hff;
    value  = 'x;
    if (bytes.size() == 6 && bytes[0] == 8'h52) begin
      status = bytes[1];
      value  = {bytes[2], bytes[3], bytes[4], bytes[5]};
    end
  endtask

  task automatic direct_access(input logic write, input logic [15:0] address,
                               input logic [31:0] value);
    @(posedge clock_ctrl);
    #1ns;
    direct_valid   = 1'b1;
    direct_write   = write;
    direct_address = address;
    direct_data    = value;
    do begin
      @(posedge clock_ctrl);
      #1ns;
    end while (dut_bus.state == dut_bus.IDLE);
    direct_valid = 1'b0;
    while (dut_bus.state != dut_bus.IDLE) begin
      @(posedge clock_ctrl);
      #1ns;
    end
  endtask

  // TRACE
  localparam logic [15:0] TRACE_CONTROL      = 16'h040;
  localparam logic [15:0] TRACE_STATUS       = 16'h050;
  localparam logic [15:0] TRACE_LOST         = 16'h054;
  localparam logic [15:0] TRACE_READ_ADDRESS = 16'h058;
  localparam logic [15:0] TRACE_DATA_LOW     = 16'h05c;
  localparam logic [15:0] TRACE_DATA_HIGH    = 16'h060;
  localparam logic [15:0] TRACE_ECC          = 16'h064;
  localparam int          COMMITS            = 20;
  localparam int          COLLIDING          = 12;      // the commit that meets an error flag

  task automatic wait_trace_settled(output logic [31:0] trace_status);
    logic [7:0] access_status;
    for (int tries = 0; tries < 40; tries++) begin
      host_read(TRACE_STATUS, trace_status, access_status);
      if (!trace_status[4]) break;
    end
  endtask

  task automatic drive_commits();
    for (int index = 0; index < COMMITS; index++) begin
      @(posedge clock_core);
      #1ns;
      commit_valid   = 1'b1;
      commit.port    = index[0];
      commit.row     = 21'(1000 + index);
      commit.code_word = index == 7 ? 32'h8000_0003 : 32'(index * 5);
      error_valid    = index == COLLIDING;
      error_rise     = index == COLLIDING ? 32'h0400_0001 : 32'h0;
      @(posedge clock_core);
      #1ns;
      commit_valid = 1'b0;
      error_valid  = 1'b0;
      error_rise   = '0;
      @(posedge clock_core);
    end
  endtask

  task automatic trace_test();
    logic [7:0]  access_status;
    logic [31:0] trace_status;
    logic [31:0] low, high, ecc;
    logic [63:0] record;
    logic [23:0] last_time;
    logic [39:0] expected;
    logic [31:0] value;
    int          bad_records;
    int          bad_spacing;
    int          reads_before;

    host_read(TRACE_CONTROL, value, access_status);
    check(access_status == STATUS_DONE && value == 0, "TRACE_CONTROL reset value");
    host_read(16'h068, value, access_status);
    check(access_status == STATUS_DONE && value == 0, "unlisted offset in the trace block reads 0");
    host_read(16'h080, value, access_status);
    check(access_status == STATUS_NO_REGISTER, "no register just past the trace block");
    wait_trace_settled(trace_status);
    check(trace_status[6:0] == 7'b100_0000, $sformatf("trace idle and readable, status %h", trace_status));

    // Arm with commits and error flags as record classes, no trigger.
    host_write(TRACE_CONTROL, 32'h8000_0000 | (32'h21 << 24), access_status);
    check(access_status == STATUS_DONE, "TRACE_CONTROL arm written");
    wait_trace_settled(trace_status);
    check(trace_status[0] && !trace_status[6], "armed and not readable");
    drive_commits();
    repeat (20) @(posedge clock_ctrl);

    // Refused read while the capture can write the buffer.
    reads_before = buffer_reads;
    host_read(TRACE_DATA_LOW, value, access_status);
    check(access_status == STATUS_DONE && value == 0, "buffer read while armed returns 0");
    host_read(TRACE_STATUS, trace_status, access_status);
    check(trace_status[5] && !trace_status[6], "read refused set while armed");
    check(buffer_reads == reads_before, "refused read leaves the buffer alone");

    // Stop the core clock and read the records back.
    host_write(16'h004, 32'h1, access_status);
    host_read(TRACE_STATUS, trace_status, access_status);
    check(!core_enable && trace_status[6] && trace_status[0], "readable with the core stopped while armed");
    check(trace_status[26:16] == 11'(COMMITS), $sformatf("write pointer %0d", trace_status[26:16]));
    host_read(TRACE_LOST, value, access_status);
    check(value == 1, $sformatf("one commit lost to the error flag, lost %0d", value));

    dut_trace.buffer.memory[3]  = dut_trace.buffer.memory[3] ^ (72'(1) << 30);
    dut_trace.buffer.memory[15] = dut_trace.buffer.memory[15] ^ (72'(3) << 8);

    host_write(TRACE_READ_ADDRESS, 32'h0, access_status);
    host_read(TRACE_STATUS, trace_status, access_status);
    check(!trace_status[5], "TRACE_READ_ADDRESS write clears read refused");

    bad_records = 0;
    bad_spacing = 0;
    last_time   = '0;
    for (int index = 0; index < COMMITS; index++) begin
      host_read(TRACE_DATA_LOW, low, access_status);
      host_read(TRACE_DATA_HIGH, high, access_status);
      host_read(TRACE_ECC, ecc, access_status);
      record = {high, low};
      if (index == COLLIDING)
        expected = {4'd5, 4'd0, 32'h0400_0001};
      else
        expected = {4'd0, index[0], 21'(1000 + index), index == 7 ? 14'h2003 : 14'(index * 5)};
      if (index == 3) begin
        check(ecc[1:0] == 2'b01 && record[39:0] == {expected}, "single-bit error corrected and flagged");
      end else if (index == 15) begin
        check(ecc[1:0] == 2'b10, $sformatf("double-bit error flagged, ECC %b", ecc[1:0]));
      end else begin
        if (ecc[1:0] != 2'b00 || record[39:0] != {expected}) begin
          bad_records++;
          if (bad_records < 4) $display("NOTE record %0d is %h, expected %h", index, record, expected);
        end
        if (index > 0 && index != 16 && record[63:40] != last_time + 24'd3) bad_spacing++;
      end
      last_time = record[63:40];
    end
    check(bad_records == 0, "records read back through the registers");
    check(bad_spacing == 0, "timestamps three core cycles apart");
    host_read(TRACE_READ_ADDRESS, value, access_status);
    check(value == COMMITS, "read address advanced by every TRACE_DATA_HIGH read");
    host_read(TRACE_STATUS, trace_status, access_status);
    check(!trace_status[5], "no read refused during readout");

    // Restart, stop the capture and find the buffer readable again.
    host_write(16'h004, 32'h0, access_status);
    host_read(TRACE_STATUS, trace_status, access_status);
    check(core_enable && !trace_status[6], "not readable once the core runs again while armed");
    host_write(TRACE_CONTROL, 32'h0, access_status);
    wait_trace_settled(trace_status);
    check(!trace_status[0] && trace_status[6], "stopped capture is readable");
  endtask

  // TESTS
  logic [7:0]  status;
  logic [31:0] value;
  logic [7:0]  bytes[$];
  int          requests_before;

  initial begin
    // Give every reset a falling edge so the asynchronous branches run at once.
    ctrl_reset_n = 1'b1;
    host_reset_n = 1'b1;
    core_reset_n = 1'b1;
    #1ns;
    ctrl_reset_n = 1'b0;
    host_reset_n = 1'b0;
    core_reset_n = 1'b0;
    repeat (4) @(posedge clock_ctrl);
    ctrl_reset_n = 1'b1;
    host_reset_n = 1'b1;
    core_reset_n = 1'b1;
    repeat (4) @(posedge clock_ctrl);

    // CTRL REGISTERS
    host_read(16'h000, value, status);
    check(status == STATUS_DONE && value == 32'h5455_5245, "read ID");

    host_read(16'h010, value, status);
    check(status == STATUS_DONE && value == 32'd500_000, "IDLE_TIMEOUT reset value");
    host_write(16'h010, 32'd1234, status);
    host_read(16'h010, value, status);
    check(status == STATUS_DONE && value == 32'd1234, "IDLE_TIMEOUT write and read back");
    repeat (40) @(posedge clock_ctrl);
    check(core_idle_timeout == 32'd1234, "IDLE_TIMEOUT reaches the core");

    host_read(16'h01c, value, status);
    check(status == STATUS_NO_REGISTER && value == 0, "no register at 0x01C");

    // HOST_STATUS
    host_read(16'h018, value, status);
    check(status == STATUS_DONE && value == 0, "HOST_STATUS reset value");
    host_clock_lost = 1'b1;
    host_read(16'h018, value, status);
    check(status == STATUS_DONE && value == 1, "HOST_STATUS set by a loss");
    host_write(16'h018, 32'hffff_fffe, status);
    host_read(16'h018, value, status);
    check(status == STATUS_DONE && value == 1, "HOST_STATUS kept by writing 0 to bit 0");
    host_write(16'h018, 32'h1, status);
    host_read(16'h018, value, status);
    check(status == STATUS_DONE && value == 0, "HOST_STATUS cleared by writing 1, loss still reported");
    host_clock_lost = 1'b0;
    repeat (2) @(posedge clock_ctrl);
    host_clock_lost = 1'b1;
    host_read(16'h018, value, status);
    check(value == 1, "HOST_STATUS set again by the next loss");
    host_clock_lost = 1'b0;
    direct_mode = 1'b1;
    fork
      direct_access(1'b1, 16'h018, 32'h1);
      begin
        @(posedge clock_ctrl);
        #1ns;
        host_clock_lost = 1'b1;
      end
    join
    direct_mode = 1'b0;
    host_read(16'h018, value, status);
    check(value == 1, "a loss in the cycle of the clearing write keeps HOST_STATUS set");
    host_write(16'h018, 32'h1, status);
    host_clock_lost = 1'b0;

    to_device.push_back(8'haa);
    take_response(2, bytes);
    check(bytes.size() == 2 && bytes[0] == 8'h3f && bytes[1] == STATUS_UNKNOWN, "unknown command byte");
    host_read(16'h000, value, status);
    check(status == STATUS_DONE && value == 32'h5455_5245, "command after an unknown byte");

    host_write(16'h008, 32'h24, status);
    check(status == STATUS_DONE && soft_reset_start == 6'h0, "SOFT_RESET write answered");

    host_write(16'h014, 32'h2, status);
    repeat (60) @(posedge clock_ctrl);
    check(status == STATUS_DONE && abort_pulses[0] == 0 && abort_pulses[1] == 1, "ABORT pulses once");

    // CORE REGISTERS
    host_write(16'h104, 32'hcafe_0104, status);
    check(status == STATUS_DONE, "core write");
    host_read(16'h104, value, status);
    check(status == STATUS_DONE && value == 32'hcafe_0104, "core read back");
    host_read(16'h1fc, value, status);
    check(status == STATUS_NO_REGISTER && value == 0, "no core register at 0x1FC");
    host_read(16'h1f0, value, status);
    check(status == STATUS_DONE, "slow core read");

    // BACK TO BACK COMMANDS WITH STALLS
    stall_percent = 30;
    to_device.push_back(8'h52); to_device.push_back(8'h00); to_device.push_back(8'h00);
    to_device.push_back(8'h52); to_device.push_back(8'h01); to_device.push_back(8'h04);
    take_response(12, bytes);
    check(bytes.size() == 12 && bytes[0] == 8'h52 && bytes[1] == 0 && bytes[2] == 8'h54 &&
          bytes[5] == 8'h45 && bytes[6] == 8'h52 && bytes[7] == 0 && bytes[8] == 8'hca &&
          bytes[11] == 8'h04, "two queued reads with FIFO stalls");
    for (int i = 0; i < 20; i++) begin
      host_write(16'h108, 32'h1000 + i, status);
      host_read(16'h108, value, status);
      if (value != 32'h1000 + i || status != STATUS_DONE) break;
      if (i == 19) check(1'b1, "twenty core writes and reads with stalls");
    end
    if (value != 32'h1000 + 19) check(1'b0, "twenty core writes and reads with stalls");
    stall_percent = 0;

    // CORE STOP
    host_write(16'h004, 32'h1, status);
    host_read(16'h00c, value, status);
    check(status == STATUS_DONE && value[2] == 1'b0 && !core_enable, "core clock stopped");
    requests_before = core_requests;
    host_read(16'h104, value, status);
    check(status == STATUS_CORE_STOPPED && value == 0, "core read while stopped");
    host_write(16'h104, 32'h0, status);
    check(status == STATUS_CORE_STOPPED, "core write while stopped");
    check(core_requests == requests_before, "no request sent while stopped");
    host_read(16'h000, value, status);
    check(status == STATUS_DONE && value == 32'h5455_5245, "ctrl read while stopped");
    host_write(16'h014, 32'h1, status);
    repeat (10) @(posedge clock_ctrl);
    check(status == STATUS_DONE && !core_enable && abort_pulses[0] == 1 && abort_pulses[1] == 1,
          "ABORT while stopped is done and pulses on ctrl");
    host_write(16'h004, 32'h0, status);
    host_read(16'h104, value, status);
    check(status == STATUS_DONE && value == 32'hcafe_0104, "core read after restart");

    // STOP RIGHT AFTER A HANDSHAKE
    direct_mode = 1'b1;
    direct_access(1'b0, 16'h1f0, 32'h0);
    direct_access(1'b1, 16'h004, 32'h1);
    check(core_enable, "gate held while the handshake settles");
    repeat (40) @(posedge clock_ctrl);
    check(!core_enable, "gate closes after the handshake");
    direct_access(1'b1, 16'h004, 32'h0);
    repeat (4) @(posedge clock_ctrl);
    direct_mode = 1'b0;
    check(gate_closings == 2 && gate_violations == 0, "gate never closed on an open handshake");

    // TRACE CAPTURE AND READOUT
    trace_test();

    // REFUSE
    ctrl_core_refuse = 1'b1;
    host_read(16'h104, value, status);
    check(status == STATUS_REFUSED && value == 0, "core access refused while flushing");
    ctrl_core_refuse = 1'b0;
    ctrl_host_refuse = 1'b1;
    host_read(16'h000, value, status);
    check(status == STATUS_REFUSED, "ctrl side of the host bridge refuses");
    ctrl_host_refuse = 1'b0;

    fork
      host_read(16'h104, value, status);
      begin
        wait (dut_host.byte_count == 3'd2);
        host_refuse      = 1'b1;
        ctrl_host_refuse = 1'b1;
      end
    join
    check(status == STATUS_REFUSED, "command begun before refuse is completed and refused");
    repeat (10) @(posedge usb_clkout);
    check(host_idle && dut_host.state == dut_host.IDLE, "host side idle after the refused command");
    ctrl_host_refuse = 1'b0;
    to_device.push_back(8'h52); to_device.push_back(8'h00); to_device.push_back(8'h00);
    repeat (30) @(posedge usb_clkout);
    check(to_device.size() == 3 && host_idle, "host side reads nothing while refusing");
    host_reset_n = 1'b0;
    repeat (3) @(posedge usb_clkout);
    host_reset_n = 1'b1;
    host_refuse  = 1'b0;
    take_response(6, bytes);
    check(bytes.size() == 6 && bytes[2] == 8'h54, "command taken after refuse and host reset");

    check(protocol_errors == 0, "FIFO protocol");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
