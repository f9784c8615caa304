# Global routing

set hold_corners 1
set ::clock_tree_built 1
source flow/setup.tcl
load_stage $build/8_repair_hold.odb

routing_resources

# Route, stopping on overflow unless ALLOW_CONGESTION asks for a measured
# run of a layout that is known not to fit
set congestion_args [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_report_file $build/logs/9_global_route_congestion.rpt -verbose {*}$congestion_args

# Timing on the routes, both corners
estimate_parasitics -global_routing
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts "global_route: routed estimate at $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_tns -min -digits 3

# Repair limits, setup and hold on the routes, then route the changed nets
# again. The slew and capacitance margins leave room for the detours of the
# detailed router and its antenna repeaters, which left 99 pins over a limit
# after the route with none kept in hand. Setup keeps 0.2 ns in hand: a
# capture path at 0.09 ns here ended at 0.115 ns after the routed repair,
# and the sign-off's extraction reads up to 0.14 ns less than the flow's.
# Setup and hold are repaired in one call: on release 2.2's first route a
# setup repair alone reached +0.26 ns and was taken back for the hold slack
# it cost (-0.44 ns), leaving -4.03 ns; repaired together they read -0.73 ns.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 500 -case_ports
repair_timing -setup_margin 0.2 -hold_margin 0.05
detailed_placement
global_route -end_incremental

# Antennas
# The margin keeps each ratio 30% under the limit, which was enough for the
# nets into the SRAM, whose run-time LEF carries a gate area on each input.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# Repair limits and timing again around the antenna repeaters
# A repeater that the antenna repair puts at the far end of a long net
# leaves the net's driver with the whole wire: on one draw at 11.111 ns a
# full adder's sum drove 0.40 pF at 5.9 ns of slew into one and lost 1.6 ns
# of setup. The limits' repair alone then buffered dmd_valid's net to the
# capture gate copies for length, with 9.1 ns of repeaters, so timing is
# repaired after it as in the first pass. The nets that these repairs
# change get their antennas checked and mended once more.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 500 -case_ports
repair_timing -setup_margin 0.2 -hold_margin 0.05
detailed_placement
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas -report_file $build/logs/9_global_route_antennas.rpt

# Fill every gap ahead of the detailed route, with fill cells alone
# A decap cell abutting and2_0 breaks npc.2 (eight markers at sign-off), and
# padding does not help because the filler closes the gap.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Report the routed estimate
estimate_parasitics -global_routing
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts "global_route: after repair at $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_tns -digits 3
report_tns -min -digits 3
report_design_area
report_wire_length -summary -global_route
report_checks -path_delay max -group_path_count 5 -format end > $build/logs/9_global_route_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/logs/9_global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $build/logs/9_global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/logs/9_global_route_electrical.rpt

write_guides $build/9_global_route.guide
save_stage 9_global_route
