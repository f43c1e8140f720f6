// Reset synchronizer, asserted asynchronously and released on the clock of its domain.
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in,   // asynchronous, active high
  output logic reset_out
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge reset_in)
    if (reset_in) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};

  assign reset_out = chain[STAGES-1];

endmodule
