# Spare cells

source flow/setup.tcl
load_stage $build/4_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group contents
# Each entry is a cell name in the group, its master and the tie of each
# input. Spare inputs tie low, except the flops' set and reset, which tie
# inactive. The flops' clock, test enable and test data join the tree and
# the chains like any register's.
set contents {
    rflop  sdfrtp_2 {D lo RESET_B hi}
    sflop  sdfstp_2 {D lo SET_B hi}
    xnor   xnor2_2  {A lo B lo}
    buf    buf_8    {A lo}
    mux    mux2_2   {A0 lo A1 lo S lo}
    ao     a21o_2   {A1 lo A2 lo B1 lo}
    oa     o21a_2   {A1 lo A2 lo B1 lo}
    nand_0 nand2_2  {A lo B lo}
    nand_1 nand2_2  {A lo B lo}
    nor_0  nor2_2   {A lo B lo}
    nor_1  nor2_2   {A lo B lo}
    inv_0  inv_2    {A lo}
    inv_1  inv_2    {A lo}
    tie    conb_1   {}
    diode  diode_2  {DIODE lo}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_area 0.0
foreach {name master ties} $contents {
    set cell [$db findMaster sky130_fd_sc_hd__$master]
    set group_area [expr {$group_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}
puts [format "spare_cells: a group holds %d cells, %.1f um2" [expr {[llength $contents] / 3}] $group_area]

# Clock domain of every register, through buffers and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set candidate [[$driver getInst] findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Macros and hot spots
# The channel between columns 1 and 2 beside rows 2 and 3 and the north
# strip overflow at global routing, so groups go there only for cells that
# no other place reaches.
set macros [find_macros]
set columns [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
proc macro_box {column row} {
    foreach inst $::macros {
        set box [$inst getBBox]
        if {[$box xMin] == [lindex $::columns $column] && [$box yMin] == [lindex $::rows $row]} { return $box }
    }
    stop_flow "no macro at column $column, row $row"
}
set hot [list \
    [list [[macro_box 0 1] xMax] [[macro_box 0 1] yMin] [[macro_box 1 1] xMin] [[macro_box 0 2] yMax]] \
    [list [$core xMin] [tcl::mathfunc::max {*}[lmap column {0 1 2} {[macro_box $column 2] yMax}]] [$core xMax] [$core yMax]]]
proc in_hot_spot {x y} {
    foreach box $::hot {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return 1 }
    }
    return 0
}

# A point inside a macro or its halo moved to the nearest edge, where
# legalization will take a cell that global placement left there
set halo [expr {round(10.0 * $dbu)}]
proc outside_macros {x y} {
    global macros halo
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

# Cells of the placement in bins of 10 um, by kind
# Reach is planned at 148 um between bin and group centres, to leave room
# for legalization and for the tree and repair cells that come later; the
# check on the routed design allows 150 um. At 140 um release 2.2 needed 84
# groups, 2.998% of the logic's area, against a ceiling of 3% that must
# keep 0.2 points in hand; its worst reach after routing was 141.2 um.
set bin [expr {round(10.0 * $dbu)}]
set plan_reach [expr {148.0 * $dbu}]
# A host_clk register rests on few host_clk groups, often on one, so it has
# no second group to fall back on when legalization moves it outward:
# release 3.2's first layout moved u_port_out.pkt_out_data[18] 5.9 um, from
# 147.8 um of its only host_clk group at the end of this stage to 152.8 um
# (99% of the registers moved 5.6 um or less). The host_clk registers'
# bins are therefore planned at 140 um, the reach that the drop below keeps.
set host_reach [expr {140.0 * $dbu}]
proc collect_targets {} {
    global block bin targets registers
    set targets {all {} core_clk {} host_clk {}}
    set registers {core_clk 0 host_clk 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        lassign [outside_macros [expr {[lindex [$inst getLocation] 0] + [$master getWidth] / 2}] \
                     [expr {[lindex [$inst getLocation] 1] + [$master getHeight] / 2}]] x y
        set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
        dict set targets all $key 1
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL"} continue
        set source [clock_source $clock]
        if {$source ni {core_clk host_clk}} {
            stop_flow "[$inst getName] is clocked from '$source', not from a clock port"
        }
        dict set targets $source $key 1
        dict incr registers $source
    }
    puts "spare_cells: [dict size [dict get $targets all]] occupied bins,\
          [dict get $registers core_clk] core_clk and [dict get $registers host_clk] host_clk registers"
}
collect_targets

# Row spans and the fixed instances in them
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

# Site nearest x in row y where a cell of this width fits with a free site
# on each side, as {distance x orient}, or empty
proc nearest_site {width x y} {
    global row_spans occupied site_width
    if {![dict exists $row_spans $y]} { return "" }
    set taken [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set best ""
    foreach span [dict get $row_spans $y] {
        lassign $span left right orient
        set edges [list [list $left $left]]
        foreach interval $taken {
            lassign $interval start end
            if {$end > $left && $start < $right} {
                lappend edges [list [expr {$start - $site_width}] [expr {$end + $site_width}]]
            }
        }
        lappend edges [list $right $right]
        set edges [lsort -integer -index 0 $edges]
        set reach $left
        foreach edge $edges {
            lassign $edge start end
            set low [expr {$left + (($reach - $left + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$start - $width}]
            if {$high >= $low} {
                set wanted [expr {$left + (($x - $width / 2 - $left) / $site_width) * $site_width}]
                set place [expr {min(max($wanted, $low), $left + (($high - $left) / $site_width) * $site_width)}]
                if {$place >= $low} {
                    set distance [expr {abs($place + $width / 2 - $x)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $place $orient] }
                }
            }
            set reach [expr {max($reach, $end)}]
        }
    }
    return $best
}

# Places of a whole group around (x, y), largest cells first, each in the
# row and site nearest the centre, or empty where the group spreads over
# more than 40 um across or 8 rows
proc fit_group {x y {commit 0}} {
    global contents row_ys row_height occupied db
    set index [lsearch -sorted -integer -bisect $row_ys $y]
    if {$index < 0} { return "" }
    set saved $occupied
    set places {}
    foreach {name master ties} $contents {
        set width [[$db findMaster sky130_fd_sc_hd__$master] getWidth]
        set best ""
        for {set step 0} {$step < 8} {incr step} {
            set row [expr {$index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            if {$row < 0 || $row >= [llength $row_ys]} continue
            set row_y [lindex $row_ys $row]
            set site [nearest_site $width $x $row_y]
            if {$site eq ""} continue
            lassign $site distance place orient
            set cost [expr {$distance + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $place $row_y $orient] }
        }
        if {$best eq "" || [lindex $best 0] > 20000} { set occupied $saved; return "" }
        lassign $best cost place row_y orient
        dict lappend occupied $row_y [list $place [expr {$place + $width}]]
        lappend places [list $name $master $ties $place $row_y $orient]
    }
    if {!$commit} { set occupied $saved }
    return $places
}

# Candidate places on a 30 um grid
set pitch [expr {round(30.0 * $dbu)}]
set candidates {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set places [fit_group $x $y]
        if {$places eq ""} continue
        set xs [lmap place $places {lindex $place 3}]
        set ends [lmap place $places {expr {[lindex $place 3] + [[$db findMaster sky130_fd_sc_hd__[lindex $place 1]] getWidth]}}]
        set ys [lmap place $places {lindex $place 4}]
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ends]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $row_height) / 2}]
        set reached {}
        set reached_host {}
        set low_x [expr {int(($cx - $plan_reach) / $bin)}]
        set high_x [expr {int(($cx + $plan_reach) / $bin)}]
        set low_y [expr {int(($cy - $plan_reach) / $bin)}]
        set high_y [expr {int(($cy + $plan_reach) / $bin)}]
        for {set bx $low_x} {$bx <= $high_x} {incr bx} {
            for {set by $low_y} {$by <= $high_y} {incr by} {
                set distance [expr {hypot(($bx + 0.5) * $bin - $cx, ($by + 0.5) * $bin - $cy)}]
                if {$distance <= $plan_reach} {
                    lappend reached [list $bx $by]
                }
                if {$distance <= $host_reach} {
                    lappend reached_host [list $bx $by]
                }
            }
        }
        lappend candidates [list $cx $cy [in_hot_spot $cx $cy] $places $reached $x $y $reached_host]
    }
}
puts "spare_cells: [llength $candidates] candidate places"

# Bins that a candidate's group reaches for a kind of target: every cell
# (all) and core_clk registers at the planned reach, host_clk registers at
# the host reach
proc reach_of {index kind} {
    global candidates
    return [lindex $candidates $index [expr {$kind eq "host_clk" ? 7 : 4}]]
}

# Greedy cover: the group that reaches most bins still open, hot spots
# last. Only the gains of candidates near a chosen group change.
proc gain {candidate open list_index} {
    set count 0
    foreach key [lindex $candidate $list_index] {
        if {[dict exists $open $key]} { incr count }
    }
    return $count
}
proc cover {open hot_allowed kind} {
    global candidates taken plan_reach
    set list_index [expr {$kind eq "host_clk" ? 7 : 4}]
    set gains {}
    set index 0
    foreach candidate $candidates {
        lappend gains [expr {[dict exists $taken $index] || ([lindex $candidate 2] && !$hot_allowed) ? -1 : [gain $candidate $open $list_index]}]
        incr index
    }
    set chosen {}
    while {[dict size $open]} {
        set best -1
        set most 0
        set index 0
        foreach value $gains {
            if {$value > $most} { set most $value; set best $index }
            incr index
        }
        if {$best < 0} break
        lappend chosen $best
        foreach key [lindex $candidates $best $list_index] { dict unset open $key }
        lassign [lindex $candidates $best] cx cy
        set index 0
        foreach candidate $candidates {
            if {[lindex $gains $index] > 0 && abs([lindex $candidate 0] - $cx) < 2 * $plan_reach + $::bin &&
                abs([lindex $candidate 1] - $cy) < 2 * $plan_reach + $::bin} {
                lset gains $index [gain $candidate $open $list_index]
            }
            incr index
        }
        take $best
        foreach excluded [dict keys $taken] { lset gains $excluded -1 }
    }
    return [list $chosen $open]
}

# Candidates that would overlap a chosen group are taken with it, and so
# are the others in the same edge strip beside a macro row
# A second group in the west strip beside row 2, which starts at 53.4%,
# took it over the 55% that no region may start above.
set apart [expr {round(50.0 * $dbu)}]
proc edge_strip {x y} {
    global macros columns rows
    set west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
    set east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
    if {$x >= $west && $x <= $east} { return "" }
    set row 0
    foreach bottom $rows {
        set top [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] == $bottom ? [[$inst getBBox] yMax] : [continue]}}]]
        if {$y >= $bottom && $y <= $top} { return "[expr {$x < $west ? "west" : "east"}] $row" }
        incr row
    }
    return ""
}
proc take {chosen} {
    global candidates taken pitch apart
    lassign [lindex $candidates $chosen] cx cy
    set strip [edge_strip $cx $cy]
    set other 0
    foreach candidate $candidates {
        lassign $candidate x y
        if {(abs($x - $cx) < $apart && abs($y - $cy) < $pitch) || ($strip ne "" && [edge_strip $x $y] eq $strip)} {
            dict set taken $other 1
        }
        incr other
    }
}

