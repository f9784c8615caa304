# Bad inputs of the spare cell check

source flow/setup.tcl

set fault $::env(FAULT)
set fault_dir $::env(FAULT_DIR)
set group spare_40
file mkdir $fault_dir

# Bad lists, from the good list
proc write_list {transform} {
    global fault fault_dir
    set channel [open $::env(SPARES_LIST)]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set lines [apply [list lines $transform] $lines]
    set channel [open $fault_dir/$fault.tsv w]
    puts -nonewline $channel [join $lines \n]\n
    close $channel
    puts "make_faults: wrote $fault_dir/$fault.tsv, [expr {[llength $lines] - 1}] rows"
    exit 0
}
switch $fault {
    empty_list {
        write_list {lrange $lines 0 0}
    }
    unparsed_line {
        write_list {lset lines 20 [join [lreplace [split [lindex $lines 20] \t] 4 4 "12.3.4"] \t]; return $lines}
    }
    unknown_master {
        write_list {
            set row [lsearch -glob $lines "*\tsky130_fd_sc_hd__nand2_2\t*"]
            lset lines $row [string map {nand2_2 nand2_9} [lindex $lines $row]]
            return $lines
        }
    }
}

read_db $::env(SPARES_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edit a dont_touch cell or net with its flag lifted, then set it again
# The database refuses to change the connections of a dont_touch object,
# which is what the spares are made with.
proc edit {objects script} {
    foreach object $objects { $object setDoNotTouch 0 }
    uplevel 1 $script
    foreach object $objects { $object setDoNotTouch 1 }
}

proc find {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { stop_flow "no instance $name" }
    return $inst
}

# Nearest logic cell of a master whose output drives a load
proc nearest_logic {master_name near} {
    lassign [$near getLocation] x0 y0
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { stop_flow "no $master_name with a load" }
    return [lindex $best 1]
}

# Take a spare flop out of its chain, joining its neighbours, and remove it
proc remove_flop {inst} {
    set previous [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $previous
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $previous
        }
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
}

# Remove a whole group with its tie nets
proc remove_group {group} {
    set ties [lmap tie {lo hi} {[ord::get_db_block] findNet ${group}_$tie}]
    foreach net $ties {
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${group}_* [$inst getName]]} continue
        $inst setDoNotTouch 0
        if {[string match *flop [$inst getName]]} {
            remove_flop $inst
        } else {
            odb::dbInst_destroy $inst
        }
    }
    foreach net $ties {
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    puts "make_faults: removed $group"
}

