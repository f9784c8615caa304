# Core clock balance on the routed wires

set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_pads.tcl
load_stage $build/10_detail_route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set roots [local_roots]

# Drivers of register and SRAM clock pins whose slew at the slow corner on
# the extracted wires passes the aim, with the next size of their kind
# The clock tree stage holds 0.20 ns on global routes, but a leaf whose
# routes went round a crowd read 0.242 ns here and 151.9 ps at the typical
# corner in the sign-off, where 0.628 of this corner's slew was read; 0.22 ns
# then kept release 2.1's typical figure at 135.0 ps. On release 2.2's first
# route a clkbuf_4 leaf behind a clkbuf_1 read 0.217 ns here and 149.45 ps in
# the sign-off (0.689 of it, at spare_5_sflop), over the 142.5 ps that the
# plan asks (section Floorplan of release 2.1): 142.5 / 0.689 gives 0.207 ns,
# so 0.20 ns is held here.
set extracted_slew 0.20
set gate_buffer_slew 0.21
proc slow_clock_drivers {aim} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sky130_fd_sc_hd__(clkbuf|sdlclkp)_(\d+)$} [[$inst getMaster] getName] -> kind size]} continue
        set output [expr {$kind eq "clkbuf" ? "X" : "GCLK"}]
        set net [[$inst findITerm $output] getNet]
        if {$net eq "NULL"} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {CLK clk0 clk1}} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $aim} continue
        set sizes [expr {$kind eq "clkbuf" ? {1 2 4 8 16} : {1 2 4}}]
        set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        lappend found [list $inst [expr {$next eq "" ? "" : "sky130_fd_sc_hd__${kind}_$next"}] $worst]
    }
    return $found
}

# Rounds of measure, recount and route
# The clock tree stage counted the pads on global routes. Each round counts
# them again on the extracted wires, each pad at its own delay, and the
# second takes up what the first round's routes moved.
set congestion_args [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
for {set round 1} {$round <= 2} {incr round} {
    extract_parasitics -ext_model_file $::env(RC_MAX_RULES) -for_timing
    set entries [measure_roots $roots]
    report_roots $entries "clock_balance: round $round"
    set slow [slow_clock_drivers $extracted_slew]
    if {$round == 1} {
        set channel [open $build/logs/7_clock_tree_latest.txt]
        set estimate [string trim [read $channel]]
        close $channel
        set routed [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry latest}]]
        puts [format "clock_balance: latest sink %.3f ns routed, %.3f ns on the clock tree stage's global routes, %+.3f ns" \
                  $routed $estimate [expr {$routed - $estimate}]]
    }

    # Count the pads again and change the chains that differ
    unset_dont_touch [get_cells {core_clk_pad_* core_clk_cluster_*}]
    remove_fillers
    global_route -start_incremental {*}$congestion_args
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked [$inst getName] 1
        }
    }
    set touched [balance_roots $entries core_clk_pad_eco "clock_balance: round $round"]

    # Size up the slow drivers; each is freed to move to a legal place
    set db [ord::get_db]
    set gate_buffers 0
    foreach entry $slow {
        lassign $entry inst master slew
        if {$master eq "" && $round == 1 && $slew > $gate_buffer_slew &&
            [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
            # Buffer a gate copy that its largest size leaves slow
            # A copy that drives its registers straight over a long wire
            # read 0.264 ns here and 165.8 ps at the typical corner in the
            # sign-off, over its 150 ps. A clkbuf_16 beside the gate drives
            # the wire; the second round balances the later arrival. Copies
            # under 0.21 ns (about 145 ps at the typical corner) are left.
            set gated [[$inst findITerm GCLK] getNet]
            lassign [$inst getLocation] x y
            set name "core_clk_cluster_gate_$gate_buffers"
            set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$gated getName]] \
                            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                            -buffer_name $name -net_name ${name}_net]
            incr gate_buffers
            set buffer_inst [$block findInst [get_full_name $buffer]]
            $buffer_inst setPlacementStatus PLACED
            foreach iterm [$buffer_inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
            }
            puts [format "clock_balance: round %d: %s passes %.3f ns at its largest size, drives %s" $round \
                      [$inst getName] $slew [$buffer_inst getName]]
            continue
        }
        if {$master eq ""} {
            puts [format "clock_balance: round %d: %s passes %.3f ns at its largest size" $round [$inst getName] $slew]
            continue
        }
        puts [format "clock_balance: round %d: %s passes %.3f ns, takes %s" $round [$inst getName] $slew $master]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster $master]
        $inst setDoNotTouch $kept
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend touched [$iterm getNet] }
        }
    }
    global_connect

    # Legalize the new pads alone
    # Only the cells locked here are freed again, so that the taps stay fixed.
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $locked [$inst getName]]} { $inst setPlacementStatus PLACED }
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
    # Antennas are mended with metal bridges alone (ROUTE_ANTENNA_OPTION),
    # so that the balance adds no cell but its pads.
    set antenna_args {}
    if {[info exists ::env(ROUTE_ANTENNA_OPTION)]} { set antenna_args $::env(ROUTE_ANTENNA_OPTION) }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 {*}$antenna_args \
        -output_drc $build/logs/10_clock_balance_drc.rpt -verbose 1 {*}$first_args
    global_connect
}
check_placement -verbose

# Check the balance on the final routes
extract_parasitics -ext_model_file $::env(RC_MAX_RULES) -for_timing
set entries [measure_roots $roots]
if {![report_roots $entries "clock_balance"]} {
    stop_flow "a padded root is later than the latest root without pads"
}
report_clock_latency -digits 3

save_stage 10_clock_balance
