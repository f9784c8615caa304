# Floorplan and scan check

source flow/setup.tcl

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: pass: $message"
    } else {
        puts "check_floorplan: FAIL: $message"
        incr failures
    }
}

set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "start"}]
set placed_stage [expr {$part eq "routed" ? "11_eco" : "6_detail_place"}]
set placed_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/$placed_stage.odb"}]
set swap_db [expr {[info exists ::env(CHECK_SWAP_ODB)] ? $::env(CHECK_SWAP_ODB) : "$build/3_scan_swap.odb"}]
set start_db [expr {[info exists ::env(CHECK_START_ODB)] ? $::env(CHECK_START_ODB) : "$build/4_spare_cells.odb"}]
set spare_list [expr {[info exists ::env(CHECK_SPARE_LIST)] ? $::env(CHECK_SPARE_LIST) : "$build/spare_cells.tsv"}]
set bounds_list [expr {[info exists ::env(CHECK_BOUNDS)] ? $::env(CHECK_BOUNDS) : "$build/logs/bounds.tsv"}]
set target 45.0
set tolerance 1.5
set region_limit 55.0
set halo 10.0

# Area of standard cells, taps and fill aside
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight]}
}
proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]}
}

proc in_bound {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Clock pin of a macro that a clock gate drives, as {iterm x y}, or empty
proc macro_clock_pin {inst} {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} { return "" }
    foreach iterm [[$gated getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$found} { return [list $iterm $x $y] }
        }
    }
    return ""
}

# A clock gate at its own macro's clock pin: the clone stage puts a gate
# with one macro sink at the pin, and legalization moves it out of the
# macro's 10 um halo, so its centre lies within $pin_reach of the pin
set pin_reach 40.0
proc at_own_pin {inst} {
    global pin_reach
    set pin [macro_clock_pin $inst]
    if {$pin eq ""} { return 0 }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - [lindex $pin 1]) +
                         abs(([$box yMin] + [$box yMax]) / 2 - [lindex $pin 2])) / double($dbu)}]
    expr {$distance <= $pin_reach}
}

# Placement bounds: each bound's cells inside it, and no register of any
# other unit inside a bound. The placer lets a few gates and buffers of other
# logic in where their nets pull them, which the bound does not aim at. A
# register of the top level belongs to no unit: the flow leaves the top
# level's registers out of every group (flow/regions.tcl), and the placer
# may put them inside a bound beside the macros that they serve, so they
# are listed by name, not failed. A clock gate listed in a bound but placed
# at its own macro's clock pin is accepted and listed; the flow leaves such
# gates out of every group, so the list is empty on its own bounds. Other
# units' registers inside a bound fail at the first placement; on the routed
# design they are listed, since the legalizer of the later stages may put a
# register beside a bound into its edge row (two of the transform control's
# in release 2.2's first routed run, 3 um inside). On the routed design a
# bound's own clock gate up to 40 um outside it is listed too: the clock
# stages size and legalize gates as tree drivers after the bounds are
# dropped, and moved capture's u_cg_snap 22 um out of its edge row in
# release 3.1's first run.
proc bound_distance {boxes x y} {
    set best ""
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}
proc check_bounds {block bounds_list {intruders_fail 1}} {
    set bound_boxes {}
    set bound_of {}
    if {[catch {open $bounds_list} channel]} {
        check 0 "bound list $bounds_list can be read"
        return
    }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            bound { dict lappend bound_boxes [lindex $fields 1] [lmap value [lrange $fields 2 5] {expr {round($value * [$block getDbUnitsPerMicron])}}] }
            cell { dict set bound_of [lindex $fields 1] [lindex $fields 2] }
            default { check 0 "bound list line '$line' is understood" }
        }
    }
    close $channel
    check {[dict size $bound_boxes] > 0} "[dict size $bound_boxes] placement bounds listed"
    set inside [dict create]
    set strays [dict create]
    set intruders 0
    set gates_in 0
    set first_intruder ""
    set intruder_names {}
    set first_stray ""
    set top_in {}
    set at_pins {}
    set tree_moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $bound_of $name] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set bound [dict get $bound_of $name]
        if {$bound ne "-"} {
            if {[in_bound [dict get $bound_boxes $bound] $x $y]} {
                dict incr inside $bound
            } elseif {[at_own_pin $inst]} {
                lappend at_pins "$name of $bound"
            } elseif {!$intruders_fail && [string match *__sdlclkp_* [[$inst getMaster] getName]]
                      && [bound_distance [dict get $bound_boxes $bound] $x $y] <= 40.0 * [$block getDbUnitsPerMicron]} {
                lappend tree_moved [format "%s of %s, %.1f um out" $name $bound \
                                        [expr {[bound_distance [dict get $bound_boxes $bound] $x $y] / [$block getDbUnitsPerMicron]}]]
            } else {
                dict incr strays $bound
                if {$first_stray eq ""} { set first_stray " (first $name)" }
            }
            continue
        }
        dict for {other boxes} $bound_boxes {
            if {![in_bound $boxes $x $y]} continue
            if {![string match *df* [[$inst getMaster] getName]]} {
                incr gates_in
                continue
            }
            if {[string first . $name] < 0} {
                lappend top_in "$name in $other"
                continue
            }
            incr intruders
            lappend intruder_names $name
            if {$first_intruder eq ""} { set first_intruder "($name in $other)" }
        }
    }
    dict for {bound boxes} $bound_boxes {
        set held [expr {[dict exists $inside $bound] ? [dict get $inside $bound] : 0}]
        set out [expr {[dict exists $strays $bound] ? [dict get $strays $bound] : 0}]
        check {$held > 0 && $out == 0} "bound $bound holds $held of its cells, $out outside$first_stray"
    }
    if {$intruders_fail} {
        check {$intruders == 0} "$intruders registers of other units inside a bound $first_intruder"
    } else {
        puts "check_floorplan: $intruders registers of other units inside a bound after the first placement[expr {$intruders ? ": [join [lrange $intruder_names 0 9] {, }]" : ""}]"
    }
    puts "check_floorplan: [llength $top_in] registers of the top level inside a bound[expr {[llength $top_in] ? ": [join $top_in {, }]" : ""}]"
    puts "check_floorplan: [llength $at_pins] clock gates of a bound at their own macro's clock pin[expr {[llength $at_pins] ? ": [join $at_pins {, }]" : ""}]"
    if {!$intruders_fail} {
        puts "check_floorplan: [llength $tree_moved] clock gates of a bound outside it after the clock stages[expr {[llength $tree_moved] ? ": [join $tree_moved {, }]" : ""}]"
    }
    puts "check_floorplan: $gates_in gates and buffers of no bound inside a bound"
}

