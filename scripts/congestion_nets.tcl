# Nets and named cells of a global-routed database, for the congestion report
#
# Writes CONGESTION_DIR/nets.tsv (name, type, driver's unit and cell, pin
# count, pin box in um, units of the pins) and CONGESTION_DIR/places.tsv
# (every cell whose name keeps its RTL unit, and the macros, with their
# place in um). scripts/congestion_units.py reads both with the router's
# congestion report.

source flow/setup.tcl
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out_dir $::env(CONGESTION_DIR)
file mkdir $out_dir

# Unit of a cell: the first part of its name, or the cell itself when synthesis
# gave it no name of the RTL
proc unit_of {name} {
    return [lindex [split $name .] 0]
}

set nets [open $out_dir/nets.tsv w]
set written 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    set units {}
    set driver -
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            stop_flow "congestion_nets: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        lappend xs [expr {$x / $dbu}]
        lappend ys [expr {$y / $dbu}]
        lappend units [unit_of [$inst getName]]
        if {[$iterm isOutputSignal]} { set driver "[unit_of [$inst getName]]:[[$inst getMaster] getName]" }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} { stop_flow "congestion_nets: port [$bterm getName] has no pin" }
        lappend xs [expr {$x / $dbu}]
        lappend ys [expr {$y / $dbu}]
        lappend units PORT
        if {[$bterm getIoType] eq "INPUT"} { set driver "PORT:[$bterm getName]" }
    }
    if {[llength $xs] == 0} continue
    puts $nets [join [list [$net getName] [$net getSigType] $driver [llength $xs] \
        [format %.1f [tcl::mathfunc::min {*}$xs]] [format %.1f [tcl::mathfunc::min {*}$ys]] \
        [format %.1f [tcl::mathfunc::max {*}$xs]] [format %.1f [tcl::mathfunc::max {*}$ys]] \
        [join [lsort -unique $units] ,]] \t]
    incr written
}
close $nets

set places [open $out_dir/places.tsv w]
set named 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match u_* [$inst getName]]} continue
    set box [$inst getBBox]
    puts $places [join [list [$inst getName] [$master getName] [expr {[$master isBlock] ? "macro" : "cell"}] \
        [format %.1f [expr {[$box xMin] / $dbu}]] [format %.1f [expr {[$box yMin] / $dbu}]] \
        [format %.1f [expr {[$box xMax] / $dbu}]] [format %.1f [expr {[$box yMax] / $dbu}]]] \t]
    incr named
}
close $places
puts "congestion_nets: $written nets and $named named cells of $::env(CONGESTION_ODB) written to $out_dir"
