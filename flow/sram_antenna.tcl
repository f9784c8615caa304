# SRAM pin antenna areas

proc fail {message} {
    puts stderr "sram_antenna: error: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: tclsh flow/sram_antenna.tcl NETLIST LEF TABLE"
}
lassign $argv netlist lef table
foreach path [list $netlist $lef] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Source and drain length past the gate, poly.7 of the kit's rules
# The device lines of the netlist carry no AD or AS, so each source or drain
# is taken as W times this minimum. The real regions are longer, so the
# diffusion area is understated and the check errs on the safe side.
set extension 0.25

# Read the signal pins of the macro
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set macro ""
set pin ""
set directions {}
set uses {}
foreach line $lines {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        if {$macro ne ""} { fail "more than one macro in $lef" }
        set macro $name
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set directions $pin ""
        dict set uses $pin SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)\s*;} $line -> direction]} {
        dict set directions $pin $direction
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)\s*;} $line -> use]} {
        dict set uses $pin $use
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
if {$macro eq ""} { fail "no macro in $lef" }
set pins {}
dict for {name use} $uses {
    if {$use in {POWER GROUND}} continue
    if {[dict get $directions $name] ni {INPUT OUTPUT}} {
        fail "pin $name has direction '[dict get $directions $name]'"
    }
    lappend pins $name
}
if {![llength $pins]} { fail "no signal pin in $lef" }
puts "sram_antenna: $macro has [llength $pins] signal pins in [file tail $lef]"

# Read the netlist into statements, continuation lines joined
set channel [open $netlist]
set lines [split [read $channel] \n]
close $channel
set statements {}
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "*"} continue
    if {[string index $line 0] eq "+"} {
        if {![llength $statements]} { fail "line $number: continuation without a statement" }
        lset statements end 1 "[lindex $statements end 1] [string range $line 1 end]"
        continue
    }
    lappend statements [list $number $line]
}

# Collect subcircuits with their ports, devices and instances
# SPICE names are case-blind, and the kit's netlist relies on it (row_addr_dff
# names its port clk and wires CLK), so every name is lowered.
set ports {}
set elements {}
set cell ""
foreach statement $statements {
    lassign $statement number line
    set words [regexp -all -inline {\S+} [string tolower $line]]
    set head [lindex $words 0]
    if {$head eq ".subckt"} {
        if {$cell ne ""} { fail "line $number: .subckt inside $cell" }
        set cell [lindex $words 1]
        if {[dict exists $ports $cell]} { fail "line $number: $cell defined twice" }
        set names {}
        foreach word [lrange $words 2 end] {
            if {[string first = $word] >= 0} { fail "line $number: parameters on $cell are not handled" }
            lappend names $word
        }
        dict set ports $cell $names
        dict set elements $cell {}
        continue
    }
    if {$head eq ".ends"} {
        if {$cell eq ""} { fail "line $number: .ends outside a subcircuit" }
        set cell ""
        continue
    }
    if {[string index $head 0] eq "."} {
        if {$cell ne "" || $head ni {.end .global}} { fail "line $number: $head not handled" }
        continue
    }
    if {$cell eq ""} { fail "line $number: element outside a subcircuit" }
    if {![string match {[xm]*} $head]} { fail "line $number: element $head not handled" }
    set nodes {}
    set parameters {}
    foreach word [lrange $words 1 end] {
        if {[regexp {^([a-z]+)=(.*)$} $word -> key value]} {
            if {![string is double -strict $value]} { fail "line $number: value $word not understood" }
            dict set parameters $key $value
        } elseif {[dict size $parameters]} {
            fail "line $number: node $word after the parameters"
        } else {
            lappend nodes $word
        }
    }
    set model [lindex $nodes end]
    dict lappend elements $cell [list $number [lrange $nodes 0 end-1] $model $parameters]
}
if {$cell ne ""} { fail "subcircuit $cell has no .ends" }
puts "sram_antenna: [dict size $ports] subcircuits read from [file tail $netlist]"

