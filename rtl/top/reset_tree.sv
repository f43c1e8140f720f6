// Reset synchronizer whose release is registered again in one leg per group of reset inputs.
module reset_tree #(
  parameter int STAGES = 2,
  parameter int LEGS = 2
) (
  input  logic            clk,
  input  logic            reset_in,    // asynchronous, active high
  output logic [LEGS-1:0] reset_out    // asserted with reset_in, released together one clock after the chain
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};

  // LEGS
  // Each leg is its own register, placed near the inputs it drives, so that every part of the
  // release is an ordinary routed path of clk. keep stops Yosys merging the copies.
  for (genvar leg = 0; leg < LEGS; leg++) begin : g_leg
    (* keep *) always_ff @(posedge clk or posedge reset_in)
      if (reset_in) reset_out[leg] <= 1'b1;
      else reset_out[leg] <= chain[STAGES-1];
  end

endmodule
