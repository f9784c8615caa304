# Global placement

source flow/setup.tcl
load_stage $build/3_scan_swap.odb

# Stop on a gap in the constraints
set report $build/logs/check_setup.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
    puts [read [set channel [open $report]]][close $channel]
    stop_flow "check_setup found gaps in the constraints, listed in $report"
}
puts "global_place: check_setup clean"

set block [ord::get_db_block]

routing_resources met1-met4

# Place for timing and routability
# The target density stays under the 55% that no region may start above, and
# cells get no padding, which took the whole placement to 56% and let the
# edge strips fill to the limit. Cells swell more where the routes crowd,
# so that the lanes do not pack the column channels.
global_placement -random_seed $::env(PLACE_SEED) -timing_driven -routability_driven -density 0.52 \
    -routability_target_rc_metric 0.8 -routability_inflation_ratio_coef 3 -routability_max_density 0.55

# Timing with wires estimated from the placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $build/logs/4_global_place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} > $build/logs/4_global_place_paths.rpt

save_stage 4_global_place
