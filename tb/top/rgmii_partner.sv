// Gigabit link partner behind an RGMII-ID PHY, one per port of the design.
module rgmii_partner #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RXC_DELAY = 2ns;            // RGMII-ID clock skew added in the PHY
  localparam int      IFG_BYTES = 12;

  // SETTINGS
  real ppm           = 0.0;
  bit  pause_ignore  = 1'b0;
  bit  link_up       = 1'b1;
  bit  clock_running = 1'b1;

  // RECEIVED FROM THE DESIGN
  string   result_frames[$];                      // hex bytes without FCS
  realtime result_times[$];
  int      pause_frames      = 0;
  int      pause_nonzero     = 0;
  int      pause_quanta[$];
  realtime pause_times[$];                        // end of each PAUSE frame
  int      framing_errors    = 0;
  string   framing_messages[$];
  longint  pause_held_cycles = 0;

  // SENT TO THE DESIGN
  int      frames_sent       = 0;
  realtime last_frame_end    = 0.0;
  realtime fcs_end_times[$];                      // last FCS byte of every frame sent

  // CRC-32 OF IEEE 802.3
  function automatic logic [31:0] crc32(input logic [7:0] bytes[$]);
    logic [31:0] crc;

    crc = 32'hffff_ffff;
    foreach (bytes[i]) begin
      crc = crc ^ {24'h0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic string to_hex(input logic [7:0] bytes[$]);
    string text;

    text = "";
    foreach (bytes[i]) text = {text, $sformatf("%02x", bytes[i])};
    return text;
  endfunction

  // LOCAL CLOCK
  // Edges are placed on the ideal grid of the offset clock, so a drift below
  // the time precision still accumulates correctly.
  logic clock = 1'b0;

  initial begin
    realtime origin;
    longint  edge_index;
    realtime half_period;
    realtime next_edge;

    forever begin
      wait (clock_running);
      origin      = $realtime;
      edge_index  = 0;
      half_period = 4.0 / (1.0 + ppm * 1.0e-6);
      while (clock_running) begin
        edge_index++;
        next_edge = origin + edge_index * half_period;
        #(next_edge - $realtime);
        clock = ~clock;
      end
      clock = 1'b0;
    end
  end

  assign #(RXC_DELAY) rxc = clock;

  // LINE DRIVER
  typedef struct packed {
    logic       valid;
    logic       error;
    logic [7:0] data;
  } symbol_t;

  symbol_t line_queue[$];
  symbol_t current = '0;
  longint  pause_timer = 0;                       // in byte times of the local clock

  function automatic logic [7:0] status_byte();
    logic [3:0] status;

    status = {1'b1, 2'b10, link_up};              // full duplex, 1000 Mb/s, link
    return {status, status};
  endfunction

  // Both nibbles come from one process, each driven at its own edge.
  always @(clock) begin
    if (clock) begin
      if (line_queue.size() > 0) current = line_queue.pop_front();
      else current = '{valid: 1'b0, error: 1'b0, data: status_byte()};
      rx_ctl <= current.valid;
      rxd    <= current.data[3:0];
      if (pause_timer > 0) pause_timer = pause_timer - 1;
    end else begin
      rx_ctl <= current.valid ^ current.error;
      rxd    <= current.data[7:4];
    end
  end

  initial begin
    rx_ctl = 1'b0;
    rxd    = 4'b0;
  end

  // FRAME TRANSMISSION
  // A frame waits for a PAUSE in force only before it starts, as IEEE 802.3
  // requires, and the call returns after the frame and its gap have left.
  task automatic send_frame(input logic [7:0] frame[$], input bit bad_fcs);
    logic [31:0] fcs;

    while (pause_timer > 0 && !pause_ignore) begin
      @(posedge clock);
      pause_held_cycles++;
    end

    fcs = crc32(frame);
    if (bad_fcs) fcs = ~fcs;
    for (int i = 0; i < 7; i++) line_queue.push_back('{1'b1, 1'b0, 8'h55});
    line_queue.push_back('{1'b1, 1'b0, 8'hd5});
    foreach (frame[i]) line_queue.push_back('{1'b1, 1'b0, frame[i]});
    for (int i = 0; i < 4; i++) line_queue.push_back('{1'b1, 1'b0, fcs[8 * i +: 8]});
    for (int i = 0; i < IFG_BYTES; i++) line_queue.push_back('{1'b0, 1'b0, status_byte()});

    while (line_queue.size() > IFG_BYTES) @(posedge clock);
    fcs_end_times.push_back($realtime);
    while (line_queue.size() > 0) @(posedge clock);
    frames_sent++;
    last_frame_end = $realtime;
  endtask

  task automatic set_link(input bit up);
    link_up = up;
  endtask

  task automatic stop_clock();
    clock_running = 1'b0;
  endtask

  task automatic start_clock();
    clock_running = 1'b1;
  endtask

  // RECEIVER
  // TXC comes from the design's 90-degree clock, so both of its edges sit in
  // the middle of the data eye.
  logic [3:0] rise_data;
  logic       rise_ctl;
  logic [7:0] receive_bytes[$];
  bit         receive_error;
  bit         receiving = 1'b0;
  int         gap_bytes = IFG_BYTES;
  bit         seen_frame = 1'b0;

  always @(posedge txc) begin
    rise_data = txd;
    rise_ctl  = tx_ctl;
  end

  always @(negedge txc) begin
    logic [7:0] data;
    logic       error;

    data  = {txd, rise_data};
    error = rise_ctl ^ tx_ctl;
    if (rise_ctl) begin
      if (!receiving) begin
        receive_bytes.delete();
        receive_error = 1'b0;
        if (seen_frame && gap_bytes < IFG_BYTES)
          framing_error($sformatf("inter-frame gap of %0d bytes", gap_bytes));
      end
      receiving = 1'b1;
      receive_bytes.push_back(data);
      if (error) receive_error = 1'b1;
    end else begin
      if (receiving) begin
        receiving  = 1'b0;
        seen_frame = 1'b1;
        gap_bytes  = 0;
        frame_received();
      end
      gap_bytes++;
    end
  end

  function automatic void framing_error(input string message);
    framing_errors++;
    if (framing_messages.size() < 8)
      framing_messages.push_back($sformatf("%0.1f ns: %s", $realtime / 1ns, message));
  endfunction

  function automatic void frame_received();
    logic [7:0]  frame[$];
    logic [31:0] fcs;
    int          length;

    if (receive_error) begin
      framing_error("TX_ER asserted inside a frame");
      return;
    end
    if (receive_bytes.size() < 8 + 64) begin
      framing_error($sformatf("frame of %0d bytes with preamble", receive_bytes.size()));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (receive_bytes[i] != 8'h55) begin
        framing_error("bad preamble");
        return;
      end
    if (receive_bytes[7] != 8'hd5) begin
      framing_error("missing SFD");
      return;
    end

    length = receive_bytes.size() - 12;
    for (int i = 0; i < length; i++) frame.push_back(receive_bytes[8 + i]);
    for (int i = 0; i < 4; i++) fcs[8 * i +: 8] = receive_bytes[8 + length + i];
    if (fcs != crc32(frame)) begin
      framing_error($sformatf("bad FCS on a %0d-byte frame", length));
      return;
    end

    // MAC control frames
    if (frame[12] == 8'h88 && frame[13] == 8'h08) begin
      int quanta;

      if (frame[0] != 8'h01 || frame[1] != 8'h80 || frame[2] != 8'hc2 ||
          frame[3] != 8'h00 || frame[4] != 8'h00 || frame[5] != 8'h01 ||
          frame[14] != 8'h00 || frame[15] != 8'h01) begin
        framing_error("MAC control frame that is not a PAUSE");
        return;
      end
      quanta = int'({frame[16], frame[17]});
      pause_frames++;
      if (quanta != 0) pause_nonzero++;
      pause_quanta.push_back(quanta);
      pause_times.push_back($realtime);
      pause_state(quanta);
      if (!pause_ignore) pause_timer = longint'(quanta) * 64;
      return;
    end

    result_frames.push_back(to_hex(frame));
    result_times.push_back($realtime);
  endfunction

  // PAUSE STATE
  // A nonzero PAUSE from the design holds the partner until a PAUSE with
  // quanta 0 releases it, whether or not the partner obeys. A release that no
  // hold came before is recorded as a fault of the design.
  bit      held_by_pause   = 1'b0;
  int      hold_quanta     = 0;
  realtime hold_start      = 0.0;
  int      unheld_releases = 0;
  realtime unheld_release_times[$];

  function automatic void pause_state(input int quanta);
    if (quanta != 0) begin
      held_by_pause = 1'b1;
      hold_quanta   = quanta;
      hold_start    = $realtime;
    end else begin
      if (!held_by_pause) begin
        unheld_releases++;
        if (unheld_release_times.size() < 8) unheld_release_times.push_back($realtime);
      end
      held_by_pause = 1'b0;
    end
  endfunction
endmodule
