# ----------------------------------------------------------------------------
# pins_missing.lpf  Pin plan with one port left out
# ----------------------------------------------------------------------------
# Test input for check_pins.py: a copy of constraints/barbet_fpga.lpf with
# the LOCATE and IOBUF lines of usb_be[2] removed.

# ============================================================================
# Clock inputs
# ============================================================================

FREQUENCY PORT "clk25"       25.0 MHZ;
FREQUENCY PORT "usb_clk"    100.0 MHZ;
FREQUENCY PORT "rgmii0_rxc" 125.0 MHZ;
FREQUENCY PORT "rgmii1_rxc" 125.0 MHZ;

# ============================================================================
# Board clock, reset and LEDs
# ============================================================================

LOCATE COMP "clk25"     SITE "B3";   # bank 0, ULC_GPLL1T_IN
LOCATE COMP "btn_rst_n" SITE "A2";   # bank 0
LOCATE COMP "leds[0]"   SITE "A3";   # bank 0
LOCATE COMP "leds[1]"   SITE "A4";   # bank 0
LOCATE COMP "leds[2]"   SITE "A5";   # bank 0
LOCATE COMP "leds[3]"   SITE "D7";   # bank 0
LOCATE COMP "leds[4]"   SITE "C7";   # bank 0
LOCATE COMP "leds[5]"   SITE "B7";   # bank 0
LOCATE COMP "leds[6]"   SITE "A7";   # bank 0
LOCATE COMP "leds[7]"   SITE "F8";   # bank 0

IOBUF PORT "clk25"     IO_TYPE=LVCMOS33;
IOBUF PORT "btn_rst_n" IO_TYPE=LVCMOS33;
IOBUF PORT "leds[0]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[1]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[2]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[3]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[4]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[5]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[6]"   IO_TYPE=LVCMOS33;
IOBUF PORT "leds[7]"   IO_TYPE=LVCMOS33;

# ============================================================================
# USB FIFO bridge, usb_clk domain
# ============================================================================

LOCATE COMP "usb_clk"      SITE "A18";  # bank 1, PCLKT1_0
LOCATE COMP "usb_data[0]"  SITE "F19";  # bank 1
LOCATE COMP "usb_data[1]"  SITE "A20";  # bank 1
LOCATE COMP "usb_data[2]"  SITE "C20";  # bank 1
LOCATE COMP "usb_data[3]"  SITE "D16";  # bank 0
LOCATE COMP "usb_data[4]"  SITE "C16";  # bank 0
LOCATE COMP "usb_data[5]"  SITE "D20";  # bank 1
LOCATE COMP "usb_data[6]"  SITE "F20";  # bank 1
LOCATE COMP "usb_data[7]"  SITE "F16";  # bank 0
LOCATE COMP "usb_data[8]"  SITE "E16";  # bank 0
LOCATE COMP "usb_data[9]"  SITE "A22";  # bank 1
LOCATE COMP "usb_data[10]" SITE "B22";  # bank 1
LOCATE COMP "usb_data[11]" SITE "C15";  # bank 0
LOCATE COMP "usb_data[12]" SITE "A15";  # bank 0
LOCATE COMP "usb_data[13]" SITE "C22";  # bank 1
LOCATE COMP "usb_data[14]" SITE "D22";  # bank 1
LOCATE COMP "usb_data[15]" SITE "F15";  # bank 0
LOCATE COMP "usb_data[16]" SITE "D15";  # bank 0
LOCATE COMP "usb_data[17]" SITE "E22";  # bank 1
LOCATE COMP "usb_data[18]" SITE "F22";  # bank 1
LOCATE COMP "usb_data[19]" SITE "B14";  # bank 0
LOCATE COMP "usb_data[20]" SITE "A14";  # bank 0
LOCATE COMP "usb_data[21]" SITE "A23";  # bank 1
LOCATE COMP "usb_data[22]" SITE "B23";  # bank 1
LOCATE COMP "usb_data[23]" SITE "D14";  # bank 0
LOCATE COMP "usb_data[24]" SITE "C14";  # bank 0
LOCATE COMP "usb_data[25]" SITE "C23";  # bank 1
LOCATE COMP "usb_data[26]" SITE "D23";  # bank 1
LOCATE COMP "usb_data[27]" SITE "F14";  # bank 0
LOCATE COMP "usb_data[28]" SITE "E14";  # bank 0
LOCATE COMP "usb_data[29]" SITE "E23";  # bank 1
LOCATE COMP "usb_data[30]" SITE "F23";  # bank 1
LOCATE COMP "usb_data[31]" SITE "C13";  # bank 0
LOCATE COMP "usb_be[0]"    SITE "A13";  # bank 0
LOCATE COMP "usb_be[1]"    SITE "A24";  # bank 1
LOCATE COMP "usb_be[3]"    SITE "F13";  # bank 0
LOCATE COMP "usb_rxf_n"    SITE "A19";  # bank 1
LOCATE COMP "usb_txe_n"    SITE "B19";  # bank 1
LOCATE COMP "usb_rd_n"     SITE "C19";  # bank 1
LOCATE COMP "usb_wr_n"     SITE "D19";  # bank 1
LOCATE COMP "usb_oe_n"     SITE "E19";  # bank 1

