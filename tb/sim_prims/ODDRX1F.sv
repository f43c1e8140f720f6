// Behavioural model of the ECP5 ODDRX1F output register for simulation.
`timescale 1ns / 1fs
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  /* verilator lint_on UNUSEDPARAM */

  logic first;
  logic second;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  // D0 leaves while SCLK is high, D1 while it is low
  assign Q = SCLK ? first : second;

endmodule
