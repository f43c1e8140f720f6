// Behavioural model of the ECP5 IDDRX1F input register for simulation.
`timescale 1ns / 1fs
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);
  /* verilator lint_on UNUSEDPARAM */

  logic rising;
  logic falling;

  // Q0 carries the bit sampled on the rising edge and Q1 the bit sampled on the following falling edge.
  always_ff @(posedge SCLK or posedge RST)
    if (RST) rising <= 1'b0;
    else rising <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else falling <= D;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rising;
      Q1 <= falling;
    end

endmodule
