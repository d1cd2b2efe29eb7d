// Reset that asserts at once and releases on the third edge of clock.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clock,
  input  logic              async_reset_n,
  output logic [COPIES-1:0] reset_n
);

  (* async_reg = "true" *) logic [1:0] chain;

  always_ff @(posedge clock or negedge async_reset_n)
    if (!async_reset_n) chain <= 2'b00;
    else                chain <= {chain[0], 1'b1};

  // CONSUMER COPIES
  // Each consumer group gets its own flop after the chain, so the placer can
  // put it beside that group. The copies are active high because the ECP5
  // flop's set/reset input has no inverter in the Yosys mapping: an active-low
  // copy reaches its consumers through a LUT, which the placer is free to put
  // anywhere. Every consumer's !reset_n folds back onto the copy itself. The
  // keep attribute stops Yosys from merging the copies. Each copy is named by
  // its index, so the floorplan can place it.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    // The power-up value is the one the FPGA loads at configuration (the
    // asynchronous set), so a simulation does not start out of reset before
    // its first clock edge. A reset held from time zero has no edge to act on.
    /* verilator lint_off PROCASSINIT */
    logic reset = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clock or negedge async_reset_n)
      if (!async_reset_n) reset <= 1'b1;
      else                reset <= !chain[1];

    assign reset_n[copy] = ~reset;
  end

endmodule
