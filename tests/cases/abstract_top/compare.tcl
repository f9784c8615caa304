# Test top timing and port slacks against the routed block

# Work folder, limit in ns, and the runs as MODE_CORNER
set build [lindex $argv 0]
set limit [lindex $argv 1]
set runs [lrange $argv 2 end]

proc rows {file} {
    if {![file exists $file]} {
        puts "compare: $file missing"
        puts "PORT SLACKS FAIL"
        exit 1
    }
    set channel [open $file]
    set found [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] {^#}]
    close $channel
    return $found
}

# The top's slack less its clock reconvergence credit, which the block's own
# run cannot have: it sees the top's launch as a port delay
proc top_slack {slack credit side} {
    if {$slack eq "NA"} { return NA }
    expr {$side eq "setup" ? $slack - $credit : $slack + $credit}
}

proc group_of {pin} {
    regsub {\[\d+\]$} $pin {[*]} group
    return $group
}

set failures 0
set misses 0
set output [open $build/compare.txt w]
foreach run $runs {
    # Check the worst setup and hold of the whole top
    set found 0
    foreach row [rows $build/top_$run.tsv] {
        lassign [split $row \t] kind - - - - setup hold
        if {$kind ne "top"} continue
        set found 1
        if {![regexp {^-?[0-9]+\.[0-9]+$} $setup] || ![regexp {^-?[0-9]+\.[0-9]+$} $hold]} {
            puts "compare: $run: the top's worst slack reads '$setup' '$hold'"
            incr misses
            continue
        }
        puts [format "compare: %s, top worst setup %.3f ns, worst hold %.3f ns" $run $setup $hold]
        set missed {}
        if {$setup < 0} { lappend missed setup }
        if {$hold < 0} { lappend missed hold }
        if {[llength $missed]} {
            puts "compare: $run: the test top misses [join $missed { and }]"
            incr misses
        }
    }
    if {!$found} {
        puts "compare: $run: no worst slack of the top in top_$run.tsv"
        incr misses
    }

    set block {}
    foreach row [rows $build/block_$run.tsv] {
        lassign [split $row \t] pin setup hold
        dict set block $pin [list $setup $hold]
    }
    set groups {}
    set compared 0
    foreach row [rows $build/top_$run.tsv] {
        set fields [split $row \t]
        lassign $fields kind pin
        if {$kind ni {input output}} continue
        lassign [lrange $fields end-3 end] setup setup_credit hold hold_credit
        if {![dict exists $block $pin]} {
            puts "compare: $run: $pin has no slack in the block's own run"
            incr failures
            continue
        }
        lassign [dict get $block $pin] own_setup own_hold
        foreach side {setup hold} top [list [top_slack $setup $setup_credit setup] [top_slack $hold $hold_credit hold]] \
                own [list $own_setup $own_hold] {
            if {$top eq "NA" && $own in {inf INF}} continue
            if {$top eq "NA" || ![string is double -strict $own] || $own in {inf INF}} {
                puts "compare: $run: $pin $side timed on one side only (top $top, block $own)"
                incr failures
                continue
            }
            set difference [expr {$top - $own}]
            set line [format "%-14s %-18s %-6s top %8.3f  block %8.3f  difference %+7.3f" $run $pin $side $top $own $difference]
            puts $output $line
            incr compared
            if {abs($difference) > $limit} {
                puts "compare: $line over $limit ns"
                incr failures
            }
            set key [list [group_of $pin] $side]
            if {![dict exists $groups $key]} {
                dict set groups $key [list 0 $top $own 0.0]
            }
            lassign [dict get $groups $key] count worst_top worst_own worst_difference
            dict set groups $key [list [incr count] [expr {min($worst_top, $top)}] [expr {min($worst_own, $own)}] \
                                      [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}]]
        }
    }
    puts [format "compare: %s, %d port slacks compared" $run $compared]
    puts [format "  %-16s %-6s %5s %10s %10s %12s" group check ports "top (ns)" "block (ns)" "worst diff"]
    dict for {key values} $groups {
        lassign $key group side
        lassign $values count worst_top worst_own worst_difference
        puts [format "  %-16s %-6s %5d %10.3f %10.3f %+12.3f" $group $side $count $worst_top $worst_own $worst_difference]
    }
    if {$compared == 0} {
        puts "compare: $run: no port slack compared"
        incr failures
    }
}
close $output
if {$misses} {
    puts "TOP TIMING FAIL ($misses runs in which the test top misses setup or hold or was not timed)"
} else {
    puts "TOP TIMING PASS (no setup or hold miss in the test top in [llength $runs] runs)"
}
if {$failures} {
    puts "PORT SLACKS FAIL ($failures port slacks apart by more than $limit ns or not compared)"
} else {
    puts "PORT SLACKS PASS (every port slack within $limit ns in [llength $runs] runs)"
}
if {$misses || $failures} { exit 1 }
