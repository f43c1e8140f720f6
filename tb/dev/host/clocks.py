for net, mhz in (("clk_ctrl", 67), ("clk_dsp", 107), ("clk_capture", 160),
                 ("clk_eth_tx", 167), ("clk_eth_rx", 167)):
    ctx.addClock(net, mhz)
