# ===========================================================================
# fast_clock.sdc : bad input for the flat timing check
# ===========================================================================

# The functional constraints with clk at 600 ps, which no path of the
# engine meets, so the flat timing check must fail on them.
source constraints/analytics_engine.func.sdc
create_clock -name clk -period 600 [get_ports clk]
set_propagated_clock [get_clocks clk]