IOBUF PORT "usb_clk"      IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[3]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[4]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[5]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[6]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[7]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[8]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[9]"  IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[16]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[17]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[18]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[19]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[20]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[21]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[22]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[23]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[24]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[25]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[26]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[27]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[28]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[29]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[30]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[31]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_be[0]"    IO_TYPE=LVCMOS33;
IOBUF PORT "usb_be[1]"    IO_TYPE=LVCMOS33;
IOBUF PORT "usb_be[3]"    IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rxf_n"    IO_TYPE=LVCMOS33;
IOBUF PORT "usb_txe_n"    IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rd_n"     IO_TYPE=LVCMOS33;
IOBUF PORT "usb_wr_n"     IO_TYPE=LVCMOS33;
IOBUF PORT "usb_oe_n"     IO_TYPE=LVCMOS33;

# ============================================================================
# SDRAM channel 0, sdram_out_clk and sdram_clk
# ============================================================================

LOCATE COMP "sdram0_clk"    SITE "C29";  # bank 2
LOCATE COMP "sdram0_cke"    SITE "C30";  # bank 2
LOCATE COMP "sdram0_cs_n"   SITE "D29";  # bank 2
LOCATE COMP "sdram0_ras_n"  SITE "E29";  # bank 2
LOCATE COMP "sdram0_cas_n"  SITE "F29";  # bank 2
LOCATE COMP "sdram0_we_n"   SITE "F28";  # bank 2
LOCATE COMP "sdram0_ba[0]"  SITE "B32";  # bank 2
LOCATE COMP "sdram0_ba[1]"  SITE "C31";  # bank 2
LOCATE COMP "sdram0_a[0]"   SITE "D30";  # bank 2
LOCATE COMP "sdram0_a[1]"   SITE "D31";  # bank 2
LOCATE COMP "sdram0_a[2]"   SITE "F30";  # bank 2
LOCATE COMP "sdram0_a[3]"   SITE "E30";  # bank 2
LOCATE COMP "sdram0_a[4]"   SITE "C32";  # bank 2
LOCATE COMP "sdram0_a[5]"   SITE "D32";  # bank 2
LOCATE COMP "sdram0_a[6]"   SITE "F31";  # bank 2
LOCATE COMP "sdram0_a[7]"   SITE "E32";  # bank 2
LOCATE COMP "sdram0_a[8]"   SITE "F32";  # bank 2
LOCATE COMP "sdram0_a[9]"   SITE "H32";  # bank 2
LOCATE COMP "sdram0_a[10]"  SITE "H31";  # bank 2
LOCATE COMP "sdram0_a[11]"  SITE "H30";  # bank 2
LOCATE COMP "sdram0_a[12]"  SITE "J30";  # bank 2
LOCATE COMP "sdram0_dq[0]"  SITE "K30";  # bank 2
LOCATE COMP "sdram0_dq[1]"  SITE "K31";  # bank 2
LOCATE COMP "sdram0_dq[2]"  SITE "J32";  # bank 2
LOCATE COMP "sdram0_dq[3]"  SITE "K32";  # bank 2
LOCATE COMP "sdram0_dq[4]"  SITE "L32";  # bank 2
LOCATE COMP "sdram0_dq[5]"  SITE "L31";  # bank 2
LOCATE COMP "sdram0_dq[6]"  SITE "L30";  # bank 2
LOCATE COMP "sdram0_dq[7]"  SITE "J29";  # bank 2
LOCATE COMP "sdram0_dq[8]"  SITE "H27";  # bank 2
LOCATE COMP "sdram0_dq[9]"  SITE "H28";  # bank 2
LOCATE COMP "sdram0_dq[10]" SITE "J27";  # bank 2
LOCATE COMP "sdram0_dq[11]" SITE "K27";  # bank 2
LOCATE COMP "sdram0_dq[12]" SITE "K26";  # bank 2
LOCATE COMP "sdram0_dq[13]" SITE "K28";  # bank 2
LOCATE COMP "sdram0_dq[14]" SITE "L29";  # bank 2
LOCATE COMP "sdram0_dq[15]" SITE "N29";  # bank 2
LOCATE COMP "sdram0_dq[16]" SITE "T27";  # bank 3
LOCATE COMP "sdram0_dq[17]" SITE "U26";  # bank 3
LOCATE COMP "sdram0_dq[18]" SITE "R29";  # bank 3
LOCATE COMP "sdram0_dq[19]" SITE "T28";  # bank 3
LOCATE COMP "sdram0_dq[20]" SITE "T29";  # bank 3
LOCATE COMP "sdram0_dq[21]" SITE "U28";  # bank 3
LOCATE COMP "sdram0_dq[22]" SITE "U29";  # bank 3
LOCATE COMP "sdram0_dq[23]" SITE "V27";  # bank 3
LOCATE COMP "sdram0_dq[24]" SITE "P31";  # bank 3
LOCATE COMP "sdram0_dq[25]" SITE "P30";  # bank 3
LOCATE COMP "sdram0_dq[26]" SITE "R30";  # bank 3
LOCATE COMP "sdram0_dq[27]" SITE "T30";  # bank 3
LOCATE COMP "sdram0_dq[28]" SITE "N32";  # bank 3
LOCATE COMP "sdram0_dq[29]" SITE "P32";  # bank 3
LOCATE COMP "sdram0_dq[30]" SITE "U31";  # bank 3
LOCATE COMP "sdram0_dq[31]" SITE "U30";  # bank 3
LOCATE COMP "sdram0_dqm[0]" SITE "K29";  # bank 2
LOCATE COMP "sdram0_dqm[1]" SITE "L27";  # bank 2
LOCATE COMP "sdram0_dqm[2]" SITE "V26";  # bank 3
LOCATE COMP "sdram0_dqm[3]" SITE "R32";  # bank 3