# Split each subcircuit into transistors and instances
set devices {}
set instances {}
dict for {cell members} $elements {
    dict set devices $cell {}
    dict set instances $cell {}
    foreach element $members {
        lassign $element number nodes model parameters
        set count [expr {[dict exists $parameters m] ? [dict get $parameters m] : 1}]
        if {[dict exists $ports $model]} {
            if {[llength $nodes] != [llength [dict get $ports $model]]} {
                fail "line $number: [llength $nodes] nodes for the [llength [dict get $ports $model]] ports of $model"
            }
            foreach key [dict keys $parameters] {
                if {$key ne "m"} { fail "line $number: parameter $key on an instance of $model" }
            }
            dict lappend instances $cell [list $model $nodes $count]
        } elseif {[regexp {^sky130_fd_pr__(special_)?[np]fet} $model]} {
            if {[llength $nodes] != 4} { fail "line $number: $model with [llength $nodes] nodes" }
            foreach key [dict keys $parameters] {
                if {$key ni {w l m ad as pd ps}} { fail "line $number: parameter $key of $model not handled" }
            }
            foreach key {w l} {
                if {![dict exists $parameters $key]} { fail "line $number: $model without $key" }
            }
            set width [dict get $parameters w]
            set drain [expr {[dict exists $parameters ad] ? [dict get $parameters ad] : $width * $extension}]
            set source [expr {[dict exists $parameters as] ? [dict get $parameters as] : $width * $extension}]
            dict lappend devices $cell [list {*}$nodes [expr {$width * [dict get $parameters l]}] $drain $source $count]
        } else {
            fail "line $number: $model is neither a subcircuit nor a transistor"
        }
    }
}

# Gate and source/drain areas on a net of a subcircuit, its instances included
# Returns gate area, gate count, diffusion area and terminal count.
proc reach {cell net} {
    global devices instances ports memo
    if {[info exists memo($cell,$net)]} { return $memo($cell,$net) }
    set gate 0.0
    set gates 0
    set diffusion 0.0
    set terminals 0
    foreach device [dict get $devices $cell] {
        lassign $device drain_node gate_node source_node bulk area drain source count
        if {$gate_node eq $net} {
            set gate [expr {$gate + $area * $count}]
            incr gates $count
        }
        if {$drain_node eq $net} {
            set diffusion [expr {$diffusion + $drain * $count}]
            incr terminals $count
        }
        if {$source_node eq $net} {
            set diffusion [expr {$diffusion + $source * $count}]
            incr terminals $count
        }
    }
    foreach instance [dict get $instances $cell] {
        lassign $instance model nodes count
        foreach node $nodes port [dict get $ports $model] {
            if {$node ne $net} continue
            lassign [reach $model $port] child_gate child_gates child_diffusion child_terminals
            set gate [expr {$gate + $child_gate * $count}]
            incr gates [expr {$child_gates * $count}]
            set diffusion [expr {$diffusion + $child_diffusion * $count}]
            incr terminals [expr {$child_terminals * $count}]
        }
    }
    set memo($cell,$net) [list $gate $gates $diffusion $terminals]
}

# Match the pins with the ports of the top subcircuit
set top [string tolower $macro]
if {![dict exists $ports $top]} { fail "no subcircuit $macro in [file tail $netlist]" }
set top_ports [dict get $ports $top]
foreach name $pins {
    if {[lsearch -exact $top_ports [string tolower $name]] < 0} {
        fail "pin $name of the LEF is no port of $macro in the netlist"
    }
}
foreach port $top_ports {
    if {[lsearch -exact [string tolower [dict keys $uses]] $port] < 0} {
        fail "port $port of the netlist is no pin of $macro in the LEF"
    }
}

# Sum the areas of every pin and write the table
set rows [list [join {pin direction gate_area gates diffusion_area terminals} \t]]
set missing {}
foreach name $pins {
    set direction [dict get $directions $name]
    lassign [reach $top [string tolower $name]] gate gates diffusion terminals
    if {$direction eq "INPUT" && $gates == 0} { lappend missing "input $name reaches no gate" }
    if {$direction eq "OUTPUT" && $terminals == 0} { lappend missing "output $name reaches no source or drain" }
    lappend rows [join [list $name $direction [format %.4f $gate] $gates [format %.4f $diffusion] $terminals] \t]
}
if {[llength $missing]} { fail [join $missing "; "] }
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $rows \n]
close $channel
puts "sram_antenna: wrote [llength $pins] pins to $table"
