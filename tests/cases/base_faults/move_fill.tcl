# Copy of a routed database with one fill cell moved by a site

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Take the fill cell first by name, for a repeatable copy
set fills {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} { lappend fills [$inst getName] }
}
if {![llength $fills]} {
    puts "move_fill: no fill cell in $::env(BASE_ODB)"
    exit 1
}
set inst [$block findInst [lindex [lsort $fills] 0]]

# Move it right by one site
lassign [$inst getLocation] x y
set site [[[$inst getMaster] getSite] getWidth]
$inst setLocation [expr {$x + $site}] $y
puts "move_fill: [$inst getName] ([[$inst getMaster] getName]) moved from $x $y to [$inst getLocation]"
write_db $::env(COPY_ODB)
puts "move_fill: wrote $::env(COPY_ODB)"
