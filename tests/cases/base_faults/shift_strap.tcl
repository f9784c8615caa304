# Copy of a routed database with one met5 strap shifted

read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set shift 1000

# Take the lowest met5 stripe of the power net
set strap ""
foreach swire [[$block findNet vccd1] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getWireShapeType] ne "STRIPE"} continue
        if {$strap eq "" || [$box yMin] < [$strap yMin]} { set strap $box }
    }
}
if {$strap eq ""} {
    puts "shift_strap: no met5 stripe on vccd1"
    exit 1
}

# Replace it with the same box moved up
set before "[$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]"
odb::dbSBox_create [$strap getSWire] [$strap getTechLayer] [$strap xMin] [expr {[$strap yMin] + $shift}] \
    [$strap xMax] [expr {[$strap yMax] + $shift}] STRIPE
odb::dbSBox_destroy $strap
puts "shift_strap: vccd1 met5 stripe $before moved up by $shift dbu"
write_db $::env(COPY_ODB)
puts "shift_strap: wrote $::env(COPY_ODB)"