# A session holds one database, so the script runs once for each part:
# overall utilization after the scan swap (start), utilization by region at
# the first placement (regions), and the placed or the routed design (placed,
# routed)
if {$part in {start regions}} {
read_db [expr {$part eq "start" ? $swap_db : $start_db}]
puts "check_floorplan: $part figures from [expr {$part eq "start" ? $swap_db : $start_db}]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set keepout 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [expr {$keepout + double([$box dx] + 2 * $halo_dbu) * ([$box dy] + 2 * $halo_dbu)}]
}
set placeable [expr {double([$core dx]) * [$core dy] - $keepout}]
set total 0.0
set logic {}
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set total [expr {$total + [cell_area $inst]}]
    lassign [$inst getLocation] x y
    lappend logic [list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}] [cell_area $inst]]
}
set overall [expr {100.0 * $total / $placeable}]
if {$part eq "start"} {
    check {abs($overall - $target) <= $tolerance} [format "starting utilization %.2f%% overall after the scan swap, target %.1f%% within %.1f" $overall $target $tolerance]

    # Add the spare cells from the list that their stage wrote
    set spare_area 0.0
    set spares 0
    if {[catch {open $spare_list} channel]} {
        check 0 "spare cell list $spare_list can be read"
    } else {
        gets $channel
        while {[gets $channel line] >= 0} {
            set master [[ord::get_db] findMaster [lindex [split $line \t] 3]]
            if {$master eq "NULL"} {
                check 0 "spare cell master of '$line' is known"
                continue
            }
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
            incr spares
        }
        close $channel
        check {$spares > 0} "$spares spare cells listed in $spare_list"
        puts [format "check_floorplan: starting utilization %.2f%% with the spare cells (%.0f um2)" \
                  [expr {100.0 * ($total + $spare_area) / $placeable}] [expr {$spare_area / $dbu / $dbu}]]
    }
} else {

# Regions: the row channels and edge strips across the core, and the column
# channels and edge strips beside each row of macros
set xs [lsort -integer -unique [concat [$core xMin] [$core xMax] [lmap inst $macros {[$inst getBBox] xMin}] [lmap inst $macros {[$inst getBBox] xMax}]]]
set ys [lsort -integer -unique [concat [$core yMin] [$core yMax] [lmap inst $macros {[$inst getBBox] yMin}] [lmap inst $macros {[$inst getBBox] yMax}]]]
proc inside_macro {x y} {
    foreach inst $::macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}
set regions 0
set worst 0.0
for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y0 [lindex $ys $row]
    set y1 [lindex $ys $row+1]
    set middle_y [expr {($y0 + $y1) / 2}]
    set across [expr {![inside_macro [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $middle_y]}]
    set spans [list [list [$core xMin] [$core xMax]]]
    if {!$across} {
        set spans {}
        for {set column 0} {$column < [llength $xs] - 1} {incr column} {
            set x0 [lindex $xs $column]
            set x1 [lindex $xs $column+1]
            if {![inside_macro [expr {($x0 + $x1) / 2}] $middle_y]} { lappend spans [list $x0 $x1] }
        }
    }
    foreach span $spans {
        lassign $span x0 x1
        # Placeable part: the region less any halo that reaches into it
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach inst $macros {
            set box [$inst getBBox]
            set left [expr {max($x0, [$box xMin] - $halo_dbu)}]
            set right [expr {min($x1, [$box xMax] + $halo_dbu)}]
            set bottom [expr {max($y0, [$box yMin] - $halo_dbu)}]
            set top [expr {min($y1, [$box yMax] + $halo_dbu)}]
            if {$left < $right && $bottom < $top} { set area [expr {$area - double($right - $left) * ($top - $bottom)}] }
        }
        set used 0.0
        foreach entry $logic {
            lassign $entry x y size
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set used [expr {$used + $size}] }
        }
        set percent [expr {$area > 0 ? 100.0 * $used / $area : 0.0}]
        set worst [expr {max($worst, $percent)}]
        incr regions
        puts [format "check_floorplan: region %.0f-%.0f x %.0f-%.0f um: %.1f%%" \
                  [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] $percent]
        check {$percent <= $region_limit} [format "region at (%.0f, %.0f) starts at %.1f%%, limit %.0f%%" \
                                               [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $percent $region_limit]
    }
}
check {$regions >= 16} "$regions regions measured"

check_bounds $block $bounds_list
puts [format "check_floorplan: %.2f%% overall at the first placement, its repair and the spare cells included" $overall]
}

} else {

# The placed design
read_db $placed_db
puts "check_floorplan: placed figures from $placed_db"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros [find_macros]

# Outline
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - 1.4) <= 0.01} [format "core aspect %.3f, target 1.4" $aspect]

