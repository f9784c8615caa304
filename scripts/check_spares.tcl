# Spare cell check

source flow/setup.tcl

set odb_file $::env(SPARES_ODB)
set list_file $::env(SPARES_LIST)
set change_file [expr {[info exists ::env(SPARES_CHANGE_LIST)] ? $::env(SPARES_CHANGE_LIST) : ""}]
set reach_limit 150.0

# Spare area band: the limits' 1% to 3% of the standard cells with 0.2
# points kept in hand at each end. SPARES_AREA_BAND narrows it for the
# check's own fault test.
set area_band [expr {[info exists ::env(SPARES_AREA_BAND)] ? $::env(SPARES_AREA_BAND) : {1.2 2.8}}]

set failures 0
proc fail {message} {
    global failures
    puts "check_spares: FAIL: $message"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_spares: $failures failures"
        puts "SPARES FAIL"
        exit 1
    }
    puts "SPARES PASS"
    exit 0
}

# Cells of a group: master and the tie of each input
# The tie's outputs are listed as the nets they drive.
set contents {
    rflop  sdfrtp_2 {D lo RESET_B hi}
    sflop  sdfstp_2 {D lo SET_B hi}
    xnor   xnor2_2  {A lo B lo}
    buf    buf_8    {A lo}
    mux    mux2_2   {A0 lo A1 lo S lo}
    ao     a21o_2   {A1 lo A2 lo B1 lo}
    oa     o21a_2   {A1 lo A2 lo B1 lo}
    nand_0 nand2_2  {A lo B lo}
    nand_1 nand2_2  {A lo B lo}
    nor_0  nor2_2   {A lo B lo}
    nor_1  nor2_2   {A lo B lo}
    inv_0  inv_2    {A lo}
    inv_1  inv_2    {A lo}
    tie    conb_1   {LO lo HI hi}
    diode  diode_2  {DIODE lo}
}
set names [lmap {name master ties} $contents {set name}]
set pattern "^spare_\[0-9\]+_([join $names |])\$"
foreach {name master ties} $contents {
    dict set expected $name master sky130_fd_sc_hd__$master
    dict set expected $name ties $ties
}
set orients {R0 R90 R180 R270 MX MY MXR90 MYR90}

# Check the inputs before reading any
set inputs [list $odb_file $list_file]
if {$change_file ne ""} { lappend inputs $change_file }
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} { fail "$file missing or empty" }
}
if {$failures} finish

# Read the list
set channel [open $list_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "group\tdomain\tcell\tmaster\tx_um\ty_um\torient"} {
    fail "$list_file: header is not group, domain, cell, master, x_um, y_um, orient"
}
set listed {}
set group_domain {}
set line_number 1
foreach line [lrange $lines 1 end] {
    incr line_number
    set fields [split $line \t]
    lassign $fields group domain cell master x y orient
    if {[llength $fields] != 7 || ![regexp {^spare_[0-9]+$} $group] || $domain ni {core_clk host_clk}
        || ![string is double -strict $x] || ![string is double -strict $y] || $orient ni $orients} {
        fail "$list_file line $line_number not parsed: $line"
        continue
    }
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        fail "$list_file line $line_number: unknown master $master"
        continue
    }
    set name [string range $cell [expr {[string length $group] + 1}] end]
    if {[string first ${group}_ $cell] != 0 || ![dict exists $expected $name]} {
        fail "$list_file line $line_number: $cell is not a cell name of group $group"
        continue
    }
    if {$master ne [dict get $expected $name master]} {
        fail "$list_file line $line_number: $cell listed as $master, not [dict get $expected $name master]"
    }
    if {[dict exists $listed $cell]} {
        fail "$list_file line $line_number: $cell listed twice"
        continue
    }
    if {[dict exists $group_domain $group] && [dict get $group_domain $group] ne $domain} {
        fail "$list_file line $line_number: $cell in $domain, its group in [dict get $group_domain $group]"
    }
    dict set group_domain $group $domain
    dict set listed $cell [list $group $name $master $x $y $orient]
}
if {![dict size $listed]} { fail "$list_file lists no spare cells" }
set groups [lsort -dictionary [dict keys $group_domain]]
foreach group $groups {
    foreach name $names {
        if {![dict exists $listed ${group}_$name]} { fail "$list_file: group $group has no $name" }
    }
}
puts "check_spares: $list_file: [dict size $listed] cells in [llength $groups] groups"

