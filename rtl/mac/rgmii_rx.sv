// RGMII receive input cells, one byte per RXC cycle.
module rgmii_rx (
  input  logic       clk,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] data,
  output logic       valid,
  output logic       error
);

  logic [3:0] rise_nibble;
  logic [3:0] fall_nibble;
  logic       rise_control;
  logic       fall_control;

  // DATA AND CONTROL
  // Low nibble and RX_DV on the rising edge, high nibble and RX_DV xor RX_ER on the falling.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_rxd
    IDDRX1F rxd_cell (
      .D    (rgmii_rxd[bit_index]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (rise_nibble[bit_index]),
      .Q1   (fall_nibble[bit_index])
    );
  end

  IDDRX1F rx_ctl_cell (
    .D    (rgmii_rx_ctl),
    .SCLK (clk),
    .RST  (1'b0),
    .Q0   (rise_control),
    .Q1   (fall_control)
  );

  always_ff @(posedge clk) begin
    data  <= {fall_nibble, rise_nibble};
    valid <= rise_control;
    error <= rise_control ^ fall_control;
  end

endmodule