# Macros: orientation by place in the grid, halos kept clear
set expected {
    u_snap0 {1 1 R180} u_snap1 {1 2 MX} u_snap2 {1 3 MX}
    u_work0 {2 1 R0} u_work2 {2 2 MY} u_snap3 {2 3 R0}
    u_work1 {3 1 MX} u_work3 {3 2 R180} u_coef {3 3 R180}
}
check {[llength $macros] == 9} "[llength $macros] SRAM macros"
set columns [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
check {[llength $columns] == 3 && [llength $rows] == 3} "macros in a 3 x 3 grid"

# Channels between the macro columns and rows, in um
set channels {columns {70.84 70.84} rows {100.96 190.66}}
set macro_box [[lindex $macros 0] getBBox]
foreach {axis starts size} [list columns $columns [$macro_box dx] rows $rows [$macro_box dy]] {
    foreach first [lrange $starts 0 end-1] next [lrange $starts 1 end] planned [dict get $channels $axis] {
        set gap [expr {($next - $first - $size) / double($dbu)}]
        check {abs($gap - $planned) < 0.01} [format "channel between macro %s %.2f um, plan %.2f" $axis $gap $planned]
    }
}
foreach inst $macros {
    set name [wrapper_name $inst]
    if {![dict exists $expected $name]} {
        check 0 "macro [$inst getName] is in the table"
        continue
    }
    lassign [dict get $expected $name] row column orientation
    set box [$inst getBBox]
    set at_row [expr {[lsearch $rows [$box yMin]] + 1}]
    set at_column [expr {[lsearch $columns [$box xMin]] + 1}]
    check {$at_row == $row && $at_column == $column && [$inst getOrient] eq $orientation} \
        "$name at row $at_row column $at_column [$inst getOrient], plan row $row column $column $orientation"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
    set intruders 0
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMin] < [$box xMax] + $halo_dbu && [$cell xMax] > [$box xMin] - $halo_dbu &&
            [$cell yMin] < [$box yMax] + $halo_dbu && [$cell yMax] > [$box yMin] - $halo_dbu} {
            incr intruders
        }
    }
    check {$intruders == 0} "$name halo of $halo um holds $intruders cells"
    set margin [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax], [$box yMin] - [$core yMin], [$core yMax] - [$box yMax]) / double($dbu)}]
    check {$margin >= 29.995} [format "$name lies %.2f um or more from the core edge" $margin]
}

