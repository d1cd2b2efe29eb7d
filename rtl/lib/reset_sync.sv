// Reset that asserts at once and releases on the second edge of clock, the third with copies.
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
  // With more than one consumer group, each group gets its own flop after the
  // chain, so the placer can put it beside that group instead of routing one
  // net across all of them. The copies assert with the chain and release one
  // edge after it. The keep attribute stops Yosys from merging them.
  if (COPIES == 1) begin : g_single
    assign reset_n = chain[1];
  end else begin : g_copies
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge clock or negedge async_reset_n)
        if (!async_reset_n) reset_n[copy] <= 1'b0;
        else                reset_n[copy] <= chain[1];
    end
  end

endmodule