# One core_clk group at the middle of each edge strip beside a macro row
# The strips are 20 um wide and 416 um tall, and one group at a strip's end
# left its far end out of reach of any other.
set taken {}
set groups {}
set covered {}
set strips {}
set index 0
foreach candidate $candidates {
    lassign $candidate x y
    set strip [edge_strip $x $y]
    if {$strip ne ""} { dict lappend strips $strip $index }
    incr index
}
dict for {strip members} $strips {
    set rows_of_strip [lsort -integer [lmap member $members {lindex $candidates $member 1}]]
    set middle [expr {([lindex $rows_of_strip 0] + [lindex $rows_of_strip end]) / 2}]
    set nearest [lindex [lsort -integer -index 1 [lmap member $members {list $member [expr {abs([lindex $candidates $member 1] - $middle)}]}]] 0 0]
    lappend groups [list $nearest core_clk]
    foreach key [lindex $candidates $nearest 4] { dict set covered $key 1 }
    take $nearest
}
puts "spare_cells: [dict size $strips] core_clk groups in the edge strips beside the macro rows"

# Cover the host registers with host_clk groups, then every cell and every
# core register with core_clk groups
foreach domain {host_clk core_clk} {
    set open [dict get $targets $domain]
    if {$domain eq "core_clk"} {
        foreach group $groups {
            if {[lindex $group 1] eq "core_clk"} {
                foreach key [lindex $candidates [lindex $group 0] 4] { dict unset open $key }
            }
        }
        foreach key [dict keys [dict get $targets all]] {
            if {![dict exists $covered $key]} { dict set open $key 1 }
        }
    }
    lassign [cover $open 0 $domain] chosen open
    lassign [cover $open 1 $domain] hot_chosen open
    if {[dict size $open]} {
        set centres [lmap key [lrange [dict keys $open] 0 7] {
            format "(%.0f, %.0f)" [expr {([lindex $key 0] + 0.5) * $bin / $dbu}] [expr {([lindex $key 1] + 0.5) * $bin / $dbu}]
        }]
        stop_flow "[dict size $open] bins of $domain cells have no place for a group within reach, at [join $centres {, }] um"
    }
    foreach index [concat $chosen $hot_chosen] {
        lappend groups [list $index $domain]
        foreach key [lindex $candidates $index 4] { dict set covered $key 1 }
    }
    puts "spare_cells: $domain groups: [llength $chosen] outside the hot spots, [llength $hot_chosen] in them"
}

