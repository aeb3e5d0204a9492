# ============================================================================
# pll_check.lpf
# Reference clock of the PLL test top
# ============================================================================

FREQUENCY PORT "clk_ref" 25 MHZ;
