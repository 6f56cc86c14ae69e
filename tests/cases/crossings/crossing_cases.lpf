# ----------------------------------------------------------------------------
# crossing_cases.lpf  Pins and clocks of the crossing check design
# ----------------------------------------------------------------------------

FREQUENCY PORT "cfg_clk"   50.0 MHZ;
FREQUENCY PORT "sdram_clk" 100.0 MHZ;

LOCATE COMP "cfg_clk"   SITE "B3";   # bank 0, ULC_GPLL1T_IN
LOCATE COMP "sdram_clk" SITE "A18";  # bank 1, PCLK input
LOCATE COMP "data_in"   SITE "A2";   # bank 0
LOCATE COMP "data_out"  SITE "A3";   # bank 0

IOBUF PORT "cfg_clk"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in"   IO_TYPE=LVCMOS33;
IOBUF PORT "data_out"  IO_TYPE=LVCMOS33;