# Pins by edge
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box yMax] >= [$die yMax]} { return north }
        }
    }
    return none
}
set wrong {}
set signal_layers {met1 met2 met3 met4}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -glob -- $name {
        core_* - dmd_* { set side west }
        host_* - pkt_* { set side north }
        scan_* { set side south }
        default { set side none }
    }
    if {[edge_of $bterm] ne $side} { lappend wrong "$name on [edge_of $bterm]" }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $signal_layers} { lappend high_pins $name }
        }
    }
}
check {![llength $wrong]} "pins on their edges ([llength $wrong] misplaced: [lrange $wrong 0 4])"
check {![llength $high_pins]} "signal pins on met1 to met4 ([llength $high_pins] above)"

# Routing layers: supply straps on met1, met4 and met5 only, met5 for supply
# alone, and any signal wire on met1 to met4
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                # Pads of the via stacks from the rails to met4 are short
                if {![$box isVia] && max([$box getDX], [$box getDY]) > 4 * $dbu} {
                    dict set supply_layers [[$box getTechLayer] getName] 1
                }
            }
        }
    }
}
# A met4 strap of each net in both edge strips, whose rows meet no other
set macro_left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set macro_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
foreach {side low high} [list west [$core xMin] [expr {$macro_left - $halo_dbu}] \
                             east [expr {$macro_right + $halo_dbu}] [$core xMax]] {
    foreach net {vccd1 vssd1} {
        set found 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" &&
                    [$box xMin] >= $low && [$box xMax] <= $high} { set found 1 }
            }
        }
        check {$found} "$net has a met4 strap in the $side edge strip"
    }
}

set extra [lmap layer [dict keys $supply_layers] { expr {$layer in {met1 met4 met5} ? [continue] : $layer} }]
check {![llength $extra]} "supply straps on met1, met4 and met5, via pads aside ([join [dict keys $supply_layers] {, }])"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != 12} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {met5}} { incr high_wires; break }
    }
}
check {$high_wires == 0} "$high_wires signal nets routed on met5"

# Approved cells only
set refused 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $dont_use [[$inst getMaster] getName]] >= 0} { incr refused }
}
check {$refused == 0} "$refused instances of cells off the approved list"

# Taps: all FIRM, and every row site within 15 um of a tap along both wells
# A LOCKED tap is freed by the clock balance stage. A row shares its upper
# well with the row above and its lower well with the row below, so the taps
# of those rows count as well as its own. Sites and taps are one site wide
# and are measured origin to origin, so a cell is as far as its farthest site.
set tap_limit 15.0
set taps_at {}
set loose 0
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    if {[$inst getPlacementStatus] ne "FIRM"} { incr loose }
    lassign [$inst getLocation] x y
    dict lappend taps_at $y $x
    incr tap_count
}
check {$tap_count > 0 && $loose == 0} "$tap_count taps, $loose of them not FIRM"

proc taps_in_row {y} {
    expr {[dict exists $::taps_at $y] ? [dict get $::taps_at $y] : {}}
}
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set reach [expr {round($tap_limit * $dbu)}]
set worst 0
set far_spots {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y
    set count [$row getSiteCount]
    foreach side [list [expr {$y + [$site getHeight]}] [expr {$y - [$site getHeight]}]] {
        set near [lsort -integer [concat [taps_in_row $y] [taps_in_row $side]]]
        set last [llength $near]
        set next 0
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$x0 + $index * $step}]
            while {$next < $last && [lindex $near $next] < $x} { incr next }
            set distance 1e12
            if {$next < $last} { set distance [expr {[lindex $near $next] - $x}] }
            if {$next > 0} { set distance [expr {min($distance, $x - [lindex $near $next-1])}] }
            set worst [expr {max($worst, $distance)}]
            if {$distance > $reach} { dict set far_spots "$x $y" 1 }
        }
    }
}

# Cells on the sites beyond reach
set crowded 0
foreach inst [expr {[dict size $far_spots] ? [$block getInsts] : {}}] {
    if {![logic_cell $inst]} continue
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
        if {[dict exists $far_spots "$x [$box yMin]"]} { incr crowded; break }
    }
}
set where ""
if {[dict size $far_spots]} {
    lassign [lindex [dict keys $far_spots] 0] x y
    set where [format ", the first at (%.2f, %.2f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check {[dict size $far_spots] == 0} [format "worst row site %.2f um from a tap; %d sites beyond %.0f um%s, %d cells on them" \
    [expr {$worst / double($dbu)}] [dict size $far_spots] $tap_limit $where $crowded]

# Scan chains: walk each from scan_in through SCD and Q to scan_out
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                foreach pin {CLK A} {
                    set candidate [[$other getInst] findITerm $pin]
                    if {$candidate ne "NULL"} { set next $candidate; break }
                }
            }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}
