# Clock gate clones

source flow/setup.tcl
load_stage $build/6_detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster bounds
# Each copy drives one leaf buffer at the centre of its cluster, which drives
# every register of the cluster. A clkbuf_16 drives 24 register pins within
# a half-perimeter of 200 um (about 0.13 pF with the wire) inside the 0.18 ns
# slew aim at ss_100C_1v60; 120 um gave 710 clusters against 536, and the
# distribution's drivers more load. Two levels below a copy took 0.52 to 0.63 ns on the routed
# wires of release 1.1, against 0.20 to 0.30 ns for one. Each SRAM clock pin
# gets a copy of its own.
set most_sinks 24
set widest [expr {round(200 * $dbu)}]

# Split a list of {iterm x y} at the median of its longer side until each
# part meets both bounds
proc split_sinks {points} {
    global most_sinks widest
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $most_sinks && $width + $height <= $widest} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                [split_sinks [lrange $sorted $half end]]]
}

# Sink nearest the centre of a cluster, a legal place for its gate
proc cluster_centre {points} {
    set count [llength $points]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
    set best ""
    foreach point $points {
        lassign $point iterm x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}

# Clock gates with the sinks of their gated nets
set gates {}
foreach inst [$block getInsts] {
    set gated [$inst findITerm GCLK]
    if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
    lappend gates $inst
}

# Give every gate the strongest clock gate of the list
# A gate drives its local tree's first level, and sdlclkp_4 does that about
# 0.08 ns sooner than sdlclkp_2 at the slow corner.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach gate $gates { $gate swapMaster $gate_master }

# Clone each gate whose sinks spread beyond one cluster
set cloned 0
set map [open $build/logs/clone_gates.tsv w]
puts $map "gate\tcopy\tsinks\tx_um\ty_um"
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set points {}
    set clusters {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend clusters [list [list $iterm $x $y]]
        } else {
            lappend points [list $iterm $x $y]
        }
    }
    if {[llength $points]} { set clusters [concat [split_sinks $points] $clusters] }
    set gate_name [$gate getName]

    # The gate keeps the cluster nearest to it
    lassign [$gate getLocation] gx gy
    set nearest 0
    set least ""
    set index 0
    foreach cluster $clusters {
        lassign [cluster_centre $cluster] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$least eq "" || $distance < $least} {
            set least $distance
            set nearest $index
        }
        incr index
    }

    set index 0
    set copy 0
    foreach cluster $clusters {
        lassign [cluster_centre $cluster] x y
        if {$index == $nearest} {
            set inst $gate
        } else {
            incr copy
            set inst [odb::dbInst_create $block [$gate getMaster] "${gate_name}_clone$copy"]
            set net [odb::dbNet_create $block "[$gated_net getName]_clone$copy"]
            $net setSigType CLOCK
            foreach pin {CLK GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$inst findITerm GCLK] connect $net
            foreach point $cluster {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr cloned
        }
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        puts $map [format "%s\t%s\t%d\t%.1f\t%.1f" $gate_name [$inst getName] [llength $cluster] \
                       [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
    puts [format "clone_gates: %s, %d sinks in %d clusters" $gate_name [llength $points] [llength $clusters]]
}
close $map
puts "clone_gates: [llength $gates] gates, $cloned clones"
global_connect

# Legalize the gates at their clusters
detailed_placement

# Buffer the enable nets for their new fanout, then mend setup
estimate_parasitics -placement
repair_design -max_wire_length 500 -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement -verbose

# Timing at placement, ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/logs/6_clone_gates_electrical.rpt

save_stage 6_clone_gates
