// Steps DELAYF cells towards their settings, one tap per line every four cycles.
module delay_stepper #(
  parameter int         LINES = 1,
  parameter logic [6:0] START_DELAY = 7'd0   // DEL_VALUE of the cells, taken at configuration and on every reset
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [6:0]       setting [LINES],
  output logic [LINES-1:0] move,
  output logic [LINES-1:0] direction,
  output logic             load_n,
  output logic             settled              // every line at its setting
);

  // DELAYF has no parallel load, so each line steps from DEL_VALUE. A request in the first cycle after a reset is
  // taken at START_DELAY, which must match DEL_VALUE.
  logic [6:0] steps [LINES];
  logic [LINES-1:0] step_needed;
  logic [1:0] step_timer;
  logic loaded;

  // Configuration gives the reset values, so an instance with its reset tied low starts as a reset one does.
  initial begin
    step_timer = '0;
    load_n = 1'b0;
    loaded = 1'b0;
    move = '0;
    direction = '0;
    step_needed = '0;
    settled = 1'b0;
    for (int line = 0; line < LINES; line++) steps[line] = START_DELAY;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step_timer <= '0;
      load_n <= 1'b0;
      loaded <= 1'b0;
      move <= '0;
      direction <= '0;
      step_needed <= '0;
      settled <= 1'b0;
      for (int line = 0; line < LINES; line++) steps[line] <= START_DELAY;
    end else begin
      step_timer <= step_timer + 2'd1;
      case (step_timer)
        2'd0: move <= step_needed;
        2'd1: begin
          move <= '0;
          for (int line = 0; line < LINES; line++)
            if (step_needed[line]) steps[line] <= direction[line] ? steps[line] - 7'd1 : steps[line] + 7'd1;
        end
        2'd3: begin
          load_n <= 1'b1;
          loaded <= 1'b1;
          settled <= loaded;
          for (int line = 0; line < LINES; line++) begin
            step_needed[line] <= loaded && (setting[line] != steps[line]);
            if (setting[line] != steps[line]) settled <= 1'b0;
            direction[line] <= setting[line] < steps[line];
          end
        end
        default: ;
      endcase
    end

endmodule