switch $fault {
    floating_input {
        edit [list [find ${group}_mux] [$block findNet ${group}_lo]] {
            [[find ${group}_mux] findITerm S] disconnect
        }
        puts "make_faults: ${group}_mux/S disconnected"
    }
    connected_output {
        set net [odb::dbNet_create $block ${group}_nor_0_y]
        edit [find ${group}_nor_0] {
            [[find ${group}_nor_0] findITerm Y] connect $net
        }
        puts "make_faults: ${group}_nor_0/Y on new net ${group}_nor_0_y"
    }
    flop_drives_logic {
        set flop [find ${group}_rflop]
        set logic [nearest_logic sky130_fd_sc_hd__nand2_1 $flop]
        set pin [$logic findITerm B]
        $pin disconnect
        $pin connect [[$flop findITerm Q] getNet]
        puts "make_faults: [$logic getName]/B moved onto the net of ${group}_rflop/Q"
    }
    tie_drives_logic {
        set tie [$block findNet ${group}_lo]
        set logic [nearest_logic sky130_fd_sc_hd__nand2_1 [find ${group}_tie]]
        set pin [$logic findITerm B]
        $pin disconnect
        edit $tie {
            $pin connect $tie
        }
        puts "make_faults: [$logic getName]/B moved onto ${group}_lo"
    }
    moved_cell {
        set inst [find ${group}_inv_1]
        lassign [$inst getLocation] x y
        edit $inst {
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x + 10 * 460}] $y
            $inst setPlacementStatus FIRM
        }
        puts "make_faults: ${group}_inv_1 moved 4.6 um east"
    }
    changed_master {
        [find ${group}_rflop] swapMaster [$db findMaster sky130_fd_sc_hd__sdfrtp_4]
        puts "make_faults: ${group}_rflop changed to sky130_fd_sc_hd__sdfrtp_4"
    }
    removed_group {
        remove_group $group
    }
    in_use {
        # Put the spare buffer between a logic driver and one of its loads,
        # its dont_touch lifted as for a change in metal
        set spare [find ${group}_buf]
        $spare setDoNotTouch 0
        set tie [$block findNet ${group}_lo]
        set logic [nearest_logic sky130_fd_sc_hd__nand2_1 $spare]
        set net [[$logic findITerm Y] getNet]
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set output [odb::dbNet_create $block ${group}_buf_x]
        edit $tie {
            [$spare findITerm A] disconnect
        }
        [$spare findITerm A] connect $net
        [$spare findITerm X] connect $output
        $load disconnect
        $load connect $output
        puts "make_faults: ${group}_buf put between [$logic getName]/Y and [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    dont_touch_cleared {
        [find ${group}_xnor] setDoNotTouch 0
        puts "make_faults: dont_touch cleared on ${group}_xnor"
    }
    gated_clock {
        set gate ""
        foreach inst [$block getInsts] {
            if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} { set gate $inst; break }
        }
        set pin [[find ${group}_rflop] findITerm CLK]
        $pin disconnect
        $pin connect [[$gate findITerm GCLK] getNet]
        puts "make_faults: ${group}_rflop/CLK moved onto the output of clock gate [$gate getName]"
    }
    tie_wire_removed {
        set net [$block findNet ${group}_hi]
        edit $net {
            odb::dbWire_destroy [$net getWire]
        }
        puts "make_faults: wire of ${group}_hi removed"
    }
    tie_in_li1 {
        # Replace the wire by one li1 segment between the tie and the diode
        set net [$block findNet ${group}_lo]
        $net setDoNotTouch 0
        odb::dbWire_destroy [$net getWire]
        set wire [odb::dbWire_create $net]
        set from [[[find ${group}_tie] findITerm LO] getBBox]
        set to [[[find ${group}_diode] findITerm DIODE] getBBox]
        set y [expr {([$from yMin] + [$from yMax]) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [[$db getTech] findLayer li1] ROUTED
        $encoder addPoint [expr {([$from xMin] + [$from xMax]) / 2}] $y
        $encoder addPoint [expr {([$to xMin] + [$to xMax]) / 2}] $y
        $encoder end
        $net setDoNotTouch 1
        puts "make_faults: wire of ${group}_lo replaced by a li1 segment"
    }
    north_strip {
        # Remove the core_clk groups whose centre lies above macro row 3
        set top 0
        foreach inst [find_macros] { set top [expr {max($top, [[$inst getBBox] yMax])}] }
        set channel [open $::env(SPARES_LIST)]
        gets $channel
        set domain_of {}
        while {[gets $channel line] >= 0} { dict set domain_of [lindex [split $line \t] 0] [lindex [split $line \t] 1] }
        close $channel
        set removed 0
        dict for {name domain} $domain_of {
            if {$domain ne "core_clk"} continue
            set boxes [lmap inst [$block getInsts] {expr {[string match ${name}_* [$inst getName]] ? [$inst getBBox] : [continue]}}]
            set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
            set upper [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
            if {($bottom + $upper) / 2 > $top} {
                remove_group $name
                incr removed
            }
        }
        puts "make_faults: $removed core_clk groups removed from the strip above row 3"
    }
    default {
        stop_flow "unknown fault $fault"
    }
}

write_db $fault_dir/$fault.odb
puts "make_faults: wrote $fault_dir/$fault.odb"
