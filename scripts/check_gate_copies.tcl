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

# Logic cone of an input pin, for a source that neither the name, the net
# nor the function of one cell matches: the routed repair rebuilds and
# duplicates enable logic over several cells (release 2.0's capture gate
# took its enable from remap17830, and 64 of its copies from two
# duplicates of it). The cone is expanded through combinational cells by
# their Liberty functions down to ports and register outputs, at most
# cone_depth cells deep, into an expression over those leaves. Two pins are
# the same when their expressions agree on every assignment of their
# leaves: each leaf stands for its whole column of the truth table as one
# integer of 2^n bits, so the comparison is exact. A leaf is a port or a
# register's output pin, named alike in every netlist; a cone that reaches
# no such leaf within the depth, or holds more than cone_width leaves,
# fails. Beyond table_width leaves the leaves past it are set to each of
# their values in turn, so no column is wider than 2^table_width bits; the
# host interface's gate enable has 29 leaves, one more than a single table
# of release 3.0 took.
set cone_depth 12
set cone_width 34
set table_width 24
proc lib_function {inst pin} {
    set lib_pin [lindex [get_lib_pins -quiet */[[$inst getMaster] getName]/$pin] 0]
    if {$lib_pin eq ""} { return "" }
    return [get_property $lib_pin function]
}
proc sequential {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_sequential]}
}
# Returns the expression, with ~ & | ^ over $v(index), or "" after a
# failure; leaves_var names a dict of leaf name to its index
proc cone {inst pin depth leaves_var} {
    upvar 1 $leaves_var leaves
    set source [source_of $inst $pin]
    if {$source eq ""} { return "" }
    lassign $source name polarity net driver
    set negate [expr {$polarity eq "inverted" ? "~" : ""}]
    set driver_inst [expr {$driver eq "" ? "" : [[ord::get_db_block] findInst $driver]}]
    if {$driver eq "" || [sequential $driver_inst]} {
        if {![dict exists $leaves $name]} { dict set leaves $name [dict size $leaves] }
        return "${negate}\$v([dict get $leaves $name])"
    }
    if {$depth <= 0} { return "" }
    set function [lib_function $driver_inst [lindex [split $name /] end]]
    if {$function eq ""} { return "" }
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!&*|^+()]|\S} $function] {
        switch -- $token {
            & - * { append expression " & " }
            | - + { append expression " | " }
            ^ { append expression " ^ " }
            ! { append expression "~" }
            ( - ) { append expression $token }
            default {
                if {![regexp {^[A-Za-z_]} $token] || [$driver_inst findITerm $token] eq "NULL"} { return "" }
                set input [cone $driver_inst $token [expr {$depth - 1}] leaves]
                if {$input eq ""} { return "" }
                append expression "($input)"
            }
        }
    }
    return "${negate}($expression)"
}
# The cone of a pin in the current netlist, as {expression leaves}
proc cone_of {inst pin} {
    set leaves {}
    set expression [cone $inst $pin $::cone_depth leaves]
    if {$expression eq ""} { return "" }
    return [list $expression $leaves]
}
# Whether two cones give the same value for every assignment of their leaves
proc same_cone {first second} {
    if {$first eq "" || $second eq ""} { return 0 }
    set names [lsort -unique [concat [dict keys [lindex $first 1]] [dict keys [lindex $second 1]]]]
    set count [llength $names]
    if {$count > $::cone_width} { return 0 }
    set width [expr {min($count, $::table_width)}]
    set rows [expr {1 << $width}]
    set mask [expr {(1 << $rows) - 1}]
    set columns {}
    for {set position 0} {$position < $width} {incr position} {
        set half [expr {1 << $position}]
        set pattern [expr {((1 << $half) - 1) << $half}]
        for {set length [expr {2 * $half}]} {$length < $rows} {set length [expr {2 * $length}]} {
            set pattern [expr {$pattern | ($pattern << $length)}]
        }
        lappend columns $pattern
    }
    # Set the leaves beyond the table to each assignment in turn
    for {set outer 0} {$outer < (1 << ($count - $width))} {incr outer} {
        set values {}
        foreach cone [list $first $second] {
            lassign $cone expression leaves
            array unset v
            dict for {leaf index} $leaves {
                set position [lsearch -exact $names $leaf]
                if {$position < $width} {
                    set v($index) [lindex $columns $position]
                } else {
                    set v($index) [expr {(($outer >> ($position - $width)) & 1) ? $mask : 0}]
                }
            }
            lappend values [expr {[expr $expression] & $mask}]
        }
        if {[lindex $values 0] != [lindex $values 1]} { return 0 }
    }
    return 1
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
set synth_cones {}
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
        dict set synth_cones $gate $pin [cone_of $inst $pin]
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
set by_cone {}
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
        if {[same_cone [cone_of $inst $pin] [dict get $synth_cones $gate $pin]]} {
            lappend by_cone "$gate/$pin"
            puts "check_gate_copies: $gate/$pin from [describe $source], after synthesis from [describe $expected],\
                  both the same function of [join [dict keys [lindex [cone_of $inst $pin] 1]] {, }]"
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
      [llength $by_function] by function, [llength $by_cone] by cone"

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

# Compare every copy with its gate: the same source and polarity, or a cell
# of the same function of the same sources, or else the same cone
set checked 0
set copies_by_function 0
set copies_by_cone 0
set gate_cones {}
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
            # A duplicate of the gate's source cell: the same function of
            # the same sources, at the same polarity
            set signature [signature $source]
            if {[lindex $source 1] eq [lindex $expected 1] && $signature ne "" && $signature eq [signature $expected]} {
                incr copies_by_function
                continue
            }
            if {![dict exists $gate_cones $gate $pin]} {
                dict set gate_cones $gate $pin [cone_of [$block findInst $gate] $pin]
            }
            if {[same_cone [cone_of $inst $pin] [dict get $gate_cones $gate $pin]]} {
                incr copies_by_cone
                continue
            }
            fail "$copy/$pin from [describe $source], its gate $gate from [describe $expected]"
        }
    }
    incr checked
}
report_passed $netlist
puts "check_gate_copies: $checked of $copy_count copies checked against their gates, $copies_by_function inputs by function,\
      $copies_by_cone by cone"
if {$checked != $copy_count} { fail "[expr {$copy_count - $checked}] copies not checked" }
finish
