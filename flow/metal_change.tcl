# Metal-only change

set hold_corners 1
set ::clock_tree_built 1
source flow/setup.tcl

set base $::env(CHANGE_BASE)
set change_dir $::env(CHANGE_DIR)
set change_list $::env(CHANGE_LIST)
foreach path [list $base/11_eco.odb $base/spare_cells.tsv $change_list] {
    if {![file readable $path]} { stop_flow "cannot read $path" }
}
file mkdir $change_dir
set started [clock milliseconds]
load_stage $base/11_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set congestion_args [expr {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION) ? "-allow_congestion" : ""}]

# Read the spare list of the base
set channel [open $base/spare_cells.tsv]
if {[gets $channel] ne "group\tdomain\tcell\tmaster\tx_um\ty_um\torient"} {
    stop_flow "$base/spare_cells.tsv has no header line of the spare list"
}
set spares {}
set diodes {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group domain cell
    if {[$block findInst $cell] eq "NULL"} { stop_flow "spare $cell of the list is not in the base" }
    dict set spares $cell [list $group $domain]
    if {[string match *_diode $cell]} { lappend diodes $cell }
}
close $channel
puts "metal_change: [dict size $spares] spare cells in [llength $diodes] groups"

# Note every instance as it stands
proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}
set placed [placements]
puts "metal_change: [dict size $placed] instances in the base"

# Open an incremental global route ahead of the edits
global_route -start_incremental {*}$congestion_args

# Pin of an instance, refused unless it is a signal pin
proc signal_pin {number inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { stop_flow "line $number: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { stop_flow "line $number: $inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
    if {[$iterm getSigType] in {POWER GROUND}} { stop_flow "line $number: $inst_name $pin_name is a supply pin" }
    return $iterm
}

# Signal net by name, refused if missing or a supply
proc signal_net {number name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { stop_flow "line $number: no net $name" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { stop_flow "line $number: $name is a supply net" }
    return $net
}

# Make and break the connections of the list
# Each line is checked against the design as the lines above have left it.
# The dont_touch marks of the spares and their tie nets are lifted for the
# edit and set again before the design is written.
set touched {}
set taken {}
set lifted_insts {}
set lifted_nets {}
set channel [open $change_list]
set number 0
set edits 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    set fields [split $line \t]
    set operation [lindex $fields 0]
    if {[llength $fields] == 1 && [llength [string trim $line]] > 1} {
        stop_flow "line $number: fields are separated by spaces, not tabs"
    }
    switch -- $operation {
        create_net {
            if {[llength $fields] != 2} { stop_flow "line $number: create_net takes one net name" }
            set name [lindex $fields 1]
            if {[$block findNet $name] ne "NULL"} { stop_flow "line $number: net $name exists already" }
            odb::dbNet_create $block $name
            dict set touched $name created
        }
        disconnect {
            if {[llength $fields] != 3} { stop_flow "line $number: disconnect takes an instance and a pin" }
            lassign $fields operation inst_name pin_name
            set iterm [signal_pin $number $inst_name $pin_name]
            set net [$iterm getNet]
            if {$net eq "NULL"} { stop_flow "line $number: $inst_name $pin_name is on no net" }
            if {[$net isSpecial]} { stop_flow "line $number: $inst_name $pin_name is on supply net [$net getName]" }
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; dict set lifted_insts $inst_name 1 }
            if {[$net isDoNotTouch]} { $net setDoNotTouch 0; dict set lifted_nets [$net getName] 1 }
            if {![dict exists $taken [list $inst_name $pin_name]]} {
                dict set taken [list $inst_name $pin_name] [$net getName]
            }
            dict set touched [$net getName] 1
            $iterm disconnect
            puts "metal_change: line $number: $inst_name $pin_name off [$net getName]"
        }
        connect {
            if {[llength $fields] != 4} { stop_flow "line $number: connect takes an instance, a pin and a net" }
            lassign $fields operation inst_name pin_name net_name
            set iterm [signal_pin $number $inst_name $pin_name]
            set net [signal_net $number $net_name]
            if {![dict exists $spares $inst_name] && ![dict exists $taken [list $inst_name $pin_name]]} {
                stop_flow "line $number: $inst_name is neither a spare nor on a net that the change rewires"
            }
            if {[$iterm getNet] ne "NULL"} {
                stop_flow "line $number: $inst_name $pin_name is on [[$iterm getNet] getName]; disconnect it first"
            }
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0; dict set lifted_insts $inst_name 1 }
            if {[$net isDoNotTouch]} { $net setDoNotTouch 0; dict set lifted_nets $net_name 1 }
            dict set taken [list $inst_name $pin_name] [expr {[dict exists $taken [list $inst_name $pin_name]] ? \
                [dict get $taken [list $inst_name $pin_name]] : ""}]
            $iterm connect $net
            dict set touched $net_name 1
            puts "metal_change: line $number: $inst_name $pin_name on $net_name"
        }
        default {
            if {[regexp -nocase {^(add|create_inst|insert|remove|delete|move|place|resize|swap|replace|flip|orient|set_orient|size)} $operation]} {
                stop_flow "line $number: '$operation' would add, remove, move or resize an instance, which a metal-only change may not"
            }
            stop_flow "line $number: unknown operation '$operation'"
        }
    }
    incr edits
}
close $channel
if {$edits == 0} { stop_flow "$change_list holds no change" }

