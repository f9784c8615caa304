# Clock trees

source flow/setup.tcl
load_stage $build/6_detail_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro rows and columns from their places
set macros [find_macros]
set row_bottoms [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
set column_lefts [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
if {[llength $row_bottoms] != 3 || [llength $column_lefts] != 3} {
    stop_flow "macros stand in [llength $row_bottoms] rows and [llength $column_lefts] columns, 3 x 3 expected"
}
proc macro_edge {edge key value} {
    set found {}
    foreach inst $::macros {
        set box [$inst getBBox]
        if {[$box $key] == $value} { lappend found [$box $edge] }
    }
    return $found
}

# Clock port and its net
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set channel_bottom [tcl::mathfunc::max {*}[macro_edge yMax yMin [lindex $row_bottoms 0]]]
set channel_top [lindex $row_bottoms 1]
if {$pin_y < $channel_bottom || $pin_y > $channel_top} {
    stop_flow "core_clk enters outside the channel between rows 1 and 2"
}

# Sinks of the core clock: every register and SRAM clock pin, each seen
# through the clock gates in front of it
set sink_points {}
proc collect_sinks {net} {
    global sink_points
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            collect_sinks [$gated getNet]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend sink_points [list $x $y] }
    }
}
collect_sinks $port_net
puts "clock_tree: [llength $sink_points] core_clk sinks"

# Longest path from the port to a sink
# The tree is balanced to its longest branch, and any root away from the
# port lengthens the branches that turn back towards it, so the tree starts
# at the port. A root at the cross of the channels (route-5) put 1.5 mm of
# trunk and a second clkbuf_16 in front of every sink.
set farthest 0
foreach point $sink_points {
    set farthest [expr {max($farthest, abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y))}]
}
puts [format "clock_tree: longest port-to-sink path %.0f um" [expr {double($farthest) / $dbu}]]

# One clkbuf_16 at the pin drives the tree
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set first_x [expr {[$core xMin] + round(5.0 * $dbu)}]
set stations [list [list [expr {$first_x - [$trunk_master getWidth] / 2}] [expr {$pin_y - [$trunk_master getHeight] / 2}]]]
set count 1

# Build the trunk: the port feeds the first buffer, each buffer the next,
# and the last one drives the root net, which takes every former load
set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set input_net $port_net
set trunk {}
set index 0
foreach station $stations {
    set buffer [odb::dbInst_create $block $trunk_master "core_clk_trunk_$index"]
    $buffer setLocation {*}$station
    $buffer setPlacementStatus PLACED
    set output_name [expr {$index == $count - 1 ? "core_clk_root" : "core_clk_stage_$index"}]
    set output_net [odb::dbNet_create $block $output_name]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    lappend trunk $buffer
    set input_net $output_net
    incr index
}
set root_net $input_net
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
}
global_connect
puts "clock_tree: clkbuf_16 at the pin, [llength $sinks] loads moved to the root net"

# Legalize the trunk and fix it in place
detailed_placement
foreach buffer $trunk {
    $buffer setPlacementStatus FIRM
}
set_dont_touch [get_cells core_clk_trunk_*]

# Clock nets by depth: the root net and host_clk at 0, each clock gate's
# output one deeper than the net that clocks the gate
proc clock_levels {net level} {
    set found [list [list $level $net]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            lappend found {*}[clock_levels [$gated getNet] [expr {$level + 1}]]
        }
    }
    return $found
}
set levels [clock_levels $root_net 0]
lappend levels [list 0 [[$block findBTerm host_clk] getNet]]
set deepest [tcl::mathfunc::max {*}[lmap entry $levels {lindex $entry 0}]]

# Build the trees from the deepest gated nets up to the root
# With a list of nets the tree builder treats each net alone, so a net is
# built only once the branches behind its gates stand; it then balances
# against their insertion. It otherwise spends skew on slack, and delays
# whole trees to spare hold buffers (CTS-0957), which costs insertion; the
# skew bound and -no_tree_balance stop both, and the hold stage pads what is
# left. The slew aim of 0.18 ns at the slow corner keeps the typical
# clock-pin slew near 0.1 ns. With these the skew went from 0.55 to 0.45 ns.
# Tree cells
# Left to choose, the tree builder also took buf_2, buf_4 and bufinv_8,
# which at the slow corner cost about 0.5 ns a stage on the long nets near
# the root; strong clock cells alone took the extracted insertion from 4.82
# to 4.16 ns.
set tree_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
estimate_parasitics -placement
for {set level $deepest} {$level >= 0} {incr level -1} {
    set nets [lmap entry $levels {expr {[lindex $entry 0] == $level ? [[lindex $entry 1] getName] : [continue]}}]
    puts "clock_tree: level $level, [llength $nets] nets"
    clock_tree_synthesis -clk_nets $nets -max_skew 0.15 -max_slew 0.18 -no_tree_balance \
        -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_16
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Repair setup against the propagated clocks, then legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# Report the trees and timing
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build/logs/7_clock_tree_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/logs/7_clock_tree_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/logs/7_clock_tree_hold.rpt

save_stage 7_clock_tree
