# Netlist and places for the capacity budget

source flow/setup.tcl
read_db $::env(BUDGET_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out_dir $::env(BUDGET_DIR)
file mkdir $out_dir

# Cells with their place and area
set cells [open $out_dir/cells.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $cells [join [list [$inst getName] [$master getName] [$master getType] [$inst getOrient] \
        [format %.3f [expr {[$box xMin] / $dbu}]] [format %.3f [expr {[$box yMin] / $dbu}]] \
        [format %.3f [expr {[$box xMax] / $dbu}]] [format %.3f [expr {[$box yMax] / $dbu}]] \
        [format %.3f [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]]] \t]
}
close $cells

# Signal nets with the cell and pin of each terminal
set pins [open $out_dir/nets.tsv w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        lappend terms "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]:$direction"
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
        lappend terms [format "PORT:%s:%s:%.2f:%.2f" [$bterm getName] $direction \
                           [expr {$found ? $x / $dbu : -1}] [expr {$found ? $y / $dbu : -1}]]
    }
    if {[llength $terms] < 2} continue
    puts $pins [join [list [$net getName] [$net getSigType] {*}$terms] \t]
    incr count
}
close $pins
puts "budget_dump: $count nets written to $out_dir"
