// Serial vectoring CORDIC giving the angle and scaled magnitude of a complex value.
module estimator_cordic (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic signed [29:0]  x_in,
  input  logic signed [29:0]  y_in,
  output logic                done,
  output logic [31:0]         angle,
  output logic signed [29:0]  magnitude,
  output logic [4:0]          rotation_step,   // arctangent table address
  input  logic [31:0]         rotation         // atan(2^-i), two cycles after its address
);

  logic signed [29:0] x, y, x_sum, y_sum;
  logic [29:0]        x_operand, y_operand;   // shifted and already inverted for a subtraction
  logic [31:0]        z, z_sum;
  logic [4:0]         step, shifts;
  logic               busy, load, add, negative, sign;

  // CONTROL
  // Iteration i shifts its operands right by i places, four per cycle while four or more remain
  // and then one, and adds. The load cycle after start negates a vector in the left half-plane
  // through the same adders.
  assign add = busy && shifts == '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      load <= 1'b0;
      done <= 1'b0;
      step <= '0;
      shifts <= '0;
    end else begin
      done <= 1'b0;
      load <= start;
      if (start) begin
        busy <= 1'b0;
      end else if (load) begin
        busy <= 1'b1;
        step <= '0;
        shifts <= '0;
      end else if (add) begin
        step <= step + 5'd1;
        shifts <= step + 5'd1;
        if (step == 5'd23) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (busy) begin
        shifts <= shifts - (|shifts[4:2] ? 5'd4 : 5'd1);
      end
    end
  end

  // ADDERS
  // Each sum is a & !load plus (load ? b : c) plus a carry. Under FSIC_FUSED_CARRY the select sits
  // in the carry cells, whose generate is the first operand because the second is zero with C and D low.
  assign negative = x_in < 0;
  assign sign = y < 0;

  logic [31:0] first [3];
  logic [31:0] loaded [3];
  logic [31:0] operand [3];
  logic [31:0] total [3];
  logic        carry [3];

  assign first = '{32'(x), 32'(y), z};
  assign loaded = '{32'(x_in ^ {30{negative}}), 32'(y_in ^ {30{negative}}), {negative, 31'd0}};
  assign operand = '{32'(x_operand), 32'(y_operand), rotation ^ {32{sign}}};
  assign carry = '{load ? negative : sign, load ? negative : !sign, !load && sign};

`ifdef FSIC_FUSED_CARRY
  function automatic logic [15:0] load_function();
    for (int k = 0; k < 16; k++) load_function[k] = (k[0] & !k[1]) ^ (k[1] ? k[2] : k[3]);
  endfunction
  localparam logic [15:0] LOAD_FUNCTION = load_function();

  for (genvar n = 0; n < 3; n++) begin : adders
    logic [16:0] chain;
    assign chain[0] = carry[n];
    for (genvar k = 0; k < 16; k++) begin : cells
      CCU2C #(.INIT0(LOAD_FUNCTION), .INIT1(LOAD_FUNCTION), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
        .CIN(chain[k]),
        .A0(first[n][2*k]), .B0(load), .C0(loaded[n][2*k]), .D0(operand[n][2*k]),
        .A1(first[n][2*k+1]), .B1(load), .C1(loaded[n][2*k+1]), .D1(operand[n][2*k+1]),
        .S0(total[n][2*k]), .S1(total[n][2*k+1]),
        .COUT(chain[k+1])
      );
    end
  end
`else
  for (genvar n = 0; n < 3; n++) begin : adders
    assign total[n] = (first[n] & ~{32{load}}) + (load ? loaded[n] : operand[n]) + 32'(carry[n]);
  end
`endif

  assign x_sum = total[0][29:0];
  assign y_sum = total[1][29:0];
  assign z_sum = total[2];

  // ROTATIONS
  // The operands are inverted before they are shifted, which gives the same word because an
  // arithmetic shift commutes with inverting every bit.
  always_ff @(posedge clk) begin
    if (load || add) begin
      x <= x_sum;
      y <= y_sum;
      z <= z_sum;
      x_operand <= y_sum ^ {30{y_sum[29]}};
      y_operand <= x_sum ^ {30{!y_sum[29]}};
    end else if (busy && |shifts[4:2]) begin
      x_operand <= {{4{x_operand[29]}}, x_operand[29:4]};
      y_operand <= {{4{y_operand[29]}}, y_operand[29:4]};
    end else if (busy) begin
      x_operand <= {x_operand[29], x_operand[29:1]};
      y_operand <= {y_operand[29], y_operand[29:1]};
    end
  end

  // The table is read two cycles ahead, so the first address goes out with start. Every later
  // iteration has at least one shift cycle before its add.
  assign rotation_step = start || load ? 5'd0 : add ? step + 5'd1 : step;
  assign angle = z;
  assign magnitude = x;

endmodule
