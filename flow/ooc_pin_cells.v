// DELAY
module DELAYG (input A, output Z);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  assign Z = A;
endmodule

// DDR INPUT
// Both halves leave the real cell on the rising edge of SCLK, so both are
// rising-edge flops here. The keep attribute stops Yosys from merging the
// pair, which sees the same D on the same clock.
module IDDRX1F (input D, input SCLK, input RST, output Q0, output Q1);
  parameter GSR = "ENABLED";
  (* keep *) \$_DFF_P_ rising  (.C(SCLK), .D(D), .Q(Q0));
  (* keep *) \$_DFF_P_ falling (.C(SCLK), .D(D), .Q(Q1));
endmodule

// DDR OUTPUT
// The fabric path ends at two rising-edge flops. Their XOR stands in for the
// output mux, so that the clock is not routed into a LUT. The pair is kept,
// because the control pin drives both halves from one flop while no error
// is sent. Yosys still removes the pair of the forwarded clock, whose inputs
// are constant, so tx90_clock clocks nothing here.
module ODDRX1F (input D0, input D1, input SCLK, input RST, output Q);
  parameter GSR = "ENABLED";
  wire first;
  wire second;
  (* keep *) \$_DFF_P_ launch_first  (.C(SCLK), .D(D0), .Q(first));
  (* keep *) \$_DFF_P_ launch_second (.C(SCLK), .D(D1), .Q(second));
  assign Q = first ^ second;
endmodule
