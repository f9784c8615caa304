# Floorplan

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design pnm_echo
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard-cell area as it will stand after the scan swap
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_master [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %.0f um2 of cells after the scan swap, %d flip-flops" $cell_area $flops]

# Outline from the starting utilization
# The placeable area is the core less the macros and their halos.
set utilization 0.45
set aspect 1.4
set halo 10.0
set sram [$db findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]
set macros [find_macros]
set keepout [expr {[llength $macros] * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
set core_area [expr {$cell_area / $utilization + $keepout}]
set site_width 0.46
set row_height 2.72
set derived_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
puts [format "floorplan: %.2f um of core width from the starting utilization" $derived_width]

# Core frozen with the RTL
# The outline was fixed from the netlist of the RTL freeze; later netlists
# are held to it, which the starting utilization check then measures.
set core_width 2251.70
set core_height 1610.24
puts [format "floorplan: core %.2f x %.2f um, %d macros" $core_width $core_height [llength $macros]]

# Die with a ring for the pins, whole sites and rows wide
set ring_x [expr {22 * $site_width}]
set ring_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $ring_x}]
set die_height [expr {$core_height + 2 * $ring_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $ring_x $ring_y [expr {$ring_x + $core_width}] [expr {$ring_y + $core_height}]] \
    -site unithd
make_tracks

set margin 30.0

# Channels
# Columns share the spare width evenly. Rows share the spare height by the
# logic that each row channel holds: capture and its reciprocal (about 28% of
# the cells) between rows 1 and 2, bounded there with the south strip and the
# channels beside row 1, and both lanes, the crossbar, peak search and
# extraction between rows 2 and 3, where the working banks' read ports face.
# With the capture bound and release 2.0's leaf slew aim, a lower share of
# 0.34 gave global routing 5,580 to 7,558 of overflow over five draws, 0.30
# gave 10,865 to 12,880 (row channel 1-2 over its horizontal tracks) and
# 0.45 gave 9,645 to 11,505 (row channel 2-3 over them), as
# runs/floorplan_release21.rst records.
set lower_share 0.34
set column_gap [expr {($core_width - 2 * $margin - 3 * $macro_width) / 2}]
set row_spare [expr {$core_height - 2 * $margin - 3 * $macro_height}]
set row_gaps [list [expr {$row_spare * $lower_share}] [expr {$row_spare * (1 - $lower_share)}]]
puts [format "floorplan: column channels %.1f um, row channels %.1f and %.1f um" \
          $column_gap {*}$row_gaps]
if {$column_gap < 2 * $halo || [lindex $row_gaps 1] < 2 * $halo} {
    stop_flow "the outline leaves no channel between the macros"
}

# Corners of the grid cells, from the west and from the south
set grid_x [list [expr {$ring_x + $margin}]]
lappend grid_x [expr {[lindex $grid_x 0] + $macro_width + $column_gap}]
lappend grid_x [expr {[lindex $grid_x 1] + $macro_width + $column_gap}]
set grid_y [list [expr {$ring_y + $margin}]]
lappend grid_y [expr {[lindex $grid_y 0] + $macro_height + [lindex $row_gaps 0]}]
lappend grid_y [expr {[lindex $grid_y 1] + $macro_height + [lindex $row_gaps 1]}]

# Snap a length in microns to a grid, down or up
proc snap {value step {direction down}} {
    set count [expr {$value / $step}]
    set count [expr {$direction eq "down" ? floor($count + 1e-9) : ceil($count - 1e-9)}]
    expr {$count * $step}
}

# Macro table: row, column, orientation by wrapper instance
set places {
    u_snap0 1 1 R180
    u_snap1 1 2 MX
    u_snap2 1 3 MX
    u_work0 2 1 R0
    u_work2 2 2 MY
    u_snap3 2 3 R0
    u_work1 3 1 MX
    u_work3 3 2 R180
    u_coef  3 3 R180
}

# Place the macros
# Each top edge sits 1.5 um above a line of the 6.9 um grid, which the router
# needs to reach the pins along that edge. Rows and columns 1 and 2 round up
# to their grids and row and column 3 down, so the 30 um margins hold.
set placed {}
foreach inst $macros {
    set name [wrapper_name $inst]
    set entry [lsearch -exact $places $name]
    if {$entry < 0 || $entry % 4 != 0} {
        stop_flow "macro [$inst getName] has no place in the table"
    }
    lassign [lrange $places $entry+1 $entry+3] row column orientation
    set x [snap [lindex $grid_x $column-1] $site_width [expr {$column == 3 ? "down" : "up"}]]
    set top [expr {[lindex $grid_y $row-1] + $macro_height}]
    set direction [expr {$row == 3 ? "down" : "up"}]
    set top [expr {[snap [expr {$top - 1.5}] 6.9 $direction] + 1.5}]
    set y [expr {round(($top - $macro_height) * 1000) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set placed $name [list $row $column $orientation]
    puts "floorplan: $name at ($x, $y) $orientation, row $row column $column"
}
if {[dict size $placed] != 9} {
    stop_flow "[dict size $placed] macros placed, 9 expected"
}

# Check the macros against the core, the grid and each other
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop_flow "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        stop_flow "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ne [lindex [dict get $placed [wrapper_name $inst]] 2]} {
        stop_flow "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set far [$other getBBox]
        if {[$box xMin] - $halo_dbu < [$far xMax] && [$far xMin] < [$box xMax] + $halo_dbu &&
            [$box yMin] - $halo_dbu < [$far yMax] && [$far yMin] < [$box yMax] + $halo_dbu} {
            stop_flow "macro $name overlaps [$other getName] or its halo"
        }
    }
}
puts "floorplan: macros inside the core, on grid, apart by their halos"

# Rows stop at the halos, then taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Fix the taps as FIRM
# Tapcell leaves them LOCKED, which the clock balance stage turns back to
# PLACED along with the cells that it locked itself, and the repair on the
# routed wires then moved taps. The first site of each row is 13.8 um from
# its nearest tap, so a tap moved three sites away, or into another row,
# leaves sites beyond the 15 um limit.
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        $inst setPlacementStatus FIRM
        incr taps
    }
}
puts "floorplan: $taps taps fixed"