# Read the change list
# A pin's state is what the last line on it leaves, the net of a connect or
# open after a disconnect. Every spare named on such a line is in use.
set pin_states {}
set created_nets {}
set in_use {}
set used_groups {}
if {$change_file ne ""} {
    set channel [open $change_file]
    set lines [split [read $channel] \n]
    close $channel
    set field_counts {create_net 2 disconnect 3 connect 4}
    set line_number 0
    set edits 0
    foreach line $lines {
        incr line_number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
        set fields [split $line \t]
        set operation [lindex $fields 0]
        if {![dict exists $field_counts $operation] || [llength $fields] != [dict get $field_counts $operation]
            || [lsearch -not -regexp $fields {^\S+$}] >= 0} {
            fail "$change_file line $line_number not parsed: $line"
            continue
        }
        if {$operation eq "create_net"} {
            lappend created_nets [lindex $fields 1]
            continue
        }
        lassign $fields operation inst_name pin_name net_name
        if {[regexp $pattern $inst_name] && ![dict exists $listed $inst_name]} {
            fail "$change_file line $line_number: $inst_name is not a spare of $list_file"
            continue
        }
        dict set pin_states [list $inst_name $pin_name] [expr {$operation eq "connect" ? $net_name : ""}]
        if {[dict exists $listed $inst_name]} {
            dict set in_use $inst_name 1
            dict set used_groups [lindex [dict get $listed $inst_name] 0] 1
        }
        incr edits
    }
    if {!$edits} { fail "$change_file holds no connect or disconnect line" }
    puts "check_spares: $change_file: $edits connects and disconnects, [llength $created_nets] new nets,\
          [dict size $in_use] spares in use in [dict size $used_groups] groups"
}
if {$failures} finish

# Read the routed database
if {[catch {read_db $odb_file} message]} {
    fail "$odb_file not read: $message"
    finish
}
puts "check_spares: reading $odb_file"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_flop {inst} {
    string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]
}

proc clock_gate {inst} {
    expr {[$inst findITerm GCLK] ne "NULL"}
}

# Only driver of a net, as {port bterm} or {pin iterm}, or empty
proc net_driver {net} {
    set drivers {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [list pin $iterm] }
    }
    if {[llength $drivers] != 1} { return "" }
    return [lindex $drivers 0]
}

# Trace an input pin back through buffers and inverters, and through clock
# gates where gates is set, to a port or the output of another cell
# Returns {source inversions cells gates}, where source is "port NAME",
# "pin INST/PIN" or a reason starting with "no", and cells counts the
# masters passed.
proc trace_back {iterm {gates 0}} {
    set inversions 0
    set cells {}
    set gated {}
    for {set steps 0} {$steps < 200} {incr steps} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "no net on [pin_name $iterm]" $inversions $cells $gated]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "no single driver on net [$net getName]" $inversions $cells $gated]
        }
        lassign $driver type term
        if {$type eq "port"} {
            return [list "port [$term getName]" $inversions $cells $gated]
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        set kind [cell_kind $master]
        if {$gates && [clock_gate $inst] && [[$term getMTerm] getName] eq "GCLK"} {
            lappend gated [$inst getName]
            set iterm [$inst findITerm CLK]
            continue
        }
        if {$kind eq "other"} {
            return [list "pin [pin_name $term]" $inversions $cells $gated]
        }
        dict incr cells [$master getName]
        if {$kind eq "inverter"} { incr inversions }
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $inputs] != 1} {
            return [list "pin [pin_name $term]" $inversions $cells $gated]
        }
        set iterm [lindex $inputs 0]
    }
    return [list "no end after 200 cells" $inversions $cells $gated]
}

