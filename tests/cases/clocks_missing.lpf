# Clock constraints with the second RGMII receive clock left out
FREQUENCY PORT "clk25" 25.0 MHZ;
FREQUENCY PORT "usb_clk" 100.0 MHZ;
FREQUENCY PORT "rgmii0_rxc" 125.0 MHZ;
