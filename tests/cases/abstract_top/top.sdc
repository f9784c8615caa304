# Test top constraints

# The reading script sets mode to func or shift, and clock_tree_built once
# the top's trees stand.
source /opt/signoff/sdc.tcl

# Clocks

# Periods by mode, as the block's own, whose functional periods are read
# from the block's constraints
source constraints/periods.sdc
if {$mode eq "shift"} {
    set core_period 40.0
    set host_period 40.0
} else {
    set core_period $core_func_period
    set host_period $host_func_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]

# Tree state
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty and on-chip variation
# The block's port slacks are compared at the top, so these equal the
# block's own.
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_16 -pin X [get_ports {core_clk host_clk}]
set_load 0.010 [all_outputs]
set_max_transition 1.5 [current_design]

# Test controls

# Hold the test controls in each mode
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports scan_mode]

# Registered ports

# Budget half of each period outside the top, against the mean arrival at the
# top's own registers
# Every data port of the top passes through a register of its clock, so an
# outside register on the same balanced tree launches and captures there.
set core_inputs [get_ports {dmd_valid dmd_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13]}]
set core_outputs [get_ports {dmd_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13]}]
set host_inputs [get_ports {pkt_in_valid pkt_in_last pkt_in_data[*] pkt_out_ready scan_in[14] scan_in[15]}]
set host_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_last pkt_out_data[*] scan_out[14] scan_out[15]}]
foreach {clock period inputs outputs} [list core_clk $core_period $core_inputs $core_outputs \
                                            host_clk $host_period $host_inputs $host_outputs] {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.5 * $period}]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# Resets and clock crossings

# Reset inputs, each launched in its own domain
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock host_clk [get_ports host_rst_n]

# The resets pass straight to the block, which asserts them asynchronously
# and releases them through its synchronizers. Their paths keep the block's
# bound of one functional core period in both modes and carry no hold check.
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# The clocks are asynchronous, and every crossing lies inside the block
# behind its synchronizers. The top keeps the block's bound of the faster
# period on them and no hold relation, so that the block's arcs are timed as
# the block times them.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
