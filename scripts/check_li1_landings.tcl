# Contact landings of a metal-only change inside the cells' own li1
#
# A metal-only change reaches a cell pin through a new contact (mcon), whose
# li1 shape must lie inside the li1 of the pin that it lands on, or the li1
# mask would change. For every contact on the nets listed in LANDING_NETS,
# the script finds the pins of that net under it and passes the landing only
# if the union of their li1 rectangles covers the contact's li1 shape. The
# last line is LI1 LANDINGS PASS or LI1 LANDINGS FAIL.
#
# LANDING_ODB   routed database after the change
# LANDING_NETS  file with one net name on each line (the change stage's
#               touched_nets.txt)
# LANDING_MOVE  optional instance name and a shift in database units, for a
#               bad input: the instance is moved by that much before the
#               check, so that its landings fall off its pins

proc fail_check {message} {
    puts "check_li1_landings: $message"
    puts "LI1 LANDINGS FAIL"
    exit 1
}

foreach name {LANDING_ODB LANDING_NETS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail_check "$name is not set to a readable file"
    }
}
if {[catch {read_db $::env(LANDING_ODB)} message]} { fail_check "cannot read $::env(LANDING_ODB): $message" }
set block [ord::get_db_block]
set li1 [[ord::get_db_tech] findLayer li1]
if {$li1 eq "NULL"} { fail_check "the technology has no layer li1" }

if {[info exists ::env(LANDING_MOVE)] && $::env(LANDING_MOVE) ne ""} {
    lassign $::env(LANDING_MOVE) moved shift
    set inst [$block findInst $moved]
    if {$inst eq "NULL"} { fail_check "no instance $moved to move" }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    puts "check_li1_landings: $moved moved by $shift database units for a bad input"
}

set channel [open $::env(LANDING_NETS)]
set nets [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {[llength $nets] == 0} { fail_check "$::env(LANDING_NETS) lists no net" }

# True if the rectangles (x0 y0 x1 y1 each) cover the box completely: every
# elementary cell that their edges cut the box into lies inside one of them
proc covered {box rects} {
    lassign $box bx0 by0 bx1 by1
    set xs [list $bx0 $bx1]
    set ys [list $by0 $by1]
    foreach r $rects {
        lassign $r x0 y0 x1 y1
        foreach x [list $x0 $x1] { if {$x > $bx0 && $x < $bx1} { lappend xs $x } }
        foreach y [list $y0 $y1] { if {$y > $by0 && $y < $by1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
            set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            set inside 0
            foreach r $rects {
                lassign $r x0 y0 x1 y1
                if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

set landings 0
set bad 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fail_check "no net $name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail_check "net $name has no wire" }
    # li1 rectangles of every pin of the net, placed
    set rects {}
    foreach iterm [$net getITerms] {
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $li1} continue
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {![$shape isVia]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { fail_check "net $name has a via that is not a technology via" }
        if {[$via getBottomLayer] ne $li1} continue
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne $li1} continue
            set contact [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                             [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
            incr landings
            if {![covered $contact $rects]} {
                incr bad
                puts "check_li1_landings: $name: [$via getName] at ($vx, $vy) reaches outside the li1 of its pins"
            }
        }
    }
}
puts "check_li1_landings: [llength $nets] nets, $landings contact landings, $bad outside the pins' li1"
if {$landings == 0} { fail_check "no contact landing found on the listed nets" }
if {$bad} { puts "LI1 LANDINGS FAIL"; exit 1 }
puts "LI1 LANDINGS PASS"