# Clock port of a register, through buffers, inverters and clock gates,
# kept by net
set domains {}
proc register_domain {inst} {
    global domains
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net ne "NULL" && [dict exists $domains [$net getName]]} { return [dict get $domains [$net getName]] }
    lassign [trace_back $clock 1] source
    set domain [expr {[regexp {^port (core_clk|host_clk)$} $source -> port] ? $port : ""}]
    if {$net ne "NULL"} { dict set domains [$net getName] $domain }
    return $domain
}

# Scan inputs reached from a net through buffers and inverters, as
# {endpoints others}
# An endpoint is a scan flop's SCD or a scan_out port; others lists every
# other load.
proc scan_loads {net {depth 0}} {
    set endpoints {}
    set others {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
            lappend endpoints [list port [$bterm getName]]
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            lappend others "port [$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[scan_flop $inst] && $pin eq "SCD"} {
            lappend endpoints [list flop $inst]
        } elseif {[cell_kind [$inst getMaster]] ne "other" && $depth < 50} {
            set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                lappend others "[pin_name $iterm] ([[$inst getMaster] getName], output unconnected)"
                continue
            }
            lassign [scan_loads [$output getNet] [expr {$depth + 1}]] more_endpoints more_others
            lappend endpoints {*}$more_endpoints
            lappend others {*}$more_others
        } else {
            lappend others "[pin_name $iterm] ([[$inst getMaster] getName])"
        }
    }
    return [list $endpoints $others]
}

# Data output nets of a flop
proc output_nets {inst} {
    set nets {}
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# Walk a spare flop's chain both ways to its scan ports
# Returns a reason for a failure, or {scan_in scan_out flops} of the chain.
proc walk_chain {flop domain} {
    set seen [dict create [$flop getName] 1]
    set count 1

    # Walk back from SCD through buffers, inverters and flops to a scan_in port
    # Repair splits long chain nets with inverter pairs (rebuffer), so
    # inverters are passed as well as buffers and delay cells.
    set iterm [$flop findITerm SCD]
    set steps 0
    while {[incr steps] < 100000} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "[pin_name $iterm] floating" }
        set driver [net_driver $net]
        if {$driver eq ""} { return "[pin_name $iterm] on net [$net getName] without a single driver" }
        lassign $driver type term
        if {$type eq "port"} {
            if {![regexp {^scan_in\[[0-9]+\]$} [$term getName]]} {
                return "chain starts at port [$term getName], not at a scan_in port"
            }
            set first [$term getName]
            break
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {[cell_kind [$inst getMaster]] ne "other"} {
            set iterm [lindex [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0]
            continue
        }
        if {![scan_flop $inst] || $pin ni {Q Q_N}} {
            return "[pin_name $iterm] driven from [pin_name $term] ([[$inst getMaster] getName]), not a scan flop's output"
        }
        if {[dict exists $seen [$inst getName]]} { return "chain loops at [$inst getName]" }
        dict set seen [$inst getName] 1
        incr count
        set other_domain [register_domain $inst]
        if {$other_domain ne $domain} { return "chain holds [$inst getName] of '$other_domain', not $domain" }
        set iterm [$inst findITerm SCD]
    }
    if {![info exists first]} { return "no scan_in port within $steps cells back" }

    # Walk forward from Q to a scan_out port
    set inst $flop
    while {[incr steps] < 200000} {
        set endpoints {}
        foreach net [output_nets $inst] {
            lappend endpoints {*}[lindex [scan_loads $net] 0]
        }
        if {[llength $endpoints] != 1} {
            return "chain forks or ends at [$inst getName], whose output reaches [llength $endpoints] scan inputs"
        }
        lassign [lindex $endpoints 0] type next
        if {$type eq "port"} {
            set last $next
            break
        }
        if {[dict exists $seen [$next getName]]} { return "chain loops at [$next getName]" }
        dict set seen [$next getName] 1
        incr count
        set other_domain [register_domain $next]
        if {$other_domain ne $domain} { return "chain holds [$next getName] of '$other_domain', not $domain" }
        set inst $next
    }
    if {![info exists last]} { return "no scan_out port within $steps cells" }
    regexp {\[([0-9]+)\]} $first -> first_index
    regexp {\[([0-9]+)\]} $last -> last_index
    if {$first_index != $last_index} { return "chain runs from $first to $last" }
    return [list $first $last $count]
}

# Check every listed cell against the database and the list
set spare_insts {}
set present {}
dict for {cell entry} $listed {
    lassign $entry group name master x y orient
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        fail "$cell missing"
        continue
    }
    dict set spare_insts $cell $inst
    dict lappend present $group $inst
    if {[[$inst getMaster] getName] ne $master} {
        fail "$cell is [[$inst getMaster] getName], listed as $master"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
        fail [format "%s at (%.3f, %.3f) um, listed at (%.3f, %.3f) um" $cell [um $inst_x] [um $inst_y] $x $y]
    }
    if {[$inst getOrient] ne $orient} {
        fail "$cell in [$inst getOrient], listed in $orient"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$cell is [$inst getPlacementStatus], not FIRM"
    }
}

