// Behavioural model of the ECP5 DELAYF input delay for simulation.
`timescale 1ns / 1fs
/* verilator lint_off UNUSEDPARAM */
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
  /* verilator lint_on UNUSEDPARAM */

  localparam real STEP_NS = 0.025;  // nominal step, the data sheet figure varies with the corner
  localparam int LAST_STEP = 127;

  int steps;

  initial steps = DEL_VALUE;

  // STEP CONTROL
  // LOADN low returns to DEL_VALUE; each MOVE rising edge takes one step, DIRECTION high decreasing the delay.
  always @(negedge LOADN or posedge MOVE)
    if (!LOADN) steps <= DEL_VALUE;
    else if (DIRECTION && steps > 0) steps <= steps - 1;
    else if (!DIRECTION && steps < LAST_STEP) steps <= steps + 1;

  assign CFLAG = (DIRECTION && steps == 0) || (!DIRECTION && steps == LAST_STEP);

  // DELAY LINE
  // LOADN is in the event list so that an input held since time zero, which gives no event on A, still reaches Z
  // once the cell is loaded, instead of leaving Z unknown in a four-state run.
  /* verilator lint_off ZERODLY */
  always @(A or LOADN) Z <= #(steps * STEP_NS) A;
  /* verilator lint_on ZERODLY */

endmodule