# Refuse a floating pin
# An input taken off a net must end on another. An output may stay open only
# on a spare, whose outputs are open in the base.
dict for {key former} $taken {
    lassign $key inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} continue
    if {[$iterm isOutputSignal] && [dict exists $spares $inst_name]} continue
    stop_flow "$inst_name $pin_name is left floating"
}

# Refuse a net without a single driver or without a load
# Only a spare tie may end driving nothing, once its group is used up.
dict for {name state} $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers + $loads == 0} { stop_flow "net $name is left with no pin" }
    if {$drivers != 1} { stop_flow "net $name has $drivers drivers" }
    set tie 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} { set tie 1 }
    }
    if {$loads == 0 && !$tie} { stop_flow "net $name drives nothing" }
}

# List the spares taken into use
foreach cell [lsort [dict keys $spares]] {
    set used 0
    dict for {key former} $taken {
        if {[lindex $key 0] eq $cell} { set used 1 }
    }
    if {$used} {
        lassign [dict get $spares $cell] group domain
        puts "metal_change: spare $cell of $group ($domain) rewired"
    }
}
puts "metal_change: $edits edits on [dict size $touched] nets"

# Hold every other net where it lies
# The router moves wires of neighbours that are plain ROUTED. Wires marked
# FIXED and dont_touch stayed in place here, which the comparison of the
# DEFs after the stage confirms.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    lappend held [list $net [$net getWireType] [$net isDoNotTouch]]
    $net setWireType FIXED
    $net setDoNotTouch 1
}
puts "metal_change: [llength $held] nets held"

# Route the touched nets on met1 to met4
# With CHANGE_ANTENNA_REPAIR=jumpers, antennas are mended by jumpers on the
# global routes and by metal bridges in the router, where the tool layer
# names that option. With diodes, both are left out and only spare diodes
# mend them, for nets whose layers must stay as the router chose them.
set repair_mode [expr {[info exists ::env(CHANGE_ANTENNA_REPAIR)] ? $::env(CHANGE_ANTENNA_REPAIR) : "jumpers"}]
set antenna_args {}
switch -- $repair_mode {
    jumpers {
        if {[info exists ::env(ROUTE_ANTENNA_OPTION)]} { set antenna_args $::env(ROUTE_ANTENNA_OPTION) }
    }
    diodes {
        if {![info exists ::env(ROUTE_NO_ANTENNA_OPTION)] || $::env(ROUTE_NO_ANTENNA_OPTION) eq ""} {
            stop_flow "the tool layer names no router option that leaves antennas alone"
        }
        set antenna_args $::env(ROUTE_NO_ANTENNA_OPTION)
    }
    default { stop_flow "CHANGE_ANTENNA_REPAIR is '$repair_mode', not jumpers or diodes" }
}
puts "metal_change: antennas mended by $repair_mode, router options '$antenna_args'"
proc route_touched {} {
    global touched congestion_args antenna_args change_dir repair_mode
    set block [ord::get_db_block]
    dict for {name state} $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental {*}$congestion_args
    if {$repair_mode eq "jumpers"} { repair_antennas -jumper_only }
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $change_dir/metal_change_drc.rpt -verbose 1 {*}$antenna_args
}
route_touched

