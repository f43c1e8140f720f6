// Toggle handshake that carries a held bus from clk_source to clk_destination.
module cdc_handshake #(
  parameter int WIDTH = 32,
  parameter int SYNC_STAGES = 2          // request synchronizer depth in the destination
) (
  input  logic             clk_source,
  input  logic             rst_source,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,      // source_data is taken in a cycle with valid and ready

  input  logic             clk_destination,
  input  logic             rst_destination,
  input  logic             source_reset,      // destination-domain level, high while the source is held in reset
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data,  // held by the source until destination_accept
  input  logic             destination_accept
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic [WIDTH-1:0] held;

  // SOURCE

  cdc_sync sync_acknowledge (
    .clk(clk_source), .rst(rst_source), .d(acknowledge), .q(acknowledge_sync)
  );

  assign source_ready = (acknowledge_sync == request);

  always_ff @(posedge clk_source or posedge rst_source) begin
    if (rst_source) request <= 1'b0;
    else if (source_valid && source_ready) request <= ~request;
  end

  // The held bus has no reset, so a source reset never changes it under a
  // destination that is sampling it.
  always_ff @(posedge clk_source) begin
    if (source_valid && source_ready) held <= source_data;
  end

  // DESTINATION
  cdc_sync #(.STAGES(SYNC_STAGES)) sync_request (
    .clk(clk_destination), .rst(rst_destination), .d(request), .q(request_sync)
  );

  assign destination_valid = (request_sync != acknowledge) && !source_reset;
  assign destination_data = held;

  always_ff @(posedge clk_destination or posedge rst_destination) begin
    if (rst_destination) acknowledge <= 1'b0;
    else if (source_reset) acknowledge <= request_sync;
    else if (destination_valid && destination_accept) acknowledge <= request_sync;
  end

endmodule
