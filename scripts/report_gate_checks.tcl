# Clock-gating checks at the SRAM port gates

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
set ::env(SLOW_LIB) $::env(GATE_CHECK_LIB)
source flow/setup.tcl
read_db $stage_db
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
set ::clock_tree_built [expr {$routed || [info exists ::env(GATE_CHECK_PROPAGATED)]}]
read_sdc $sdc_file
if {$routed} {
    extract_parasitics -ext_model_file $::env([expr {$corner eq "ff_n40C_1v95" ? "RC_MIN_RULES" : "RC_MAX_RULES"}]) -for_timing
} else {
    estimate_parasitics -placement
}
puts "gate_checks: $corner on $stage_db, [expr {$routed ? "extracted wires, propagated clocks" : "placement estimates"}]"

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

# Slack of the enable at each gate, setup and hold
proc gate_slack {pin delay} {
    with_output_to_variable text {report_checks -to $pin -path_delay $delay -format end -digits 3}
    if {[regexp {No paths found} $text]} { return "none" }
    if {![regexp -line "^\\S+/GATE\\s.*\\s(-?\[0-9\]+\\.\[0-9\]+) *\\(?(VIOLATED|MET)?\\)?\\s*\$" $text -> slack]} {
        if {![regexp -line {(-?[0-9]+\.[0-9]+)\s+\(?(VIOLATED|MET)} $text -> slack]} { return "" }
    }
    return $slack
}
set channel [open $result_file w]
puts $channel "gate\tpin\tcorner\tsetup_ns\thold_ns"
set worst_setup ""
set worst_hold ""
set unread {}
foreach gate [lsort -index 0 $gates] {
    lassign $gate name sram_pin
    set pin [get_pins $name/GATE]
    set setup [gate_slack $pin max]
    set hold [gate_slack $pin min]
    foreach slack [list $setup $hold] {
        if {$slack eq ""} { lappend unread $name }
    }
    puts $channel "$name\t$sram_pin\t$corner\t$setup\t$hold"
    puts [format "gate_checks: %-28s %-22s setup %7s hold %7s" $name $sram_pin $setup $hold]
    if {[string is double -strict $setup] && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
    if {[string is double -strict $hold] && ($worst_hold eq "" || $hold < $worst_hold)} { set worst_hold $hold }
}
close $channel
if {[llength $unread]} { fail "slack not read at [lsort -unique $unread]" }
puts "gate_checks: $corner worst setup $worst_setup ns, worst hold $worst_hold ns over [llength $gates] gates (a gate with its enable tied reads none)"
if {($worst_setup ne "" && $worst_setup < 0) || ($worst_hold ne "" && $worst_hold < 0)} {
    puts "GATE CHECKS FAIL"
    exit 1
}
puts "GATE CHECKS PASS"