# Pins by edge
# The stream and core_clk enter at the channel between rows 1 and 2, and the
# test pins lie along the south edge under the two column channels. Each
# keeps the order along its edge that release 2.0 placed it in, which the
# chip top is wired to: the west pins from south to north two met3 tracks
# apart, centred on the channel, and the test pins at release 2.0's places.
set west_order {
    dmd_data[32] dmd_data[34] dmd_data[36] dmd_data[39] dmd_data[45] dmd_data[42] dmd_data[46] dmd_data[43]
    dmd_data[41] dmd_data[7] dmd_data[5] dmd_data[6] dmd_data[4] dmd_data[3] dmd_data[1] dmd_data[2]
    dmd_data[8] dmd_data[10] dmd_data[9] dmd_data[0] dmd_data[33] dmd_data[11] dmd_data[12] dmd_data[14]
    dmd_data[17] dmd_data[35] dmd_data[20] dmd_data[18] dmd_data[21] dmd_data[19] dmd_data[22] dmd_data[23]
    dmd_data[16] dmd_data[13] dmd_data[26] dmd_data[24] dmd_data[25] dmd_data[28] dmd_data[29] dmd_data[27]
    dmd_data[30] dmd_data[40] dmd_data[37] dmd_data[38] dmd_data[15] dmd_valid dmd_ready dmd_data[31]
    dmd_data[44] dmd_data[47] core_clk core_rst_n
}
set south_places {
    scan_in[0] 723.81 scan_in[1] 724.73 scan_in[2] 725.65 scan_in[3] 726.57 scan_in[4] 727.49
    scan_in[5] 728.41 scan_out[0] 782.69 scan_out[1] 784.53 scan_in[6] 785.45 scan_out[2] 786.37
    scan_in[7] 787.29 scan_out[3] 788.21 scan_out[4] 789.13 scan_out[7] 790.05 scan_out[5] 790.97
    scan_out[6] 791.89 scan_mode 792.81 scan_en 793.73 scan_in[10] 1478.21 scan_in[11] 1479.13
    scan_in[12] 1480.05 scan_out[10] 1489.25 scan_out[11] 1491.09 scan_out[12] 1492.01
    scan_out[13] 1493.85 scan_out[14] 1495.69 scan_out[15] 1497.53 scan_out[8] 1498.45
    scan_out[9] 1501.21 scan_in[13] 1539.85 scan_in[14] 1540.77 scan_in[15] 1541.69
    scan_in[8] 1547.21 scan_in[9] 1548.13
}
if {[llength [get_ports {core_clk core_rst_n dmd_*}]] != [llength $west_order] ||
    [llength [get_ports scan_*]] != [dict size $south_places]} {
    stop_flow "the west and south pin lists do not name every stream, clock, reset and test port"
}
set west_low [expr {[lindex $grid_y 0] + $macro_height + $halo}]
set west_high [expr {[lindex $grid_y 1] - $halo}]
set west_pitch [expr {2 * 0.68}]
set west_first [expr {($west_low + $west_high - $west_pitch * ([llength $west_order] - 1)) / 2}]
set west_first [expr {0.34 + [snap [expr {$west_first - 0.34}] 0.68 up]}]
if {$west_first < $west_low} {
    stop_flow "the west pins do not fit between rows 1 and 2"
}
set index 0
foreach name $west_order {
    place_pin -pin_name $name -layer met3 -location [list 0 [expr {$west_first + $index * $west_pitch}]] \
        -force_to_die_boundary
    incr index
}
foreach {name x} $south_places {
    place_pin -pin_name $name -layer met2 -location [list $x 0] -force_to_die_boundary
}
puts [format "floorplan: %d west pins from y %.2f to %.2f um, %d south pins at release 2.0's places" \
          [llength $west_order] $west_first [expr {$west_first + ([llength $west_order] - 1) * $west_pitch}] \
          [dict size $south_places]]

