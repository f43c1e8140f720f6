// Two-input adder whose operands are gated or inverted inside the ECP5 carry chain.
module remod_fused_adder #(
  parameter int WIDTH = 8,
  parameter bit INVERT = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] a_control,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] b_control,
  output logic [WIDTH-1:0] sum
);

`ifdef FSIC_FUSED_CARRY
  // Each half of a CCU2C computes the propagate from all four inputs, and its generate from
  // A and B alone, which equals the first operand bit in both modes. Yosys does not fold the
  // gates into the chain by itself, so the cells are placed here.
  localparam int CELLS = (WIDTH + 1) / 2;
  localparam logic [15:0] FUNCTION = INVERT ? 16'h6996 : 16'h7888;

  logic [2*CELLS-1:0] a_wide;
  logic [2*CELLS-1:0] a_control_wide;
  logic [2*CELLS-1:0] b_wide;
  logic [2*CELLS-1:0] b_control_wide;
  logic [2*CELLS-1:0] sum_wide;
  logic [CELLS:0]     carry;

  assign a_wide         = (2 * CELLS)'(a);
  assign a_control_wide = (2 * CELLS)'(a_control);
  assign b_wide         = (2 * CELLS)'(b);
  assign b_control_wide = (2 * CELLS)'(b_control);
  assign carry[0]       = 1'b0;

  for (genvar k = 0; k < CELLS; k++) begin : gen_cell
    CCU2C #(
      .INIT0(FUNCTION),
      .INIT1(FUNCTION),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) chain (
      .CIN(carry[k]),
      .A0(a_wide[2*k]), .B0(a_control_wide[2*k]), .C0(b_wide[2*k]), .D0(b_control_wide[2*k]),
      .A1(a_wide[2*k+1]), .B1(a_control_wide[2*k+1]), .C1(b_wide[2*k+1]), .D1(b_control_wide[2*k+1]),
      .S0(sum_wide[2*k]), .S1(sum_wide[2*k+1]),
      .COUT(carry[k+1])
    );
  end

  assign sum = sum_wide[WIDTH-1:0];
`else
  assign sum = INVERT ? (a ^ a_control) + (b ^ b_control) : (a & a_control) + (b & b_control);
`endif

endmodule
