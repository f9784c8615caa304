# Test top netlist around the pnm_echo abstract

# Abstract to read and netlist to write
lassign $argv lef_file output
set flop sky130_fd_sc_hd__dfxtp_2

# Clock of a data port, empty for a port that passes straight through
proc port_clock {name} {
    if {[string match dmd_* $name]} { return core_clk }
    if {[string match pkt_* $name]} { return host_clk }
    if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit < 14 ? "core_clk" : "host_clk"}]
    }
    return ""
}

# Signal pins of the abstract with their directions
set channel [open $lef_file]
set pins {}
set pin ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} { dict unset pins $pin; set pin "" }
    if {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set pins $pin [string tolower $direction]
    }
}
close $channel
if {[dict size $pins] == 0} {
    puts "netlist: no signal pins in $lef_file"
    exit 1
}

# Buses by name, each with its direction and width
set ports {}
set widths {}
dict for {pin direction} $pins {
    if {![regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} { set base $pin; set bit -1 }
    dict set ports $base $direction
    dict lappend widths $base $bit
}

# Register every data port in its own clock domain: inputs on their way in,
# outputs on their way out. Clocks, resets and test controls pass straight.
set declarations {}
set cells {}
set connections {}
set flops 0
dict for {base direction} $ports {
    set bits [lsort -integer [dict get $widths $base]]
    set range [expr {[lindex $bits 0] < 0 ? "" : "\[[lindex $bits end]:[lindex $bits 0]\] "}]
    lappend declarations "  ${direction} ${range}${base};"
    set clock [port_clock $base[expr {$range eq "" ? "" : "\[[lindex $bits 0]\]"}]]
    if {$clock eq ""} {
        if {$base ni {core_clk host_clk core_rst_n host_rst_n scan_en scan_mode}} {
            puts "netlist: port $base has no clock"
            exit 1
        }
        lappend connections "    .$base\($base\)"
        continue
    }
    set inner [expr {$direction eq "input" ? "${base}_q" : "${base}_d"}]
    lappend declarations "  wire ${range}${inner};"
    lappend connections "    .$base\($inner\)"
    foreach bit $bits {
        set index [expr {$bit < 0 ? "" : "\[$bit\]"}]
        set name [expr {$bit < 0 ? $base : "${base}_$bit"}]
        set bit_clock [port_clock $base$index]
        if {$direction eq "input"} {
            lappend cells "  $flop in_$name (.CLK($bit_clock), .D($base$index), .Q($inner$index));"
        } else {
            lappend cells "  $flop out_$name (.CLK($bit_clock), .D($inner$index), .Q($base$index));"
        }
        incr flops
    }
}

set channel [open $output w]
puts $channel "// Test top around the pnm_echo abstract"
puts $channel "// Written by tests/cases/abstract_top/netlist.tcl from $lef_file."
puts $channel "module abstract_top ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations \n]
puts $channel ""
puts $channel [join $cells \n]
puts $channel ""
puts $channel "  pnm_echo u_echo ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
puts "netlist: wrote $output, [dict size $pins] block pins, $flops registers"
