# Core clock roots and balance pads

# Register and SRAM clock pins below a clock net, with their depth in buffers
proc sinks_below {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output ""
        foreach name {GCLK X Y} {
            set candidate [$inst findITerm $name]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} { set output $candidate; break }
        }
        if {$output eq "" || [[$inst getMaster] isBlock]} {
            lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
        } else {
            lappend found {*}[sinks_below [$output getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

# Latest rising-edge arrival of core_clk at a pin
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        stop_flow "no core_clk arrival at $pin"
    }
    return $late
}

# Local roots: the clock gates and the stand-ins of ungated clusters
proc local_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm GCLK] ne "NULL" || [string match core_clk_cluster_* [$inst getName]]} {
            lappend roots $inst
        }
    }
    return $roots
}
proc root_input {root} {
    set input [$root findITerm CLK]
    if {$input eq "NULL"} { set input [$root findITerm A] }
    return $input
}
proc root_output {root} {
    set output [$root findITerm GCLK]
    if {$output eq "NULL"} { set output [$root findITerm X] }
    return $output
}

# Pads in front of a root, nearest the root first
proc pads_of {root} {
    set pads {}
    set net [[root_input $root] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match core_clk_pad_* [[$driver getInst] getName]]} break
        lappend pads [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $pads
}

# Arrivals of every root
# For each root: its latest and earliest sinks, its local depth, the delay
# of each of its pads from the tile's side, each up to the next pad or the
# root, and the latest and earliest sinks without the pads. Sets the mean
# delay of a chain's first pad, which sees the tile net's slew, and of the
# pads after it.
proc measure_roots {roots} {
    set entries {}
    set first {}
    set later {}
    foreach root $roots {
        set latest 0
        set earliest ""
        set depth 0
        set sinks [sinks_below [[root_output $root] getNet]]
        foreach sink $sinks {
            lassign $sink pin level
            set arrival [late_arrival $pin]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
            set depth [expr {max($depth, $level)}]
        }
        set input [root_input $root]
        set pins [list "[$root getName]/[[$input getMTerm] getName]"]
        foreach pad [pads_of $root] { lappend pins "[$pad getName]/A" }
        set times [lmap pin [lreverse $pins] {late_arrival $pin}]
        set delays {}
        for {set index 1} {$index < [llength $times]} {incr index} {
            lappend delays [expr {[lindex $times $index] - [lindex $times [expr {$index - 1}]]}]
        }
        if {[llength $delays]} {
            lappend first [lindex $delays 0]
            lappend later {*}[lrange $delays 1 end]
        }
        set chain [expr {[lindex $times end] - [lindex $times 0]}]
        lappend entries [dict create root $root sinks [llength $sinks] depth $depth latest $latest \
                             earliest $earliest delays $delays base [expr {$latest - $chain}] \
                             early_base [expr {$earliest - $chain}]]
    }
    set ::first_pad [expr {[llength $first] ? [tcl::mathop::+ {*}$first] / [llength $first] : 0.30}]
    set ::later_pad [expr {[llength $later] ? [tcl::mathop::+ {*}$later] / [llength $later] : 0.25}]
    return $entries
}

# Aim of the balance
# The skew aim is 0.45 ns on global routes, of the limit of 0.6 ns, which
# leaves 0.15 ns for the change from global routes to extracted wires and
# for the routed repair. Every root's earliest sink is brought to within the
# aim of the latest branch without pads, and no further: a root whose
# earliest sink already lies within it gets no pad. A padded root's latest
# sink must stay 0.02 ns short of the latest branch. Release 1.3 brought
# every root's latest sink within 0.30 ns and reached 0.287 ns of skew with
# 580 pads, each of which switches every cycle.
set skew_aim 0.45
set pad_margin 0.02

# Pads are clkbuf_1: at a pad's light load it takes about a quarter of the
# internal energy of a clkbuf_8 a cycle, and its input a third of the
# capacitance, for a longer delay, so that fewer are needed.
set pad_master sky130_fd_sc_hd__clkbuf_1

# Before any pad, an early root takes a smaller size of its own, which is
# later and draws less: sdlclkp_4 to sdlclkp_1 for a gate copy, clkbuf_16 to
# clkbuf_1 for a stand-in. A root steps down only while its slew stays under
# 40% of the leaf slew aim, so that the smaller size, with about twice the
# slew that its load makes and a slower output of its own, still holds the
# aim, and only while its earliest sink lies before the skew aim, so that it
# stays well short of the latest branch.
set root_sizes [list \
    [lmap size {1 2 4} {string cat sky130_fd_sc_hd__sdlclkp_ $size}] \
    [lmap size {1 2 4 8 16} {string cat sky130_fd_sc_hd__clkbuf_ $size}]]
