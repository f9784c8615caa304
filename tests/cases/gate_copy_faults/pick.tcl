# Instances for the gate copy fault cases

source flow/setup.tcl

set picks {}
proc pick {key value} {
    global picks
    dict set picks $key $value
    puts "gate_copy_picks: $key $value"
}

# Read the copy map in its own order
set channel [open $::env(GATE_COPIES_MAP)]
set rows [lrange [split [string trimright [read $channel] \n] \n] 1 end]
close $channel
set gates {}
set copies {}
foreach row $rows {
    lassign [split $row \t] gate copy
    if {$gate ni $gates} { lappend gates $gate }
    if {$copy ne $gate} { lappend copies [list $copy $gate] }
}
puts "gate_copy_picks: [llength $gates] gates and [llength $copies] copies in $::env(GATE_COPIES_MAP)"

# Note the synthesized instance names
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
set synth_names {}
foreach inst [[ord::get_db_block] getInsts] { dict set synth_names [$inst getName] 1 }

# Read the routed netlist
read_verilog $::env(GATE_COPIES_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
puts "gate_copy_picks: [llength [$block getInsts]] instances in $::env(GATE_COPIES_NETLIST)"

# Tell buffers, inverters and registers by their Liberty cells
proc cell_kind {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return other }
    if {[$cell is_buffer]} { return buffer }
    if {[$cell is_inverter]} { return inverter }
    if {[get_property $cell is_sequential]} { return register }
    return other
}

proc signal_inputs {inst} {
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { lappend inputs $term }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $inputs]
}

proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

# Trace a pin back through buffers and inverters, as the check does. Returns
# the cells passed, nearest first, each with its kind, and the source: the
# driving pin of another cell, or "port". Returns nothing where the check
# would fail.
proc trace {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "" }
    set passed {}
    while {[llength $passed] <= 1000} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers port }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend drivers $term }
        }
        if {[llength $drivers] != 1} { return "" }
        set driver [lindex $drivers 0]
        if {$driver eq "port"} { return [list $passed port] }
        set driver_inst [$driver getInst]
        set kind [cell_kind $driver_inst]
        if {$kind ni {buffer inverter}} { return [list $passed $driver] }
        lappend passed [list $driver_inst $kind]
        set inputs [signal_inputs $driver_inst]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}

proc source_name {traced} {
    lassign $traced passed source
    set inversions [llength [lsearch -all -index 1 $passed inverter]]
    set name [expr {$source eq "port" ? "port" : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
    return "$name [expr {$inversions % 2}]"
}

# An enable source that can be damaged: a combinational cell whose first two
# inputs are on different nets and whose output drives no port
proc damageable {source} {
    if {$source eq "" || $source eq "port"} { return 0 }
    set inst [$source getInst]
    if {[cell_kind $inst] ne "other"} { return 0 }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] < 2 || [[lindex $inputs 0] getNet] eq [[lindex $inputs 1] getNet]} { return 0 }
    expr {[llength [[$source getNet] getBTerms]] == 0}
}

proc pick_inputs {prefix source} {
    set inputs [signal_inputs [$source getInst]]
    pick ${prefix}_first [[[lindex $inputs 0] getMTerm] getName]
    pick ${prefix}_second [[[lindex $inputs 1] getMTerm] getName]
}

# Name the cells and net that a case adds after the highest of the netlist
set last_remap 0
foreach inst [$block getInsts] {
    if {[regexp {^remap([0-9]+)$} [$inst getName] -> number]} { set last_remap [expr {max($last_remap, $number)}] }
}
set last_net 0
foreach net [$block getNets] {
    if {[regexp {^net([0-9]+)$} [$net getName] -> number]} { set last_net [expr {max($last_net, $number)}] }
}

# Pick the first copy on nets of its own
# Its CLK, GATE and SCE must each hang on another net than its gate's, so
# that every move onto the gate's branch or away from it is a real change.
foreach entry $copies {
    lassign $entry copy gate
    set copy_inst [$block findInst $copy]
    set gate_inst [$block findInst $gate]
    if {$copy_inst eq "NULL" || $gate_inst eq "NULL"} continue
    set apart 1
    foreach pin {CLK GATE SCE} {
        set copy_term [$copy_inst findITerm $pin]
        set gate_term [$gate_inst findITerm $pin]
        if {$copy_term eq "NULL" || $gate_term eq "NULL" || [$copy_term getNet] eq [$gate_term getNet]} { set apart 0 }
    }
    if {!$apart} continue
    pick copy $copy
    pick copy_gate $gate
    break
}

