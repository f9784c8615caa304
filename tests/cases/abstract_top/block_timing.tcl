# Routed block timing at one corner, on the boundary that the test top gives it

set build $::env(ABSTRACT_BUILD)
set corner $::env(VIEW_CORNER)
set run $::env(VIEW_MODE)_$corner
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(VIEWS_SOURCE)/11_eco.odb
extract_parasitics -ext_model_file $::env(VIEW_RULES) -for_timing

# Plain constraints without their port boundary, which the top's replaces
set channel [open $::env(ABSTRACT_SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s}]
set sdc $build/block_$run.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $sdc

# Uncertainty of the plain constraints, which set it for all clocks at once
set uncertainty {}
foreach line $kept {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[all_clocks\]$} $line -> side value]} {
        dict set uncertainty $side $value
    } elseif {[string match "set_clock_uncertainty *" $line]} {
        puts "block_timing: cannot read the uncertainty of: $line"
        exit 1
    }
}
if {![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
    puts "block_timing: no setup and hold uncertainty in $::env(ABSTRACT_SDC)"
    exit 1
}

# Top boundary
set channel [open $build/top_$run.tsv]
set rows [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^#}]
close $channel
set clocks {}
foreach row $rows {
    set fields [split $row \t]
    if {[lindex $fields 0] ne "clock"} continue
    lassign $fields - name - - - late early max_rise max_fall min_rise min_fall
    dict set clocks $name [list $late $early]
    set port [get_ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
}

# Clock of a pin's path at the top, and its arrival at the block's clock pin
proc pin_latency {clock side} {
    global clocks
    lindex [dict get $clocks $clock] [expr {$side eq "late" ? 0 : 1}]
}

# Ports whose paths count no clock latency
set latency_free {}
foreach line $kept {
    if {[regexp {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{?([^\]\}]+)\}?\]$} $line -> ports]} {
        lappend latency_free {*}$ports
    }
}

# The top's times count from its clock source, the block's from its own
# clock pins, so each time is shifted by the top's arrival at the block's
# clock pin: the early one where the block captures for setup or launches for
# hold, the late one otherwise. The resets, bounded by set_max_delay
# -ignore_clock_latency, count no latency and are not shifted.
set compared 0
foreach row $rows {
    set fields [split $row \t]
    lassign $fields kind name launch capture type
    if {$kind ni {input output}} continue
    set port [get_ports $name]
    set values [lrange $fields 5 end]
    if {$kind eq "input"} {
        lassign $values max_rise max_fall min_rise min_fall slew_max_rise slew_max_fall slew_min_rise slew_min_fall
        set_input_transition -max -rise $slew_max_rise $port
        set_input_transition -max -fall $slew_max_fall $port
        set_input_transition -min -rise $slew_min_rise $port
        set_input_transition -min -fall $slew_min_fall $port
        set early 0.0
        set late 0.0
        if {$name ni $latency_free} {
            set early [pin_latency $capture early]
            set late [pin_latency $capture late]
        }
        if {($type eq "path_delay") != ($name in $latency_free)} {
            puts "block_timing: $name is timed as $type at the top, which the shift does not cover"
            exit 1
        }
        foreach {side edge value shift} [list max rise $max_rise $early max fall $max_fall $early \
                                             min rise $min_rise $late min fall $min_fall $late] {
            if {![string is double -strict $value] || $value in {inf -inf}} continue
            set_input_delay -clock $launch -$side -$edge [expr {$value - $shift}] $port
        }
    } else {
        lassign $values max_rise max_fall min_rise min_fall load
        if {$type ne "check"} {
            puts "block_timing: $name is timed as $type at the top, which the shift does not cover"
            exit 1
        }
        set_load $load $port
        set period [get_property [get_clocks $capture] period]
        set late [pin_latency $launch late]
        set early [pin_latency $launch early]
        # An output check requires the data by period less uncertainty less
        # delay for setup, and after uncertainty less delay for hold; the top's
        # required time already holds the uncertainty.
        set setup_margin [expr {$period - [dict get $uncertainty setup]}]
        set hold_margin [dict get $uncertainty hold]
        foreach {side edge value} [list max rise $max_rise max fall $max_fall min rise $min_rise min fall $min_fall] {
            if {$value eq "NA"} continue
            if {$side eq "max"} {
                set delay [expr {$setup_margin - ($value - $late)}]
            } else {
                set delay [expr {$hold_margin - ($value - $early)}]
            }
            set_output_delay -clock $capture -$side -$edge $delay $port
        }
    }
    incr compared
}
puts "block_timing: $run, boundary of $compared ports from top_$run.tsv"

# Worst slack of the paths from an input port that end at a timing check
# A path under set_max_delay also ends at a pin whose fanout case analysis
# stops, such as the unselected input of the scan-mode reset bypass. No
# check stands there and the model has no arc for it, so such a path is
# passed over.
proc input_slack {port side} {
    set worst [get_property $port slack_$side]
    with_output_to_variable text {report_checks -from $port -path_delay $side}
    if {![string match "*internal path endpoint*" $text]} { return $worst }
    with_output_to_variable text {
        report_checks -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -digits 6
    }
    foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {[string match "*internal path endpoint*" $path]} continue
        if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $path -> slack]} { return $slack }
    }
    return inf
}

# Slack of the paths from and to each port
set channel [open $build/block_$run.tsv w]
puts $channel "# pin\tsetup\thold"
foreach row $rows {
    set fields [split $row \t]
    lassign $fields kind name
    if {$kind ni {input output}} continue
    set port [get_ports $name]
    if {$kind eq "input"} {
        set setup [input_slack $port max]
        set hold [input_slack $port min]
    } else {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
    }
    puts $channel [join [list $name [format %.4f $setup] [format %.4f $hold]] \t]
}
close $channel
puts "block_timing: wrote $build/block_$run.tsv"
