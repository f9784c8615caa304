# Test top: floorplan, grid, placement, trees and routes

set build $::env(ABSTRACT_BUILD)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(ABSTRACT_LEF)

# Read the slow and fast corners, each with the block's functional model
define_corners ss_100C_1v60 ff_n40C_1v95
foreach {corner cells model} [list ss_100C_1v60 $::env(SLOW_LIB) $::env(ABSTRACT_LIB) \
                                   ff_n40C_1v95 $::env(FAST_LIB) $::env(ABSTRACT_FAST_LIB)] {
    read_liberty -corner $corner $cells
    read_liberty -corner $corner $model
}
read_verilog $build/abstract_top.v
link_design abstract_top
set mode func
read_sdc $::env(ABSTRACT_TOP_SDC)

set channel [open $::env(DONT_USE_FILE)]
set_dont_use [split [string trim [read $channel]] \n]
close $channel

# Estimate wires as the block's flow does
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
if {[info exists ::env(PNR_ESTIMATES)] && $::env(PNR_ESTIMATES) ne ""} {
    source $::env(PNR_ESTIMATES)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    global failures
    puts "abstract_top: FAIL: $message"
    incr failures
}

# Outline: the block with a margin of 130 sites and 22 rows on each side,
# inside a ring of 12 sites and 2 rows
set block_inst [$block findInst u_echo]
set master [$block_inst getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set ring_x [expr {12 * 0.46}]
set ring_y [expr {2 * 2.72}]
set margin_x [expr {130 * 0.46}]
set margin_y [expr {22 * 2.72}]
set core_width [expr {$block_width + 2 * $margin_x}]
set core_height [expr {$block_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $ring_x}]
set die_height [expr {$core_height + 2 * $ring_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $ring_x $ring_y [expr {$ring_x + $core_width}] [expr {$ring_y + $core_height}]] \
    -site unithd
make_tracks
set block_x [expr {$ring_x + $margin_x}]
set block_y [expr {$ring_y + $margin_y}]
place_macro -macro_name u_echo -location [list $block_x $block_y] -orientation R0 -exact
$block_inst setPlacementStatus FIRM
puts [format "abstract_top: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $block_x $block_y]

# Rows around the block, then taps
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Ports on the edges that the block's pins face
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n dmd_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {host_clk host_rst_n pkt_*}] -region top:*
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# Supply nets
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power vccd1 -ground vssd1

# Block straps on met5 that reach both of its edges, by net, in die
# coordinates
lassign [$block_inst getLocation] origin_x origin_y
set block_straps {}
foreach net {vccd1 vssd1} {
    foreach mpin [[$master findMTerm $net] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] > 0 || [$box xMax] < [$master getWidth]} continue
            dict lappend block_straps $net [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                                                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
    }
}
if {![dict exists $block_straps vccd1] || ![dict exists $block_straps vssd1]} {
    puts "abstract_top: FAIL: the abstract has no met5 strap of vccd1 or vssd1 across the block"
    exit 1
}
set first_power [lindex [lsort -integer -index 1 [dict get $block_straps vccd1]] 0]
set first_ground [lindex [lsort -integer -index 1 [dict get $block_straps vssd1]] 0]
set power_centre [expr {([lindex $first_power 1] + [lindex $first_power 3]) / 2.0 / $dbu}]
set ground_centre [expr {([lindex $first_ground 1] + [lindex $first_ground 3]) / 2.0 / $dbu}]
set strap_width [expr {double([lindex $first_power 3] - [lindex $first_power 1]) / $dbu}]
set strap_pitch [expr {2 * abs($ground_centre - $power_centre)}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set strap_offset [expr {fmod($power_centre - $core_y, $strap_pitch)}]
puts [format "abstract_top: met5 straps %.2f um wide on a %.2f um pitch, first vccd1 at %.2f um" \
          $strap_width $strap_pitch $power_centre]

# Supply grid: rails, met4 straps, which stop at the block, and met5 straps on
# the pitch and offset of the block's own
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 50.0 -offset 25.0
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
pdngen

# Carry each met5 strap across the block
# The grid generator stops the straps short of a block with supply pins on
# their layer, so each strap that lines up with a block strap of its own net
# gets one more shape from its end west of the block to its end east of it,
# lapping over both by a strap width.
set block_box [$block_inst getBBox]
set bridged 0
dict for {net straps} $block_straps {
    set wire [lindex [[$block findNet $net] getSWires] 0]
    set layer [[$db getTech] findLayer met5]
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set west ""
        set east ""
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
            if {[$shape yMin] != $y0 || [$shape yMax] != $y1} continue
            if {[$shape xMax] <= [$block_box xMin]} { set west [$shape xMax] }
            if {[$shape xMin] >= [$block_box xMax]} { set east [$shape xMin] }
        }
        if {$west eq "" || $east eq ""} continue
        set lap [expr {$y1 - $y0}]
        odb::dbSBox_create $wire $layer [expr {$west - $lap}] $y0 [expr {$east + $lap}] $y1 STRIPE
        incr bridged
    }
}
puts "abstract_top: $bridged met5 straps carried across the block"