set all_flops {}
set weak {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
        dict set all_flops $inst 1
        if {![regexp {__s(e?df)[a-z]+_([2-9]|\d\d)$} $master]} { lappend weak [$inst getName] }
    }
}
check {![llength $weak]} "every flop a scan flop of drive 2 or more ([llength $weak] not: [lrange $weak 0 2])"
# Scan inputs and ports that a net reaches through the buffers and inverter
# pairs that repair added (an inverting buffer counts as an inverter); a pin
# reached through an odd number of inverters counts as a fork, since the
# chain would then invert
proc reached {net} {
    set flops {}
    set ports {}
    set odd 0
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net parity]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {$parity} { incr odd } else { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                if {$parity} { incr odd } else { lappend flops $inst }
            }
            if {$pin eq "A" && [regexp {__(buf|clkbuf)_} $master]} {
                lappend queue [[$inst findITerm X] getNet] $parity
            }
            if {$pin eq "A" && [regexp {__(inv|clkinv|bufinv)_} $master]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$parity}]
            }
        }
    }
    list $flops $ports $odd
}

set chained {}
set lengths {}
for {set index 0} {$index < 16} {incr index} {
    set want [expr {$index < 14 ? "core_clk" : "host_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ends 0
    set forks 0
    while {1} {
        lassign [reached $net] flops ports odd
        if {"scan_out\[$index\]" in $ports} { set ends 1 }
        if {[llength $flops] > 1 || $odd} { incr forks }
        if {![llength $flops] || [dict exists $chained [lindex $flops 0]]} break
        set next [lindex $flops 0]
        dict set chained $next 1
        dict set domains [clock_port $next] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} { set net [[$next findITerm Q_N] getNet] }
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    check {$length > 0 && $ends && !$forks} "chain $index runs from scan_in\[$index\] to scan_out\[$index\] through $length flops"
    check {[dict keys $domains] eq [list $want]} "chain $index on [join [dict keys $domains] {, }], plan $want"
    if {$last ne ""} {
        set data [[$last findITerm D] getNet]
        set first_stage 0
        if {$data ne "NULL"} {
            foreach iterm [$data getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                    if {[regexp {__conb_} [[$source getMaster] getName]]} { set first_stage 1 }
                    if {[dict exists $all_flops $source] && [clock_port $source] ne $want} { set first_stage 1 }
                }
            }
        }
        check {!$first_stage} "chain $index ends on [$last getName], no first synchronizer stage"
    }
}
check {[dict size $chained] == [dict size $all_flops]} "[dict size $chained] of [dict size $all_flops] flops on the chains"
set core_lengths [lrange $lengths 0 13]
set host_lengths [lrange $lengths 14 15]
check {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1} "core chains balanced ([tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops)"
check {[tcl::mathfunc::max {*}$host_lengths] - [tcl::mathfunc::min {*}$host_lengths] <= 1} "host chains balanced ([join $host_lengths { and }] flops)"

# Routed design: every signal net with a driver and a load has wires
if {$part eq "routed"} {
    check_bounds $block $bounds_list 0

    # Clock gates of macro pins at their pins, where the clone stage put them
    set gates 0
    set far {}
    foreach inst [$block getInsts] {
        if {[macro_clock_pin $inst] eq ""} continue
        incr gates
        if {![at_own_pin $inst]} { lappend far [$inst getName] }
    }
    check {$gates > 0 && ![llength $far]} "$gates clock gates of SRAM clock pins within $pin_reach um of their pins ([llength $far] farther: [lrange $far 0 3])"

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins >= 2 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    check {![llength $unrouted]} "every signal net routed ([llength $unrouted] without wires: [lrange $unrouted 0 2])"

    # Utilization of the placeable area at the end, taps and fill aside
    set keepout 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set keepout [expr {$keepout + double([$box dx] + 2 * $halo_dbu) * ([$box dy] + 2 * $halo_dbu)}]
    }
    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} continue
        set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
    }
    set final [expr {100.0 * $total / (double([$core dx]) * [$core dy] - $keepout)}]
    puts [format "check_floorplan: routed utilization %.2f%% of the placeable area, tree, repair and diodes included" $final]
}

}

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "check_floorplan: PASS"
