# Synthesis of pnm_echo

# Settings from make
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set files $::env(RTL_FILES)
set threads $::env(THREADS)
set dont_use [split [string trim [read [set channel [open $::env(DONT_USE_FILE)]]]] \n]
close $channel
puts "synth: top $top, [llength $files] sources, [llength $dont_use] cells barred, $threads threads"

# Libraries at the slow corner, macros last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
set_dont_use $dont_use
set_thread_count $threads

# Sources
read_slang -top $top {*}$files

# Keep every register of the text, so that sign-off and the equivalence
# checker pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# No inferred clock gates
# Every register already sits behind a unit gate, so an inferred gate would
# be a second gate level in series on the clock path; enables stay as
# multiplexers.
set_clock_gating -off

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates that the RTL instantiates, so that each unit and SRAM
# group keeps its own gate and the tree builder sees the plan's structure
set instantiated_gates [get_cells -hierarchical *u_icg]
set_dont_touch $instantiated_gates
puts "synth: [llength $instantiated_gates] instantiated clock gates kept"

# Build, with the stages that guide the equivalence checker
file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
