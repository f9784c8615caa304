# Test top timing at one corner, with the block as its timing model

set build $::env(ABSTRACT_BUILD)
set corner $::env(VIEW_CORNER)
set run $::env(VIEW_MODE)_$corner
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(ABSTRACT_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(ABSTRACT_LIB)
read_db $build/abstract_top.odb
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_TOP_SDC)
extract_parasitics -ext_model_file $::env(VIEW_RULES) -for_timing
puts "top_timing: $run, [file tail $::env(ABSTRACT_LIB)], [file tail $::env(ABSTRACT_TOP_SDC)] in $mode mode"
report_clock_latency -include_internal_latency -digits 3

# Take the worst slack of the whole top, which the verdict counts
set top_setup [worst_slack -max]
set top_hold [worst_slack -min]
puts [format "top_timing: %s, worst setup %.3f ns, worst hold %.3f ns" $run $top_setup $top_hold]
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Mean clock arrival at the top's registers and at the block's clock pins,
# midway between early and late, for the record of the tree's balance
foreach clock {core_clk host_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_name [get_property $pin instance]] eq "u_echo"} continue
        lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set pin [get_pins u_echo/$clock]
    puts [format "top_timing: %s mean arrival %.3f ns at %d top registers, %.3f ns at the block pin" $clock \
              [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
              [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]]
}

# Worst path through a pin as {slack crpr type launch capture}, in ns, or
# empty where no path is timed. The slack is the pin's own, since the path
# report rounds to four digits; the credit is what the check added to the
# required time, positive for setup and negative for hold.
proc worst_path {side edge pin} {
    set through [expr {$edge eq "" ? "-through" : "-${edge}_through"}]
    with_output_to_variable text {report_checks $through $pin -path_delay $side -format json}
    if {![regexp {"crpr": ([-+.0-9e]+)} $text -> crpr]} { return {} }
    regexp {"type": "([^"]+)"} $text -> type
    set launch ""
    set capture ""
    regexp {"source_clock": "([^"]+)"} $text -> launch
    regexp {"target_clock": "([^"]+)"} $text -> capture
    set slack [get_property $pin slack_$side[expr {$edge eq "" ? "" : "_$edge"}]]
    list $slack [expr {$crpr * 1e9}] $type $launch $capture
}

proc number {value} { format %.4f $value }

# Boundary of each block pin as the top sees it: clock arrival and slew at
# the clock pins, arrival and slew at the inputs, required time and load at
# the outputs, with the top's own slack and clock reconvergence credit. The
# block's own run is set up from these.
set channel [open $build/top_$run.tsv w]
puts $channel "# kind\tpin\tlaunch\tcapture\ttype\tvalues"
puts $channel [join [list top abstract_top - - - [number $top_setup] [number $top_hold]] \t]
set rows 0
foreach pin [get_pins u_echo/*] {
    set name [get_name $pin]
    if {[get_property $pin is_clock]} {
        set values {}
        foreach property {arrival_max_rise arrival_min_rise slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend values [number [get_property $pin $property]]
        }
        puts $channel [join [list clock $name - - - {*}$values] \t]
        incr rows
        continue
    }
    set direction [get_property $pin direction]
    set setup [worst_path max "" $pin]
    set hold [worst_path min "" $pin]
    if {![llength $setup] && ![llength $hold]} {
        puts $channel [join [list untimed $name - - - ] \t]
        continue
    }
    set path [expr {[llength $setup] ? $setup : $hold}]
    lassign $path - - type launch capture
    set slacks {}
    foreach found [list $setup $hold] {
        if {[llength $found]} {
            lappend slacks [number [lindex $found 0]] [number [lindex $found 1]]
        } else {
            lappend slacks NA NA
        }
    }
    if {$direction eq "input"} {
        set values {}
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                          slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend values [number [get_property $pin $property]]
        }
        puts $channel [join [list input $name $launch $capture $type {*}$values {*}$slacks] \t]
    } else {
        # Required time at the pin, without the top's reconvergence credit
        set values {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set found [worst_path $side $edge $pin]
                if {![llength $found]} { lappend values NA; continue }
                lassign $found slack crpr
                set arrival [get_property $pin arrival_${side}_$edge]
                lappend values [number [expr {$side eq "max" ? $arrival + $slack - $crpr : $arrival - $slack - $crpr}]]
            }
        }
        set net_load [get_property [get_nets -of_objects $pin] capacitance]
        set own [get_property [get_lib_pins */pnm_echo/$name] capacitance]
        lappend values [format %.5f [expr {$net_load - $own}]]
        puts $channel [join [list output $name $launch $capture $type {*}$values {*}$slacks] \t]
    }
    incr rows
}
close $channel
puts "top_timing: wrote $build/top_$run.tsv, $rows pins"
