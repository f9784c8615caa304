# Copy of a routed database with one signal net's wiring removed

read_db $::env(BASE_ODB)
set block [ord::get_db_block]

# Take the routed signal net first by name
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { lappend names [$net getName] }
}
if {![llength $names]} {
    puts "unroute_net: no routed signal net"
    exit 1
}
set net [$block findNet [lindex [lsort $names] 0]]

# Remove its routed wire, which a metal-only change may redraw
set wire [$net getWire]
set length [$wire getLength]
odb::dbWire_destroy $wire
puts "unroute_net: removed the wire of [$net getName] ($length dbu)"
write_db $::env(COPY_ODB)
puts "unroute_net: wrote $::env(COPY_ODB)"
