# Detailed routing

set hold_corners 1
set ::clock_tree_built 1
source flow/setup.tcl
load_stage $build/9_global_route.odb
read_guides $build/9_global_route.guide

# Route on met1 to met4 and write the router's own count of violations
# ROUTE_TIME_LIMIT, in seconds, ends a route that cannot close with its
# violations left, so that the layout can still be measured.
set limit_args {}
if {[info exists ::env(ROUTE_TIME_LIMIT)]} {
    set limit_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)]
}

# Route the clock nets first
# Where the router takes a list of nets to route first and to give way
# last, the tool layer names that option, and the clock nets go there, so
# that the trees keep the ways and layers of their guides.
set first_args {}
if {[info exists ::env(ROUTE_FIRST_OPTION)] && $::env(ROUTE_FIRST_OPTION) ne ""} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend clock_nets [$net getName] }
    }
    set first_args [list $::env(ROUTE_FIRST_OPTION) $clock_nets]
    puts "detail_route: [llength $clock_nets] clock nets routed first"
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $build/logs/10_detail_route_drc.rpt -verbose 1 {*}$limit_args {*}$first_args
global_connect

# Save before extraction, which drops the router's patches
save_stage 10_detail_route

# Wire length and timing on extracted wires, both corners
report_wire_length -summary -detailed_route
foreach {corner rules} [list ss_100C_1v60 $::env(RC_MAX_RULES) ff_n40C_1v95 $::env(RC_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules -for_timing
    puts "detail_route: extracted with [file tail $rules] at $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_design_area
