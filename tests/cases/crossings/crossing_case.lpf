# clocks
LOCATE COMP "clk_core" SITE "A2";
IOBUF PORT "clk_core" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_core" 75 MHZ;

LOCATE COMP "clk_rx[0]" SITE "B4";
IOBUF PORT "clk_rx[0]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_rx[0]" 150 MHZ;

LOCATE COMP "clk_rx[1]" SITE "A4";
IOBUF PORT "clk_rx[1]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_rx[1]" 150 MHZ;

# reset and outputs
LOCATE COMP "reset_n" SITE "C5";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;

LOCATE COMP "seen" SITE "D6";
IOBUF PORT "seen" IO_TYPE=LVCMOS33;
LOCATE COMP "mode_seen" SITE "B6";
IOBUF PORT "mode_seen" IO_TYPE=LVCMOS33;
LOCATE COMP "stray" SITE "C6";
IOBUF PORT "stray" IO_TYPE=LVCMOS33;
