# Clock tree fault copy

# A copy of a routed database with a chain of extra pads in front of the
# driver of one leaf net of core_clk, so that the registers on that net come
# more than a nanosecond late and scripts/check_clock_tree.tcl must fail. The
# leaf net is found by tracing the tree from the core_clk port, so the copy
# does not depend on the names that the tree builder gave.
#
# Environment: FAULT_SOURCE_ODB (routed database), FAULT_ODB (copy to write),
# FAULT_PADS (pads to add, default 8)

read_db $::env(FAULT_SOURCE_ODB)
set block [ord::get_db_block]
set count [expr {[info exists ::env(FAULT_PADS)] ? $::env(FAULT_PADS) : 8}]

# Trace the tree from the port
# Buffers and inverters pass the clock from A, clock gates from CLK to GCLK.
# Any other CLK pin is a register's.
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_tree_fault: FAIL: no core_clk port net in $::env(FAULT_SOURCE_ODB)"
    exit 1
}
set queue [list [$port getNet]]
set traced {}
set leaves {}
while {[llength $queue]} {
    set next {}
    foreach net $queue {
        if {[dict exists $traced [$net getName]]} continue
        dict set traced [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} continue
            if {$pin eq "A"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } elseif {$pin eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
                set output [$inst findITerm GCLK]
                if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            } elseif {$pin eq "CLK"} {
                incr registers
            }
        }
        set driver [$net getFirstOutput]
        if {$registers && $driver ne "NULL"} {
            lappend leaves [list [$net getName] $registers $driver]
        }
    }
    set queue $next
}
puts "clock_tree_fault: [dict size $traced] nets traced from core_clk, [llength $leaves] of them drive registers"
if {![llength $leaves]} {
    puts "clock_tree_fault: FAIL: no net of core_clk's tree drives a register"
    exit 1
}

# Pick the leaf net with the most registers, the first by name on a tie
set leaves [lsort -decreasing -integer -index 1 [lsort -dictionary -index 0 $leaves]]
lassign [lindex $leaves 0] leaf_name registers driver
set root [$driver getInst]
set input [$root findITerm A]
if {$input eq "NULL"} {
    set input [$root findITerm CLK]
}
if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "clock_tree_fault: FAIL: driver [$root getName] of $leaf_name has no connected clock input"
    exit 1
}
puts "clock_tree_fault: leaf net $leaf_name, $registers registers, driven by [$root getName]\
      ([[$root getMaster] getName]) from [[$input getNet] getName]"

# Chain the pads in front of the driver's clock input
$root setDoNotTouch false
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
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

# Write the copy
global_connect
write_db $::env(FAULT_ODB)
puts "clock_tree_fault: wrote $::env(FAULT_ODB) with $count pads in front of [$root getName]"