# Drop groups that others make redundant, the last chosen first
set counts {}
proc uncount {group step} {
    global counts
    lassign $group index domain
    foreach kind [list all $domain] {
        foreach key [reach_of $index $kind] {
            dict incr counts [list $kind $key] $step
        }
    }
}
foreach group $groups { uncount $group 1 }
set dropped 0
foreach group [lreverse $groups] {
    lassign $group index domain
    set needed 0
    foreach kind [list all $domain] {
        foreach key [reach_of $index $kind] {
            if {[dict exists $targets $kind $key] && [dict get $counts [list $kind $key]] < 2} { set needed 1; break }
        }
        if {$needed} break
    }
    if {$needed} continue
    uncount $group -1
    set groups [lsearch -all -inline -not -exact $groups $group]
    incr dropped
}
puts "spare_cells: $dropped groups dropped as redundant, [llength $groups] left"

# Replace two groups of a domain by one where a single place reaches all
# that they alone reach
proc alone {group} {
    global candidates counts targets
    lassign $group index domain
    set needed {}
    foreach kind [list all $domain] {
        foreach key [reach_of $index $kind] {
            if {[dict exists $targets $kind $key] && [dict get $counts [list $kind $key]] < 2} { dict set needed [list $kind $key] 1 }
        }
    }
    return $needed
}
set merged 0
set changed 1
while {$changed} {
    set changed 0
    foreach first $groups {
        foreach second $groups {
            if {$first eq $second || [lindex $first 1] ne [lindex $second 1]} continue
            lassign [lindex $candidates [lindex $first 0]] x1 y1
            lassign [lindex $candidates [lindex $second 0]] x2 y2
            if {hypot($x1 - $x2, $y1 - $y2) > 2 * $plan_reach} continue
            uncount $first -1
            uncount $second -1
            set needed [dict merge [alone $first] [alone $second]]
            set found -1
            set index 0
            foreach candidate $candidates {
                if {abs([lindex $candidate 0] - ($x1 + $x2) / 2) < $plan_reach && abs([lindex $candidate 1] - ($y1 + $y2) / 2) < $plan_reach
                    && [dict exists $taken $index] == 0 && (![lindex $candidate 2] || [lindex $first 1] eq "host_clk" || [in_hot_spot $x1 $y1] || [in_hot_spot $x2 $y2])} {
                    set reached {}
                    foreach kind [list all [lindex $first 1]] {
                        foreach key [reach_of $index $kind] { dict set reached [list $kind $key] 1 }
                    }
                    set covers 1
                    foreach entry [dict keys $needed] {
                        if {![dict exists $reached $entry]} { set covers 0; break }
                    }
                    if {$covers} { set found $index; break }
                }
                incr index
            }
            if {$found < 0} {
                uncount $first 1
                uncount $second 1
                continue
            }
            set replacement [list $found [lindex $first 1]]
            uncount $replacement 1
            set groups [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $groups $first] $second]
            lappend groups $replacement
            take $found
            incr merged
            set changed 1
            break
        }
        if {$changed} break
    }
}
puts "spare_cells: $merged pairs of groups merged, [llength $groups] left"

