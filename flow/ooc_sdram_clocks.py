# ----------------------------------------------------------------------------
# ooc_sdram_clocks.py  Clock targets of the SDRAM channel run
# ----------------------------------------------------------------------------

ctx.addClock("core_clk", 67)
ctx.addClock("sdram_clk", 133)
