// Clause 22 management side of one PHY, checking the frames and MDC timing it sees.
module mdio_phy_model #(
  parameter logic [4:0]  ADDRESS  = 5'd1,
  parameter logic [15:0] ID_HIGH  = 16'h7475,
  parameter logic [15:0] ID_LOW   = 16'h7200,
  parameter realtime     CLOCK_TO_OUTPUT = 300ns   // clause 22 maximum
) (
  input  wire mdc,
  inout  wire mdio,
  input  wire reset_n
);
  timeunit 1ns;
  timeprecision 1ps;

  // CLAUSE 22 LIMITS
  localparam realtime MDC_PERIOD_MIN = 400ns;
  localparam realtime MDC_HIGH_MIN   = 160ns;
  localparam realtime MDC_LOW_MIN    = 160ns;
  localparam realtime SETUP_MIN      = 10ns;
  localparam realtime HOLD_MIN       = 10ns;

  localparam logic [15:0] CONTROL_DEFAULT   = 16'h1140;
  localparam logic [15:0] STATUS_VALUE      = 16'h7949;
  localparam logic [15:0] ADVERTISE_DEFAULT = 16'h01e1;

  // RESULTS
  int    errors = 0;
  string error_messages[$];
  int    reads = 0;
  int    writes = 0;
  int    frames_elsewhere = 0;
  int    frames_in_reset = 0;

  function automatic void fail(input string text);
    errors++;
    if (error_messages.size() < 8)
      error_messages.push_back($sformatf("PHY %0d at %0.3f us: %s", ADDRESS, $realtime / 1us, text));
  endfunction

  // REGISTERS
  logic [15:0] control;
  logic [15:0] advertise;

  function automatic logic [15:0] register_value(input logic [4:0] index);
    case (index)
      5'd0:    return control;
      5'd1:    return STATUS_VALUE;
      5'd2:    return ID_HIGH;
      5'd3:    return ID_LOW;
      5'd4:    return advertise;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic void restore_defaults();
    control   = CONTROL_DEFAULT;
    advertise = ADVERTISE_DEFAULT;
  endfunction

  // Bit 15 of the control register is a self-clearing reset.
  function automatic void write_register(input logic [4:0] index, input logic [15:0] value);
    if (index == 5'd0) begin
      if (value[15]) restore_defaults();
      else control = value;
    end else if (index == 5'd4) begin
      advertise = value;
    end
  endfunction

  initial restore_defaults();

  // PIN DRIVER
  logic    drive_enable = 1'b0;
  logic    drive_value  = 1'b1;
  realtime drive_changed = 0.0;

  assign mdio = drive_enable ? drive_value : 1'bz;

  task automatic drive_later(input logic enable, input logic value);
    fork
      begin
        #(CLOCK_TO_OUTPUT);
        if (reset_n) begin
          drive_enable  = enable;
          drive_value   = value;
          drive_changed = $realtime;
        end
      end
    join_none
  endtask

  // MDC TIMING
  // Setup and hold are checked only on bits that the master drives. From the
  // edge that ends the header of a read to the edge after its last data bit,
  // the changes belong to a PHY.
  logic    master_drives  = 1'b1;
  logic    release_ending = 1'b0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  realtime last_data_change = -1.0;

  always @(posedge mdc) begin
    if (last_rise >= 0.0 && $realtime - last_rise < MDC_PERIOD_MIN)
      fail($sformatf("MDC period %0.1f ns", ($realtime - last_rise) / 1ns));
    if (last_fall >= 0.0 && $realtime - last_fall < MDC_LOW_MIN)
      fail($sformatf("MDC low for %0.1f ns", ($realtime - last_fall) / 1ns));
    if (master_drives && !drive_enable && drive_changed != $realtime && last_data_change >= 0.0 &&
        $realtime - last_data_change < SETUP_MIN)
      fail($sformatf("MDIO setup %0.1f ns", ($realtime - last_data_change) / 1ns));
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (last_rise >= 0.0 && $realtime - last_rise < MDC_HIGH_MIN)
      fail($sformatf("MDC high for %0.1f ns", ($realtime - last_rise) / 1ns));
    last_fall = $realtime;
  end

  // Only changes that the master makes count for setup and hold.
  always @(mdio)
    if (master_drives && !drive_enable && drive_changed != $realtime) begin
      if (last_rise >= 0.0 && $realtime - last_rise < HOLD_MIN)
        fail($sformatf("MDIO hold %0.1f ns", ($realtime - last_rise) / 1ns));
      last_data_change = $realtime;
    end

  // FRAME
  typedef enum {PREAMBLE, START, HEADER, TURNAROUND, DATA, SKIP} phase_t;

  phase_t      phase = PREAMBLE;
  int          ones = 0;
  int          count = 0;
  logic [11:0] header;
  logic [1:0]  turnaround;
  logic [15:0] data;
  logic        reading;
  logic        addressed;

  // PHY RESET
  always @(negedge reset_n) begin
    restore_defaults();
    drive_enable   = 1'b0;
    drive_changed  = $realtime;
    phase          = PREAMBLE;
    ones           = 0;
    master_drives  = 1'b1;
    release_ending = 1'b0;
  end

  always @(posedge mdc) begin
    logic sample;

    sample = mdio;
    if (release_ending) begin
      master_drives  = 1'b1;
      release_ending = 1'b0;
    end
    if (!reset_n) begin
      if (phase == PREAMBLE && sample == 1'b0 && ones >= 32) frames_in_reset++;
      phase = PREAMBLE;
      ones  = sample ? ones + 1 : 0;
    end else begin
      case (phase)
        PREAMBLE:
          if (sample) begin
            ones++;
          end else begin
            if (ones < 32) fail($sformatf("frame after a preamble of %0d ones", ones));
            phase = START;
          end

        START:
          if (sample) begin
            phase = HEADER;
            count = 0;
          end else begin
            fail("ST is 00");
            phase = PREAMBLE;
            ones  = 0;
          end

        HEADER: begin
          header = {header[10:0], sample};
          count++;
          if (count == 12) begin
            reading       = header[11:10] == 2'b10;
            addressed     = header[9:5] == ADDRESS;
            count         = 0;
            master_drives = !reading;
            if (header[11:10] != 2'b10 && header[11:10] != 2'b01) begin
              fail($sformatf("OP is %b", header[11:10]));
              phase = SKIP;
            end else if (!addressed) begin
              frames_elsewhere++;
              phase = SKIP;
            end else begin
              phase = TURNAROUND;
            end
          end
        end

        // The read answer starts with TA 0, driven after the edge that
        // samples the first TA bit.
        TURNAROUND: begin
          turnaround = {turnaround[0], sample};
          count++;
          if (count == 1 && reading) begin
            if (!sample) fail("MDIO low in the first TA bit of a read, the master still drives it");
            data = register_value(header[4:0]);
            drive_later(1'b1, 1'b0);
          end
          if (count == 2) begin
            if (!reading && turnaround != 2'b10) fail($sformatf("write TA is %b", turnaround));
            if (reading && sample) fail("MDIO high in the second TA bit of a read, the master still drives it");
            if (reading) drive_later(1'b1, data[15]);
            phase = DATA;
            count = 0;
          end
        end

        DATA: begin
          count++;
          if (reading) begin
            if (sample !== data[16 - count])
              fail($sformatf("read data bit %0d on the wire is %b", 16 - count, sample));
            if (count < 16) drive_later(1'b1, data[15 - count]);
            else            drive_later(1'b0, 1'b1);
          end else begin
            data = {data[14:0], sample};
          end
          if (count == 16) begin
            release_ending = reading;
            if (reading) begin
              reads++;
            end else begin
              writes++;
              write_register(header[4:0], data);
            end
            phase = PREAMBLE;
            ones  = 0;
          end
        end

        SKIP: begin
          count++;
          if (count == 18) begin
            release_ending = reading;
            phase = PREAMBLE;
            ones  = 0;
          end
        end

        default: phase = PREAMBLE;
      endcase
    end
  end

endmodule
