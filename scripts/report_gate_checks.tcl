# Clock-gating checks at the SRAM port gates

set mode $::env(GATE_CHECK_MODE)
set mode_sdc $::env(GATE_CHECK_SDC)
set corner $::env(GATE_CHECK_CORNER)
set stage_db $::env(GATE_CHECK_ODB)
set result_file $::env(GATE_CHECK_RESULT)
file delete $result_file

proc fail {message} {
    puts "gate_checks: FAIL: $message"
    puts "GATE CHECKS FAIL"
    exit 1
}

# Load the corner's cells in place of the slow ones that setup.tcl reads
if {![file readable $::env(GATE_CHECK_LIB)]} { fail "cannot read $::env(GATE_CHECK_LIB)" }
if {![file readable $stage_db]} { fail "cannot read $stage_db" }
if {![file readable $mode_sdc]} { fail "cannot read the $mode mode's constraints $mode_sdc" }
set ::env(SLOW_LIB) $::env(GATE_CHECK_LIB)
source flow/setup.tcl
read_db $stage_db
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built [expr {$routed || [info exists ::env(GATE_CHECK_PROPAGATED)]}]

# Read the sign-off's constraints of the mode
# The layout flow's own constraints leave scan_mode and scan_en free, and a
# free scan_mode sets the worst enable path of some gates, so each mode's
# file must hold both test controls constant.
if {[catch {read_sdc $mode_sdc} message]} { fail "$mode_sdc not read: $message" }
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {"core_clk" ni $clocks} { fail "$mode_sdc defines no core_clk" }
foreach port {scan_mode scan_en} {
    set value [sta::pin_sim_logic_value [sta::find_pin $port]]
    if {$value ni {0 1}} { fail "$port is free in $mode_sdc" }
    puts "gate_checks: $mode mode holds $port at $value"
}
if {$routed} {
    extract_parasitics -ext_model_file $::env([expr {$corner eq "ff_n40C_1v95" ? "RC_MIN_RULES" : "RC_MAX_RULES"}]) -for_timing
} else {
    estimate_parasitics -placement
}
puts "gate_checks: $mode mode at $corner on $stage_db, [expr {$routed ? "extracted wires, propagated clocks" : "placement estimates"}]"

# Gates whose output drives an SRAM clock pin
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    foreach iterm [[$gated getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend gates [list [$inst getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            break
        }
    }
}
if {[llength $gates] != 18} { fail "[llength $gates] gates drive SRAM clock pins, 18 expected" }

# Slack and start of the worst enable path at a gate
proc gate_path {pin delay} {
    with_output_to_variable text {report_checks -to $pin -path_delay $delay -format summary -digits 3}
    if {[regexp {No paths found} $text]} { return none }
    if {![regexp -line {^(\S+) \(\S+\) \S+/GATE \(\S+\)\s+(-?[0-9]+\.[0-9]+)} $text -> start slack]} { return "" }
    return [list $slack $start]
}

# Time each gate's enable, setup and hold
# A gate without a timed enable is accepted only when the mode holds its
# enable constant.
set channel [open $result_file w]
puts $channel "gate\tpin\tmode\tcorner\tsetup_ns\thold_ns\tsetup_start"
set worst_setup ""
set worst_hold ""
set unread {}
set untimed {}
set held 0
foreach gate [lsort -index 0 $gates] {
    lassign $gate name sram_pin
    set pin [get_pins $name/GATE]
    set setup [gate_path $pin max]
    set hold [gate_path $pin min]
    set start -
    if {$setup eq "none" && $hold eq "none"} {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            lappend untimed $name
        } else {
            incr held
        }
    } elseif {$setup eq "" || $hold eq "" || $setup eq "none" || $hold eq "none"} {
        lappend unread $name
    } else {
        set start [regsub {\$_[A-Z0-9_]+_/Q$} [lindex $setup 1] ""]
        set setup [lindex $setup 0]
        set hold [lindex $hold 0]
        if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
        if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
    }
    puts $channel "$name\t$sram_pin\t$mode\t$corner\t$setup\t$hold\t$start"
    puts [format "gate_checks: %-28s %-22s setup %7s hold %7s  from %s" $name $sram_pin $setup $hold $start]
}
close $channel
if {[llength $unread]} { fail "slack not read at [lsort -unique $unread]" }
if {[llength $untimed]} { fail "no timed enable at [lsort $untimed], whose enable the $mode mode leaves free" }

# Judge the mode and corner
set timed [expr {[llength $gates] - $held}]
puts "gate_checks: $mode $corner worst setup [expr {$timed ? "$worst_setup ns" : "none"}],\
      worst hold [expr {$timed ? "$worst_hold ns" : "none"}] over $timed timed gates, $held with a constant enable"
if {($worst_setup ne "" && $worst_setup < 0) || ($worst_hold ne "" && $worst_hold < 0)} {
    puts "GATE CHECKS FAIL"
    exit 1
}
puts "GATE CHECKS PASS"
