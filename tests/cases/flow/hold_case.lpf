# ============================================================================
# hold_case.lpf
# Pins and clocks of the hold check case
# ============================================================================

FREQUENCY PORT "clk"       100 MHZ;
FREQUENCY NET  "chain[24]" 100 MHZ;

LOCATE COMP "clk"  SITE "P3";
LOCATE COMP "data" SITE "A5";
LOCATE COMP "q"    SITE "A6";
