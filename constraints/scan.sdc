# Scan ports

# Hold the test controls in each mode
# Shift mode turns on the scan enable and the reset and chip-select bypass.
# The layout flow leaves both free, so that its repairs see the paths of
# both modes at once, the raw reset through the bypass among them.
source /opt/signoff/sdc.tcl
if {$mode eq "layout"} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max [expr {0.25 * $core_period}] [get_ports {scan_en scan_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode}]
} else {
    set test_value [expr {$mode eq "shift" ? 1 : 0}]
    set_case_analysis $test_value [get_ports scan_en]
    set_case_analysis $test_value [get_ports scan_mode]
}

# Chain ports against the tree of their clock
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                          scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_host [get_ports {scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set scan_host_out [get_ports {scan_out[14] scan_out[15]}]

# Budget a quarter of each period outside the block
foreach {clock period inputs outputs} [list core_clk $core_period $scan_core $scan_core_out \
                                            host_clk $host_period $scan_host $scan_host_out] {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.25 * $period}]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}