# Report groups with cells missing
foreach group $groups {
    set count [expr {[dict exists $present $group] ? [llength [dict get $present $group]] : 0}]
    if {$count == 0} {
        fail "group $group missing, none of its [llength $names] cells is in the database"
    } elseif {$count < [llength $names]} {
        fail "group $group has [expr {[llength $names] - $count}] of its [llength $names] cells missing"
    }
}

# Report spare cells in the database that the list does not hold
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        fail "[$inst getName] ([[$inst getMaster] getName]) is not in the list"
    }
}

# Check every pin of the change list against the database
if {$change_file ne ""} {
    foreach name $created_nets {
        if {[$block findNet $name] eq "NULL"} { fail "net $name of the change list missing" }
    }
    set as_listed 0
    set on_spares 0
    dict for {key state} $pin_states {
        lassign $key inst_name pin_name
        if {[dict exists $listed $inst_name]} { incr on_spares }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            fail "$inst_name/$pin_name of the change list missing"
            continue
        }
        set net [[$inst findITerm $pin_name] getNet]
        set actual [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$actual eq $state} {
            incr as_listed
        } elseif {$state eq ""} {
            fail "$inst_name/$pin_name on net $actual, the change list leaves it open"
        } elseif {$actual eq ""} {
            fail "$inst_name/$pin_name floating, the change list connects it to $state"
        } else {
            fail "$inst_name/$pin_name on net $actual, the change list connects it to $state"
        }
    }
    puts "check_spares: [dict size $pin_states] pins of the change list, $on_spares of them on spares,\
          $as_listed as listed in the database"
}

# Check the tie nets: driven by the group's tie alone, loaded by the
# group's spare inputs alone, dont_touch, and routed without li1 segments
set tie_pins {}
foreach group $groups {
    foreach name $names {
        foreach {pin tie} [dict get $expected $name ties] {
            dict set tie_pins $group "${group}_$name/$pin" $tie
        }
    }
}
set li1 [[[ord::get_db] getTech] findLayer li1]
set wire_counts {segments 0 vias 0}
foreach group $groups {
    foreach tie {lo hi} {
        set net_name "${group}_$tie"
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "net $net_name missing"
            continue
        }
        if {![$net isDoNotTouch]} { fail "net $net_name is not dont_touch" }
        foreach bterm [$net getBTerms] { fail "net $net_name reaches port [$bterm getName]" }
        foreach iterm [$net getITerms] {
            set pin [pin_name $iterm]
            set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {[$iterm isInputSignal] && [dict exists $pin_states $key] && [dict get $pin_states $key] eq $net_name} continue
            if {![dict exists $tie_pins $group $pin] || [dict get $tie_pins $group $pin] ne $tie} {
                set kind [expr {[$iterm isOutputSignal] ? "driven by" : "drives"}]
                fail "net $net_name $kind $pin ([[[$iterm getInst] getMaster] getName]), not a pin of $group tied $tie"
            }
        }

        # A tie whose every load a change has taken keeps no wire
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] && [dict exists $used_groups $group]} {
            puts "check_spares: net $net_name drives no pin, every pin of $group tied $tie is in use"
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            fail "net $net_name has no routed wire"
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        set segments 0
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                dict incr wire_counts vias
                continue
            }
            incr segments
            if {[$shape getTechLayer] eq $li1} {
                fail [format "net %s has a li1 segment from (%.3f, %.3f) to (%.3f, %.3f) um" $net_name \
                          [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
            }
        }
        dict incr wire_counts segments $segments
        if {!$segments} { fail "net $net_name has a routed wire without segments" }
    }
}
puts "check_spares: tie nets routed with [dict get $wire_counts segments] segments and [dict get $wire_counts vias] vias"

