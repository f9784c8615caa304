# Bad input for the clock tree check: a copy of a routed database with a
# chain of extra pads in front of one stand-in, so that its registers come
# more than a nanosecond late. scripts/check_clock_tree.tcl must fail on it.
#
# Environment: FAULT_SOURCE_ODB (routed database), FAULT_ODB (copy to write),
# FAULT_PADS (pads to add, default 8)

read_db $::env(FAULT_SOURCE_ODB)
set block [ord::get_db_block]
set count [expr {[info exists ::env(FAULT_PADS)] ? $::env(FAULT_PADS) : 8}]
set root [$block findInst core_clk_cluster_0]
if {$root eq "NULL"} {
    puts "clock_tree_fault: FAIL: no stand-in core_clk_cluster_0 in $::env(FAULT_SOURCE_ODB)"
    exit 1
}
$root setDoNotTouch false
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set input [$root findITerm A]
lassign [$input getAvgXY] found x y
for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create $block $master "clock_fault_pad_$index"]
    set net [odb::dbNet_create $block "clock_fault_pad_${index}_net"]
    $net setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$pad findITerm X] connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set input [$pad findITerm A]
}
global_connect
write_db $::env(FAULT_ODB)
puts "clock_tree_fault: wrote $::env(FAULT_ODB) with $count pads in front of core_clk_cluster_0"