IOBUF PORT "sdram0_clk"    IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_cke"    IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_cs_n"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_ras_n"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_cas_n"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_we_n"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_ba[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_ba[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[0]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[1]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[2]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[3]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[4]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[5]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[6]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[7]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[8]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[9]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[10]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[11]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_a[12]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[3]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[4]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[5]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[6]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[7]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[8]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[9]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[16]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[17]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[18]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[19]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[20]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[21]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[22]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[23]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[24]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[25]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[26]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[27]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[28]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[29]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[30]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dq[31]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dqm[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dqm[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dqm[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram0_dqm[3]" IO_TYPE=LVCMOS33;

# ============================================================================
# SDRAM channel 1, sdram_out_clk and sdram_clk
# ============================================================================

LOCATE COMP "sdram1_clk"    SITE "AC32"; # bank 3
LOCATE COMP "sdram1_cke"    SITE "AB32"; # bank 3
LOCATE COMP "sdram1_cs_n"   SITE "AE31"; # bank 3
LOCATE COMP "sdram1_ras_n"  SITE "AC31"; # bank 3
LOCATE COMP "sdram1_cas_n"  SITE "AB31"; # bank 3
LOCATE COMP "sdram1_we_n"   SITE "AC30"; # bank 3
LOCATE COMP "sdram1_ba[0]"  SITE "AE30"; # bank 3
LOCATE COMP "sdram1_ba[1]"  SITE "AD30"; # bank 3
LOCATE COMP "sdram1_a[0]"   SITE "Y32";  # bank 3
LOCATE COMP "sdram1_a[1]"   SITE "W31";  # bank 3
LOCATE COMP "sdram1_a[2]"   SITE "AD29"; # bank 3
LOCATE COMP "sdram1_a[3]"   SITE "AC28"; # bank 3
LOCATE COMP "sdram1_a[4]"   SITE "AB29"; # bank 3
LOCATE COMP "sdram1_a[5]"   SITE "AB30"; # bank 3
LOCATE COMP "sdram1_a[6]"   SITE "AE29"; # bank 3
LOCATE COMP "sdram1_a[7]"   SITE "AE28"; # bank 3
LOCATE COMP "sdram1_a[8]"   SITE "AE27"; # bank 3
LOCATE COMP "sdram1_a[9]"   SITE "AD27"; # bank 3
LOCATE COMP "sdram1_a[10]"  SITE "AD26"; # bank 3
LOCATE COMP "sdram1_a[11]"  SITE "AC26"; # bank 3
LOCATE COMP "sdram1_a[12]"  SITE "AB27"; # bank 3
LOCATE COMP "sdram1_dq[0]"  SITE "AB28"; # bank 3
LOCATE COMP "sdram1_dq[1]"  SITE "AC27"; # bank 3
LOCATE COMP "sdram1_dq[2]"  SITE "AB26"; # bank 3
LOCATE COMP "sdram1_dq[3]"  SITE "W29";  # bank 3
LOCATE COMP "sdram1_dq[4]"  SITE "Y29";  # bank 3
LOCATE COMP "sdram1_dq[5]"  SITE "W28";  # bank 3
LOCATE COMP "sdram1_dq[6]"  SITE "Y28";  # bank 3
LOCATE COMP "sdram1_dq[7]"  SITE "Y27";  # bank 3
LOCATE COMP "sdram1_dq[8]"  SITE "W32";  # bank 3
LOCATE COMP "sdram1_dq[9]"  SITE "V32";  # bank 3
LOCATE COMP "sdram1_dq[10]" SITE "U32";  # bank 3
LOCATE COMP "sdram1_dq[11]" SITE "AJ29"; # bank 4
LOCATE COMP "sdram1_dq[12]" SITE "AJ30"; # bank 4
LOCATE COMP "sdram1_dq[13]" SITE "AH32"; # bank 4
LOCATE COMP "sdram1_dq[14]" SITE "AG32"; # bank 4
LOCATE COMP "sdram1_dq[15]" SITE "AK29"; # bank 4
LOCATE COMP "sdram1_dq[16]" SITE "AH30"; # bank 4
LOCATE COMP "sdram1_dq[17]" SITE "AG30"; # bank 4
LOCATE COMP "sdram1_dq[18]" SITE "AJ28"; # bank 4
LOCATE COMP "sdram1_dq[19]" SITE "AH28"; # bank 4
LOCATE COMP "sdram1_dq[20]" SITE "AG28"; # bank 4
LOCATE COMP "sdram1_dq[21]" SITE "AG29"; # bank 4
LOCATE COMP "sdram1_dq[22]" SITE "AM31"; # bank 4
LOCATE COMP "sdram1_dq[23]" SITE "AL32"; # bank 4
LOCATE COMP "sdram1_dq[24]" SITE "AJ31"; # bank 4
LOCATE COMP "sdram1_dq[25]" SITE "AM30"; # bank 4
LOCATE COMP "sdram1_dq[26]" SITE "AL30"; # bank 4
LOCATE COMP "sdram1_dq[27]" SITE "AK32"; # bank 4
LOCATE COMP "sdram1_dq[28]" SITE "AJ32"; # bank 4
LOCATE COMP "sdram1_dq[29]" SITE "AL28"; # bank 4
LOCATE COMP "sdram1_dq[30]" SITE "AK28"; # bank 4
LOCATE COMP "sdram1_dq[31]" SITE "AM28"; # bank 4
LOCATE COMP "sdram1_dqm[0]" SITE "Y26";  # bank 3
LOCATE COMP "sdram1_dqm[1]" SITE "AK30"; # bank 4
LOCATE COMP "sdram1_dqm[2]" SITE "AK31"; # bank 4
LOCATE COMP "sdram1_dqm[3]" SITE "AM29"; # bank 4

