# ---------------------------------------------------------------------------
# hold_skew.lpf : pins of the hold case
# ---------------------------------------------------------------------------
LOCATE COMP "clk" SITE "K4";
LOCATE COMP "d"   SITE "H3";
LOCATE COMP "q"   SITE "E13";

IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d"   IO_TYPE=LVCMOS33;
IOBUF PORT "q"   IO_TYPE=LVCMOS33;

FREQUENCY PORT "clk" 100 MHZ;
