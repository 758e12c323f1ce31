# ============================================================================
# mclk_eco.sdc
# mclk setup uncertainty of the 1.10 GHz revision
# ============================================================================

# Read after a level's functional constraints at 909 ps. The revision keeps
# the base's 28.6 ps of setup uncertainty, 1.3 ps more than 3% of its own
# period, because the limits that both revisions share fix that figure.
set_clock_uncertainty -setup 28.6 [get_clocks mclk]
