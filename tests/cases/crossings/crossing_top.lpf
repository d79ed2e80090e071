FREQUENCY PORT "clk_a" 125 MHZ;
FREQUENCY PORT "clk_b" 100 MHZ;
LOCATE COMP "clk_a" SITE "A12";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "E11";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
