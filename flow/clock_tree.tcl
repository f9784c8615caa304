# Clock trees

source flow/setup.tcl
source flow/clock_pads.tcl
load_stage $build/6_clone_gates.odb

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

# Split points {iterm x y} at the median of their longer side until each
# part holds at most $most points within a half-perimeter of $span
proc split_points {points most span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $most && $width + $height <= $span} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
                [split_points [lrange $sorted $half end] $most $span]]
}

# Centre of points, moved out of any macro and its halo
set halo [expr {round(12.0 * $dbu)}]
proc free_centre {points} {
    global macros halo
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
    foreach macro $macros {
        set box [$macro getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                       [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Drive points from a new clock cell whose input joins $parent
set clock_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc add_driver {name points parent {master ""}} {
    global block clock_master
    if {$master eq ""} { set master $clock_master }
    lassign [free_centre $points] x y
    set driver [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$driver findITerm A] connect $parent
    set output [$driver findITerm X]
    if {$output eq "NULL"} { set output [$driver findITerm Y] }
    $output connect $net
    foreach point $points {
        set iterm [lindex $point 0]
        if {$iterm eq ""} continue
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    $driver setLocation [expr {$x - [$master getWidth] / 2}] $y
    $driver setPlacementStatus PLACED
    return $driver
}

# Input pins on a net, with places
proc net_loads {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    return $points
}

# Clusters of ungated sinks
# Registers on the root net are grouped as the clock gates' sinks are, at
# most 24 within 200 um, each SRAM clock pin alone, and each group gets a
# buffer in place of a gate, so that every load of the distribution starts
# a local tree of the same build. The stand-in drives its cluster's clock
# pins itself and takes the smallest size that holds the leaf slew aim
# below: a first size by its count of pins here, corrected on global routes.
set buffer_sizes [lmap size {1 2 4 8 16} {$db findMaster sky130_fd_sc_hd__clkbuf_$size}]
proc first_size {count} {
    lindex $::buffer_sizes [expr {$count <= 1 ? 0 : $count <= 2 ? 1 : $count <= 8 ? 2 : $count <= 16 ? 3 : 4}]
}
set clusters {}
set direct {}
foreach point [net_loads $root_net] {
    if {[[[lindex $point 0] getInst] findITerm GCLK] eq "NULL"} { lappend direct $point }
}
set registers [lmap point $direct {expr {[[[[lindex $point 0] getInst] getMaster] isBlock] ? [continue] : $point}}]
set groups [lmap point $direct {expr {[[[[lindex $point 0] getInst] getMaster] isBlock] ? [list $point] : [continue]}}]
if {[llength $registers]} { set groups [concat [split_points $registers 24 [expr {round(200 * $dbu)}]] $groups] }
foreach group $groups {
    set name "core_clk_cluster_[llength $clusters]"
    set driver [add_driver $name $group $root_net [first_size [llength $group]]]
    lappend clusters $driver
}
puts "clock_tree: [llength $direct] ungated sinks in [llength $clusters] clusters"
global_connect
detailed_placement

# Local roots drive their clock pins
# Each clock gate copy and stand-in drives its cluster's clock pins itself.
# A copy whose slew at the pins would pass the leaf slew aim gets the
# smallest leaf buffer that holds it, at the centre of its cluster, on
# global routes below. Release 1.3 gave every root a leaf: 635 leaves took
# 5.61 mW of the 15.82 mW of clock power on release 2.0's baseline
# (runs/clock_power.rst), and a copy's own internal energy hardly changes
# with its load.
set roots [local_roots]
foreach root $roots {
    if {![llength [net_loads [[root_output $root] getNet]]]} { stop_flow "[$root getName] drives no clock pin" }
}
puts "clock_tree: [llength $roots] local roots"

# host_clk tree over the FIFO halves
set tree_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [[[$block findBTerm host_clk] getNet] getName] -max_skew 0.15 -max_slew 0.18 \
    -no_tree_balance -buf_list $tree_cells -root_buf sky130_fd_sc_hd__clkbuf_16

# Distribution
# An H-tree of clkinv_16 over the core. The buffer at the pin drives the
# root node, on the pin's line at the middle of the core, which drives a
# node for each half of the core; every node below drives a node or tile
# driver for each quarter of its box, down to tiles of at most 410 um a
# side. clkinv_16 drives 0.2 pF in 0.27 ns at the slow corner against
# 0.48 ns for clkbuf_16, and four ways a node take two stages fewer than two,
# which on routed wires left a binary tree of clkbuf_16 2.8 ns deep at the
# tiles. Each node sits where the way from its parent to the farthest root
# of its box is shortest, not at the box's middle, which mostly lies on a
# macro while the roots sit in the channels; the balance below takes up the
# unequal ways. A tile's
# driver takes 24 roots at most, and a fuller tile gets a driver for each
# part. Every way has the same number of stages, and the tiles' drivers are
# inverters or buffers so that each gate sees the clock upright.
set tile_size [expr {round(410 * $dbu)}]
set tile_most 24
set node_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set node_levels 1
set width [expr {[$core dx] / 2}]
set height [expr {[$core dy]}]
while {$width > $tile_size || $height > $tile_size} {
    set width [expr {$width / 2}]
    set height [expr {$height / 2}]
    incr node_levels
}
set tile_master [expr {$node_levels % 2 ? $node_master : $clock_master}]
puts "clock_tree: $node_levels node levels, tiles [expr {$width / $dbu}] x [expr {$height / $dbu}] um, driven by [$tile_master getName]"
set roots [net_loads $root_net]
foreach point $roots { [lindex $point 0] disconnect }

# Place of a node: the free point that makes the way from its parent to
# the farthest root in its box shortest, the nearest to the roots' centre
# among equals
# At the roots' centre alone, the west half's node moved 400 um from the
# root node once the spare flops' roots were added, since that centre fell
# into the row channel instead of a macro, and every way below it came
# 0.3 ns later.
proc node_place {parent points box} {
    global macros halo dbu
    set driver ""
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set parent_box [$driver getBBox]
    set px [expr {([$parent_box xMin] + [$parent_box xMax]) / 2}]
    set py [expr {([$parent_box yMin] + [$parent_box yMax]) / 2}]
    set sums [lmap point $points {expr {[lindex $point 1] + [lindex $point 2]}}]
    set differences [lmap point $points {expr {[lindex $point 1] - [lindex $point 2]}}]
    set low_sum [tcl::mathfunc::min {*}$sums]
    set high_sum [tcl::mathfunc::max {*}$sums]
    set low_difference [tcl::mathfunc::min {*}$differences]
    set high_difference [tcl::mathfunc::max {*}$differences]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / [llength $points]}]
    lassign $box left bottom right top
    set step [expr {round(10 * $dbu)}]
    set best ""
    for {set x $left} {$x < $right} {incr x $step} {
        for {set y $bottom} {$y < $top} {incr y $step} {
            set free 1
            foreach macro $macros {
                set mbox [$macro getBBox]
                if {$x > [$mbox xMin] - $halo && $x < [$mbox xMax] + $halo && $y > [$mbox yMin] - $halo && $y < [$mbox yMax] + $halo} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set farthest [expr {max($x + $y - $low_sum, $high_sum - $x - $y, $x - $y - $low_difference, $high_difference - $x + $y)}]
            set score [list [expr {abs($x - $px) + abs($y - $py) + $farthest}] [expr {abs($x - $cx) + abs($y - $cy)}]]
            if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set best [list {*}$score $x $y]
            }
        }
    }
    return [list [list {} [lindex $best 2] [lindex $best 3]]]
}

proc htree {parent box name} {
    global roots tile_size node_master tile_master
    lassign $box left bottom right top
    set inside [lmap point $roots {
        lassign $point iterm x y
        expr {$x >= $left && $x < $right && $y >= $bottom && $y < $top ? $point : [continue]}
    }]
    if {![llength $inside]} return

    if {$name ne "" && $right - $left <= $tile_size && $top - $bottom <= $tile_size} {
        set part 0
        foreach group [split_points $inside $::tile_most [expr {1 << 40}]] {
            add_driver "core_clk_tile_${name}_$part" $group $parent $tile_master
            incr part
        }
        return
    }
    set middle_x [expr {($left + $right) / 2}]
    set middle_y [expr {($bottom + $top) / 2}]
    if {$name eq ""} {
        set node [add_driver "core_clk_node_$name" [list [list {} $middle_x $::pin_y]] $parent $node_master]
    } else {
        set node [add_driver "core_clk_node_$name" [node_place $parent $inside $box] $parent $node_master]
    }
    set net [[$node findITerm Y] getNet]
    if {$name eq ""} {
        htree $net [list $left $bottom $middle_x $top] "0"
        htree $net [list $middle_x $bottom $right $top] "1"
        return
    }
    set quarter 0
    foreach sub [list [list $left $bottom $middle_x $middle_y] [list $middle_x $bottom $right $middle_y] \
                     [list $left $middle_y $middle_x $top] [list $middle_x $middle_y $right $top]] {
        htree $net $sub "${name}$quarter"
        incr quarter
    }
}
htree $root_net [list [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]] ""
global_connect
detailed_placement

# Spaced wires on the distribution
# Double spacing takes most of the coupling off the long ways. Double width
# raised their capacitance more than it lowered their resistance.
create_ndr -name clock_double -spacing *2
foreach net [$block getNets] {
    if {[string match {core_clk_[nrt]*} [$net getName]]} {
        assign_ndr -ndr clock_double -net [$net getName]
    }
}

# Size and split the drivers on global routes
# Slews are read on global routes of the tree, in rounds of route, measure
# and change.
# - Nodes and tile drivers are sized from their loads. A clkinv_16 that
#   drives more than about 0.3 pF passes on a slew over the node aim of
#   0.35 ns, which slows its own stage and the next one by about 0.07 ns each
#   (release 1.1's nodes drove 0.39 to 0.51 pF). One over the aim takes the
#   next size of its kind, and at the largest it gets a second one beside it
#   from the same input, the two sharing its loads, split at the median of
#   their longer side. One under half the aim takes the next smaller size,
#   which about doubles the part of its slew that its load makes, unless it
#   was made larger before.
# - Local roots and leaves hold the leaf slew aim of 0.20 ns at the clock
#   pins. A stand-in or leaf over it takes the next size; a gate copy over
#   it gets a leaf buffer sized by its count of pins; a leaf at the largest
#   size is split like a node, each half at the centre of its pins, so that a
#   local tree keeps two levels at most. A stand-in or leaf under half the
#   aim takes the next smaller size, as a node does.
# The leaf slew aim keeps the worst register clock pin 5% under the
# sign-off's limit of 150 ps at the typical corner, at 142.5 ps. An aim of
# 0.21 ns read 147.3 ps there: the worst leaf, a clkbuf_4 held to 0.21 ns on
# global routes, read 0.24 ns at this corner on the extracted wires. Its
# typical slew is 0.61 of that, so 142.5 ps needs 0.233 ns extracted, and
# 0.20 ns on global routes. The registers' setup and hold tables ask no
# lower aim (doc/plan.rst, Clock power of release 2.0).
set node_slew 0.35
set leaf_slew 0.20
set inverter_sizes [lmap size {4 8 16} {$db findMaster sky130_fd_sc_hd__clkinv_$size}]
set node_buffer_sizes [lmap size {4 8 16} {$db findMaster sky130_fd_sc_hd__clkbuf_$size}]
proc next_size {master step kind} {
    if {$kind eq "local"} {
        set families [list $::buffer_sizes]
    } else {
        set families [list $::inverter_sizes $::node_buffer_sizes]
    }
    foreach sizes $families {
        set index [lsearch -exact $sizes $master]
        if {$index < 0} continue
        set index [expr {$index + $step}]
        return [expr {$index >= 0 && $index < [llength $sizes] ? [lindex $sizes $index] : ""}]
    }
    return ""
}
proc output_of {inst} {
    foreach name {GCLK X Y} {
        set output [$inst findITerm $name]
        if {$output ne "NULL"} { return $output }
    }
    return ""
}
set leaves 0
set rounds 5
set upsized {}
for {set round 1} {$round <= $rounds} {incr round} {
    routing_resources
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set changes {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match core_clk_node_* $name] || [string match core_clk_tile_* $name]} {
            set aim $node_slew
            set kind distribution
        } elseif {[string match core_clk_leaf_* $name] || [string match core_clk_cluster_* $name]} {
            set aim $leaf_slew
            set kind local
        } elseif {[$inst findITerm GCLK] ne "NULL" && [[$inst findITerm GCLK] getNet] ne "NULL"} {
            set aim $leaf_slew
            set kind gate
        } else {
            continue
        }
        set output [output_of $inst]
        set slew [get_property [get_pins "$name/[[$output getMTerm] getName]"] slew_max]
        set loads [llength [net_loads [$output getNet]]]
        if {$round == $rounds} {
            # The last round measures only, so that no size goes unmeasured
            if {$slew > $aim} { lappend changes [list none $inst $output $slew] }
        } elseif {$slew > $aim} {
            set larger [next_size [$inst getMaster] 1 $kind]
            if {$kind eq "gate"} {
                lappend changes [list leaf $inst $output $slew]
            } elseif {$larger ne ""} {
                $inst swapMaster $larger
                dict set upsized $name 1
                incr resized
            } elseif {$loads > 1 && [string match core_clk_cluster_* $name]} {
                lappend changes [list leaf $inst $output $slew]
            } elseif {$loads > 1} {
                lappend changes [list split $inst $output $slew]
            }
        } elseif {$slew < $aim / 2.0 && ![dict exists $upsized $name]} {
            set smaller [next_size [$inst getMaster] -1 $kind]
            if {$smaller ne ""} {
                $inst swapMaster $smaller
                incr resized
            }
        }
    }
    puts "clock_tree: round $round, $resized drivers resized, [llength $changes] drivers over their slew aim at the largest size or without a leaf"
    if {(![llength $changes] && !$resized) || $round == $rounds} break
    foreach entry $changes {
        lassign $entry action inst output slew
        set loads [net_loads [$output getNet]]
        if {$action eq "leaf"} {
            set name "core_clk_leaf_$leaves"
            incr leaves
            add_driver $name $loads [$output getNet] [first_size [llength $loads]]
            puts [format "clock_tree: %s passes %.3f ns, a leaf %s takes its %d pins" [$inst getName] $slew $name [llength $loads]]
            continue
        }
        set half [expr {([llength $loads] + 1) / 2}]
        lassign [split_points $loads $half [expr {1 << 40}]] kept moved
        set name "[$inst getName]_$round"
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm [[$output getMTerm] getName]] connect $net
        foreach point $moved {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        if {[string match core_clk_leaf_* $name]} {
            foreach cell [list $inst $twin] group [list $kept $moved] {
                lassign [free_centre $group] x y
                $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            }
        } else {
            $twin setLocation {*}[$inst getLocation]
            assign_ndr -ndr clock_double -net [$net getName]
        }
        $twin setPlacementStatus PLACED
        puts [format "clock_tree: %s passes %.3f ns, %d of its %d loads moved to %s" [$inst getName] $slew \
                  [llength $moved] [llength $loads] $name]
    }
    global_connect
    detailed_placement
}
set sizes {}
foreach inst [$block getInsts] {
    if {[string match core_clk_* [$inst getName]]} { dict incr sizes [[$inst getMaster] getName] }
}
puts "clock_tree: $leaves leaf buffers; core clock cells by size: $sizes"

# Check the depth of every local tree
set deepest 0
foreach root [local_roots] {
    set sinks [sinks_below [[root_output $root] getNet]]
    set depth [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set deepest [expr {max($deepest, $depth)}]
    if {$depth > 2} { stop_flow "[$root getName] drives $depth levels of local tree, 2 at most" }
}
puts "clock_tree: local trees at most $deepest deep"

# Balance on global routes
# Placement estimates read the distribution's ways about 0.2 ns early at the
# tiles, since the routes go round the macros (the root node's net: 1,581 um
# routed against about 1,060 um estimated in release 1.1). Estimates from a
# global route of the same tree came within 0.04 ns of the extracted
# arrivals. Pads are counted in rounds of route, measure and recount.
set ::clock_tree_built 1
read_sdc $sdc_file
# The first two rounds give early roots smaller sizes, the next two count
# the pads.
set roots [local_roots]
for {set round 1} {$round <= 5} {incr round} {
    routing_resources
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set entries [measure_roots $roots]
    if {$round == 5} break
    if {$round <= 2} {
        slow_roots $entries $leaf_slew "clock_tree: round $round"
    } else {
        balance_roots $entries core_clk_pad "clock_tree: round $round"
    }
    global_connect
    detailed_placement
}
if {![report_roots $entries "clock_tree"]} {
    puts "clock_tree: a padded root is later than the latest root without pads, left to the routed balance"
}

# Hold the slew aim after the balance
# A root that took a smaller size in the balance, or a local driver whose
# route moved, may pass the aim on the last global routes; it takes the next
# larger size of its kind. Release 2.0's first run with the aim of 0.22 ns
# left six register clock pins over the sign-off's 150 ps at the typical
# corner, the worst behind a clkbuf_4 leaf, with drivers at up to 0.241 ns
# here.
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
    if {!$gate && ![string match core_clk_leaf_* $name] && ![string match core_clk_cluster_* $name]} continue
    set output [output_of $inst]
    if {[$output getNet] eq "NULL"} continue
    set slew [get_property [get_pins "$name/[[$output getMTerm] getName]"] slew_max]
    if {$slew <= $leaf_slew} continue
    if {$gate} {
        set sizes [lindex $root_sizes 0]
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        set larger [expr {$index >= 0 && $index + 1 < [llength $sizes] ? [$db findMaster [lindex $sizes [expr {$index + 1}]]] : ""}]
    } else {
        set larger [next_size [$inst getMaster] 1 local]
    }
    if {$larger eq ""} {
        puts [format "clock_tree: %s passes %.3f ns at its largest size" $name $slew]
        continue
    }
    $inst swapMaster $larger
    incr repaired
    puts [format "clock_tree: %s passes %.3f ns, now %s" $name $slew [$larger getName]]
}
puts "clock_tree: $repaired local drivers made larger after the balance"

# Report the slew at the clock pins against the leaf slew aim
set worst_leaf 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match core_clk_leaf_* $name] || [string match core_clk_cluster_* $name] || [$inst findITerm GCLK] ne "NULL"} {
        set output [output_of $inst]
        if {[$output getNet] eq "NULL"} continue
        set worst_leaf [expr {max($worst_leaf, [get_property [get_pins "$name/[[$output getMTerm] getName]"] slew_max])}]
    }
}
puts [format "clock_tree: local roots and leaves pass at most %.3f ns against the aim of %.2f ns" $worst_leaf $leaf_slew]

# Write the latest sink for the routed balance to compare
set channel [open $build/logs/7_clock_tree_latest.txt w]
puts $channel [format %.3f [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry latest}]]]
close $channel

# Keep the distribution as built
set_dont_touch [get_cells {core_clk_node_* core_clk_tile_* core_clk_pad_* core_clk_cluster_* core_clk_leaf_*}]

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
