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

# Capture bound
# Capture, its reciprocal and the snapshot banks' read registers stay south
# of row 2, in the channel between rows 1 and 2, the south strip and beside
# row 1, and no other logic enters there. Unbounded, the placer put lane 1
# south of row 2 in every draw, because the channel between rows 2 and 3
# was full, and its wiring crossed row 2 beside the write buses
# (runs/overflow_release20.rst). The bound holds through the spare stage's
# placements, which would otherwise undo it.
source flow/regions.tcl
set units [unit_cells {
    capture u_capture.*
    capture u_snap?.*
    capture u_cg_capture*
    capture u_cg_snap*
}]
set lower_top [expr {[lindex $row_edges 1 0] - $halo}]
add_bound capture [list [list {*}[lrange $core_box 0 2] $lower_top]] [dict get $units capture]

# Critical cone bound, a trial setting (runs/speed_trial.rst)
# PLACE_CONE_BOUND names a lane: its product, base and sum registers and the
# adder logic between them go into one box of the channel between rows 2
# and 3, sized for half density, starting PLACE_CONE_X um from the west.
if {[info exists ::env(PLACE_CONE_BOUND)] && $::env(PLACE_CONE_BOUND) ne ""} {
    set lane $::env(PLACE_CONE_BOUND)
    set prefix "u_fft_ctrl.g_lane\\\[$lane\\\].g_on.u_lane"
    set cone [unit_cells [list \
        cone "$prefix.prod_*" \
        cone "$prefix.base_*" \
        cone "$prefix.sum_*" \
    ]]
    set cone_cells {}
    set cone_area 0.0
    foreach inst [expr {[dict exists $cone cone] ? [dict get $cone cone] : {}}] {
        if {[$inst getGroup] ne "NULL"} continue
        lappend cone_cells $inst
        set master [$inst getMaster]
        set cone_area [expr {$cone_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set cone_south [expr {[lindex $row_edges 1 1] + $halo}]
    set cone_north [expr {[lindex $row_edges 2 0] - $halo}]
    set cone_west $::env(PLACE_CONE_X)
    set cone_east [expr {$cone_west + 2.0 * $cone_area / ($cone_north - $cone_south)}]
    add_bound cone_lane$lane [list [list $cone_west $cone_south $cone_east $cone_north]] $cone_cells
}
write_bounds $build/logs/bounds.tsv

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
