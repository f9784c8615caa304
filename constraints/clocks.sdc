# Clocks

# Functional periods, set in one place
source constraints/periods.sdc

# Periods by mode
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

# Uncertainty
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays get twice the derate.
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit
# The SRAM view gives address and mask pins a 0.04 ns limit that no cell can
# drive, and its tables stop there. The flow reads a copy without that limit
# and drives every SRAM input from a buffer at its pin. A limit in SDC binds
# the whole design, not single pins, and the view's 0.5 ns taken for the
# whole design left the clock trees' inner nets over it at the slow corner.
set_max_transition 1.5 [current_design]
