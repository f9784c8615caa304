# Scan chain stitching

source flow/setup.tcl
load_stage $build/4_spare_cells.odb

set block [ord::get_db_block]
set chains_core 14
set chains_host 2

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Flip-flop that drives a net, or empty
proc driving_flop {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [scan_flop [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_flop {inst} {
    regexp {__s(e?df)[a-z]+_\d+$} [[$inst getMaster] getName]
}

# Scan flops by clock domain
set domain {}
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {$source ni {core_clk host_clk}} {
        stop_flow "[$inst getName] is clocked from '$source', not from a clock port"
    }
    dict set domain $inst $source
}

# A synchronizer's first stage, which no chain may end on: a flop whose data
# comes from a flop of the other domain, or is a constant (reset release).
set first_stage {}
dict for {inst source} $domain {
    set data [[$inst findITerm D] getNet]
    set from [driving_flop $data]
    set constant [expr {$data eq "NULL"}]
    if {!$constant} {
        foreach iterm [$data getITerms] {
            if {[$iterm isOutputSignal] && [regexp {__conb_} [[[$iterm getInst] getMaster] getName]]} { set constant 1 }
        }
    }
    if {($from ne "" && [dict get $domain $from] ne $source) || $constant} {
        dict set first_stage $inst 1
    }
}
puts "scan_stitch: [dict size $domain] flops, [dict size $first_stage] first synchronizer stages"

# Order flops along vertical bands that run up and down alternately, so that
# neighbours in a chain sit close together
proc serpentine {insts bands} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [expr {double([$core dx]) / $bands}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($x - [$core xMin]) / $width))}]
        set along [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $along $x $inst]
    }
    # Stable sorts, the last key first: band, then height along the band, then x
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] { lindex $entry 3 }
}

# Cut an ordered list into chains of near equal length
proc split_chains {ordered count} {
    set total [llength $ordered]
    set chains {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set end [expr {($index + 1) * $total / $count}]
        lappend chains [lrange $ordered $start $end-1]
        set start $end
    }
    return $chains
}

set core_flops [dict keys [dict filter $domain value core_clk]]
set host_flops [dict keys [dict filter $domain value host_clk]]
if {[llength $core_flops] < $chains_core || [llength $host_flops] < $chains_host} {
    stop_flow "too few flops for the chains: [llength $core_flops] core, [llength $host_flops] host"
}
set chains [concat [split_chains [serpentine $core_flops 28] $chains_core] \
                   [split_chains [serpentine $host_flops 4] $chains_host]]

# Move a first synchronizer stage away from the end of its chain
set index 0
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position >= 0 && [dict exists $first_stage [lindex $chain $position]]} {
        incr position -1
    }
    if {$position < 0} {
        stop_flow "chain $index holds only first synchronizer stages"
    }
    if {$position != $last} {
        set flop [lindex $chain $position]
        set chain [linsert [lreplace $chain $position $position] end $flop]
    }
    lset chains $index $chain
    incr index
}

# Free a scan output from what the netlist gave it, a tie behind port
# buffers, and remove the cells that then drive nothing
proc free_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} break
        odb::dbNet_destroy $net
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {__conb_} $master]} {
            set used [lmap iterm [$driver getITerms] { expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] ? 1 : [continue]} }]
            if {![llength $used]} { odb::dbInst_destroy $driver }
            break
        }
        if {![regexp {__(buf|clkbuf)_} $master]} {
            stop_flow "[$bterm getName] is driven by [$driver getName] ($master), not by a tie"
        }
        set net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
    }
}

# Net of a flop's data output, made if the output drives nothing yet
proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    [$inst findITerm Q] connect $net
    return $net
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
set index 0
set report [open $build/logs/scan_chains.rpt w]
foreach chain $chains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        stop_flow "scan port $index is missing"
    }
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $input connect $previous
    }
    foreach flop $chain {
        set pin [$flop findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $flop]
        puts $report "$index [dict get $domain $flop] [$flop getName]"
    }
    free_output $output
    $output connect $previous
    puts "scan_stitch: chain $index on [dict get $domain [lindex $chain 0]], [llength $chain] flops"
    incr index
}
close $report

# Stop on a gap in the constraints, now with the spare flops in the chains
set report $build/logs/check_setup_stitched.rpt
check_setup -verbose > $report
if {[file size $report] > 0} {
    puts [read [set channel [open $report]]][close $channel]
    stop_flow "check_setup found gaps in the constraints, listed in $report"
}
puts "scan_stitch: check_setup clean"

save_stage 5_scan_stitch
