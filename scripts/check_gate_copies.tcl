# Clock gate copy connections

source flow/setup.tcl

set netlist $::env(GATE_COPIES_NETLIST)
set map_file $::env(GATE_COPIES_MAP)
set synth_netlist $::env(SYNTH_NETLIST)
set pins {CLK GATE SCE}

set failures 0
proc fail {message} {
    global failures
    puts "check_gate_copies: FAIL: $message"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_gate_copies: $failures failures"
        puts "GATE COPIES FAIL"
        exit 1
    }
    puts "GATE COPIES PASS"
    exit 0
}

# Check the inputs before reading any
foreach file [list $netlist $map_file $synth_netlist] {
    if {![file isfile $file] || [file size $file] == 0} { fail "$file missing or empty" }
}
if {$failures} finish

# Read the copy map, whose copy column holds each gate too
set channel [open $map_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "gate\tcopy\tsinks\tx_um\ty_um"} {
    fail "$map_file: header is not gate, copy, sinks, x_um, y_um"
}
set gate_of {}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    lassign $fields gate copy sinks
    if {[llength $fields] != 5 || $gate eq "" || ![string is integer -strict $sinks]} {
        fail "$map_file line $line_number not parsed: $line"
        continue
    }
    if {[dict exists $gate_of $copy]} {
        fail "$map_file line $line_number: $copy mapped twice"
        continue
    }
    set suffix [string range $copy [string length $gate] end]
    if {$copy ne $gate && ([string first $gate $copy] != 0 || ![regexp {^_clone[0-9]+$} $suffix])} {
        fail "$map_file line $line_number: $copy is not named as a copy of $gate"
    }
    dict set gate_of $copy $gate
}
set gates [lsort -unique [dict values $gate_of]]
set copy_count [expr {[dict size $gate_of] - [llength $gates]}]
puts "check_gate_copies: $map_file: [dict size $gate_of] rows, [llength $gates] gates, $copy_count copies"
if {![dict size $gate_of]} { fail "$map_file has no rows" }
if {$failures} finish

# Tell buffers and inverters by their Liberty function
set kinds {}
proc cell_kind {master} {
    global kinds
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$cell eq ""} {
            dict set kinds $name other
        } elseif {[$cell is_buffer]} {
            dict set kinds $name buffer
        } elseif {[$cell is_inverter]} {
            dict set kinds $name inverter
        } else {
            dict set kinds $name other
        }
    }
    return [dict get $kinds $name]
}

# Trace an input pin through buffers and inverters to a port or the output
# of another cell. Returns the source, its polarity, the net that it drives
# and its instance (empty for a port), or nothing after a failure.
set passed {}
proc source_of {inst pin} {
    global passed
    set iterm [$inst findITerm $pin]
    set where "[$inst getName]/$pin"
    if {$iterm eq "NULL"} {
        fail "$where: no such pin"
        return ""
    }
    set inversions 0
    set steps 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "$where: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
            return ""
        }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list port $bterm] }
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { lappend drivers [list pin $term] }
        }
        if {[llength $drivers] != 1} {
            fail "$where: net [$net getName] has [llength $drivers] drivers"
            return ""
        }
        lassign [lindex $drivers 0] type driver
        set polarity [expr {$inversions % 2 ? "inverted" : "upright"}]
        if {$type eq "port"} {
            return [list "port [$driver getName]" $polarity [$net getName] ""]
        }
        set driver_inst [$driver getInst]
        set kind [cell_kind [$driver_inst getMaster]]
        if {$kind eq "other"} {
            set name [$driver_inst getName]
            return [list "$name/[[$driver getMTerm] getName]" $polarity [$net getName] $name]
        }
        dict incr passed "$pin $kind"
        if {$kind eq "inverter"} { incr inversions }
        set inputs {}
        foreach term [$driver_inst getITerms] {
            if {[$term isInputSignal]} { lappend inputs $term }
        }
        if {[llength $inputs] != 1} {
            fail "$where: [$driver_inst getName] has [llength $inputs] inputs"
            return ""
        }
        set iterm [lindex $inputs 0]
        if {[incr steps] > 1000} {
            fail "$where: loop of buffers"
            return ""
        }
    }
}

# Function of a source cell's output and the sources of its inputs, to
# compare a cell that layout rebuilt under a new name and net (remap15529 for
# _29665_) with the one that synthesis gave
proc signature {source} {
    lassign $source name polarity net driver
    if {$driver eq ""} { return "" }
    set inst [[ord::get_db_block] findInst $driver]
    set pin [lindex [split $name /] end]
    set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/$pin] 0]
    if {$lib_pin eq ""} { return "" }
    set function [get_property $lib_pin function]
    set inputs {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set input [source_of $inst [[$term getMTerm] getName]]
        if {$input eq ""} { return "" }
        lappend inputs "[[$term getMTerm] getName]=[describe $input]"
    }
    return [list $function [lsort $inputs]]
}

proc describe {source} {
    lassign $source name polarity
    return [expr {$polarity eq "inverted" ? "$name inverted" : $name}]
}

