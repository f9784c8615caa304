# Functional periods

# The one place where the functional periods are set: core_clk at 90 MHz,
# host_clk at 50 MHz. The clocks, the scan budgets and the crossings' and
# resets' bounds are derived from them, the abstract's test top reads them
# too, and design.json states core_clk's for the sign-off.
set core_func_period 11.111
set host_func_period 20.0
