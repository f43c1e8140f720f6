// Two-input adder whose operands are gated, inverted or selected inside the ECP5 carry chain.
module remod_fused_adder #(
  parameter int WIDTH = 8,
  parameter int MODE = 0,                                  // 0 gate, 1 invert, 2 load, 3 toggle, 4 pick, 5 swap, 6 signed
  parameter logic [WIDTH-1:0]   JUNCTION = '0,             // bits that separate two sums
  parameter logic [3*WIDTH-1:0] MODES = {WIDTH{3'(MODE)}}  // mode of each bit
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
  // Mode 5 adds the complement of a where a_control is clear, and takes b where it is set.
  // Mode 6 adds a to b gated by a_control and then inverted by b_control, which with b_control
  // as the carry in adds plus or minus b or nothing.
  function automatic logic first_operand(input int mode, input logic a_bit, input logic control);
    case (mode)
      0:       return a_bit & control;
      1, 3:    return a_bit ^ control;
      2:       return a_bit & !control;
      5:       return !a_bit & !control;
      default: return a_bit;
    endcase
  endfunction

  function automatic logic second_operand(input int mode, input logic control, input logic b_bit,
                                          input logic b_control_bit);
    case (mode)
      0:       return b_bit & b_control_bit;
      1:       return b_bit ^ b_control_bit;
      5:       return control & b_bit;
      6:       return (b_bit & control) ^ b_control_bit;
      default: return control ? b_bit : b_control_bit;
    endcase
  endfunction

  function automatic int bit_mode(input int k);
    return int'(MODES[3*k +: 3]);
  endfunction

  // JUNCTIONS
  // A junction bit adds a to itself, so its sum bit is the carry out of the bits below and
  // its own carry out is a. Several independent sums then share one chain, with a as the carry
  // into the sum above, and the chain pays its feed cells once.

`ifdef FSIC_FUSED_CARRY
  // Each half of a CCU2C computes the propagate from all four inputs, and its generate from
  // the table entries with C and D low. Every second operand is zero there, so the generate
  // equals the first operand bit. Yosys does not fold these gates into the chain by itself.
  // A junction half has B, C and D tied high, so its propagate reads entries 14 and 15, which
  // are zero, and its generate is A.
  function automatic logic [15:0] cell_function(input int k);
    logic [15:0] table_bits;
    if (k >= WIDTH) return 16'h0000;
    if (JUNCTION[k]) return 16'h000A;
    for (int entry = 0; entry < 16; entry++)
      table_bits[entry] = first_operand(bit_mode(k), entry[0], entry[1])
                          ^ second_operand(bit_mode(k), entry[1], entry[2], entry[3]);
    return table_bits;
  endfunction

  localparam int CELLS = (WIDTH + 1) / 2;

  logic [2*CELLS-1:0] a_wide;
  logic [2*CELLS-1:0] a_control_wide;
  logic [2*CELLS-1:0] b_wide;
  logic [2*CELLS-1:0] b_control_wide;
  logic [2*CELLS-1:0] sum_wide;
  logic [CELLS:0]     carry;

  always_comb
    for (int k = 0; k < 2 * CELLS; k++) begin
      a_wide[k]         = (k < WIDTH) ? a[k] : 1'b0;
      a_control_wide[k] = (k < WIDTH) ? (JUNCTION[k] | a_control[k]) : 1'b0;
      b_wide[k]         = (k < WIDTH) ? (JUNCTION[k] | b[k]) : 1'b0;
      b_control_wide[k] = (k < WIDTH) ? (JUNCTION[k] | b_control[k]) : 1'b0;
    end

  assign carry[0] = carry_in;

  for (genvar k = 0; k < CELLS; k++) begin : gen_cell
    CCU2C #(
      .INIT0(cell_function(2 * k)),
      .INIT1(cell_function(2 * k + 1)),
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
      x[k] = JUNCTION[k] ? a[k] : first_operand(bit_mode(k), a[k], a_control[k]);
      y[k] = JUNCTION[k] ? a[k] : second_operand(bit_mode(k), a_control[k], b[k], b_control[k]);
    end

  assign sum = x + y + WIDTH'(carry_in);
`endif

endmodule
