// Synchronous 245-style USB FIFO bridge and the host's register protocol.
module usb_fifo_model (
  output logic       clkout,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  wire        rd_n,
  input  wire        wr_n,
  input  wire        oe_n,
  input  wire        siwu_n
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD      = 1000.0ns / 60.0;
  localparam realtime OUTPUT_DELAY = 4ns;         // CLKOUT to RXF#, TXE# and data
  localparam realtime INPUT_DELAY  = 1ns;
  localparam realtime RESPONSE_TIMEOUT = 500us;
  localparam realtime CUT_TIMEOUT      = 100us;

  // SETTINGS
  int stall_percent = 0;                          // random RXF# and TXE# gaps
  int seed          = 1;
  bit hold_receive  = 1'b0;                       // RXF# stays high while set

  // RECORD
  int    protocol_errors = 0;
  string error_messages[$];
  int    commands        = 0;

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (error_messages.size() < 8)
      error_messages.push_back($sformatf("%0.1f ns: %s", $realtime / 1ns, message));
  endfunction

  // CLOCK
  // A stopped clock stays low. After a restart the first rising edge comes
  // half a period later, so no pulse is shorter than half a period.
  bit      clock_stopped = 1'b0;
  realtime clock_origin  = 0.0;
  realtime stop_time     = 0.0;

  initial begin
    longint edge_index;

    clkout     = 1'b0;
    edge_index = 0;
    forever begin
      edge_index++;
      #(clock_origin + edge_index * PERIOD / 2.0 - $realtime);
      if (clock_stopped && !clkout) begin
        wait (!clock_stopped);
        clock_origin = $realtime;
        edge_index   = 1;
        #(PERIOD / 2.0);
      end
      clkout = ~clkout;
    end
  end

  // PIN TIMING
  wire       rd_n_d;
  wire       wr_n_d;
  wire       oe_n_d;
  wire [7:0] data_d;

  assign #(INPUT_DELAY) rd_n_d = rd_n;
  assign #(INPUT_DELAY) wr_n_d = wr_n;
  assign #(INPUT_DELAY) oe_n_d = oe_n;
  assign #(INPUT_DELAY) data_d = data;

  // FIFOS
  logic [7:0] to_device[$];
  logic [7:0] to_host[$];
  logic [7:0] bus_value = 8'h00;
  bit         receive_stall  = 1'b0;
  bit         transmit_stall = 1'b0;
  bit         busy           = 1'b0;              // one command at a time, every stream shares the bridge

  // CUT COMMAND STATE
  bit cut_armed   = 1'b0;
  bit cut_late    = 1'b0;                         // a response byte came before the request point
  int cut_phase;
  int cut_count;
  int cut_length;
  int cut_taken;
  int cut_written;
  int cut_edges;

  assign data = !oe_n_d ? bus_value : 8'bz;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  always @(posedge clkout) begin
    bit read_taken;
    bit write_taken;

    read_taken  = !rd_n_d && !rxf_n;
    write_taken = !wr_n_d && !txe_n;
    if (!oe_n_d && !wr_n_d) protocol_error("WR# and OE# low together");
    if (read_taken) begin
      if (oe_n_d) protocol_error("RD# without OE#");
      void'(to_device.pop_front());
    end
    if (write_taken) begin
      if (!busy) protocol_error($sformatf("response byte 0x%02x written with no command open", data_d));
      to_host.push_back(data_d);
    end
    if (siwu_n !== 1'b1) protocol_error("SIWU# not held high");
    if (cut_armed) cut_edge(read_taken, write_taken);

    if (stall_percent > 0) begin
      receive_stall  = ($urandom(seed) % 100) < stall_percent;
      transmit_stall = ($urandom(seed) % 100) < stall_percent;
      seed++;
    end

    #(OUTPUT_DELAY);
    rxf_n     = to_device.size() == 0 || receive_stall || hold_receive;
    txe_n     = transmit_stall;
    bus_value = to_device.size() > 0 ? to_device[0] : bus_value;
  end

  // REGISTER PROTOCOL
  task automatic acquire();
    while (busy || clock_stopped) begin
      if (clock_stopped) wait (!clock_stopped);
      else @(posedge clkout);
    end
    busy = 1'b1;
  endtask

  task automatic take_bytes(input int count, output logic [7:0] bytes[$], output bit ok);
    realtime deadline;

    deadline = $realtime + RESPONSE_TIMEOUT;
    ok = 1'b1;
    while (to_host.size() < count) begin
      if ($realtime > deadline) begin
        protocol_error($sformatf("no response within %0.0f us", RESPONSE_TIMEOUT / 1us));
        ok = 1'b0;
        return;
      end
      @(posedge clkout);
    end
    bytes.delete();
    for (int i = 0; i < count; i++) bytes.push_back(to_host.pop_front());
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value,
                           output logic [7:0] status);
    logic [7:0] response[$];
    bit         ok;

    acquire();
    commands++;
    to_device.push_back(8'h57);
    to_device.push_back(address[15:8]);
    to_device.push_back(address[7:0]);
    for (int i = 3; i >= 0; i--) to_device.push_back(value[8 * i +: 8]);
    take_bytes(2, response, ok);
    status = 8'hff;
    if (ok) begin
      if (response[0] != 8'h57) protocol_error($sformatf("write answered with 0x%02x", response[0]));
      status = response[1];
    end
    busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value,
                          output logic [7:0] status);
    logic [7:0] response[$];
    bit         ok;

    acquire();
    commands++;
    to_device.push_back(8'h52);
    to_device.push_back(address[15:8]);
    to_device.push_back(address[7:0]);
    take_bytes(6, response, ok);
    status = 8'hff;
    value  = '0;
    if (ok) begin
      if (response[0] != 8'h52) protocol_error($sformatf("read answered with 0x%02x", response[0]));
      status = response[1];
      value  = {response[2], response[3], response[4], response[5]};
    end
    busy = 1'b0;
  endtask

  // A byte that starts no command must be answered with 0x3F and status 0x03.
  task automatic send_unknown(input logic [7:0] command, output logic [7:0] status);
    logic [7:0] response[$];
    bit         ok;

    acquire();
    to_device.push_back(command);
    take_bytes(2, response, ok);
    status = 8'hff;
    if (ok) begin
      if (response[0] != 8'h3f) protocol_error($sformatf("unknown byte answered with 0x%02x", response[0]));
      status = response[1];
    end
    busy = 1'b0;
  endtask

  // CUT COMMANDS
  // The clock stops right after the edge that reaches the chosen point of the
  // command, counted at the pins. The host takes no response to it.
  localparam int CUT_READ    = 0;                 // COUNT command bytes taken
  localparam int CUT_REQUEST = 1;                 // COUNT edges after the last command byte
  localparam int CUT_WRITE   = 2;                 // COUNT response bytes written

  function automatic void cut_edge(input bit read_taken, input bit write_taken);
    bit reached;

    cut_taken   += int'(read_taken);
    cut_written += int'(write_taken);
    cut_edges    = read_taken ? 0 : cut_edges + 1;
    case (cut_phase)
      CUT_READ:    reached = cut_taken == cut_count;
      CUT_REQUEST: reached = cut_taken == cut_length && cut_edges == cut_count || cut_written > 0;
      default:     reached = cut_written == cut_count;
    endcase
    if (!reached) return;
    cut_late      = cut_phase == CUT_REQUEST && cut_written > 0;
    cut_armed     = 1'b0;
    clock_stopped = 1'b1;
    stop_time     = $realtime;
  endfunction

  task automatic cut_command(input logic [7:0] bytes[$], input int phase, input int count,
                             output bit stopped);
    realtime deadline;

    acquire();
    commands++;
    cut_phase   = phase;
    cut_count   = count;
    cut_length  = bytes.size();
    cut_taken   = 0;
    cut_written = 0;
    cut_edges   = 0;
    cut_late    = 1'b0;
    cut_armed   = 1'b1;
    foreach (bytes[i]) to_device.push_back(bytes[i]);

    // Polled by time, because no edge follows the stop.
    deadline = $realtime + CUT_TIMEOUT;
    while (cut_armed && $realtime < deadline) #(PERIOD);
    stopped   = !cut_armed;
    cut_armed = 1'b0;
    busy      = 1'b0;
  endtask

  function automatic void restart_clock();
    clock_stopped = 1'b0;
  endfunction

  // Both directions are emptied, and RXF# rises at once because nothing is left to read.
  function automatic void purge();
    to_device.delete();
    to_host.delete();
    rxf_n     = 1'b1;
    cut_armed = 1'b0;
  endfunction
endmodule
