# Clock insertion and skew check

source flow/setup.tcl

set stage_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/7_clock_tree.odb"}]
set insertion_limit 3.5
set skew_limit 0.6
set insertion_aim 3.0
set skew_aim 0.45

# Load the stage with propagated clocks at ss_100C_1v60
read_db $stage_db
set ::clock_tree_built 1
read_sdc $sdc_file
puts "check_clock_tree: reading $stage_db"

# Wires from the routes where they exist, else from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(RC_MAX_RULES) -for_timing
    puts "check_clock_tree: parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "check_clock_tree: parasitics estimated from the placement"
}

# Sinks: every register and SRAM clock pin, clock gates aside
proc gate_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    expr {$inst ne "NULL" && [[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

# Latency of a rising edge at a pin, midway between early and late
proc latency {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Early and late arrival of the clock's rising edge at a pin, each with the
# 5% OCV derate of the constraints on every stage up to it; behind an
# inverter of the tree the edge falls
proc arrivals {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set number {-?[0-9]+\.[0-9]+}
    foreach edge {r f} {
        if {[regexp "\\($clock \\^\\)\[^\n\]* $edge ($number):($number)" $text -> early late]} {
            return [list $early $late]
        }
    }
    return ""
}

# Output pins that a clock pin's clock passes, from the pin's own driver up
# to the port
proc clock_path {pin_name} {
    set block [ord::get_db_block]
    set path {}
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend path "[$inst getName]/[[$driver getMTerm] getName]"
        set input ""
        foreach name {A CLK} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set input $candidate; break }
        }
        if {$input eq "" || [llength $path] > 64} { return "" }
        set net [$input getNet]
    }
    return $path
}

# Derated spread between the latest and the earliest sink: the late arrival
# of the latest less the early arrival of the earliest, less the same
# difference at their common point, so that the 5% OCV falls on the part of
# each path below that point alone. Returns {spread common_pin} or "".
proc derated_spread {clock late_pin early_pin} {
    set late_path [clock_path $late_pin]
    set early_path [clock_path $early_pin]
    if {![llength $late_path] || ![llength $early_path]} { return "" }
    set common ""
    foreach point $late_path {
        if {[lsearch -exact $early_path $point] >= 0} { set common $point; break }
    }
    if {$common eq ""} { return "" }
    set late_arrivals [arrivals $clock [get_pins $late_pin]]
    set early_arrivals [arrivals $clock [get_pins $early_pin]]
    set common_arrivals [arrivals $clock [get_pins $common]]
    if {![llength $late_arrivals] || ![llength $early_arrivals] || ![llength $common_arrivals]} { return "" }
    set spread [expr {[lindex $late_arrivals 1] - [lindex $early_arrivals 0]
                      - ([lindex $common_arrivals 1] - [lindex $common_arrivals 0])}]
    return [list $spread $common]
}

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_clock_tree: pass: $message"
    } else {
        puts "check_clock_tree: FAIL: $message"
        incr failures
    }
}

# SRAM clock pins, which the register query leaves out
set macro_pins {}
foreach inst [find_macros] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock==1"] {
        dict set macro_pins [get_full_name $pin] $pin
    }
}
puts "check_clock_tree: [dict size $macro_pins] SRAM clock pins"
set macros_timed {}

foreach clock {core_clk host_clk} {
    set times {}
    set macro_times {}
    set register_times {}
    set missing 0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        if {[gate_pin $pin]} continue
        set time [latency $clock $pin]
        if {$time eq ""} {
            incr missing
            continue
        }
        lappend times [list $time [get_full_name $pin]]
        lappend register_times [list $time [get_full_name $pin]]
    }
    dict for {name pin} $macro_pins {
        set time [latency $clock $pin]
        if {$time eq ""} continue
        lappend times [list $time $name]
        lappend macro_times [list $time $name]
        dict set macros_timed $name 1
    }
    check {$missing == 0} "$clock: every sink has a rising-edge arrival ($missing without)"
    if {![llength $times]} {
        check 0 "$clock: sinks found"
        continue
    }
    set sorted [lsort -real -index 0 $times]
    lassign [lindex $sorted 0] earliest first_pin
    lassign [lindex $sorted end] latest last_pin
    set skew [expr {$latest - $earliest}]
    puts [format "check_clock_tree: %s: %d sinks, %d of them SRAM clock pins" $clock [llength $times] [llength $macro_times]]
    puts [format "check_clock_tree: %s: earliest %.3f ns at %s" $clock $earliest $first_pin]
    puts [format "check_clock_tree: %s: latest %.3f ns at %s" $clock $latest $last_pin]

    # Registers and SRAM clock pins apart, insertion and skew of each
    foreach {kind kind_times} [list registers $register_times "SRAM clock pins" $macro_times] {
        if {![llength $kind_times]} continue
        set kind_sorted [lsort -real -index 0 $kind_times]
        puts [format "check_clock_tree: %s: %s: %d pins, insertion %.3f ns, skew %.3f ns, %.3f to %.3f ns (earliest %s, latest %s)" \
                  $clock $kind [llength $kind_times] [lindex $kind_sorted end 0] \
                  [expr {[lindex $kind_sorted end 0] - [lindex $kind_sorted 0 0]}] \
                  [lindex $kind_sorted 0 0] [lindex $kind_sorted end 0] [lindex $kind_sorted 0 1] [lindex $kind_sorted end 1]]
    }

    # Derated spread beside the skew; the OCV between branches is judged in
    # the sign-off's setup and hold checks, so it has no limit here
    set derated [derated_spread $clock $last_pin $first_pin]
    check {[llength $derated] == 2} "$clock: the latest and earliest sinks' clock paths have a common point"
    if {[llength $derated] == 2} {
        puts [format "check_clock_tree: %s: derated spread %.3f ns, latest sink late less earliest early, 5%% OCV below their common point %s" \
                  $clock [lindex $derated 0] [lindex $derated 1]]
    }

    # Only the core tree has a limit; host_clk is reported
    if {$clock eq "core_clk"} {
        check {$latest <= $insertion_limit} [format "core_clk insertion %.3f ns, limit %.1f (aim %.1f)" $latest $insertion_limit $insertion_aim]
        check {$skew <= $skew_limit} [format "core_clk skew %.3f ns, limit %.1f (aim %.2f)" $skew $skew_limit $skew_aim]
    } else {
        puts [format "check_clock_tree: host_clk insertion %.3f ns, skew %.3f ns (no limit)" $latest $skew]
    }
}

check {[dict size $macros_timed] == [dict size $macro_pins] && [dict size $macro_pins] > 0} \
    "[dict size $macros_timed] of [dict size $macro_pins] SRAM clock pins reached by a clock"

if {$failures} {
    puts "check_clock_tree: FAIL, $failures checks failed"
    exit 1
}
puts "check_clock_tree: PASS"
