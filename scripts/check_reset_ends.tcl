# Reset ports in scan mode: every timing endpoint that core_rst_n and
# host_rst_n reach under the shift constraints, where the reset
# synchronizers' bypass passes the ports through, must be an asynchronous
# set or reset pin. A data input there turns a reset port into a setup arc
# of the timing model, which the chip top reads apart from the block. The
# check reads no parasitics: only the endpoints count, not their slack.

source flow/setup.tcl

set stage_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/11_eco.odb"}]
set reset_pins {RESET_B SET_B}

read_db $stage_db
puts "check_reset_ends: reading $stage_db"
source constraints/shift.sdc

set failures 0
foreach port {core_rst_n host_rst_n} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    set counts {}
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set pin [lindex [split $end /] end]
        set master [get_property [get_cells -of_objects [get_pins $end]] ref_name]
        # An antenna diode on the reset net is an endpoint of the bound
        # alone: it has no check
        if {[string match *__diode_* $master]} { set pin "${pin}_antenna_diode" }
        dict incr counts $pin
        if {$pin ni $reset_pins && ![string match *__diode_* $master]} {
            puts [format "check_reset_ends: FAIL: %s reaches the data pin %s in shift, slack %.3f ns" \
                      $port $end [get_property $path slack]]
            incr failures
        }
    }
    if {[llength $paths] == 0} {
        puts "check_reset_ends: FAIL: no endpoint found for $port"
        incr failures
    }
    puts "check_reset_ends: $port in shift: [llength $paths] endpoints, by pin: $counts"
}

if {$failures} {
    puts "RESET ENDS FAIL"
    exit 1
}
puts "RESET ENDS PASS"
