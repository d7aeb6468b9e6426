FREQUENCY NET "clk_engine" 50 MHz;
FREQUENCY NET "clk_egress_edge" 160 MHz;
FREQUENCY PORT "rgmii_rxc[0]" 125 MHz;
