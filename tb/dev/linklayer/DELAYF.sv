// DELAYF for the cycle-level harness, which runs without delays, so the line passes straight through.
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter int    DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  assign Z = A;
  assign CFLAG = 1'b0;

  logic unused;
  assign unused = ^{LOADN, MOVE, DIRECTION, DEL_MODE.len() > 0, DEL_VALUE != 0};

endmodule
