# ----------------------------------------------------------------------------
# ooc_rgmii_clocks.py  Clock targets of the RGMII MAC run
# ----------------------------------------------------------------------------

ctx.addClock("core_clk", 66.7)
ctx.addClock("eth_tx_clk", 166.7)
ctx.addClock("eth_rx_clk", 166.7)
