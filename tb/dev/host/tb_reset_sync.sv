// Domain reset synchronizer as the top level builds it, asserted asynchronously.
module tb_reset_sync (
  input  logic clk,
  input  logic request,
  output logic rst
);

  logic meta;

  always_ff @(posedge clk or posedge request) begin
    if (request) {rst, meta} <= 2'b11;
    else {rst, meta} <= {meta, 1'b0};
  end

endmodule