proc smaller_root {root} {
    set name [[$root getMaster] getName]
    foreach sizes $::root_sizes {
        set index [lsearch -exact $sizes $name]
        if {$index > 0} { return [lindex $sizes [expr {$index - 1}]] }
    }
    return ""
}
proc slow_roots {entries slew_aim label} {
    set target [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry base}]]
    set floor [expr {$target - $::skew_aim}]
    set changed 0
    foreach entry $entries {
        if {[dict get $entry early_base] >= $floor || [llength [dict get $entry delays]]} continue
        set root [dict get $entry root]
        set smaller [smaller_root $root]
        if {$smaller eq ""} continue
        set output [root_output $root]
        set slew [get_property [get_pins "[$root getName]/[[$output getMTerm] getName]"] slew_max]
        if {$slew >= $slew_aim * 0.4} continue
        $root swapMaster [[ord::get_db] findMaster $smaller]
        incr changed
    }
    puts [format "%s: latest without pads %.3f ns, %d early roots take a smaller size" $label $target $changed]
    return $changed
}

# Pads that bring a root into the window, each at its own delay where the root
# has one in that place, else at the mean delay of pads in that place
proc wanted_pads {entry target} {
    set time [dict get $entry base]
    set early [dict get $entry early_base]
    set delays [dict get $entry delays]
    set floor [expr {$target - $::skew_aim}]
    set count 0
    while {$early < $floor} {
        if {$count < [llength $delays]} {
            set step [lindex $delays $count]
        } else {
            set step [expr {$count ? $::later_pad : $::first_pad}]
        }
        if {$time + $step > $target - $::pad_margin} break
        set time [expr {$time + $step}]
        set early [expr {$early + $step}]
        incr count
    }
    return [list $count $time]
}

# Replace the pads of a root with a chain of count pads beside it; returns
# the net that feeds the chain
proc set_pads {root count prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::pad_master]
    set input [root_input $root]
    set pads [pads_of $root]
    set head [expr {[llength $pads] ? [[[lindex $pads end] findITerm A] getNet] : [$input getNet]}]
    foreach pad $pads {
        set net [[$pad findITerm X] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
    }
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $head
    lassign [$input getAvgXY] found x y
    for {set stage 0} {$stage < $count} {incr stage} {
        while {[$block findInst "${prefix}_$::pad_serial"] ne "NULL"} { incr ::pad_serial }
        set name "${prefix}_$::pad_serial"
        set pad [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$pad findITerm X] connect $net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set input [$pad findITerm A]
    }
    return $head
}
set pad_serial 0

# Recount the pads of every root against the latest branch without pads;
# returns the nets that feed changed chains
proc balance_roots {entries prefix label} {
    set target [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry base}]]
    set touched {}
    set changed 0
    foreach entry $entries {
        lassign [wanted_pads $entry $target] count time
        if {$count == [llength [dict get $entry delays]]} continue
        lappend touched [set_pads [dict get $entry root] $count $prefix]
        incr changed
    }
    puts [format "%s: latest without pads %.3f ns, earliest sinks aimed from %.3f ns, pads of %.3f ns first and %.3f ns after, %d chains changed" \
              $label $target [expr {$target - $::skew_aim}] $::first_pad $::later_pad $changed]
    return $touched
}

# Report every root, and check that no padded root is later than the latest
# root without pads
proc report_roots {entries label} {
    set unpadded 0
    set padded_latest 0
    set pads 0
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {dict get $entry earliest}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {dict get $entry latest}]]
    foreach entry [lsort -real -decreasing -index 5 [lmap entry $entries {
            list root [[dict get $entry root] getName] sinks [dict get $entry sinks] latest [dict get $entry latest] \
                depth [dict get $entry depth] pads [llength [dict get $entry delays]] base [dict get $entry base] \
                delays [dict get $entry delays]}]] {
        set count [dict get $entry pads]
        incr pads $count
        if {$count} {
            set padded_latest [expr {max($padded_latest, [dict get $entry latest])}]
        } else {
            set unpadded [expr {max($unpadded, [dict get $entry latest])}]
        }
        puts [format "%s: root %s, %d sinks, depth %d, %d pads (%s), latest sink %.3f ns, %.3f ns without pads" \
                  $label [dict get $entry root] [dict get $entry sinks] [dict get $entry depth] $count \
                  [join [lmap delay [dict get $entry delays] {format %.3f $delay}] " "] [dict get $entry latest] [dict get $entry base]]
    }
    puts [format "%s: %d roots, %d pads, latest sink %.3f ns without pads and %.3f ns with" \
              $label [llength $entries] $pads $unpadded $padded_latest]
    puts [format "%s: sinks from %.3f to %.3f ns, a spread of %.3f ns against the aim of %.2f ns" \
              $label $earliest $latest [expr {$latest - $earliest}] $::skew_aim]
    return [expr {$padded_latest <= $unpadded}]
}
