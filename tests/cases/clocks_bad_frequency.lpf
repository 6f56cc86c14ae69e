# Clock constraints with the USB clock at half its planned frequency
FREQUENCY PORT "clk25" 25.0 MHZ;
FREQUENCY PORT "usb_clk" 50.0 MHZ;
FREQUENCY PORT "rgmii0_rxc" 125.0 MHZ;
FREQUENCY PORT "rgmii1_rxc" 125.0 MHZ;
