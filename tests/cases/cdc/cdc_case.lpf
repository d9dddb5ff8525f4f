FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 75 MHZ;
LOCATE COMP "clk_a" SITE "H2";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_b" SITE "H25";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
LOCATE COMP "rst_n" SITE "C23";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "observe" SITE "C24";
IOBUF PORT "observe" IO_TYPE=LVCMOS25;
LOCATE COMP "kept_a" SITE "C25";
IOBUF PORT "kept_a" IO_TYPE=LVCMOS25;
