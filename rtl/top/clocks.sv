// PLLs, domain resets and the dco_monitor divider.
module clocks (
  input  logic adc_dco,                // from the LVDS input buffer
  input  logic clk_osc,                // 50 MHz board oscillator
  input  logic rgmii_rxc,
  input  logic reset_n,                // board reset pin, asynchronous

  // resets requested by the ctrl sequencer
  input  logic capture_reset_request,
  input  logic dsp_reset_request,
  input  logic eth_tx_reset_request,
  input  logic eth_rx_reset_request,
  input  logic pll_adc_reset,
  input  logic [6:0] clock_delay,      // DELAYF steps of DCO, capture domain
  input  logic clock_delay_loaded,     // clock_delay is a reloaded copy

  output logic clk_capture,
  output logic clk_dsp,
  output logic clk_eth_tx,
  output logic clk_eth_tx90,
  output logic clk_eth_rx,
  output logic clk_ctrl,

  output logic rst_capture,
  output logic rst_dsp,
  output logic rst_eth_tx,
  output logic rst_eth_rx,
  output logic rst_ctrl,

  output logic pll_adc_locked,
  output logic pll_sys_locked,
  output logic dco_monitor             // DCO divided by 16
);

  assign clk_ctrl = clk_osc;
  assign clk_eth_rx = rgmii_rxc;

  /* verilator lint_off PINCONNECTEMPTY */

  // CAPTURE CLOCK DELAY
  // nextpnr packs a DELAYF only when the pad has no other load, so PLL_ADC and the monitor divider run from the
  // delayed DCO as well. The stepper therefore has no reset and its target holds while the capture shadow reloads.
  // A reset would return the cell to DEL_VALUE at once, a phase jump of up to 3.175 ns on the PLL_ADC reference.
  logic [6:0] clock_target;
  logic [6:0] clock_setting [1];
  logic dco_delayed;
  logic dco_move;
  logic dco_direction;
  logic dco_load_n;
  logic unused_dco_settled;

  initial clock_target = '0;

  always_ff @(posedge clk_capture)
    if (clock_delay_loaded) clock_target <= clock_delay;

  assign clock_setting[0] = clock_target;

  delay_stepper #(.LINES(1)) u_dco_stepper (
    .clk       (clk_capture),
    .rst       (1'b0),
    .setting   (clock_setting),
    .move      (dco_move),
    .direction (dco_direction),
    .load_n    (dco_load_n),
    .settled   (unused_dco_settled)
  );

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) u_dco_delay (
    .A         (adc_dco),
    .LOADN     (dco_load_n),
    .MOVE      (dco_move),
    .DIRECTION (dco_direction),
    .Z         (dco_delayed),
    .CFLAG     ()
  );

  DCCA u_capture_buffer (
    .CLKI (dco_delayed),
    .CE   (1'b1),
    .CLKO (clk_capture)
  );

  // PLL_ADC
  // 120 MHz in, VCO 560 MHz, 80 MHz out.
  (* FREQUENCY_PIN_CLKI = "120" *)
  (* FREQUENCY_PIN_CLKOP = "80" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("ENABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (3),
    .CLKFB_DIV        (2),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (7),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP")
  ) u_pll_adc (
    .CLKI         (clk_capture),
    .CLKFB        (clk_dsp),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_adc_reset),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_dsp),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_adc_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_SYS
  // 50 MHz in, VCO 625 MHz, 125 MHz on CLKOP and 125 MHz at 90 degrees on CLKOS for TXC.
  (* FREQUENCY_PIN_CLKI = "50" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (2),
    .CLKFB_DIV        (5),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (5),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (2),
    .FEEDBK_PATH      ("CLKOP")
  ) u_pll_sys (
    .CLKI         (clk_osc),
    .CLKFB        (clk_eth_tx),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_eth_tx),
    .CLKOS        (clk_eth_tx90),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_sys_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // POWER-ON RESET
  // The count starts from its configuration value, so ctrl leaves reset 16 oscillator cycles after configuration.
  logic [4:0] power_on_count;
  logic power_on;

  initial power_on_count = '0;

  always_ff @(posedge clk_ctrl)
    if (!power_on_count[4]) power_on_count <= power_on_count + 5'd1;

  assign power_on = !power_on_count[4];

  // DOMAIN RESETS
  // ctrl must know of every term of a domain reset, or it counts the crossings that the reset
  // clears. The PLL_ADC lock term of rst_dsp is also caught in the ctrl sequencer for that reason.
  reset_synchronizer u_reset_ctrl (
    .clk       (clk_ctrl),
    .reset_in  (power_on || !reset_n),
    .reset_out (rst_ctrl)
  );

  reset_synchronizer u_reset_capture (
    .clk       (clk_capture),
    .reset_in  (capture_reset_request || rst_ctrl),
    .reset_out (rst_capture)
  );

  reset_synchronizer u_reset_dsp (
    .clk       (clk_dsp),
    .reset_in  (dsp_reset_request || rst_ctrl || !pll_adc_locked),
    .reset_out (rst_dsp)
  );

  reset_synchronizer u_reset_eth_tx (
    .clk       (clk_eth_tx),
    .reset_in  (eth_tx_reset_request || rst_ctrl || !pll_sys_locked),
    .reset_out (rst_eth_tx)
  );

  reset_synchronizer u_reset_eth_rx (
    .clk       (clk_eth_rx),
    .reset_in  (eth_rx_reset_request || rst_ctrl),
    .reset_out (rst_eth_rx)
  );

  // DCO MONITOR DIVIDER
  // Only the configuration value initialises the divider, so no reset can stop it and the ctrl monitor always sees the DCO return.
  logic [3:0] dco_divider;

  initial dco_divider = '0;

  always_ff @(posedge clk_capture) dco_divider <= dco_divider + 4'd1;

  assign dco_monitor = dco_divider[3];

endmodule
