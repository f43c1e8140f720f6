// Behavioural model of the ECP5 DCCA global buffer for simulation: the clock enable gates the output.
`timescale 1ns / 1fs
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);
  assign CLKO = CLKI && CE;
endmodule
