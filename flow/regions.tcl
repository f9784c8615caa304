# Placement bounds

# Sourced by global placement. Each bound is a region with a group of cells
# found by query: the unit's named cells, and the unnamed logic that
# synthesis left between them, which joins the unit that most of its
# neighbours belong to.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo 10.0

# Macro row edges in um, south and north, and the core
set row_edges {}
foreach macro [find_macros] {
    set box [$macro getBBox]
    lappend row_edges [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set row_edges [lsort -real -index 0 -unique $row_edges]
if {[llength $row_edges] != 3} {
    stop_flow "the macros stand in [llength $row_edges] rows, 3 expected"
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

# Unit of a named cell, or empty for the unnamed logic of synthesis
# Named cells outside every pattern, the top level's registers among them,
# belong to no bound. With the top level's snapshot read enable register
# (snap_read_q, the enable of the snapshot banks' clock gate) voted into
# the capture bound by its neighbours, four draws at global routing read
# 8,329 to 9,856 of overflow, against 7,108 to 8,154 with it left out.
proc unit_of {name patterns} {
    regsub -all {\\} $name "" name
    foreach {unit pattern} $patterns {
        if {[string match $pattern $name]} { return $unit }
    }
    if {[regexp {^_\d+_$} $name]} { return "" }
    return other
}

# Clock gate driving a macro's clock pin
proc gates_macro {inst} {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} { return 0 }
    foreach iterm [[$gated getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# Cells of each unit: named cells by pattern, then the unnamed cells by the
# majority of their neighbours over nets of at most 16 pins, in rounds
# A clock gate of an SRAM port joins no bound, as clock buffers do not: the
# clone stage places it at its pin, which may lie outside its unit's bound.
proc unit_cells {patterns} {
    global block
    set unit [dict create]
    set open {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[gates_macro $inst]} {
            dict set unit $inst other
            continue
        }
        set found [unit_of [$inst getName] $patterns]
        if {$found eq ""} { lappend open $inst } else { dict set unit $inst $found }
    }
    for {set round 0} {$round < 6 && [llength $open]} {incr round} {
        set still {}
        set named {}
        foreach inst $open {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set terms [$net getITerms]
                if {[llength $terms] > 16} continue
                foreach other $terms {
                    set neighbour [$other getInst]
                    if {[dict exists $unit $neighbour]} { dict incr votes [dict get $unit $neighbour] }
                }
            }
            if {[dict size $votes]} {
                lappend named $inst [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
            } else {
                lappend still $inst
            }
        }
        foreach {inst found} $named { dict set unit $inst $found }
        set open $still
    }
    set cells [dict create]
    dict for {inst found} $unit { dict lappend cells $found $inst }
    return $cells
}

# Make a region of boxes in um and put the cells in its group
proc add_bound {name boxes cells} {
    global block dbu
    if {![llength $cells]} {
        stop_flow "bound $name finds no cell"
    }
    set region [odb::dbRegion_create $block $name]
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    set size 0.0
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set size [expr {$size + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "regions: %s holds %d cells, %.0f um2, in %.0f um2 (%.1f%%)" $name [llength $cells] $size \
              $area [expr {100.0 * $size / $area}]]
}

# List the bounds and every cell with its bound, or "-" for none
proc write_bounds {path} {
    global block dbu
    set channel [open $path w]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            puts $channel [format "bound\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$region getName] [expr {[$box xMin] / double($dbu)}] \
                               [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set group [$inst getGroup]
        puts $channel "cell\t[$inst getName]\t[expr {$group eq "NULL" ? "-" : [$group getName]}]"
    }
    close $channel
}

# Take the bounds off again
proc drop_bounds {} {
    global block
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "regions: bounds removed"
}

# Put back into its bound each cell that a repair moved out of it
# The bounds are gone after the spare stage, and the timing repair of the
# detailed placement stage can put a cell that it rebuilds far from its
# bound (an inverter of capture 137 um north of it in release 3.1's third
# layout). Each such cell goes to the nearest point 10 um inside its bound,
# for the legalizer to take it from there. Clock gates are left where they
# stand, as tree drivers.
proc return_strays {path} {
    global block dbu
    set boxes {}
    set bound_of {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            bound { dict lappend boxes [lindex $fields 1] [lmap value [lrange $fields 2 5] {expr {round($value * $dbu)}}] }
            cell { if {[lindex $fields 2] ne "-"} { dict set bound_of [lindex $fields 1] [lindex $fields 2] } }
            default { stop_flow "bound list line '$line' is not understood" }
        }
    }
    close $channel
    set inset [expr {round(10.0 * $dbu)}]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $bound_of $name] || [string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach bound_box [dict get $boxes [dict get $bound_of $name]] {
            lassign $bound_box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set best ""; break }
            set nx [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
            set ny [expr {min(max($y, $y0 + $inset), $y1 - $inset)}]
            set distance [expr {hypot($nx - $x, $ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
        }
        if {$best eq ""} continue
        lassign $best distance nx ny
        $inst setLocation [expr {$nx - [$box dx] / 2}] [expr {$ny - [$box dy] / 2}]
        lappend moved [format "%s %.1f um" $name [expr {$distance / $dbu}]]
    }
    puts "regions: [llength $moved] cells returned into their bounds[expr {[llength $moved] ? ": [join [lrange $moved 0 9] {, }]" : ""}]"
}
