// Transmit-side flow control: our own PAUSE requests from the RX FIFO fill, and the partner's hold.
module mac_flow_control
  import mac_pkg::*;
#(
  parameter int REFRESH_CYCLES = 2_000_000                 // 16 ms of the 125 MHz tx clock
) (
  input  logic                         clock,
  input  logic                         reset_n,                  // tx domain
  input  logic                         flow_reset_n,             // PLL lock and button only
  input  logic                         refuse,                   // tx side refuse copy

  // RX FIFO POINTERS
  input  logic [FIFO_POINTER_BITS-1:0] write_gray,
  input  logic [FIFO_POINTER_BITS-1:0] read_gray,

  // OUR PAUSE
  output logic                         request,
  output logic [15:0]                  request_quanta,
  input  logic                         request_taken,
  output logic                         paused,

  // PARTNER PAUSE
  input  logic                         received_valid,
  input  logic [15:0]                  received_quanta,
  input  logic                         sending,
  output logic                         hold
);

  localparam int P = FIFO_POINTER_BITS;

  // FILL
  (* async_reg = "true" *) logic [1:0][P-1:0] write_chain;
  (* async_reg = "true" *) logic [1:0][P-1:0] read_chain;
  logic [P-1:0] write_last;
  logic [P-1:0] write_seen;
  logic [P-1:0] read_seen;
  logic [P-1:0] difference;
  logic [P-1:0] fill;
  logic         above_xoff;
  logic         below_xon;

  // The fill counts the frame being received, so XOFF is seen at the word
  // that reaches it. After a dropped frame the write pointer steps back by
  // many words at once, which flips several Gray bits together, so a sample
  // is taken only when it agrees with the one before.
  //
  // The two pointers arrive through separate synchronizers, so for a cycle
  // or two the read pointer can appear ahead of the write one. Such a
  // negative difference is taken as an empty FIFO.
  //
  // The fill runs on through a tx reset, so it is valid when refuse is
  // released. The read pointer has no reset and takes its first value from
  // the startup flush, so the fill is unknown until then.
  always_ff @(posedge clock or negedge flow_reset_n)
    if (!flow_reset_n) begin
      write_chain <= '0;
      read_chain  <= '0;
      write_last  <= '0;
      write_seen  <= '0;
      read_seen   <= '0;
      fill        <= '0;
      above_xoff  <= 1'b0;
      below_xon   <= 1'b1;
    end else begin
      write_chain <= {write_chain[0], write_gray};
      read_chain  <= {read_chain[0], read_gray};
      write_last  <= write_chain[1];
      if (write_chain[1] == write_last) write_seen <= P'(from_gray(16'(write_last)));
      read_seen   <= P'(from_gray(16'(read_chain[1])));
      fill        <= difference > P'(FIFO_WORDS) ? '0 : difference;
      above_xoff  <= fill >= P'(XOFF_WORDS);
      below_xon   <= fill < P'(XON_WORDS);
    end

  assign difference = write_seen - read_seen;

  // OUR PAUSE
  localparam int TIMER_BITS = $clog2(REFRESH_CYCLES + 1);

  localparam logic [TIMER_BITS-1:0] TIMER_END = TIMER_BITS'(REFRESH_CYCLES - 1);

  logic [TIMER_BITS-1:0] refresh_timer;
  logic [TIMER_BITS-1:0] timer_next;
  logic                  timer_at_end;                   // refresh_timer == TIMER_END
  logic                  refresh_restart;

  // The end of the timer is kept as a flag beside it, so the request enable
  // does not wait on a 22-bit compare.
  always_comb
    if (!paused || refresh_restart)  timer_next = '0;
    else if (refresh_timer != TIMER_END) timer_next = refresh_timer + 1'b1;
    else                             timer_next = refresh_timer;

  // The restart after a PAUSE is taken is registered, which keeps the
  // transmitter's start decision off the 22-bit timer. The refresh comes a
  // cycle later, out of 16 ms, and is held off in the cycle of the restart.
  //
  // This state is kept through a tx soft reset, so an XOFF already sent is
  // still followed by its XON. No decision is taken while the tx side
  // refuses, which covers every reset up to the release after its flush.
  always_ff @(posedge clock or negedge flow_reset_n)
    if (!flow_reset_n) begin
      paused          <= 1'b0;
      request         <= 1'b0;
      request_quanta  <= '0;
      refresh_timer   <= '0;
      timer_at_end    <= 1'b0;
      refresh_restart <= 1'b0;
    end else begin
      if (request_taken) request <= 1'b0;

      if (!refuse) begin
        if (!paused && above_xoff) begin
          paused         <= 1'b1;
          request        <= 1'b1;
          request_quanta <= 16'hffff;
        end else if (paused && below_xon) begin
          paused         <= 1'b0;
          request        <= 1'b1;
          request_quanta <= 16'h0000;
        end else if (paused && timer_at_end && !request && !refresh_restart) begin
          request        <= 1'b1;
          request_quanta <= 16'hffff;
        end
      end

      refresh_restart <= request_taken && request_quanta != '0;

      refresh_timer <= timer_next;
      timer_at_end  <= timer_next == TIMER_END;
    end

  // PARTNER PAUSE
  // One quantum is 512 bit times, 64 cycles of the byte-wide tx clock. The
  // count starts at the end of the frame being sent when the PAUSE arrived.
  // hold is a flop kept equal to a nonzero count, so the transmitter's start
  // decision does not wait on a 22-bit compare. A tx reset ends the hold, as
  // a MAC Control sublayer starts with no pause in force.
  logic [21:0] hold_count;
  logic        hold_waiting;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      hold_count   <= '0;
      hold_waiting <= 1'b0;
      hold         <= 1'b0;
    end else if (received_valid) begin
      hold_count   <= {received_quanta, 6'd0};
      hold_waiting <= sending;
      hold         <= received_quanta != '0;
    end else if (hold_waiting) begin
      if (!sending) hold_waiting <= 1'b0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
      hold       <= hold_count != 22'd1;
    end

endmodule