# Fail a spare's pin that is not as the base left it
# The cell is noted, so that a change can name those that its list leaves out.
set unlike_base {}
proc unlike_base {cell message} {
    dict set ::unlike_base $cell 1
    fail $message
}

# Check the pins of every combinational spare, diode and tie
# Pins that the change list names were checked against it above.
dict for {cell inst} $spare_insts {
    lassign [dict get $listed $cell] group name
    if {$name in {rflop sflop}} continue
    if {![$inst isDoNotTouch]} { fail "$cell is not dont_touch" }
    set ties [dict get $expected $name ties]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[dict exists $pin_states [list $cell $pin]]} continue
        if {$name eq "tie" && [$iterm isOutputSignal]} {
            if {![dict exists $ties $pin]} {
                unlike_base $cell "$cell/$pin is not a tie output"
            } elseif {$net eq "NULL"} {
                unlike_base $cell "$cell/$pin unconnected, its group's ${group}_[dict get $ties $pin] has no driver"
            } elseif {[$net getName] ne "${group}_[dict get $ties $pin]"} {
                unlike_base $cell "$cell/$pin drives net [$net getName], not ${group}_[dict get $ties $pin]"
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                unlike_base $cell "$cell/$pin floating"
            } elseif {![dict exists $ties $pin] || [$net getName] ne "${group}_[dict get $ties $pin]"} {
                unlike_base $cell "$cell/$pin on net [$net getName], not on its tie net ${group}_lo"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [llength [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]
            incr loads [llength [$net getBTerms]]
            if {$loads} {
                unlike_base $cell "$cell/$pin drives net [$net getName] with $loads loads, the spare is in use"
            } else {
                unlike_base $cell "$cell/$pin connected to net [$net getName]"
            }
        }
    }
}

# Check the spare flops: ties, test enable, clock and chain
set chained 0
set flop_cells {}
dict for {cell inst} $spare_insts {
    lassign [dict get $listed $cell] group name
    if {$name ni {rflop sflop}} continue
    set domain [dict get $group_domain $group]
    foreach {pin tie} [dict get $expected $name ties] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$cell has no pin $pin"
            continue
        }
        if {[dict exists $pin_states [list $cell $pin]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            unlike_base $cell "$cell/$pin floating"
        } elseif {[$net getName] ne "${group}_$tie"} {
            unlike_base $cell "$cell/$pin on net [$net getName], not on ${group}_$tie"
        }
    }
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        fail "$cell ([[$inst getMaster] getName]) lacks a scan or clock pin"
        continue
    }

    # Trace the test enable to scan_en, upright
    lassign [trace_back [$inst findITerm SCE]] source inversions
    if {$source ne "port scan_en" || $inversions % 2} {
        fail "$cell/SCE from $source[expr {$inversions % 2 ? ", inverted" : ""}], not from port scan_en"
    }

    # Trace the clock to the group's domain port through no clock gate
    lassign [trace_back [$inst findITerm CLK] 1] source inversions cells gated
    if {$source ne "port $domain" || $inversions % 2 || [llength $gated]} {
        set how [expr {[llength $gated] ? " through clock gate [lindex $gated 0]" : ""}]
        append how [expr {$inversions % 2 ? ", inverted" : ""}]
        fail "$cell/CLK from $source$how, not from port $domain on an ungated leaf"
    }
    dict for {master count} $cells {
        dict incr flop_cells $master $count
        if {![regexp {__clk(buf|inv|dlybuf)} $master]} {
            fail "$cell/CLK passes $count $master, not a clock buffer or inverter"
        }
    }

    # Check the nearest chain neighbours, then the whole chain
    lassign [trace_back [$inst findITerm SCD]] source
    set from_flop [expr {[regexp {^pin (.*)/(Q|Q_N)$} $source -> driver_name] && [scan_flop [$block findInst $driver_name]]}]
    if {!$from_flop && ![regexp {^port scan_in\[[0-9]+\]$} $source]} {
        fail "$cell/SCD from $source, not from a scan flop or a scan_in port"
    } elseif {$from_flop && $driver_name eq $cell} {
        fail "$cell/SCD from its own output, the flop is not in a chain"
    }

    # Allow a flop in use to drive logic, on pins that the change list connects
    foreach net [output_nets $inst] {
        foreach other [lindex [scan_loads $net] 1] {
            if {![dict exists $in_use $cell]} {
                unlike_base $cell "$cell/Q drives $other, not a scan input"
            } elseif {![regexp {^(.*)/([^/ ]+) \(} $other -> load_inst load_pin]
                      || ![dict exists $pin_states [list $load_inst $load_pin]]} {
                fail "$cell/Q drives $other, neither a scan input nor a pin that the change list connects"
            }
        }
    }
    set chain [walk_chain $inst $domain]
    if {[llength $chain] != 3} {
        fail "$cell: $chain"
    } else {
        incr chained
    }
}
puts "check_spares: $chained spare flops in chains of their own domain from scan_in to scan_out"
dict for {master count} $flop_cells {
    puts "check_spares: spare flop clocks pass $count $master"
}

