# PNM echo locator, first metal-only change (release 1.4), sign-off limits
# The same limits as the level pnm_echo: the change is judged by every
# target of the specification on the changed block.
kind = "block"
kit = "sky130hd"
# twice the estimate of 38,000 standard cells
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# every SRAM taken as active, 4 mW each
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.375]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# demodulator stream, against the balanced tree's mean arrival
[[timing.port]]
name = "dmd_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "mean"

# packet port, at the host_clk pin
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "pin"

# snapshot to echo list with two butterfly lanes
[[goal]]
figure = "bench_echo_cycles"
max = 45000

# outline frozen with the RTL: 2,272 x 1,632 um die, 45% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3707904
