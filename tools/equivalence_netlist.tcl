# Netlist copy for the equivalence checker

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

# Layout database or Verilog netlist
set source $::env(EQUIV_SOURCE)
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_verilog $source
    link_design $::env(TOP)
}
set block [ord::get_db_block]
puts "equivalence: read $source, [llength [$block getInsts]] instances"

# Drop the scan outputs, which only the chains drive
set removed 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        incr removed
    }
}
puts "equivalence: $removed scan outputs taken off the netlist copy"

# Drop the supply ports of a netlist written with supply pins
# Read from Verilog they are plain inout ports, which the reference lacks.
# A port counts as a supply when the pins on its net are all supply pins.
set supplies {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set net [$bterm getNet]
    if {!$supply && $net ne "NULL" && [llength [$net getITerms]] > 0} {
        set supply 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                set supply 0
                break
            }
        }
    }
    if {$supply} {
        lappend supplies [$bterm getName]
        odb::dbBTerm_destroy $bterm
    }
}
puts "equivalence: [llength $supplies] supply ports taken off the netlist copy ($supplies)"

# Drop the physical-only cells, found by their LEF class
# Fill and tap cells have no Liberty view, so the checker would otherwise
# drop them by its own guess. A master of these classes is dropped only when
# it has no output pin, so that no net loses a driver.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
# The spare diodes and their tie nets are dont_touch in the layout, which
# forbids taking them out; this copy is written only for the checker
set lifted 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} { $object setDoNotTouch 0; incr lifted }
}
puts "equivalence: dont_touch lifted from $lifted instances and nets of the copy"
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical_classes [$master getType]] < 0} {
        continue
    }
    set name [$master getName]
    if {![dict exists $physical_masters $name]} {
        foreach mterm [$master getMTerms] {
            set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
            if {$signal && [$mterm getIoType] ne "INPUT"} {
                puts "equivalence: FAIL, $name ([$master getType]) has the signal pin [$mterm getName], which is not an input"
                exit 1
            }
        }
        dict set physical_masters $name 0
    }
    dict incr physical_masters $name
    odb::dbInst_destroy $inst
}

# Report what was dropped
set dropped 0
dict for {name count} $physical_masters {
    puts [format "equivalence: dropped %6d %s" $count $name]
    incr dropped $count
}
puts "equivalence: $dropped physical-only instances dropped, [llength [$block getInsts]] left"
write_verilog $::env(EQUIV_NETLIST)