IOBUF PORT "sdram1_clk"    IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_cke"    IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_cs_n"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_ras_n"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_cas_n"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_we_n"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_ba[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_ba[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[0]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[1]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[2]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[3]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[4]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[5]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[6]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[7]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[8]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[9]"   IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[10]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[11]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_a[12]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[0]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[1]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[2]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[3]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[4]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[5]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[6]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[7]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[8]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[9]"  IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[16]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[17]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[18]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[19]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[20]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[21]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[22]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[23]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[24]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[25]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[26]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[27]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[28]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[29]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[30]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dq[31]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dqm[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dqm[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dqm[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram1_dqm[3]" IO_TYPE=LVCMOS33;

# ============================================================================
# RGMII 0, eth_tx and eth_rx0
# ============================================================================

LOCATE COMP "rgmii0_rxc"       SITE "P6";   # bank 7, PCLKT7_0
LOCATE COMP "rgmii0_rx_ctl"    SITE "N4";   # bank 7
LOCATE COMP "rgmii0_rxd[0]"    SITE "L6";   # bank 7
LOCATE COMP "rgmii0_rxd[1]"    SITE "K6";   # bank 7
LOCATE COMP "rgmii0_rxd[2]"    SITE "K7";   # bank 7
LOCATE COMP "rgmii0_rxd[3]"    SITE "K5";   # bank 7
LOCATE COMP "rgmii0_txc"       SITE "L4";   # bank 7
LOCATE COMP "rgmii0_tx_ctl"    SITE "H6";   # bank 7
LOCATE COMP "rgmii0_txd[0]"    SITE "H5";   # bank 7
LOCATE COMP "rgmii0_txd[1]"    SITE "J6";   # bank 7
LOCATE COMP "rgmii0_txd[2]"    SITE "L2";   # bank 7
LOCATE COMP "rgmii0_txd[3]"    SITE "L3";   # bank 7
LOCATE COMP "rgmii0_mdc"       SITE "J4";   # bank 7
LOCATE COMP "rgmii0_mdio"      SITE "K4";   # bank 7
LOCATE COMP "rgmii0_phy_rst_n" SITE "K2";   # bank 7

