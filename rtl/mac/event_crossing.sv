// Event count carried across clock domains in Gray code, replayed as one pulse per event.
module event_crossing (
  input  logic source_clock,
  input  logic source_clear,
  input  logic source_event,
  input  logic destination_clock,
  input  logic destination_refuse,
  output logic destination_pulse
);

  // A toggle synchronizer loses events that come while the core clock is
  // stopped, and drop counts are compared with the model, so the events are
  // counted instead. The count is as wide as the 32-bit counters it feeds,
  // so a stop of any length replays every event, and a count that wraps
  // within one stop is lost only at an exact multiple of 2^32 events.
  localparam int W = 32;

  // SOURCE
  logic         event_held;
  logic [W-1:0] count;
  logic [W-1:0] count_gray;

  // The event is registered where it fires and counted a cycle later, so the
  // counter can sit apart from the logic that raises the event. The Gray copy
  // is taken from the count register a cycle after that, so the carry chain
  // and the Gray encoding are in separate cycles.
  always_ff @(posedge source_clock)
    if (source_clear) event_held <= 1'b0;
    else              event_held <= source_event;

  always_ff @(posedge source_clock)
    if (source_clear) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      if (event_held) count <= count + 1'b1;
      count_gray <= count ^ (count >> 1);
    end

  // DESTINATION
  // While refusing, the destination follows the source count without
  // pulsing, so a one-sided reset or clear never replays old events. The
  // pulse comes from a registered compare of the next replayed and arrived
  // counts, which keeps the wide compare off the path into the counters.
  (* async_reg = "true" *) logic [1:0][W-1:0] gray_chain;
  logic [W-1:0] arrived;
  logic [W-1:0] arrived_next;
  logic [W-1:0] replayed;
  logic [W-1:0] replayed_next;
  logic         behind;

  always_comb begin
    arrived_next = gray_chain[1];
    for (int shift = 1; shift < W; shift = shift * 2) arrived_next = arrived_next ^ (arrived_next >> shift);

    if (destination_refuse) replayed_next = arrived;
    else if (behind)        replayed_next = replayed + 1'b1;
    else                    replayed_next = replayed;
  end

  always_ff @(posedge destination_clock) begin
    gray_chain <= {gray_chain[0], count_gray};
    arrived    <= arrived_next;
    replayed   <= replayed_next;
    behind     <= replayed_next != arrived_next;
  end

  assign destination_pulse = behind && !destination_refuse;

endmodule
