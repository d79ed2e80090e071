FREQUENCY PORT "clk" 100 MHZ;
FREQUENCY NET "clk_chain[12]" 100 MHZ;
LOCATE COMP "clk" SITE "A12";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "d" SITE "C10";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "B10";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
