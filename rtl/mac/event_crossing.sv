// Event count carried across clock domains in Gray code, replayed as one pulse per event.
module event_crossing
  import mac_pkg::*;
(
  input  logic source_clock,
  input  logic source_clear,
  input  logic source_event,
  input  logic destination_clock,
  input  logic destination_refuse,
  output logic destination_pulse
);

  // A toggle synchronizer loses events that come while the core clock is
  // stopped, and drop counts are compared with the model, so the events are
  // counted instead. Up to 255 events can wait for the destination clock.

  // SOURCE
  logic       event_held;
  logic [7:0] count;
  logic [7:0] count_next;
  logic [7:0] count_gray;

  // The event is registered where it fires and counted a cycle later, so the
  // counter can sit apart from the logic that raises the event.
  always_ff @(posedge source_clock)
    if (source_clear) event_held <= 1'b0;
    else              event_held <= source_event;

  // The increment is sized before the Gray conversion. Inside the 16-bit
  // cast the wrap would carry out of the count and keep the old Gray value.
  assign count_next = count + 1'b1;

  always_ff @(posedge source_clock)
    if (source_clear) begin
      count      <= '0;
      count_gray <= '0;
    end else if (event_held) begin
      count      <= count_next;
      count_gray <= 8'(to_gray(16'(count_next)));
    end

  // DESTINATION
  // While refusing, the destination follows the source count without
  // pulsing, so a one-sided reset or clear never replays old events.
  (* async_reg = "true" *) logic [1:0][7:0] gray_chain;
  logic [7:0] arrived;
  logic [7:0] replayed;

  always_ff @(posedge destination_clock) begin
    gray_chain <= {gray_chain[0], count_gray};
    arrived    <= 8'(from_gray(16'(gray_chain[1])));

    if (destination_refuse)       replayed <= arrived;
    else if (replayed != arrived) replayed <= replayed + 1'b1;
  end

  assign destination_pulse = replayed != arrived && !destination_refuse;

endmodule
