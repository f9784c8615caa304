# Repair and detailed placement

source flow/setup.tcl
load_stage $build/5_scan_stitch.odb

# Put a buffer on every port that switches, as sign-off asks of a block
buffer_ports -inputs -outputs

# Drive every SRAM data, address and control input from a buffer at its pin,
# clock pins aside, which the tree builder drives
# The pin then sees a few microns of wire, well inside its slew limit, and
# the long net ends on a cell gate whose antenna figures are the library's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set row_height [$pin_buffer getHeight]
set gap [expr {round(10.0 * $dbu)}]
set added 0
foreach macro [find_macros] {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match clk* [[$iterm getMTerm] getName]]} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
        }
        if {$driver eq "" || [string match *conb* [$driver getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {abs($y - [$box yMin]) < $dbu} {
            set y [expr {[$box yMin] - $gap - $row_height}]
        } elseif {abs($y - [$box yMax]) < $dbu} {
            set y [expr {[$box yMax] + $gap}]
        } elseif {abs($x - [$box xMin]) < $dbu} {
            set x [expr {[$box xMin] - $gap - [$pin_buffer getWidth]}]
        } else {
            set x [expr {[$box xMax] + $gap}]
        }
        set name "sram_in_$added"
        set buffer [odb::dbInst_create $block $pin_buffer $name]
        set stub [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $stub
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
    }
}
global_connect
detailed_placement
set_dont_touch [get_cells sram_in_*]
puts "detail_place: $added SRAM inputs driven from a buffer at the pin"

# Buffer long and wide nets, then mend setup
# scan_en is held constant in this mode, so its nets show no slew here;
# they are buffered for length too, because at sign-off, which times them,
# 700 um branches of its tree reached 1.9 ns at the slow corner.
estimate_parasitics -placement
repair_design -max_wire_length 500 -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
source flow/regions.tcl
return_strays $build/logs/bounds.tsv
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at placement, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_checks -path_delay max -group_path_count 1 -format end > $build/logs/6_detail_place_clocks.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {slew cap fanout} \
    > $build/logs/6_detail_place_core_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/logs/6_detail_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/logs/6_detail_place_electrical.rpt

# Netlist for the equivalence check
write_verilog $build/6_detail_place.v

save_stage 6_detail_place