# Make the groups
# Cells sit at fixed places. The combinational spares, the diode, the tie
# and their tie nets are dont_touch, so that no repair uses, resizes or
# removes them; the flops are left free of it because the chains and the
# tree must connect them.
set scan_enable [[$block findBTerm scan_en] getNet]
set number 0
set kept {}
set kept_nets {}
set group_prefix {}
set group_lines {}
proc make_groups {chosen} {
    global candidates block db dbu scan_enable number kept kept_nets group_prefix group_lines
    foreach group [lsort -integer -index 0 $chosen] {
        lassign $group index domain
        lassign [lindex $candidates $index] cx cy hot places reached x y
        set places [fit_group $x $y 1]
        if {$places eq ""} { stop_flow "group $number no longer fits at its place" }
        set prefix "spare_$number"
        dict set group_prefix $group $prefix
        set ties [dict create lo [odb::dbNet_create $block "${prefix}_lo"] hi [odb::dbNet_create $block "${prefix}_hi"]]
        lappend kept_nets "${prefix}_lo" "${prefix}_hi"
        foreach place $places {
            lassign $place name master pins x y orient
            set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] "${prefix}_$name"]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            foreach {pin tie} $pins {
                [$inst findITerm $pin] connect [dict get $ties $tie]
            }
            if {$master eq "conb_1"} {
                [$inst findITerm LO] connect [dict get $ties lo]
                [$inst findITerm HI] connect [dict get $ties hi]
            }
            if {[string match sdf* $master]} {
                [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
                [$inst findITerm SCE] connect $scan_enable
                set output [odb::dbNet_create $block "${prefix}_${name}_q"]
                [$inst findITerm Q] connect $output
                [$inst findITerm SCD] connect $output
            } else {
                lappend kept "${prefix}_$name"
            }
            dict lappend group_lines $prefix [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $prefix $domain "${prefix}_$name" \
                                 sky130_fd_sc_hd__$master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        }
        puts [format "spare_cells: %s (%s) at (%.0f, %.0f) um%s" $prefix $domain \
                  [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {$hot ? ", in a hot spot" : ""}]]
        incr number
    }
    global_connect
    set_dont_touch [get_cells $kept]
    set_dont_touch [get_nets $kept_nets]
}
make_groups $groups

