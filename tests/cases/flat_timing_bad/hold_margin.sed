# =============================================================================
# hold_margin.sed    Hold uncertainty raised from 8 to 500 ps
# =============================================================================

s/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 500 /
