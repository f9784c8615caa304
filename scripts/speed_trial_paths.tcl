# Slow endpoints of a layout stage

# TRIAL_STAGE is placed (ideal clocks, placement estimate) or routed (global
# route estimate); endpoints at ss under TRIAL_SLACK are written to
# TRIAL_OUT with their worst path's delay in logic cells, in buffers and
# inverters (the repeaters that the repairs put on long wires) and in
# nets, the span of its cells' box and its length from pin to pin.
set stage $::env(TRIAL_STAGE)
if {$stage eq "routed"} {
    set hold_corners 1
    set ::clock_tree_built 1
}
source flow/setup.tcl

if {$stage eq "placed"} {
    load_stage $build/6_detail_place.odb
    estimate_parasitics -placement
} elseif {$stage eq "routed"} {
    load_stage $build/9_global_route.odb
    routing_resources
    read_guides $build/9_global_route.guide
    estimate_parasitics -global_routing
} else {
    stop_flow "speed_trial_paths: unknown stage $stage"
}

report_worst_slack -max -digits 3

# Location of a pin's instance, empty for a port
proc pin_place {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { return "" }
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$db_inst eq "NULL"} { return "" }
    set box [$db_inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Write each endpoint under the limit
# Placement is timed at the slow corner alone, as the flow's stage does.
set scene [expr {$stage eq "routed" ? "-scenes ss_100C_1v60" : ""}]
set limit $::env(TRIAL_SLACK)
set out [open $::env(TRIAL_OUT) w]
puts $out "stage\tclock\tslack\tstartpoint\tendpoint\tlogic_ns\trepeater_ns\tnet_ns\tspan_um\tpath_um"
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
              -slack_max $limit {*}$scene]
set count 0
foreach end $ends {
    set points [get_property $end points]
    set cell 0.0
    set wire 0.0
    set repeat 0.0
    set path_length 0.0
    set xs {}
    set ys {}
    set previous ""
    set previous_time 0.0
    set previous_place ""
    foreach point $points {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set place [pin_place $pin]
        if {$place ne ""} {
            lappend xs [lindex $place 0]
            lappend ys [lindex $place 1]
        }
        if {$previous ne ""} {
            set delta [expr {$time - $previous_time}]
            if {[$pin instance] eq [$previous instance] && [$pin instance] ne "NULL"} {
                if {[regexp {__(buf|inv|clkbuf|clkinv)_} [get_name [[$pin instance] liberty_cell]]]} {
                    set repeat [expr {$repeat + $delta}]
                } else {
                    set cell [expr {$cell + $delta}]
                }
            } else {
                set wire [expr {$wire + $delta}]
                if {$place ne "" && $previous_place ne ""} {
                    set path_length [expr {$path_length + abs([lindex $place 0] - [lindex $previous_place 0]) \
                                               + abs([lindex $place 1] - [lindex $previous_place 1])}]
                }
            }
        }
        set previous $pin
        set previous_time $time
        set previous_place $place
    }
    set span 0.0
    if {[llength $xs] > 0} {
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    puts $out [format "%s\t%s\t%.3f\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.0f\t%.0f" $stage \
                   [get_full_name [get_property $end endpoint_clock]] [get_property $end slack] \
                   [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                   $cell $repeat $wire $span $path_length]
    incr count
}
close $out
puts "speed_trial_paths: $count endpoints under $limit ns at $stage written to $::env(TRIAL_OUT)"
