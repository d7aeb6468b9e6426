FREQUENCY PORT "osc_clk" 25 MHz;
FREQUENCY PORT "clk_pin" 40 MHz;
FREQUENCY NET "clk_fast" 100 MHz;
FREQUENCY NET "clk_slow" 50 MHz;
FREQUENCY NET "clk_div" 50 MHz;

LOCATE COMP "osc_clk" SITE "P28";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_pin" SITE "R26";
IOBUF PORT "clk_pin" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_n" SITE "R4";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[0]" SITE "T5";
IOBUF PORT "in_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[1]" SITE "T4";
IOBUF PORT "in_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[2]" SITE "U5";
IOBUF PORT "in_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[3]" SITE "U4";
IOBUF PORT "in_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[4]" SITE "V4";
IOBUF PORT "in_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[5]" SITE "V6";
IOBUF PORT "in_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[6]" SITE "V7";
IOBUF PORT "in_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_data[7]" SITE "P2";
IOBUF PORT "in_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "in_valid" SITE "P3";
IOBUF PORT "in_valid" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[0]" SITE "R3";
IOBUF PORT "out_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[1]" SITE "T3";
IOBUF PORT "out_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[2]" SITE "N1";
IOBUF PORT "out_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[3]" SITE "P1";
IOBUF PORT "out_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[4]" SITE "U2";
IOBUF PORT "out_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[5]" SITE "U3";
IOBUF PORT "out_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[6]" SITE "R1";
IOBUF PORT "out_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_data[7]" SITE "T2";
IOBUF PORT "out_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "out_valid" SITE "W3";
IOBUF PORT "out_valid" IO_TYPE=LVCMOS33;
LOCATE COMP "out_flag" SITE "Y3";
IOBUF PORT "out_flag" IO_TYPE=LVCMOS33;
LOCATE COMP "out_loose" SITE "T1";
IOBUF PORT "out_loose" IO_TYPE=LVCMOS33;
