# Clock network of a routed database, cell by cell, for the power breakdown
#
# Reads the database, the typical-corner libraries and the extracted
# parasitics that the power check used, walks both clock trees from their
# ports through buffers, inverters and clock gates down to the register and
# SRAM clock pins, and writes two tables into BREAKDOWN_OUT:
#   clock_cells.tsv  each cell of the clock network: name, master, part,
#                    loads, register loads, spare flop loads, pin and wire
#                    capacitance of its output net in pF
#   clock_sinks.tsv  each clock pin reached: pin, master, the cell that
#                    drives it, the local root above it, and whether a clock
#                    gate stands on its way (1) or not (0)
# scripts/clock_breakdown.py joins them with the power check's per-instance
# table and activity.
#
# Environment: BREAKDOWN_ODB, BREAKDOWN_SPEF, BREAKDOWN_LIBS (list),
# BREAKDOWN_OUT.

foreach name {BREAKDOWN_ODB BREAKDOWN_SPEF BREAKDOWN_LIBS BREAKDOWN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_breakdown: FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(BREAKDOWN_ODB)
read_spef $::env(BREAKDOWN_SPEF)

set block [ord::get_db_block]
set out $::env(BREAKDOWN_OUT)
file mkdir $out

# Part of the clock network that a cell belongs to, from the names that the
# clock tree stages give
proc part_of {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} { return gate_copy }
    foreach {pattern part} {
        core_clk_trunk_* trunk
        core_clk_node_* node
        core_clk_tile_* tile_driver
        core_clk_cluster_* stand_in
        core_clk_leaf_* leaf
        core_clk_pad_* pad
        *host_clk* host_tree
    } {
        if {[string match $pattern $name]} { return $part }
    }
    return other
}

# Net capacitance from the timer's net report, largest of rise and fall
proc net_caps {net_name} {
    with_output_to_variable text [list report_net -digits 6 $net_name]
    set pin ""
    set wire ""
    regexp {Pin capacitance: ([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?} $text -> low pin
    if {$pin eq "" && [info exists low]} { set pin $low }
    regexp {Wire capacitance: ([0-9.]+(?:e-?[0-9]+)?)(?:-([0-9.]+(?:e-?[0-9]+)?))?} $text -> wlow wire
    if {$wire eq "" && [info exists wlow]} { set wire $wlow }
    if {$pin eq "" || $wire eq ""} {
        puts "clock_breakdown: FAIL: no capacitance read for net $net_name"
        exit 1
    }
    return [list $pin $wire]
}

# A clock gate whose enable a tie cell holds low passes a clock only in
# shift, where its test enable is high: port 1 of each snapshot bank. The
# power check's workload runs in func, where such a gate's output is
# constant, and counts the gate outside the clock network; so does this
# breakdown, which lists them apart.
# The tie may reach the gate through buffers (an antenna repeater).
proc tied_low_gate {inst} {
    set pin [$inst findITerm GATE]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *conb* $master]} { return [expr {[[$driver getMTerm] getName] eq "LO"}] }
        if {![regexp {__(clk)?buf_\d+$} $master]} { return 0 }
        set pin [[$driver getInst] findITerm A]
    }
    return 0
}

# Walk down from a net: clock cells are followed, clock pins of registers
# and macros are sinks
set cells {}
set sinks {}
set tied_gates {}
proc walk {net root gated} {
    global cells sinks tied_gates
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {[$master isBlock]} {
            lappend sinks [list "[$inst getName]/$pin" [$master getName] $driver_name $root $gated]
            continue
        }
        if {[$inst findITerm GCLK] ne "NULL"} {
            if {$pin ne "CLK"} continue
            if {[tied_low_gate $inst]} {
                lappend tied_gates [$inst getName]
                continue
            }
            set output [$inst findITerm GCLK]
            set below_root [$inst getName]
            set below_gated 1
        } elseif {$pin eq "A" && ([$inst findITerm X] ne "NULL" || [$inst findITerm Y] ne "NULL")} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            set below_root [expr {[string match core_clk_cluster_* [$inst getName]] ? [$inst getName] : $root}]
            set below_gated $gated
        } else {
            lappend sinks [list "[$inst getName]/$pin" [$master getName] $driver_name $root $gated]
            continue
        }
        if {[$output getNet] eq "NULL"} continue
        dict set cells [$inst getName] $inst
        walk [$output getNet] $below_root $below_gated
    }
}
foreach port {core_clk host_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts "clock_breakdown: FAIL: no port $port"
        exit 1
    }
    walk [$bterm getNet] $port 0
}

set channel [open $out/clock_cells.tsv w]
puts $channel "cell\tmaster\tpart\tloads\tregister_loads\tspare_flop_loads\tpin_cap_pf\twire_cap_pf\tx_um\ty_um"
dict for {name inst} $cells {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} { set output [$inst findITerm X] }
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    set net [$output getNet]
    set loads 0
    set registers 0
    set spares 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || ([$load findITerm GCLK] eq "NULL" && [$load findITerm Q] ne "NULL")} {
            incr registers
            if {[string match spare_*flop [$load getName]]} { incr spares }
        }
    }
    lassign [net_caps [$net getName]] pin wire
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts $channel [join [list $name [[$inst getMaster] getName] [part_of $inst] $loads $registers $spares \
                             $pin $wire [format %.1f [expr {double($x) / $dbu}]] [format %.1f [expr {double($y) / $dbu}]]] \t]
}
close $channel

set channel [open $out/clock_sinks.tsv w]
puts $channel "pin\tmaster\tdriver\troot\tgated"
foreach sink $sinks { puts $channel [join $sink \t] }
close $channel
puts "clock_breakdown: [llength $tied_gates] clock gates with the enable tied low left out: [join [lsort $tied_gates] {, }]"
puts "clock_breakdown: [dict size $cells] clock cells, [llength $sinks] clock pins, written to $out"
