# ----------------------------------------------------------------------------
# hold_late_clock.lpf  Pins and clock of the hold check design
# ----------------------------------------------------------------------------

FREQUENCY PORT "clk" 25.0 MHZ;

LOCATE COMP "clk"      SITE "B3";   # bank 0, ULC_GPLL1T_IN
LOCATE COMP "data_in"  SITE "A2";   # bank 0
LOCATE COMP "data_out" SITE "A3";   # bank 0

IOBUF PORT "clk"      IO_TYPE=LVCMOS33;
IOBUF PORT "data_in"  IO_TYPE=LVCMOS33;
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