# Packet pins along the north edge
# They spread over the north strip on both sides of the channel between
# columns 2 and 3, 30 met2 tracks apart, inbound pins to the west, outbound
# to the east and host_clk between them. Packed into the 71 um over the
# channel, their port buffers left 3,080 router violations there.
set north_names {pkt_in_valid pkt_in_last}
for {set bit 0} {$bit < 32} {incr bit} { lappend north_names "pkt_in_data\[$bit\]" }
lappend north_names pkt_in_ready host_rst_n host_clk pkt_out_ready pkt_out_valid pkt_out_last
for {set bit 0} {$bit < 32} {incr bit} { lappend north_names "pkt_out_data\[$bit\]" }
if {[llength [get_ports {host_* pkt_*}]] != [llength $north_names]} {
    stop_flow "[llength [get_ports {host_* pkt_*}]] packet and host ports, [llength $north_names] in the pin order"
}
set pin_pitch [expr {30 * 0.46}]
set centre [expr {[lindex $grid_x 1] + $macro_width + $column_gap / 2}]
set first [snap [expr {$centre - $pin_pitch * ([llength $north_names] - 1) / 2}] 0.46]
set index 0
foreach name $north_names {
    place_pin -pin_name $name -layer met2 -location [list [expr {$first + 0.23 + $index * $pin_pitch}] $die_height] \
        -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d north pins from x %.2f to %.2f um" [llength $north_names] $first \
          [expr {$first + ([llength $north_names] - 1) * $pin_pitch}]]

# Report the figures that the floorplan check reads
set placeable [expr {$core_width * $core_height - $keepout}]
puts [format "floorplan: starting utilization %.2f%% of %.0f um2 placeable" \
          [expr {100.0 * $cell_area / $placeable}] $placeable]

save_stage 1_floorplan
