# =============================================================================
# short_period.sed    Core clock period cut from 1111 to 500 ps
# =============================================================================

s/^create_clock -name clk  -period 1111 /create_clock -name clk  -period 500 /
