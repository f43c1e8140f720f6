ctx.addClock("adc_dco", 160)
ctx.addClock("clk_dsp_out", 107)
ctx.addClock("clk_osc", 67)
