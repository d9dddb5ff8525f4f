FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "clk" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "rst_n" SITE "C23";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "observe" SITE "C24";
IOBUF PORT "observe" IO_TYPE=LVCMOS25;