# Pick the first gate whose enable source differs from that gate's
if {[dict exists $picks copy_gate]} {
    set own [source_name [trace [$block findInst [dict get $picks copy_gate]] GATE]]
    foreach gate $gates {
        set inst [$block findInst $gate]
        if {$inst eq "NULL"} continue
        set traced [trace $inst GATE]
        if {$traced ne "" && [source_name $traced] ne $own} {
            pick other_gate $gate
            break
        }
    }
}

# Pick the first gate whose enable source keeps its synthesized name and
# whose inputs come from ports or from cells of synthesis
# The case renames that cell and its output net, as layout rebuilds one.
# A source on the same net would be matched by the net alone, whatever its
# function, and the damaged cell would pass.
foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} continue
    set traced [trace $inst GATE]
    set source [lindex $traced 1]
    if {![damageable $source]} continue
    set source_inst [$source getInst]
    if {![dict exists $synth_names [$source_inst getName]]} continue
    set known 1
    foreach input [signal_inputs $source_inst] {
        set origin [lindex [trace $source_inst [[$input getMTerm] getName]] 1]
        if {$origin eq "" || ($origin ne "port" && ![dict exists $synth_names [[$origin getInst] getName]])} { set known 0 }
    }
    if {!$known} continue
    pick gate_source_gate $gate
    pick gate_source [$source_inst getName]
    pick gate_source_pin [[$source getMTerm] getName]
    pick_inputs gate_source $source
    pick gate_source_new remap[incr last_remap]
    pick gate_source_net net[incr last_net]
    break
}

# Pick the first copy whose enable passes a buffer that its gate's does not,
# with an even number of inverters between that buffer and the source
# The case puts a twin of the source in place of the buffer, which is the
# same value, so that copy and any other under that buffer take a source
# of their own with the same function of the same inputs.
foreach entry $copies {
    lassign $entry copy gate
    set copy_inst [$block findInst $copy]
    set gate_inst [$block findInst $gate]
    if {$copy_inst eq "NULL" || $gate_inst eq "NULL"} continue
    set traced [trace $copy_inst GATE]
    set source [lindex $traced 1]
    if {![damageable $source]} continue
    set gate_cells [lmap step [lindex [trace $gate_inst GATE] 0] { lindex $step 0 }]
    set buffer ""
    set inversions 0
    foreach step [lreverse [lindex $traced 0]] {
        lassign $step cell kind
        if {$kind eq "inverter"} {
            incr inversions
        } elseif {$inversions % 2 == 0 && $cell ni $gate_cells} {
            set buffer $cell
            break
        }
    }
    if {$buffer eq ""} continue
    set under 0
    foreach other $copies {
        set other_inst [$block findInst [lindex $other 0]]
        if {$other_inst eq "NULL"} continue
        set other_traced [trace $other_inst GATE]
        if {[lsearch -exact -index 0 [lindex $other_traced 0] $buffer] >= 0} { incr under }
    }
    pick copy_source_copy $copy
    pick copy_source_gate $gate
    pick copy_source_buffer [$buffer getName]
    pick copy_source_buffer_pin [[[output_of $buffer] getMTerm] getName]
    pick copy_source_under $under
    pick copy_source [[$source getInst] getName]
    pick copy_source_pin [[$source getMTerm] getName]
    pick_inputs copy_source $source
    pick copy_source_new remap[incr last_remap]
    break
}

# Write the picks, one name and value a line
foreach key {copy other_gate gate_source copy_source} {
    if {![dict exists $picks $key]} { puts "gate_copy_picks: none for $key" }
}
set channel [open $::env(GATE_PICKS) w]
dict for {key value} $picks { puts $channel "$key\t$value" }
close $channel
puts "gate_copy_picks: wrote $::env(GATE_PICKS)"
