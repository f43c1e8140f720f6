// Event counter crossing that sends the number of source events since the last handshake.
module cdc_event #(
  parameter int COUNT_WIDTH = 8,
  parameter int SYNC_STAGES = 2
) (
  input  logic                   clk_source,
  input  logic                   rst_source,
  input  logic                   event_in,

  input  logic                   clk_destination,
  input  logic                   rst_destination,
  input  logic                   source_reset,   // destination-domain level, high while the source is held in reset
  output logic                   increment_valid,
  output logic [COUNT_WIDTH-1:0] increment,
  input  logic                   increment_accept
);

  // SOURCE ACCUMULATOR
  logic [COUNT_WIDTH-1:0] pending;
  logic launch_ready;
  logic launch;

  assign launch = (pending != '0) && launch_ready;

  // Saturate rather than wrap, so a burst beyond the field is undercounted, never lost whole.
  always_ff @(posedge clk_source or posedge rst_source) begin
    if (rst_source) pending <= '0;
    else if (launch) pending <= COUNT_WIDTH'(event_in);
    else if (event_in && pending != '1) pending <= pending + 1'b1;
  end

  // CROSSING
  cdc_handshake #(.WIDTH(COUNT_WIDTH), .SYNC_STAGES(SYNC_STAGES)) crossing (
    .clk_source, .rst_source,
    .source_valid(pending != '0), .source_data(pending), .source_ready(launch_ready),
    .clk_destination, .rst_destination, .source_reset,
    .destination_valid(increment_valid), .destination_data(increment),
    .destination_accept(increment_accept)
  );

endmodule