IOBUF PORT "rgmii0_rxc"       IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rx_ctl"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[0]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[1]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[2]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_rxd[3]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_txc"       IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_tx_ctl"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_txd[0]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_txd[1]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_txd[2]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_txd[3]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_mdc"       IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_mdio"      IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii0_phy_rst_n" IO_TYPE=LVCMOS25;

# ============================================================================
# RGMII 1, eth_tx and eth_rx1
# ============================================================================

LOCATE COMP "rgmii1_rxc"       SITE "R7";   # bank 6, PCLKT6_0
LOCATE COMP "rgmii1_rx_ctl"    SITE "T6";   # bank 6
LOCATE COMP "rgmii1_rxd[0]"    SITE "U7";   # bank 6
LOCATE COMP "rgmii1_rxd[1]"    SITE "R4";   # bank 6
LOCATE COMP "rgmii1_rxd[2]"    SITE "T5";   # bank 6
LOCATE COMP "rgmii1_rxd[3]"    SITE "T4";   # bank 6
LOCATE COMP "rgmii1_txc"       SITE "U5";   # bank 6
LOCATE COMP "rgmii1_tx_ctl"    SITE "U4";   # bank 6
LOCATE COMP "rgmii1_txd[0]"    SITE "V6";   # bank 6
LOCATE COMP "rgmii1_txd[1]"    SITE "V7";   # bank 6
LOCATE COMP "rgmii1_txd[2]"    SITE "P2";   # bank 6
LOCATE COMP "rgmii1_txd[3]"    SITE "P3";   # bank 6
LOCATE COMP "rgmii1_mdc"       SITE "R3";   # bank 6
LOCATE COMP "rgmii1_mdio"      SITE "T3";   # bank 6
LOCATE COMP "rgmii1_phy_rst_n" SITE "N1";   # bank 6

IOBUF PORT "rgmii1_rxc"       IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rx_ctl"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[0]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[1]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[2]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_rxd[3]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_txc"       IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_tx_ctl"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_txd[0]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_txd[1]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_txd[2]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_txd[3]"    IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_mdc"       IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_mdio"      IO_TYPE=LVCMOS25;
IOBUF PORT "rgmii1_phy_rst_n" IO_TYPE=LVCMOS25;
