// Orders the four deframers' descriptors by frame completion, ties in link order.
module descriptor_arbiter
  import fsic_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic              [LINKS-1:0]     completed,
  input  logic              [LINKS-1:0]     in_valid,
  output logic              [LINKS-1:0]     in_ready,
  input  frame_descriptor_t [LINKS-1:0]     in_descriptor,
  output logic                              out_valid,
  input  logic                              out_ready,
  output frame_descriptor_t                 out_descriptor
);

  // Every link holds at most two completed frames, one per buffer half.
  localparam int DEPTH = 2 * LINKS;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // SYNCHRONOUS RESET
  // The queue feeds the descriptor handshake, which must only change on clock edges.
  /* verilator lint_off PROCASSINIT */
  logic reset_meta = 1'b1;
  logic reset_sync = 1'b1;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    {reset_sync, reset_meta} <= {reset_meta, rst};
  /* verilator lint_on SYNCASYNCNET */

  // ORDER QUEUE
  logic [DEPTH-1:0][1:0]  order;
  logic [COUNT_WIDTH-1:0] count;
  logic [1:0]             head;
  logic                   pop;

  assign head           = order[0];
  assign out_valid      = count != '0 && in_valid[head];
  assign out_descriptor = in_descriptor[head];
  assign pop            = out_valid && out_ready;

  always_comb
    for (int link = 0; link < LINKS; link++)
      in_ready[link] = count != '0 && head == 2'(link) && out_ready;

  logic [DEPTH-1:0][1:0]  order_next;
  logic [COUNT_WIDTH-1:0] count_next;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++)
      order_next[entry] = (pop && entry < DEPTH - 1) ? order[entry + 1] : order[entry];
    count_next = count - COUNT_WIDTH'(pop);
    for (int link = 0; link < LINKS; link++)
      if (completed[link]) begin
        order_next[count_next[$clog2(DEPTH)-1:0]] = 2'(link);
        count_next = count_next + COUNT_WIDTH'(1);
      end
  end

  always_ff @(posedge clk) begin
    order <= order_next;
    if (reset_sync)
      count <= '0;
    else
      count <= count_next;
  end

endmodule
