FREQUENCY PORT "clk" 50 MHZ;
LOCATE COMP "clk" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "enable" SITE "C23";
IOBUF PORT "enable" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "C24";
IOBUF PORT "q" IO_TYPE=LVCMOS25;
