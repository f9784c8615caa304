# Repair on the routed wires

set hold_corners 1
set ::clock_tree_built 1
source flow/setup.tcl
load_stage $build/10_clock_balance.odb

# Hold slew to 1.35 ns in this stage
# The sign-off's own extraction read up to 11% more slew than this stage's
# (1.60 ns where this stage read 1.44 ns), and the repair acts on pins over a
# limit, not within a margin of it. Setup keeps 0.3 ns in hand for the same
# reason: -0.09 ns at sign-off where this stage read +0.05 ns, and on
# release 2.2's first route +0.089 ns where it read +0.135 ns with 0.1 ns
# kept, against +0.321 ns with 0.3 ns.
set_max_transition 1.35 [current_design]

set congestion_args [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]

# Count what a route left: limits and timing on the extracted wires,
# and antenna faults
proc routed_misses {round} {
    global build
    set misses 0
    foreach {corner rules} [list ss_100C_1v60 $::env(RC_MAX_RULES) ff_n40C_1v95 $::env(RC_MIN_RULES)] {
        extract_parasitics -ext_model_file $rules -for_timing
        set report $build/logs/11_eco_electrical_${round}_$corner.rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
        set pins [regexp -all {\(VIOLATED\)} [read [set channel [open $report]]][close $channel]]
        set setup [sta::worst_slack -max]
        set hold [sta::worst_slack -min]
        puts [format "eco: round %s at %s: %d limit pins, setup %.3f ns, hold %.3f ns" $round $corner $pins $setup $hold]
        incr misses $pins
        if {$setup < 0 || $hold < 0} { incr misses }
    }
    set antennas [check_antennas -report_file $build/logs/11_eco_antennas_$round.rpt]
    puts "eco: round $round: $antennas antenna nets"
    incr misses $antennas
    return $misses
}

# Repair and route in rounds on the extracted wires
# The router cures antennas with metal bridges only, so that no cell enters
# after the repair that has seen it. Rounds that lose are undone. Plain
# rounds of repair_design and a full route diverged here: each round's new
# buffers were routed round the crowd and setup fell by 1 to 6 ns a round.
# The tool layer names the script that holds the repair (PNR_ROUTED_REPAIR).
if {![info exists ::env(PNR_ROUTED_REPAIR)] || $::env(PNR_ROUTED_REPAIR) eq ""} {
    stop_flow "PNR_ROUTED_REPAIR names no script of the routed repair"
}
source $::env(PNR_ROUTED_REPAIR)

# Hold keeps 0.05 ns in hand
# At 11.111 ns the sign-off read -0.009 ns of hold at ff_n40C_1v95 into
# capture's input register from dmd_data[32], where this stage read
# +0.021 ns on its own extraction.
routed_repair $::env(RC_MAX_RULES) 0.3 10 0.05
global_connect

# Save before extraction, which drops the router's patches
save_stage 11_eco

# Check what the last route left
report_wire_length -summary -detailed_route
set misses [routed_misses final]
puts "eco: $misses misses left after the repair"
report_design_area
