# Resets and clock crossings

# Reset inputs, each launched in its own domain
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock host_clk [get_ports host_rst_n]

# Reset inputs are asserted asynchronously and released through a
# synchronizer, so their paths are bounded to one functional core period
# (core_func_period, from the clocks' file) in every mode and carry no hold
# check.
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# Reset release is timed inside each domain after the synchronizer, so the raw
# inputs have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# The clocks are asynchronous. Every crossing is a two-stage synchronizer, a
# Gray-coded FIFO pointer, or FIFO storage that is read only after its write
# pointer has been synchronized. Each is bounded to the faster functional
# period, core_clk's, in every mode, so the pointer bits arrive within one
# destination cycle of each other.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# The same crossings from the host side, bounded alike.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Crossing data is sampled only after its synchronizer settles, so the
# asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Likewise from the host side.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
