// Checks every control output for X or Z on its own domain's clock edges, beside the netlist smoke harness.
`timescale 1ns / 1ps
module fourstate_monitor;

  // DESIGN NETS
  wire       reset_n      = netlist_smoke_tb.reset_n;
  wire       clk_ctrl     = netlist_smoke_tb.dut.clk_ctrl;
  wire       clk_eth_tx   = netlist_smoke_tb.dut.clk_eth_tx;
  wire       rst_ctrl     = netlist_smoke_tb.dut.rst_ctrl;
  wire       rst_eth_tx   = netlist_smoke_tb.dut.rst_eth_tx;
  wire       rst_eth_rx   = netlist_smoke_tb.dut.rst_eth_rx;
  wire       rst_capture  = netlist_smoke_tb.dut.rst_capture;
  wire       rst_dsp      = netlist_smoke_tb.dut.rst_dsp;
  wire       mdio_drive   = netlist_smoke_tb.dut.mdio_drive;
  wire       mdio         = netlist_smoke_tb.mdio;
  wire       irq_n        = netlist_smoke_tb.irq_n;
  wire [3:0] led          = netlist_smoke_tb.led;
  wire       mdc          = netlist_smoke_tb.mdc;
  wire       phy_reset_n  = netlist_smoke_tb.phy_reset_n;
  wire       spi_cs_n     = netlist_smoke_tb.spi_cs_n;
  wire       spi_miso     = netlist_smoke_tb.spi_miso;
  wire       rgmii_txc    = netlist_smoke_tb.rgmii_txc;
  wire       rgmii_tx_ctl = netlist_smoke_tb.rgmii_tx_ctl;
  wire [3:0] rgmii_txd    = netlist_smoke_tb.rgmii_txd;

  // RUN OPTIONS
  integer force_x;
  integer progress_us;

  initial begin
    if (!$value$plusargs("force_x=%d", force_x)) force_x = 0;
    if (!$value$plusargs("progress_us=%d", progress_us)) progress_us = 5;
  end

  // RESET RELEASES
  reg ctrl_released = 1'b0;
  reg eth_tx_released = 1'b0;
  reg eth_rx_released = 1'b0;
  reg capture_released = 1'b0;
  reg dsp_released = 1'b0;

  always @(negedge rst_ctrl) if (reset_n === 1'b1 && !ctrl_released) begin
    ctrl_released = 1'b1;
    $display("RELEASE ctrl at %0.3f us", $realtime / 1000.0);
  end

  always @(negedge rst_eth_tx) if (reset_n === 1'b1 && !eth_tx_released) begin
    eth_tx_released = 1'b1;
    $display("RELEASE eth_tx at %0.3f us", $realtime / 1000.0);
  end

  always @(negedge rst_eth_rx) if (reset_n === 1'b1 && !eth_rx_released) begin
    eth_rx_released = 1'b1;
    $display("RELEASE eth_rx at %0.3f us", $realtime / 1000.0);
  end

  always @(negedge rst_capture) if (reset_n === 1'b1 && !capture_released) begin
    capture_released = 1'b1;
    $display("RELEASE capture at %0.3f us", $realtime / 1000.0);
  end

  always @(negedge rst_dsp) if (reset_n === 1'b1 && !dsp_released) begin
    dsp_released = 1'b1;
    $display("RELEASE dsp at %0.3f us", $realtime / 1000.0);
  end

  // UNKNOWN REPORTS
  // The first sample of every signal is printed, later ones only up to a total of 20.
  integer unknown_samples = 0;
  integer ctrl_edges = 0;
  integer eth_tx_edges = 0;
  integer frame_edges = 0;                 // eth_tx edges with TX_CTL high
  reg [15:0] reported = 16'h0;

  task report_unknown(input integer signal, input [8*16-1:0] name, input [3:0] value);
    begin
      if (!reported[signal] || unknown_samples < 20)
        $display("FAIL %0s is %b at %0.3f us", name, value, $realtime / 1000.0);
      reported[signal] = 1'b1;
      unknown_samples = unknown_samples + 1;
    end
  endtask

  // CTRL OUTPUTS
  // The MDIO pin only counts while the master drives it, the enable always.
  always @(posedge clk_ctrl or negedge clk_ctrl)
    if (ctrl_released) begin
      ctrl_edges = ctrl_edges + 1;
      if (^rst_ctrl === 1'bx) report_unknown(0, "rst_ctrl", {3'b0, rst_ctrl});
      if (^irq_n === 1'bx) report_unknown(1, "irq_n", {3'b0, irq_n});
      if (^led === 1'bx) report_unknown(2, "led", led);
      if (^mdc === 1'bx) report_unknown(3, "mdc", {3'b0, mdc});
      if (^mdio_drive === 1'bx) report_unknown(4, "mdio_drive", {3'b0, mdio_drive});
      if (mdio_drive === 1'b1 && ^mdio === 1'bx) report_unknown(5, "mdio", {3'b0, mdio});
      if (^phy_reset_n === 1'bx) report_unknown(6, "phy_reset_n", {3'b0, phy_reset_n});
      if (spi_cs_n !== 1'b1 && ^spi_miso === 1'bx) report_unknown(7, "spi_miso", {3'b0, spi_miso});
    end

  // ETH_TX OUTPUTS
  // Both edges, because the RGMII outputs are double data rate.
  always @(posedge clk_eth_tx or negedge clk_eth_tx)
    if (eth_tx_released) begin
      eth_tx_edges = eth_tx_edges + 1;
      if (rgmii_tx_ctl === 1'b1) frame_edges = frame_edges + 1;
      if (^rst_eth_tx === 1'bx) report_unknown(8, "rst_eth_tx", {3'b0, rst_eth_tx});
      if (^rgmii_txc === 1'bx) report_unknown(9, "rgmii_txc", {3'b0, rgmii_txc});
      if (^rgmii_tx_ctl === 1'bx) report_unknown(10, "rgmii_tx_ctl", {3'b0, rgmii_tx_ctl});
      if (^rgmii_txd === 1'bx) report_unknown(11, "rgmii_txd", rgmii_txd);
    end

  // PROGRESS
  // Printed as the run goes, so a run stopped by its time limit still shows how far it got.
  initial begin
    #1.0;
    forever begin
      #(progress_us * 1000.0);
      $display("PROGRESS %0d us, %0d ctrl and %0d eth_tx edges checked, %0d unknown", $time / 1000,
               ctrl_edges, eth_tx_edges, unknown_samples);
      $fflush;
    end
  end

  // SELF-TESTS
  // The harness forces IRQ_N from 15 to 16 us. TX_CTL is forced later, so each domain's check must fire.
  // MOSI is unknown for eight bits of the SCRATCH write data, so the read-back must carry X out on MISO
  // through the cells of the SPI slave and the register file.
  initial
    if (force_x != 0) begin
      #(16000.0);
      force netlist_smoke_tb.spi_mosi = 1'bx;
      #(1000.0);
      release netlist_smoke_tb.spi_mosi;
      #(3000.0);
      force netlist_smoke_tb.rgmii_tx_ctl = 1'bx;
      #(1000.0);
      release netlist_smoke_tb.rgmii_tx_ctl;
    end

  final begin
    $display("FOURSTATE %0d ctrl and %0d eth_tx edges checked, %0d unknown samples, stopped at %0.3f us",
             ctrl_edges, eth_tx_edges, unknown_samples, $realtime / 1000.0);
    $display("FOURSTATE %0d eth_tx edges checked with TX_CTL high", frame_edges);
  end

endmodule
