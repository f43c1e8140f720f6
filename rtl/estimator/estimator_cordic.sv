// Serial vectoring CORDIC giving the angle and scaled magnitude of a complex value.
module estimator_cordic (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic signed [29:0]  x_in,
  input  logic signed [29:0]  y_in,
  output logic                done,
  output logic [31:0]         angle,
  output logic signed [29:0]  magnitude
);

  // ARCTANGENT TABLE
  // atan(2^-i) in 2^32 units per turn
  function automatic logic [31:0] arctangent(input logic [4:0] i);
    case (i)
      5'd0:  arctangent = 32'd536870912;
      5'd1:  arctangent = 32'd316933406;
      5'd2:  arctangent = 32'd167458907;
      5'd3:  arctangent = 32'd85004756;
      5'd4:  arctangent = 32'd42667331;
      5'd5:  arctangent = 32'd21354465;
      5'd6:  arctangent = 32'd10679838;
      5'd7:  arctangent = 32'd5340245;
      5'd8:  arctangent = 32'd2670163;
      5'd9:  arctangent = 32'd1335087;
      5'd10: arctangent = 32'd667544;
      5'd11: arctangent = 32'd333772;
      5'd12: arctangent = 32'd166886;
      5'd13: arctangent = 32'd83443;
      5'd14: arctangent = 32'd41722;
      5'd15: arctangent = 32'd20861;
      5'd16: arctangent = 32'd10430;
      5'd17: arctangent = 32'd5215;
      5'd18: arctangent = 32'd2608;
      5'd19: arctangent = 32'd1304;
      5'd20: arctangent = 32'd652;
      5'd21: arctangent = 32'd326;
      5'd22: arctangent = 32'd163;
      default: arctangent = 32'd81;
    endcase
  endfunction

  logic signed [29:0] x, y, x_shifted, y_shifted;
  logic [31:0]        z, rotation;
  logic [4:0]         step;
  logic               busy, phase;            // shift in the first cycle, add in the second

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
      phase <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
        phase <= 1'b0;
      end else if (busy) begin
        phase <= !phase;
        if (phase) begin
          step <= step + 5'd1;
          if (step == 5'd23) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // ROTATIONS
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x <= -x_in;
        y <= -y_in;
        z <= 32'h8000_0000;
      end else begin
        x <= x_in;
        y <= y_in;
        z <= '0;
      end
    end else if (busy && !phase) begin
      x_shifted <= x >>> step;
      y_shifted <= y >>> step;
      rotation <= arctangent(step);
    end else if (busy) begin
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + rotation;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - rotation;
      end
    end
  end

  assign angle = z;
  assign magnitude = x;

endmodule