# Place the logic again around the groups
# Inserted into the placement, the groups took up to 2% of an edge strip
# beside a macro row and pushed three strips over the 55% that no region may
# start above; the placer now makes room for them at its own density aims.
# Placed from the start, global routing overflowed by 6,471 against 9,125
# for a placement that went on from the first one (runs/spare_cells.rst).
routing_resources met1-met4
global_placement -random_seed $::env(PLACE_SEED) -timing_driven -routability_driven -density 0.52 \
    -routability_target_rc_metric 0.8 -routability_inflation_ratio_coef 3 -routability_max_density 0.55

# Cover again what the new placement moved out of reach
# The placement moves registers across the north strip, where both domains
# sit side by side: placed once, 51 registers ended beyond reach of their
# own domain's groups. Groups are added for the bins that no group of the
# right domain reaches on the new placement, and the logic is placed again
# incrementally around them, twice at most, since each placement moves some
# registers again. Groups of a third round are added without placing again,
# so that the planned reach holds up to legalization.
proc open_bins {} {
    global targets groups candidates
    set reached {all {} core_clk {} host_clk {}}
    foreach group $groups {
        lassign $group index domain
        foreach key [reach_of $index all] { dict set reached all $key 1 }
        foreach key [reach_of $index $domain] { dict set reached $domain $key 1 }
    }
    set open {}
    foreach kind {all core_clk host_clk} {
        dict set open $kind {}
        foreach key [dict keys [dict get $targets $kind]] {
            if {![dict exists $reached $kind $key]} { dict set open $kind $key 1 }
        }
    }
    return $open
}
for {set round 1} {1} {incr round} {
    collect_targets
    set open [open_bins]
    set missing [expr {[dict size [dict get $open host_clk]] + [dict size [dict get $open core_clk]] + [dict size [dict get $open all]]}]
    puts "spare_cells: round $round: [dict size [dict get $open host_clk]] host_clk,\
          [dict size [dict get $open core_clk]] core_clk and [dict size [dict get $open all]] other bins out of reach"
    if {$missing == 0} break
    if {$round > 3} { stop_flow "$missing bins out of reach of a group of their domain with no placement since the last groups" }
    set added {}
    foreach domain {host_clk core_clk} {
        set wanted [dict get $open $domain]
        if {$domain eq "core_clk"} { set wanted [dict merge $wanted [dict get $open all]] }
        if {[dict size $wanted] == 0} continue
        lassign [cover $wanted 0 $domain] chosen wanted
        lassign [cover $wanted 1 $domain] hot_chosen wanted
        if {[dict size $wanted]} {
            set centres [lmap key [lrange [dict keys $wanted] 0 7] {
                format "(%.0f, %.0f)" [expr {([lindex $key 0] + 0.5) * $bin / $dbu}] [expr {([lindex $key 1] + 0.5) * $bin / $dbu}]
            }]
            stop_flow "round $round: [dict size $wanted] bins of $domain cells have no place for a group within reach, at [join $centres {, }] um"
        }
        foreach index [concat $chosen $hot_chosen] { lappend added [list $index $domain] }
        puts "spare_cells: round $round: $domain groups added: [llength $chosen] outside the hot spots, [llength $hot_chosen] in them"
    }
    make_groups $added
    set groups [concat $groups $added]
    if {$round < 3} {
        global_placement -incremental -random_seed $::env(PLACE_SEED) -timing_driven -routability_driven -density 0.52 \
            -routability_target_rc_metric 0.8 -routability_inflation_ratio_coef 3 -routability_max_density 0.55
    } else {
        puts "spare_cells: round $round: the logic stays where it is; legalization alone moves it"
    }
}

