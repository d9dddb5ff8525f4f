FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "clk_late" 100 MHZ;
LOCATE COMP "clk" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "C23";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q_late_launch" SITE "C24";
IOBUF PORT "q_late_launch" IO_TYPE=LVCMOS25;
LOCATE COMP "q_late_capture" SITE "D23";
IOBUF PORT "q_late_capture" IO_TYPE=LVCMOS25;
LOCATE COMP "enable" SITE "D24";
IOBUF PORT "enable" IO_TYPE=LVCMOS25;
LOCATE COMP "q_count" SITE "E23";
IOBUF PORT "q_count" IO_TYPE=LVCMOS25;
