// Two-input adder whose operands are gated, inverted or selected inside the ECP5 carry chain.
module remod_fused_adder #(
  parameter int WIDTH = 8,
  parameter int MODE = 0   // 0 gate, 1 invert, 2 load, 3 toggle, 4 pick
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] a_control,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] b_control,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // OPERANDS
  // Modes 2 to 4 take the second operand from b where a_control is set and from b_control
  // elsewhere, and the first from a cleared (load), inverted (toggle) or unchanged (pick).
  function automatic logic first_operand(input logic a_bit, input logic control);
    case (MODE)
      0:       return a_bit & control;
      1, 3:    return a_bit ^ control;
      2:       return a_bit & !control;
      default: return a_bit;
    endcase
  endfunction

  function automatic logic second_operand(input logic control, input logic b_bit, input logic b_control_bit);
    case (MODE)
      0:       return b_bit & b_control_bit;
      1:       return b_bit ^ b_control_bit;
      default: return control ? b_bit : b_control_bit;
    endcase
  endfunction

`ifdef FSIC_FUSED_CARRY
  // Each half of a CCU2C computes the propagate from all four inputs, and its generate from
  // the table entries with C and D low. Every second operand is zero there, so the generate
  // equals the first operand bit. Yosys does not fold these gates into the chain by itself.
  function automatic logic [15:0] cell_function();
    logic [15:0] table_bits;
    for (int k = 0; k < 16; k++)
      table_bits[k] = first_operand(k[0], k[1]) ^ second_operand(k[1], k[2], k[3]);
    return table_bits;
  endfunction

  localparam int CELLS = (WIDTH + 1) / 2;
  localparam logic [15:0] FUNCTION = cell_function();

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
  assign carry[0]       = carry_in;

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
  logic [WIDTH-1:0] x;
  logic [WIDTH-1:0] y;

  always_comb
    for (int k = 0; k < WIDTH; k++) begin
      x[k] = first_operand(a[k], a_control[k]);
      y[k] = second_operand(a_control[k], b[k], b_control[k]);
    end

  assign sum = x + y + WIDTH'(carry_in);
`endif

endmodule
