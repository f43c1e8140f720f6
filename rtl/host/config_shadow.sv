// Copy of a ctrl configuration word held in another clock domain and reloaded after its reset.
module config_shadow #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_ctrl,
  input  logic             rst_ctrl,
  input  logic [WIDTH-1:0] value,              // live ctrl registers

  input  logic             clk_destination,
  input  logic             rst_destination,
  output logic [WIDTH-1:0] shadow,
  output logic             loaded              // a copy arrived since the last reset
);

  logic arrived;
  logic unused_ready;
  logic [WIDTH-1:0] carried;

  // The handshake runs without pause, so a write reaches the shadow within two round
  // trips and every destination reset is followed by a reload without a trigger.
  cdc_handshake #(.WIDTH(WIDTH)) crossing (
    .clk_source(clk_ctrl), .rst_source(rst_ctrl),
    .source_valid(1'b1), .source_data(value), .source_ready(unused_ready),
    .clk_destination, .rst_destination, .source_reset(1'b0),
    .destination_valid(arrived), .destination_data(carried), .destination_accept(1'b1)
  );

  // The first copy after a destination reset was launched before the reset ended, with the
  // value of that time, so it is dropped and the next one, launched after its acknowledge, is kept.
  logic primed;

  always_ff @(posedge clk_destination or posedge rst_destination) begin
    if (rst_destination) begin
      shadow <= RESET_VALUE;
      loaded <= 1'b0;
      primed <= 1'b0;
    end else if (arrived) begin
      primed <= 1'b1;
      if (primed) begin
        shadow <= carried;
        loaded <= 1'b1;
      end
    end
  end

endmodule
