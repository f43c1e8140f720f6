// Counts the cycles from each track step launch to the write of its stage 1 record.
module track_step_probe (
  input  logic clk,
  input  logic rst,
  input  logic track_launch,
  input  logic stage1_write
);

  logic        counting;
  logic [15:0] elapsed;
  logic [15:0] longest;        // longest launch-to-write time seen, cycles
  logic [31:0] steps;          // steps that wrote their record
  logic [31:0] unwritten;      // launches that came before the previous step wrote its record
  logic [15:0] last;           // launch-to-write time of the latest step

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counting  <= 1'b0;
      elapsed   <= '0;
      longest   <= '0;
      steps     <= '0;
      unwritten <= '0;
      last      <= '0;
    end else begin
      if (counting) elapsed <= elapsed + 16'd1;
      if (track_launch) begin
        if (counting) unwritten <= unwritten + 32'd1;
        counting <= 1'b1;
        elapsed  <= 16'd0;
      end else if (counting && stage1_write) begin
        counting <= 1'b0;
        steps    <= steps + 32'd1;
        last     <= elapsed + 16'd1;
        if (elapsed + 16'd1 > longest) longest <= elapsed + 16'd1;
      end
    end

endmodule

// Connected in the scope of every estimator, so the program's own names are used.
bind estimator track_step_probe step_probe (
  .clk(clk), .rst(rst),
  .track_launch(launch && launch_address == TRACK_ENTRY),
  .stage1_write(load == L_EMIT_NEXT)
);