# Every block strap across the block lies under a top strap of its own net,
# and no strap of the other net touches it
set top_shapes {}
foreach net {vccd1 vssd1} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            dict lappend top_shapes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set joined 0
dict for {net straps} $block_straps {
    set other [expr {$net eq "vccd1" ? "vssd1" : "vccd1"}]
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set covered 0
        foreach shape [dict get $top_shapes $net] {
            lassign $shape a0 b0 a1 b1
            if {$a0 <= $x0 && $a1 >= $x1 && $b0 <= $y0 && $b1 >= $y1} { set covered 1 }
        }
        foreach shape [dict get $top_shapes $other] {
            lassign $shape a0 b0 a1 b1
            if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                fail "a $other strap overlaps the $net strap of the block at y [expr {$y0 / double($dbu)}] um"
            }
        }
        if {$covered} {
            incr joined
        } else {
            fail "the $net strap of the block at y [expr {$y0 / double($dbu)}] um has no top strap over it"
        }
    }
}
set strap_total [llength [concat {*}[dict values $block_straps]]]
puts "abstract_top: $joined of $strap_total block straps under a top strap of their net"
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net -error_file $build/pdn_$net.rpt} message]} {
        fail "the $net grid is not connected: $message"
    }
}

# Placement
global_placement -density 0.5
detailed_placement
check_placement -verbose

# Clock trees, balanced against the insertion that the model gives the
# block's clock pins
clock_tree_synthesis
detailed_placement
report_clock_latency -include_internal_latency -digits 3

# Count the port budgets from the top's own trees
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_TOP_SDC)

# Report hold before repair at each corner
estimate_parasitics -placement
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "abstract_top: hold before repair at %s, worst %.3f ns" $corner [worst_slack -min -scene $corner]]
}
report_checks -path_delay min -group_path_count 5 -format end -digits 3

# Pad hold at both corners, then legalize
# The top's input ports miss hold at their registers, because a budget
# outside counts from the early arrival at the reference register and the
# capture from the late one, with no reconvergence credit between the two.
# The margin covers what the placement estimate leaves out against the
# extracted routes. The paths at the block's pins hold more than the margin,
# so the repair leaves the boundary that the block is compared on.
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Report timing after repair at each corner
estimate_parasitics -placement
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts [format "abstract_top: after repair at %s, worst setup %.3f ns, worst hold %.3f ns" $corner \
              [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# Routes
set_routing_layers -signal met1-met4
global_route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $build/drc.rpt -verbose 1
global_connect

# Route results: no violation and no open
# The router leaves its report empty when nothing is left; a report that is
# not empty fails even where no violation line in it can be read.
set violations 0
if {[file exists $build/drc.rpt] && [file size $build/drc.rpt] > 0} {
    set channel [open $build/drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
    close $channel
    if {!$violations} { fail "the routing report $build/drc.rpt holds lines that are not read" }
}
puts "abstract_top: $violations routing violations"
if {$violations} { fail "$violations routing violations" }
set opens [check_wiring -verbose]
puts "abstract_top: $opens wiring faults"
if {$opens} { fail "$opens wiring faults" }

write_db $build/abstract_top.odb
write_def $build/abstract_top.def
if {$failures} {
    puts "abstract_top: LAYOUT FAIL, $failures checks failed"
    exit 1
}
puts "abstract_top: LAYOUT PASS"
