# ============================================================================
# lpf_case_good.lpf
# Complete constraints of the constraint check case
# ============================================================================

FREQUENCY PORT "clk_ref" 25 MHZ;

LOCATE COMP "clk_ref"  SITE "C2";
IOBUF  PORT "clk_ref"  IO_TYPE=LVCMOS25;

LOCATE COMP "link_in"  SITE "K2";
IOBUF  PORT "link_in"  IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "link_out" SITE "H3";
IOBUF  PORT "link_out" IO_TYPE=LVDS;

LOCATE COMP "data[0]"  SITE "A12";
IOBUF  PORT "data[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data[1]"  SITE "A13";
IOBUF  PORT "data[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "ready"    SITE "B11";
IOBUF  PORT "ready"    IO_TYPE=LVCMOS33;
