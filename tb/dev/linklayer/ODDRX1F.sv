// Behavioural ODDRX1F for simulation, D0 driven after the rising edge and D1 after the falling.
module ODDRX1F (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic rise_data;
  logic fall_data;
  logic fall_hold;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  always_ff @(negedge SCLK or posedge RST)
    if (RST)
      fall_hold <= 1'b0;
    else
      fall_hold <= fall_data;

  assign Q = SCLK ? rise_data : fall_hold;

endmodule
