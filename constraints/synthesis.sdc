# Synthesis constraints

# Functional mode with a margin on core_clk
# Synthesis sizes each carry network for the time that its own layout
# estimate leaves, so adders that it counts as met come out as long carry
# chains, about 7.5 ns at the slow corner. Placement then adds repeaters on
# the long wires. Synthesis therefore keeps the margin of the speed trial in
# hand as setup uncertainty on core_clk alone: 0.97 ns from placement to
# sign-off on release 2.2 and 0.96 ns of spread over six placer draws.
source constraints/func.sdc
set synthesis_margin 2.0
set_clock_uncertainty -setup [expr {0.375 + $synthesis_margin}] [get_clocks core_clk]
