// Toggle pulse synchronizer for single events spaced at least three destination cycles apart.
module cdc_pulse #(
  parameter int SYNC_STAGES = 2
) (
  input  logic clk_source,
  input  logic rst_source,
  input  logic pulse_in,

  input  logic clk_destination,
  input  logic rst_destination,
  input  logic source_reset,      // destination-domain level, high while the source is held in reset
  output logic pulse_out
);

  // SOURCE
  logic toggle;

  always_ff @(posedge clk_source or posedge rst_source) begin
    if (rst_source) toggle <= 1'b0;
    else if (pulse_in) toggle <= ~toggle;
  end

  // DESTINATION
  logic toggle_sync;
  logic toggle_seen;

  cdc_sync #(.STAGES(SYNC_STAGES)) sync_toggle (
    .clk(clk_destination), .rst(rst_destination), .d(toggle), .q(toggle_sync)
  );

  // The source reset clears its toggle, which would read as an event. Track it without
  // a pulse while the destination knows the source is in reset.
  always_ff @(posedge clk_destination or posedge rst_destination) begin
    if (rst_destination) begin
      toggle_seen <= 1'b0;
      pulse_out <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      pulse_out <= (toggle_sync != toggle_seen) && !source_reset;
    end
  end

endmodule