# Drop groups that the later ones make redundant, the last made first
# Each round covers only the bins that moved out of reach, so a group made
# before it can be left reaching nothing that another group of its domain
# does not. Without this pass the rounds of release 3.1's first layout took
# the groups from 68 to 78, and the spare area to 2.81% of the cells, where
# the spare check allows 2.8%. The tree, repair and pin buffers come later
# and land anywhere, and a cell at the planned reach from a group's centre
# can lie a few um beyond 150 um from its nearest cell. A group therefore
# goes only if every bin of the core outside the macros that it reaches,
# occupied or not, has another group within 140 um, of its own domain where
# the bin holds registers of that domain. Counted over occupied bins at the
# planned reach, the pass left five cells up to 152.5 um from a group.
set drop_reach [expr {140.0 * $dbu}]
proc placeable_bin {key} {
    global bin core macros
    set x [expr {([lindex $key 0] + 0.5) * $bin}]
    set y [expr {([lindex $key 1] + 0.5) * $bin}]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} { return 0 }
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 0 }
    }
    return 1
}
proc near_other {key group kind} {
    global bin candidates groups drop_reach
    set x [expr {([lindex $key 0] + 0.5) * $bin}]
    set y [expr {([lindex $key 1] + 0.5) * $bin}]
    foreach other $groups {
        if {$other eq $group || ($kind ne "all" && [lindex $other 1] ne $kind)} continue
        lassign [lindex $candidates [lindex $other 0]] cx cy
        if {hypot($x - $cx, $y - $cy) <= $drop_reach} { return 1 }
    }
    return 0
}
set placeable {}
set late_dropped 0
foreach group [lreverse $groups] {
    lassign $group index domain
    set needed 0
    foreach key [lindex $candidates $index 4] {
        if {![dict exists $placeable $key]} { dict set placeable $key [placeable_bin $key] }
        if {![dict get $placeable $key]} continue
        if {![near_other $key $group all]} { set needed 1; break }
        if {[dict exists $targets $domain $key] && ![near_other $key $group $domain]} { set needed 1; break }
    }
    if {$needed} continue
    set prefix [dict get $group_prefix $group]
    foreach net [$block getNets] {
        if {[string match "${prefix}_*" [$net getName]]} { $net setDoNotTouch 0 }
    }
    foreach inst [$block getInsts] {
        if {[string match "${prefix}_*" [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$block getNets] {
        if {[string match "${prefix}_*" [$net getName]]} { odb::dbNet_destroy $net }
    }
    set groups [lsearch -all -inline -not -exact $groups $group]
    dict unset group_lines $prefix
    incr late_dropped
}
set number [llength $groups]
puts "spare_cells: $late_dropped groups dropped as redundant after the rounds, $number left"

# List the groups and their cells
set list_file [open $build/spare_cells.tsv w]
puts $list_file "group\tdomain\tcell\tmaster\tx_um\ty_um\torient"
dict for {prefix lines} $group_lines {
    foreach line $lines { puts $list_file $line }
}
close $list_file

# Report the spare area against the logic's
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set spare_area [expr {$number * $group_area}]
puts [format "spare_cells: %d groups, %.0f um2, %.2f%% of the %.0f um2 of logic placed" \
          $number $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]

# The bounds hold through the placements of this stage, and no later one
source flow/regions.tcl
drop_bounds

save_stage 4_spare_cells
