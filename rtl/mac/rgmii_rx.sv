// RGMII receive input cells, one byte per RXC cycle.
module rgmii_rx #(
  parameter logic [6:0] START_DELAY = 7'd0   // DELAYF taps at configuration and after every reset
) (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] delay_setting,       // DELAYF taps on every line
  input  logic       half_bit,            // byte from a falling then a rising nibble
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic [7:0] data,
  output logic       valid,
  output logic       error
);

  // DELAY CONTROL
  // The lines step together from DEL_VALUE, which is the register's reset value, so a request in the first cycle
  // after a reset is taken at that setting.
  logic [6:0] setting [1];
  logic       move;
  logic       direction;
  logic       load_n;
  logic       unused_settled;

  assign setting[0] = delay_setting;

  delay_stepper #(.LINES(1), .START_DELAY(START_DELAY)) stepper (
    .clk,
    .rst,
    .setting,
    .move,
    .direction,
    .load_n,
    .settled   (unused_settled)
  );

  // INPUT CELLS
  logic [4:0] pad;
  logic [4:0] delayed;
  logic [4:0] rise_sample;
  logic [4:0] fall_sample;

  assign pad = {rgmii_rx_ctl, rgmii_rxd};

  for (genvar line = 0; line < 5; line++) begin : g_line
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (int'(START_DELAY))
    ) delay_cell (
      .A         (pad[line]),
      .LOADN     (load_n),
      .MOVE      (move),
      .DIRECTION (direction),
      .Z         (delayed[line]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG     ()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX1F input_cell (
      .D    (delayed[line]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (rise_sample[line]),
      .Q1   (fall_sample[line])
    );
  end

  // BYTE ASSEMBLY
  // Low nibble and RX_DV on the rising edge, high nibble and RX_DV xor RX_ER on the falling. With the
  // sampling point half a bit late, a byte starts with the falling-edge sample of the previous cycle.
  logic [4:0] fall_previous;

  always_ff @(posedge clk) begin
    fall_previous <= fall_sample;
    if (half_bit) begin
      data  <= {rise_sample[3:0], fall_previous[3:0]};
      valid <= fall_previous[4];
      error <= fall_previous[4] ^ rise_sample[4];
    end else begin
      data  <= {fall_sample[3:0], rise_sample[3:0]};
      valid <= rise_sample[4];
      error <= rise_sample[4] ^ fall_sample[4];
    end
  end

endmodule