# Check antennas on the touched nets
proc antenna_nets {} {
    set found {}
    foreach name [dict keys $::touched] {
        if {[check_antennas -net $name] > 0} { lappend found $name }
    }
    return $found
}
set violating [antenna_nets]
puts "metal_change: [llength $violating] touched nets break an antenna rule after the route"

# Give each net that still breaks a rule the diode of the nearest group
# A spare diode sits on its group's tie net. It is moved to the net, the tie
# net is rerouted without it, and both are checked again. No diode instance
# is added.
if {[llength $violating]} {
    global_route -start_incremental {*}$congestion_args
    foreach name $violating {
        set net [$block findNet $name]
        set best ""
        foreach diode $diodes {
            set iterm [[$block findInst $diode] findITerm DIODE]
            set tie [$iterm getNet]
            if {$tie eq "NULL" || ![string match spare_*_lo [$tie getName]]} continue
            lassign [[$block findInst $diode] getLocation] x y
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                lassign [[$load getInst] getLocation] lx ly
                set distance [expr {hypot($x - $lx, $y - $ly) / $dbu}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $diode $distance] }
            }
        }
        if {$best eq "" || [lindex $best 1] > 150.0} { stop_flow "no free spare diode within 150 um of $name" }
        lassign $best diode distance
        set iterm [[$block findInst $diode] findITerm DIODE]
        set tie [$iterm getNet]
        if {[[$iterm getInst] isDoNotTouch]} { [$iterm getInst] setDoNotTouch 0; dict set lifted_insts $diode 1 }
        if {[$tie isDoNotTouch]} { $tie setDoNotTouch 0; dict set lifted_nets [$tie getName] 1 }
        dict set touched [$tie getName] 1
        $iterm disconnect
        $iterm connect $net
        puts [format "metal_change: %s moved from %s to %s, %.1f um from its gate" $diode [$tie getName] $name $distance]
    }
    route_touched
    set violating [antenna_nets]
    if {[llength $violating]} { stop_flow "[llength $violating] nets still break an antenna rule: [join $violating]" }
}
puts "metal_change: every touched net meets the antenna rules"

# Give the held nets and the lifted marks back
foreach entry $held {
    lassign $entry net wire_type dont_touch
    $net setWireType $wire_type
    $net setDoNotTouch $dont_touch
}
foreach name [dict keys $lifted_insts] { [$block findInst $name] setDoNotTouch 1 }
foreach name [dict keys $lifted_nets] { [$block findNet $name] setDoNotTouch 1 }

# Refuse an added, removed, moved, resized or turned instance
set now [placements]
if {[dict size $now] != [dict size $placed]} {
    stop_flow "[dict size $placed] instances before the change and [dict size $now] after"
}
dict for {name before} $placed {
    if {![dict exists $now $name]} { stop_flow "$name is gone" }
    if {[dict get $now $name] ne $before} { stop_flow "$name changed from {$before} to {[dict get $now $name]}" }
}
puts "metal_change: [dict size $now] instances as in the base"

# Save before extraction, which drops the router's patches
write_db $change_dir/12_metal_change.odb
write_def $change_dir/12_metal_change.def
write_verilog $change_dir/12_metal_change.v
set channel [open $change_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
foreach name [lsort [dict keys $touched]] {
    set wire [[$block findNet $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts [format "metal_change: rerouted %s, %.1f um" $name $length]
}
puts [format "metal_change: %d nets rerouted in %.1f s" [dict size $touched] \
          [expr {([clock milliseconds] - $started) / 1000.0}]]

# Time the changed design on extracted wires, both corners
set outputs {}
dict for {key former} $taken {
    lassign $key inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[dict exists $spares $inst_name] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs "$inst_name/$pin_name"
    }
}
foreach {corner rules} [list ss_100C_1v60 $::env(RC_MAX_RULES) ff_n40C_1v95 $::env(RC_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules -for_timing
    puts "metal_change: extracted with [file tail $rules] at $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    foreach pin $outputs {
        report_checks -through [get_pins $pin] -path_delay max -scenes $corner -format end -digits 3
        report_checks -through [get_pins $pin] -path_delay min -scenes $corner -format end -digits 3
    }
}
