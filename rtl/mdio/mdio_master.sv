// Clause 22 management master for both PHYs, with the PHY reset pin.
module mdio_master #(
  parameter int HALF_PERIOD  = 6,                 // ctrl cycles per MDC half period
  parameter int RESET_CYCLES = 252_500            // shortest phy_reset_n pulse, 10.1 ms of ctrl
) (
  input  logic        clock,                      // ctrl
  input  logic        reset_n,

  // REGISTERS
  input  logic [1:0]  register_index,             // 0 PHY_CONTROL, 1 MDIO_COMMAND, 2 MDIO_STATUS
  input  logic        register_write,
  input  logic [26:0] register_write_data,
  output logic [31:0] register_read_data,

  // PINS
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_release,
  input  logic        mdio_in,
  output logic        phy_reset_n
);

  // Preamble, ST, OP, PHYAD, REGAD, TA and data make 64 bits. One more bit
  // with MDIO released follows, so that a PHY still driving the last data bit
  // never meets the next preamble.
  localparam int FRAME_BITS = 65;
  localparam int INDEX_BITS = $clog2(FRAME_BITS);
  localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);
  localparam logic [INDEX_BITS-1:0] LAST_BIT      = INDEX_BITS'(FRAME_BITS - 1);
  localparam logic [INDEX_BITS-1:0] PAYLOAD_FIRST = INDEX_BITS'(32);  // ST
  localparam logic [INDEX_BITS-1:0] TA_FIRST      = INDEX_BITS'(46);
  localparam int HOLD_BITS = $clog2(RESET_CYCLES + 1);

  logic                         phy_reset;
  logic [26:0]                  command;
  logic                         command_dropped;
  logic                         busy;
  logic                         reading;
  logic [31:0]                  payload;
  logic [INDEX_BITS-1:0]        bit_index;
  logic [PHASE_BITS-1:0]        phase;
  logic                         mdio_sampled;
  logic [16:0]                  samples;
  logic [15:0]                  read_data;
  logic                         no_answer;
  logic                         start;
  logic [HOLD_BITS-1:0]         reset_hold;       // ctrl cycles left of the shortest pulse

  // REGISTER ACCESS
  assign start   = register_write && register_index == 2'd1 && !busy;
  assign reading = command[26];

  always_comb
    case (register_index)
      2'd0:    register_read_data = {31'h0, phy_reset};
      2'd1:    register_read_data = {5'h0, command};
      2'd2:    register_read_data = {read_data, 13'h0, no_answer, command_dropped, busy};
      default: register_read_data = '0;
    endcase

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      phy_reset       <= 1'b0;
      command         <= '0;
      command_dropped <= 1'b0;
    end else if (register_write) begin
      if (register_index == 2'd0) phy_reset <= register_write_data[0];
      if (register_index == 2'd1) begin
        command_dropped <= busy;
        if (!busy) command <= register_write_data;
      end
    end

  // PHY RESET PIN
  // Every low pulse lasts at least RESET_CYCLES, counted from the first edge
  // after the ctrl reset or from the edge that lowers the pin for PHY_CONTROL.
  // A PLL lock glitch would otherwise reset the PHYs for only a few cycles.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      phy_reset_n <= 1'b0;
      reset_hold  <= HOLD_BITS'(RESET_CYCLES);
    end else if (phy_reset_n) begin
      phy_reset_n <= !phy_reset;
      reset_hold  <= HOLD_BITS'(RESET_CYCLES);
    end else begin
      if (reset_hold != '0) reset_hold <= reset_hold - 1'b1;
      phy_reset_n <= reset_hold == '0 && !phy_reset;
    end

  // FRAME
  // The preamble is 32 ones and needs no storage. The payload holds ST, OP,
  // PHYAD, REGAD, TA and data, and bit 26 of the command selects a read
  // (OP 10) over a write (OP 01).
  logic                  start_read;
  logic [31:0]           start_payload;
  logic [INDEX_BITS-1:0] next_index;

  assign start_read    = register_write_data[26];
  assign start_payload = {2'b01, start_read ? 2'b10 : 2'b01,
                          register_write_data[25:21], register_write_data[20:16],
                          start_read ? 2'b11 : 2'b10,
                          start_read ? 16'hffff : register_write_data[15:0]};
  assign next_index    = bit_index + 1'b1;

  // MDIO passes through a flop every cycle, and the bit is taken from it at
  // the edge that raises MDC, when the PHY has had one MDC cycle less one
  // ctrl cycle to drive it. The flop may go metastable at edges while the
  // PHY's output changes, but those samples are never used.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) mdio_sampled <= 1'b1;
    else          mdio_sampled <= mdio_in;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      busy         <= 1'b0;
      payload      <= '0;
      bit_index    <= '0;
      phase        <= '0;
      mdc          <= 1'b0;
      mdio_out     <= 1'b1;
      mdio_release <= 1'b1;
      samples      <= '1;
      read_data    <= '0;
      no_answer    <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy         <= 1'b1;
        no_answer    <= 1'b0;
        payload      <= start_payload;
        bit_index    <= '0;
        phase        <= '0;
        mdio_out     <= 1'b1;
        mdio_release <= 1'b0;
      end
    end else if (phase == PHASE_BITS'(HALF_PERIOD - 1)) begin
      phase <= phase + 1'b1;
      mdc   <= 1'b1;
      if (bit_index != LAST_BIT) samples <= {samples[15:0], mdio_sampled};
    end else if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
      phase <= '0;
      mdc   <= 1'b0;
      if (bit_index == LAST_BIT) begin
        busy         <= 1'b0;
        mdio_out     <= 1'b1;
        mdio_release <= 1'b1;
        if (reading) begin
          read_data <= samples[15:0];
          no_answer <= samples[16];
        end
      end else begin
        // On a read the master lets go of MDIO from the first TA bit on.
        bit_index    <= next_index;
        mdio_release <= next_index == LAST_BIT || (reading && next_index >= TA_FIRST);
        if (next_index >= PAYLOAD_FIRST) begin
          mdio_out <= payload[31];
          payload  <= {payload[30:0], 1'b1};
        end
      end
    end else begin
      phase <= phase + 1'b1;
    end

endmodule
