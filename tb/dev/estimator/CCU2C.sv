// Behavioural ECP5 carry cell for simulating the fused-carry adders.
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);

  // The generate is the two-input table INIT[3:0] unless INJECT1 is set.
  logic propagate_0, propagate_1, generate_0, generate_1, carry_0;

  assign propagate_0 = INIT0[{D0, C0, B0, A0}];
  assign propagate_1 = INIT1[{D1, C1, B1, A1}];
  assign generate_0 = INJECT1_0 == "YES" ? 1'b0 : INIT0[{2'b00, B0, A0}];
  assign generate_1 = INJECT1_1 == "YES" ? 1'b0 : INIT1[{2'b00, B1, A1}];

  assign S0 = propagate_0 ^ (INJECT1_0 == "YES" ? 1'b0 : CIN);
  assign carry_0 = propagate_0 ? CIN : generate_0;
  assign S1 = propagate_1 ^ (INJECT1_1 == "YES" ? 1'b0 : carry_0);
  assign COUT = propagate_1 ? carry_0 : generate_1;

endmodule
