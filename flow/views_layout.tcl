# Netlists, abstract and parasitics of the routed block

set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set work $views_dir/work
file mkdir $work
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $source_dir/11_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set origin "$source_dir/11_eco.odb"

# Copy a file written by the tool, with a header of comment lines above it
proc write_with_header {from to header} {
    set channel [open $from]
    set text [read $channel]
    close $channel
    set channel [open $to w]
    puts $channel [join $header \n]
    puts -nonewline $channel $text
    close $channel
    puts "views_layout: wrote $to"
}

# Netlists
# The plain netlist leaves out the fill, tap and decap cells, which have
# supply pins only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_\d+$} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $work/pnm_echo.v
write_with_header $work/pnm_echo.v $views_dir/pnm_echo.v [list \
    "// pnm_echo routed netlist without supply pins or fill, tap and decap cells" \
    "// Written by flow/views_layout.tcl from $origin."]
write_verilog -include_pwr_gnd $work/pnm_echo.pg.v
write_with_header $work/pnm_echo.pg.v $views_dir/pnm_echo.pg.v [list \
    "// pnm_echo routed netlist with supply pins" \
    "// Written by flow/views_layout.tcl from $origin."]

# Antenna figures of each pin, from the tool's own abstract
write_abstract_lef $work/tool_abstract.lef
set channel [open $work/tool_abstract.lef]
set antenna {}
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {$pin ne "" && [regexp {^\s*ANTENNA} $line]} { dict lappend antenna $pin [string trim $line] }
}
close $channel

# Microns of a database length
proc um {value} {
    global dbu
    set text [format %.3f [expr {double($value) / $dbu}]]
    regsub {\.?0+$} $text "" text
    return $text
}
proc rect {box} {
    format "RECT %s %s %s %s ;" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Signal pins as placed, each on the die edge
set die [$block getDieArea]
set lines {}
set supply_nets {vccd1 POWER vssd1 GROUND}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$bterm getName]
    if {[dict exists $supply_nets $name]} continue
    set shapes {}
    set on_edge 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [[$box getTechLayer] getName] [rect $box]
            if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ||
                [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} { set on_edge 1 }
        }
    }
    if {![llength $shapes]} { error "views_layout: pin $name has no shape" }
    if {!$on_edge} { error "views_layout: pin $name does not reach the die edge" }
    lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
    if {[dict exists $antenna $name]} {
        foreach line [dict get $antenna $name] { lappend lines "    $line" }
    }
    lappend lines "    PORT"
    foreach {layer shape} $shapes { lappend lines "      LAYER $layer ;" "        $shape" }
    lappend lines "    END" "  END $name"
}
set signal_pins [expr {[llength [$block getBTerms]] - [dict size $supply_nets]}]

# Supply pins: the met5 straps of each supply net
set strap_count {}
foreach {name use} $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "views_layout: no supply net $name" }
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            lappend straps [list [$box yMin] [$box xMin] [rect $box]]
        }
    }
    set straps [lmap strap [lsort -integer -index 0 [lsort -integer -index 1 [lsort -unique $straps]]] { lindex $strap 2 }]
    if {![llength $straps]} { error "views_layout: $name has no met5 strap" }
    dict set strap_count $name [llength $straps]
    lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER met5 ;"
    foreach strap $straps { lappend lines "        $strap" }
    lappend lines "    END" "  END $name"
}

# Nothing but the supply straps may stand on met5, since the chip top routes
# there between them
foreach net [$block getNets] {
    if {[dict exists $supply_nets [$net getName]]} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                error "views_layout: special net [$net getName] has a met5 shape"
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
            error "views_layout: [$master getName] has a met5 obstruction"
        }
    }
}
set channel [open $source_dir/11_eco.def]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} break
    if {$in_nets && [string match "* met5 *" $line]} { error "views_layout: a routed net uses met5: $line" }
}
close $channel

# Write the abstract
set channel [open $views_dir/pnm_echo.lef w]
puts $channel "# pnm_echo abstract"
puts $channel "# Written by flow/views_layout.tcl from $origin. Signal pins as placed,"
puts $channel "# the met5 straps as supply pins, li1 to met4 closed over the whole block."
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $channel "MACRO pnm_echo"
puts $channel "  CLASS BLOCK ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel "  FOREIGN pnm_echo 0 0 ;"
puts $channel "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $channel "  SYMMETRY X Y ;"
puts $channel [join $lines \n]
puts $channel "  OBS"
foreach layer {li1 met1 met2 met3 met4} {
    puts $channel "    LAYER $layer ;"
    puts $channel "      [rect $die]"
}
puts $channel "  END"
puts $channel "END pnm_echo\n\nEND LIBRARY"
close $channel
puts "views_layout: wrote $views_dir/pnm_echo.lef, $signal_pins signal pins, met5 straps $strap_count"

# Parasitics at maximum and minimum RC
foreach {side rules} [list max $::env(RC_MAX_RULES) min $::env(RC_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules
    write_spef $work/pnm_echo_$side.spef
    write_with_header $work/pnm_echo_$side.spef $views_dir/pnm_echo_$side.spef [list \
        "// pnm_echo parasitics at [expr {$side eq "max" ? "maximum" : "minimum"}] RC" \
        "// Written by flow/views_layout.tcl from $origin, extracted with [file tail $rules]."]
}
