# Core clock balance on the routed wires

set ::clock_tree_built 1
source flow/setup.tcl
load_stage $build/10_detail_route.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Register and SRAM clock pins below a clock net
proc sinks_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        foreach name {GCLK X Y} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set output $candidate; break }
        }
        if {$output eq "" || [[$inst getMaster] isBlock]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend found {*}[sinks_below [$output getNet]]
        }
    }
    return $found
}

# Latest rising-edge arrival of core_clk at a pin
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp {\(core_clk \^\) [rf] [-0-9.]+:([-0-9.]+)} $text -> late]} {
        stop_flow "no core_clk arrival at $pin"
    }
    return $late
}

# Local tree roots: the clock gates and the stand-ins of ungated clusters,
# each with the pads in front of it, nearest first
proc root_input {root} {
    set input [$root findITerm CLK]
    if {$input eq "NULL"} { set input [$root findITerm A] }
    return $input
}
proc pads_of {root} {
    set pads {}
    set net [[root_input $root] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match core_clk_pad_* [[$driver getInst] getName]]} break
        lappend pads [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $pads
}
set roots {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" || [string match core_clk_cluster_* [$inst getName]]} {
        lappend roots $inst
    }
}

# Latest sink below each root, and its time without its pads
proc root_bases {} {
    global roots
    set bases {}
    set pad_total 0.0
    set pad_count 0
    foreach root $roots {
        set latest 0
        set output [$root findITerm GCLK]
        if {$output eq "NULL"} { set output [$root findITerm X] }
        foreach pin [sinks_below [$output getNet]] {
            set latest [expr {max($latest, [late_arrival $pin])}]
        }
        set pads [pads_of $root]
        set delay 0.0
        if {[llength $pads]} {
            set input [root_input $root]
            set delay [expr {[late_arrival "[$root getName]/[[$input getMTerm] getName]"] - [late_arrival "[[lindex $pads end] getName]/A"]}]
            set pad_total [expr {$pad_total + $delay}]
            incr pad_count [llength $pads]
        }
        lappend bases [list $root [llength $pads] $latest [expr {$latest - $delay}]]
    }
    set ::step [expr {$pad_count ? $pad_total / $pad_count : 0.19}]
    set ::pad_count $pad_count
    return $bases
}

# Rounds of measure, recount and route
# Pads were counted on placement estimates, which read the long clock ways
# about a third light; each round recounts them on the extracted wires, and
# the second takes up what the first round's routes moved.
set congestion_args [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
set pad_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set serial 0
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $::env(RC_MAX_RULES) -for_timing
    set bases [root_bases]
    set target [tcl::mathfunc::max {*}[lmap entry $bases {lindex $entry 3}]]
    puts [format "clock_balance: round %d, %d roots, %d pads of %.3f ns, latest sinks %.3f to %.3f ns, latest without pads %.3f ns" \
              $round [llength $roots] $pad_count $step [tcl::mathfunc::min {*}[lmap entry $bases {lindex $entry 2}]] \
              [tcl::mathfunc::max {*}[lmap entry $bases {lindex $entry 2}]] $target]
    foreach entry [lrange [lsort -real -decreasing -index 3 $bases] 0 2] {
        lassign $entry root count latest base
        puts [format "clock_balance: %s, %d pads, latest sink %.3f ns, %.3f ns without its pads" [$root getName] $count $latest $base]
    }

    # Count the pads again and change the chains that differ
    unset_dont_touch [get_cells {core_clk_pad_* core_clk_cluster_*}]
    remove_fillers
    global_route -start_incremental {*}$congestion_args
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    set changed 0
    set added 0
    set removed 0
    set touched {}
    foreach entry $bases {
        lassign $entry root count latest base
        set wanted [expr {int(($target - $base) / $step)}]
        if {$wanted == $count} continue
        incr changed

        # Take the chain out
        set input [root_input $root]
        set pads [pads_of $root]
        set head [expr {[llength $pads] ? [[[lindex $pads end] findITerm A] getNet] : [$input getNet]}]
        foreach pad $pads {
            set net [[$pad findITerm X] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            incr removed
        }
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $head
        lappend touched $head

        # Put the new chain in, beside the root
        lassign [$input getAvgXY] found x y
        for {set stage 0} {$stage < $wanted} {incr stage} {
            while {[$block findInst "core_clk_pad_eco_$serial"] ne "NULL"} { incr serial }
            set name "core_clk_pad_eco_$serial"
            set pad [odb::dbInst_create $block $pad_master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            [$pad findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $net
            [$pad findITerm X] connect $net
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            set input [$pad findITerm A]
            incr added
        }
    }
    puts "clock_balance: round $round, $changed chains changed, $removed pads removed, $added added"
    global_connect

    # Legalize the new pads alone
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    set_dont_touch [get_cells {core_clk_pad_* core_clk_cluster_*}]

    # Route the changed nets
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental {*}$congestion_args
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    set first_args {}
    if {[info exists ::env(ROUTE_FIRST_OPTION)] && $::env(ROUTE_FIRST_OPTION) ne ""} {
        set first_args [list $::env(ROUTE_FIRST_OPTION) [lmap net [lsort -unique $touched] {$net getName}]]
    }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas \
        -output_drc $build/logs/10_clock_balance_drc.rpt -verbose 1 {*}$first_args
    global_connect
}
check_placement -verbose

save_stage 10_clock_balance

# Arrivals after the balance
extract_parasitics -ext_model_file $::env(RC_MAX_RULES) -for_timing
set bases [root_bases]
puts [format "clock_balance: latest sinks %.3f to %.3f ns after the balance, %d pads" \
          [tcl::mathfunc::min {*}[lmap entry $bases {lindex $entry 2}]] [tcl::mathfunc::max {*}[lmap entry $bases {lindex $entry 2}]] $pad_count]
report_clock_latency -digits 3