proc load_netlist {file} {
    global passed
    set passed {}
    if {[catch {read_verilog $file; link_design $::env(TOP)} message]} {
        fail "$file not read: $message"
        finish
    }
    set block [ord::get_db_block]
    puts "check_gate_copies: $file: [llength [$block getInsts]] instances"
    return $block
}

proc report_passed {file} {
    global passed pins
    foreach pin $pins {
        set counts {}
        foreach kind {buffer inverter} {
            lappend counts [expr {[dict exists $passed "$pin $kind"] ? [dict get $passed "$pin $kind"] : 0}]
        }
        puts "check_gate_copies: $file: traces of $pin passed [lindex $counts 0] buffers and [lindex $counts 1] inverters"
    }
}

# Trace the gates' inputs in the synthesized netlist
set block [load_netlist $synth_netlist]
set synth_names {}
foreach inst [$block getInsts] { dict set synth_names [$inst getName] 1 }
set synth_sources {}
set synth_signatures {}
foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        fail "gate $gate not in $synth_netlist"
        continue
    }
    foreach pin $pins {
        set source [source_of $inst $pin]
        dict set synth_sources $gate $pin $source
        dict set synth_signatures $gate $pin [signature $source]
    }
}
report_passed $synth_netlist

# Compare the gates' inputs in the routed netlist with synthesis
# Layout rebuilds some cells under new names (remap10339 for _29665_) and
# mostly keeps the net that they drive, so a source whose instance synthesis
# does not have is compared by that net, or else by its function and the
# sources of its inputs.
set block [load_netlist $netlist]
set gate_sources {}
set by_net {}
set by_function {}
foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        fail "gate $gate not in $netlist"
        continue
    }
    foreach pin $pins {
        set source [source_of $inst $pin]
        dict set gate_sources $gate $pin $source
        if {![dict exists $synth_sources $gate $pin]} continue
        set expected [dict get $synth_sources $gate $pin]
        if {$source eq "" || $expected eq ""} continue
        lassign $source name polarity net driver
        lassign $expected synth_name synth_polarity synth_net
        if {$name eq $synth_name && $polarity eq $synth_polarity} continue
        if {$driver ne "" && ![dict exists $synth_names $driver] && $net eq $synth_net && $polarity eq $synth_polarity} {
            lappend by_net "$gate/$pin"
            puts "check_gate_copies: $gate/$pin from [describe $source], after synthesis from [describe $expected], both on net $net"
            continue
        }
        set expected_signature [dict get $synth_signatures $gate $pin]
        if {$driver ne "" && ![dict exists $synth_names $driver] && $polarity eq $synth_polarity && $expected_signature ne ""
            && [signature $source] eq $expected_signature} {
            lappend by_function "$gate/$pin"
            puts "check_gate_copies: $gate/$pin from [describe $source], after synthesis from [describe $expected],\
                  both [lindex $expected_signature 0] of [join [lindex $expected_signature 1] {, }]"
            continue
        }
        fail "$gate/$pin from [describe $source], after synthesis from [describe $expected]"
    }
    set text [lmap pin $pins {
        set source [dict get $gate_sources $gate $pin]
        expr {$source eq "" ? "$pin untraced" : "$pin from [describe $source]"}
    }]
    puts "check_gate_copies: $gate: [join $text {, }]"
}
puts "check_gate_copies: [llength $gates] gates against synthesis, [llength $by_net] of [expr {3 * [llength $gates]}] inputs by net,\
      [llength $by_function] by function"

# Find every clock gate in the map. The tree builder names its cells after
# the copies' gated nets (clkbuf_0__00577__clone1), so other cells with a
# copy's name must be buffers or inverters.
set named 0
set tree_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set clock_gate [expr {[$master findMTerm GCLK] ne "NULL"}]
    if {$clock_gate && ![dict exists $gate_of $name]} { fail "clock gate $name is not in $map_file" }
    if {![regexp {_clone[0-9]+$} $name]} continue
    incr named
    if {$clock_gate} continue
    if {[cell_kind $master] eq "other"} {
        fail "$name ([$master getName]) is named as a copy and is not in $map_file"
    } else {
        incr tree_cells
    }
}
puts "check_gate_copies: $named instances named as copies, $tree_cells of them clock tree cells"

# Compare every copy with its gate
set checked 0
dict for {copy gate} $gate_of {
    if {$copy eq $gate} continue
    set inst [$block findInst $copy]
    if {$inst eq "NULL"} {
        fail "$copy of the map is not in $netlist"
        continue
    }
    if {![dict exists $gate_sources $gate]} continue
    foreach pin $pins {
        set source [source_of $inst $pin]
        set expected [dict get $gate_sources $gate $pin]
        if {$source eq "" || $expected eq ""} continue
        if {[lrange $source 0 1] ne [lrange $expected 0 1]} {
            fail "$copy/$pin from [describe $source], its gate $gate from [describe $expected]"
        }
    }
    incr checked
}
report_passed $netlist
puts "check_gate_copies: $checked of $copy_count copies checked against their gates"
if {$checked != $copy_count} { fail "[expr {$copy_count - $checked}] copies not checked" }
finish
