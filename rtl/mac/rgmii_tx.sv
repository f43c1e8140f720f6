// RGMII transmit output cells, one byte per eth_tx cycle.
module rgmii_tx (
  input  logic       clk,
  input  logic       clk_90,
  input  logic [7:0] data,
  input  logic       enable,
  input  logic       error,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // DATA AND CONTROL
  // Low nibble and TX_EN on the rising edge, high nibble and TX_EN xor TX_ER on the falling.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_txd
    ODDRX1F txd_cell (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (data[bit_index]),
      .D1   (data[bit_index + 4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  ODDRX1F tx_ctl_cell (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (enable),
    .D1   (enable ^ error),
    .Q    (rgmii_tx_ctl)
  );

  // CLOCK
  // TXC comes from the 90 degree clock, which centres it in the data eye at the PHY.
  ODDRX1F txc_cell (
    .SCLK (clk_90),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

endmodule
