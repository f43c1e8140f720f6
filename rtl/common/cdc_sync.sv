// Synchronizer of two or more flops for levels that cross into clk.
module cdc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,       // asynchronous to clk
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] meta;
  (* async_reg = "true" *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) meta <= RESET_VALUE;
    else meta <= d;
  end

  if (STAGES <= 2) begin : g_direct
    always_ff @(posedge clk or posedge rst) begin
      if (rst) stable <= RESET_VALUE;
      else stable <= meta;
    end
  end else begin : g_delayed
    logic [STAGES-3:0][WIDTH-1:0] middle;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        middle <= {(STAGES-2){RESET_VALUE}};
        stable <= RESET_VALUE;
      end else begin
        middle[0] <= meta;
        for (int stage = 1; stage < STAGES - 2; stage++) middle[stage] <= middle[stage - 1];
        stable <= middle[STAGES-3];
      end
    end
  end

  assign q = stable;

endmodule