# Name the spares that differ from the base but are missing from the change list
if {$change_file ne ""} {
    foreach cell [lsort -dictionary [dict keys $unlike_base]] {
        if {![dict exists $in_use $cell]} { fail "$cell is not as the base left it, and the change list does not name it" }
    }
}

# List the spares in use with the nets on their signal pins
foreach cell [lsort -dictionary [dict keys $in_use]] {
    if {![dict exists $spare_insts $cell]} continue
    set inst [dict get $spare_insts $cell]
    lassign [dict get $listed $cell] group name master
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    puts "check_spares: in use $cell ($master) of $group ([dict get $group_domain $group]): [join $pins {, }]"
}

# Find the macro columns and rows, west to east and south to north
set macros [find_macros]
set columns [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set rows [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
if {[llength $columns] != 3 || [llength $rows] != 3} {
    fail "macros stand in [llength $rows] rows and [llength $columns] columns, 3 x 3 expected"
    finish
}
proc macro_edges {key value edge} {
    lmap inst $::macros {expr {[[$inst getBBox] $key] == $value ? [[$inst getBBox] $edge] : [continue]}}
}

# Bound the hot spots, the channel between columns 1 and 2 beside rows 2
# and 3 and the strip above row 3
set core [$block getCoreArea]
set hot_spots [dict create \
    channel [list [tcl::mathfunc::max {*}[macro_edges xMin [lindex $columns 0] xMax]] \
                 [lindex $rows 1] \
                 [lindex $columns 1] \
                 [tcl::mathfunc::max {*}[macro_edges yMin [lindex $rows 2] yMax]]] \
    north [list [$core xMin] [tcl::mathfunc::max {*}[macro_edges yMin [lindex $rows 2] yMax]] \
               [$core xMax] [$core yMax]]]
proc hot_spot {x y} {
    dict for {spot box} $::hot_spots {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { return $spot }
    }
    return ""
}

# List the groups with their centres and sizes in the database
set complete {}
puts "check_spares: group      domain     centre x   centre y   width  height  cells  hot spot"
foreach group $groups {
    set insts [expr {[dict exists $present $group] ? [dict get $present $group] : {}}]
    if {[llength $insts]} {
        set boxes [lmap inst $insts {$inst getBBox}]
        set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set x [expr {($left + $right) / 2.0}]
        set y [expr {($bottom + $top) / 2.0}]
        set spot [hot_spot $x $y]
        if {[llength $insts] == [llength $names]} { dict set complete $group [list $x $y] }
        puts [format "check_spares: %-10s %-9s %9.1f  %9.1f  %6.1f  %6.1f  %5d  %s" $group [dict get $group_domain $group] \
                  [um $x] [um $y] [um [expr {$right - $left}]] [um [expr {$top - $bottom}]] [llength $insts] $spot]
    } else {
        puts [format "check_spares: %-10s %-9s %9s  %9s  %6s  %6s  %5d" $group [dict get $group_domain $group] -- -- -- -- 0]
    }
}
set spot_counts {channel 0 north 0}
dict for {group centre} $complete {
    set spot [hot_spot {*}$centre]
    if {$spot ne ""} { dict incr spot_counts $spot }
}
puts "check_spares: [dict size $complete] complete groups, [dict get $spot_counts channel] in the channel\
      between macro columns 1 and 2 beside rows 2 and 3, [dict get $spot_counts north] in the strip above row 3"

# Count the spares by master
set spare_area 0.0
set cell_area 0.0
set spare_masters {}
dict for {cell inst} $spare_insts {
    set master [$inst getMaster]
    dict incr spare_masters [$master getName]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach master [lsort [dict keys $spare_masters]] {
    puts [format "check_spares: %5d %s" [dict get $spare_masters $master] $master]
}

# Measure the reach of every standard cell and register
# Taps, fill, decap and the spares themselves are left out. Clock tree and
# repair cells count as logic, because a change may need a spare beside them.
set reach {all {count 0 worst -1} core_clk {count 0 worst -1} host_clk {count 0 worst -1}}
set beyond {}
set measured {}
proc nearest {x y domain centres} {
    global group_domain
    set best ""
    dict for {group centre} $centres {
        if {$domain ne "all" && [dict get $group_domain $group] ne $domain} continue
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $group] }
    }
    return $best
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
        || [regexp {tapvpwrvgnd|__fill|__decap} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $spare_insts [$inst getName]] || [regexp $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set kinds_of_reach all
    if {[scan_flop $inst]} {
        set domain [register_domain $inst]
        if {$domain eq ""} {
            fail "register [$inst getName] is clocked from no clock port: [lindex [trace_back [$inst findITerm CLK] 1] 0]"
        } else {
            lappend kinds_of_reach $domain
        }
    }
    lappend measured [list [$inst getName] $x $y $kinds_of_reach]
    set any ""
    foreach kind $kinds_of_reach {
        dict set reach $kind count [expr {[dict get $reach $kind count] + 1}]
        set best [nearest $x $y $kind $complete]
        if {$kind eq "all"} { set any $best }
        if {$best eq ""} {
            lappend beyond [list $kind -1 [$inst getName] $x $y none $any]
            continue
        }
        lassign $best distance group
        set distance [um $distance]
        if {$distance > [dict get $reach $kind worst]} {
            dict set reach $kind worst $distance
            dict set reach $kind cell [list [$inst getName] $x $y $group]
        }
        if {$distance > $reach_limit} { lappend beyond [list $kind $distance [$inst getName] $x $y $group $any] }
    }
}
set area_pct [expr {100.0 * $spare_area / $cell_area}]
puts [format "check_spares: spare area %.0f um2, %.2f%% of the %.0f um2 of standard cells (taps, fill, decap and macros aside)" \
          $spare_area $area_pct $cell_area]
lassign $area_band area_low area_high
if {$area_pct < $area_low || $area_pct > $area_high} {
    fail [format "spare area %.2f%% outside %.2f%% to %.2f%%" $area_pct $area_low $area_high]
}

# Report the reach by domain and every cell beyond it
foreach kind {all core_clk host_clk} {
    set label [expr {$kind eq "all" ? "standard cells to any group" : "$kind registers to $kind groups"}]
    set count [dict get $reach $kind count]
    set over [llength [lsearch -all -index 0 $beyond $kind]]
    if {!$count} {
        fail "no $label to measure"
        continue
    }
    if {[dict get $reach $kind worst] < 0} {
        puts "check_spares: reach of $count $label: no complete group"
        continue
    }
    lassign [dict get $reach $kind cell] name x y group
    puts [format "check_spares: reach of %d %s: worst %.1f um, %s at (%.1f, %.1f) um from %s, %d beyond %.0f um" \
              $count $label [dict get $reach $kind worst] $name [um $x] [um $y] $group $over $reach_limit]
}
# A register that a group of the other domain reaches is named as such,
# because the reach to any group does not fail it.
set other_domain_only 0
foreach entry [lsort -real -decreasing -index 1 $beyond] {
    lassign $entry kind distance name x y group any
    set what [expr {$kind eq "all" ? "cell" : "$kind register"}]
    set note ""
    if {$kind ne "all" && $any ne "" && [um [lindex $any 0]] <= $reach_limit} {
        set note [format ", though %s group %s is %.1f um away" \
                      [dict get $group_domain [lindex $any 1]] [lindex $any 1] [um [lindex $any 0]]]
        incr other_domain_only
    }
    if {$group eq "none"} {
        set own [expr {$kind eq "all" ? "" : " $kind"}]
        fail [format "%s %s at (%.1f, %.1f) um has no complete%s group to reach%s" $what $name [um $x] [um $y] $own $note]
    } else {
        fail [format "%s %s at (%.1f, %.1f) um is %.1f um from the nearest group %s, limit %.0f um%s" \
                  $what $name [um $x] [um $y] $distance $group $reach_limit $note]
    }
}
if {$other_domain_only} {
    puts "check_spares: $other_domain_only registers beyond reach of their own domain's groups are reached by a group of the other domain"
}

# Measure the reach again without the spares in use
# These figures fail nothing. The limit stays on the complete groups above,
# groups in use included, because a change may use up the spares nearest to
# it, and what it leaves for a later change is for that change to weigh.
if {$change_file ne ""} {
    puts [format "check_spares: reach without the spares in use, reported only (the %.0f um limit applies to the complete groups above)" $reach_limit]
    set untouched {}
    dict for {group centre} $complete {
        if {![dict exists $used_groups $group]} { dict set untouched $group $centre }
    }
    set targets [list "groups with no spare in use" $untouched]
    set used_masters [lsort -unique [lmap cell [dict keys $in_use] {lindex [dict get $listed $cell] 2}]]
    foreach master $used_masters {
        set free {}
        dict for {cell entry} $listed {
            lassign $entry group name cell_master
            if {$cell_master eq $master && ![dict exists $in_use $cell] && [dict exists $complete $group]} {
                dict set free $group [dict get $complete $group]
            }
        }
        lappend targets "groups with an unused [string map {sky130_fd_sc_hd__ {}} $master]" $free
    }
    foreach {target centres} $targets {
        set after {all {count 0 worst -1 over 0} core_clk {count 0 worst -1 over 0} host_clk {count 0 worst -1 over 0}}
        foreach entry $measured {
            lassign $entry name x y kinds_of_reach
            foreach kind $kinds_of_reach {
                dict set after $kind count [expr {[dict get $after $kind count] + 1}]
                set best [nearest $x $y $kind $centres]
                if {$best eq ""} {
                    dict set after $kind over [expr {[dict get $after $kind over] + 1}]
                    continue
                }
                lassign $best distance group
                set distance [um $distance]
                if {$distance > [dict get $after $kind worst]} {
                    dict set after $kind worst $distance
                    dict set after $kind cell [list $name $x $y $group]
                }
                if {$distance > $reach_limit} { dict set after $kind over [expr {[dict get $after $kind over] + 1}] }
            }
        }
        foreach kind {all core_clk host_clk} {
            set label [expr {$kind eq "all" ? "standard cells to $target" : "$kind registers to $kind $target"}]
            set count [dict get $after $kind count]
            if {[dict get $after $kind worst] < 0} {
                puts "check_spares: after the change, reach of $count $label: no such group"
                continue
            }
            lassign [dict get $after $kind cell] name x y group
            puts [format "check_spares: after the change, reach of %d %s: worst %.1f um, %s at (%.1f, %.1f) um from %s, %d beyond %.0f um" \
                      $count $label [dict get $after $kind worst] $name [um $x] [um $y] $group [dict get $after $kind over] $reach_limit]
        }
    }
}

finish
