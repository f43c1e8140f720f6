// Behavioural IDDRX1F for simulation, both edges of one cycle presented after the next rising edge.
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rise_capture;
  logic fall_capture;

  always_ff @(negedge SCLK or posedge RST)
    if (RST)
      fall_capture <= 1'b0;
    else
      fall_capture <= D;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_capture <= 1'b0;
      Q0           <= 1'b0;
      Q1           <= 1'b0;
    end else begin
      rise_capture <= D;
      Q0           <= rise_capture;
      Q1           <= fall_capture;
    end

endmodule
