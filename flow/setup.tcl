# Libraries and common settings

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Views at the slow corner, SRAM from its run-time copies. A stage that sets
# hold_corners before it sources this file gets the fast corner as well; the
# SRAM has a typical view only, which serves both.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
if {[info exists hold_corners]} {
    define_corners ss_100C_1v60 ff_n40C_1v95
    foreach {corner liberty} [list ss_100C_1v60 $::env(SLOW_LIB) ff_n40C_1v95 $::env(FAST_LIB)] {
        read_liberty -corner $corner $liberty
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
} else {
    read_liberty $::env(SLOW_LIB)
    read_liberty $::env(SRAM_LIB)
}

# Approved cells only
set channel [open $::env(DONT_USE_FILE)]
set dont_use [split [string trim [read $channel]] \n]
close $channel
set_dont_use $dont_use

# Wire estimates
# The tool layer may name a script that bases them on the extraction rules,
# which replaces these values.
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
if {[info exists ::env(PNR_ESTIMATES)] && $::env(PNR_ESTIMATES) ne ""} {
    source $::env(PNR_ESTIMATES)
}

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Routing layers and the capacity that global routing may fill
# Signals use met1 to met4, since met5 carries supply alone, and the clock
# nets above the registers' own keep to met3 and met4 in global routing.
# Global placement keeps the clocks on met1 to met4 as before: with met3
# and met4 alone its placement changed and the detailed route was left
# with 2,420 violations. A fifth of met1 and met2 stays for pin access and
# the detailed router, as the platform holds back; the 45% and 35% of
# route-1 to route-5 counted overflow where the detailed route closed
# (runs/closure.rst). Global placement reads the same capacities, so that
# its view of congestion is the router's.
proc routing_resources {{clock_layers met3-met4}} {
    set_routing_layers -signal met1-met4 -clock $clock_layers
    set_global_routing_layer_adjustment met1 0.2
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
}

# Stop the run with a message
proc stop_flow {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# Macros of the block, found by master
proc find_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Wrapper instance that holds a macro (u_snap0 for u_snap0/u_macro)
proc wrapper_name {inst} {
    regsub {[./].*$} [$inst getName] "" name
    return $name
}

# Scan flip-flop for a flip-flop master, or empty for other cells.
# A plain flop gets the scan twin of its drive, at least drive 2; a scan flop
# of drive 1 is raised to drive 2.
proc scan_master {name} {
    global dont_use
    if {![regexp {^(sky130_fd_sc_hd__)(s?)(e?df[a-z]+)_(\d+)$} $name -> prefix scan base drive]} {
        return ""
    }
    set least [expr {max($drive, 2)}]
    foreach candidate {1 2 4 8} {
        if {$candidate < $least} continue
        set twin "${prefix}s${base}_$candidate"
        if {[lsearch -exact $dont_use $twin] < 0 && [[ord::get_db] findMaster $twin] ne "NULL"} {
            return $twin
        }
    }
    stop_flow "no approved scan flip-flop for $name"
}

# Constraints of the layout flow, the functional clocks with the test
# controls free; FLOW_SDC names another file for a trial
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/layout.sdc"}]

# Load a checkpoint with the functional constraints
# The tie cell and and2_0 get a site of room on each side in every
# legalization, because their npc shapes abutting those of a neighbour
# (o21ai_0, decap) break npc.2.
proc load_stage {odb} {
    read_db $odb
    read_sdc $::sdc_file
    set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

# Write a checkpoint and its DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "flow: saved $build/$name.odb"
}
