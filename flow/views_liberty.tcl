# Timing model of one mode and corner

set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set rules $::env(VIEW_RULES)
set name pnm_echo_${view_mode}_${view_corner}
set output $views_dir/$name.lib
set_thread_count $::env(THREADS)

# Routed block at the corner, with its extracted wires
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $source_dir/11_eco.odb
extract_parasitics -ext_model_file $rules -for_timing

# Plain constraints of the mode and corner, less the port drivers
# A driver on the clock ports would be counted into every arc of the model,
# and the chip top brings its own.
set plain $views_dir/$name.sdc
set work $views_dir/work
file mkdir $work
set channel [open $plain]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
puts "views_liberty: [expr {[llength $lines] - [llength $kept]}] driver lines left out of $plain"
set channel [open $work/$name.sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $work/$name.sdc

# Clock insertion on the routed trees, for the record
report_clock_latency -digits 3
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set clocks [lmap clock [all_clocks] { get_name $clock }]
set means {}
foreach clock $clocks {
    dict set means $clock [mean_clock_arrival $clock]
    puts [format "views_liberty: %s mean arrival %.3f ns at %s without a port driver" \
              $clock [dict get $means $clock] $view_corner]
}

# Requirements of the ports under set_max_delay -ignore_clock_latency
# The model writer takes the capture clock's insertion off a pin's setup
# arcs also where this exception makes latency count for nothing, which left
# the reset pins' arcs short by the whole insertion (0.9 ns on host_clk and
# 4.0 ns on core_clk at ss_100C_1v60). Each such arc is set instead from the
# block's own worst path from the port to the registers of its clock, at
# zero slews: the delay to the register plus its check. Only the rising
# edge, the release of a reset, has arcs.
set latency_free {}
foreach line $kept {
    if {[regexp {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{?([^\]\}]+)\}?\]$} $line -> ports]} {
        lappend latency_free {*}$ports
    }
}
set requirements {}
foreach port $latency_free {
    foreach clock $clocks {
        set ends [concat [all_registers -clock $clock -async_pins] [all_registers -clock $clock -data_pins]]
        with_output_to_variable text {report_checks -rise_from [get_ports $port] -to $ends -format json}
        if {![regexp {"data_arrival_time": ([-+.0-9e]+)} $text -> arrival]} continue
        regexp {"margin": ([-+.0-9e]+)} $text -> margin
        regexp {"arrival": ([-+.0-9e]+)} $text -> start
        dict set requirements $port $clock [expr {($arrival - $start + $margin) * 1e9}]
    }
}

# Index of the brace that closes the group opened at a given index
proc group_end {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "views_liberty: unbalanced braces"
}

# Setup arcs of a pin, each set to its requirement: every row of the table
# takes the first row, raised to the requirement, because the clock pin's
# slew counts for nothing where latency does not
proc set_requirements {text pin by_clock} {
    set start [string first "pin(\"$pin\") \{" $text]
    if {$start < 0} { error "views_liberty: no pin $pin in the model" }
    set end [group_end $text [string first "\{" $text $start]]
    set group [string range $text $start $end]
    set at 0
    set changed 0
    while {[set open [string first "timing() \{" $group $at]] >= 0} {
        set close [group_end $group [string first "\{" $group $open]]
        set timing [string range $group $open $close]
        set at [expr {$close + 1}]
        if {![regexp {related_pin : "([^"]+)"} $timing -> clock] || ![dict exists $by_clock $clock]} continue
        if {![regexp {timing_type : (setup|recovery)_rising;} $timing]} continue
        set delta ""
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {EDGE_constraint\([^)]*\) \{\s*values\(([^)]*)\);}]
            if {![regexp -indices $pattern $timing -> values]} continue
            set rows [regexp -all -inline {"[^"]*"} [string range $timing {*}$values]]
            set first [split [string trim [lindex $rows 0] \"] ,]
            if {$delta eq ""} { set delta [expr {[dict get $by_clock $clock] - [lindex $first 0]}] }
            set row "\"[join [lmap value $first { format %.5f [expr {$value + $delta}] }] ,]\""
            set timing [string replace $timing {*}$values [join [lrepeat [llength $rows] $row] ",\\\n "]]
        }
        if {$delta eq ""} { error "views_liberty: $pin has a $clock setup arc without a table" }
        puts [format "views_liberty: %s setup arcs on %s raised by %.3f ns to %.3f ns" \
                  $pin $clock $delta [dict get $by_clock $clock]]
        set group [string replace $group $open $close $timing]
        set at [expr {$open + [string length $timing]}]
        incr changed
    }
    if {$changed != [dict size $by_clock]} {
        error "views_liberty: $pin has $changed setup arcs for [dict size $by_clock] clocks"
    }
    string replace $text $start $end $group
}

# Write the model, mend the arcs, then put the header above the tool's own
write_timing_model -library_name $name -cell_name pnm_echo $work/$name.lib
set channel [open $work/$name.lib]
set text [read $channel]
close $channel
dict for {port by_clock} $requirements {
    set text [set_requirements $text $port $by_clock]
}
set channel [open $output w]
puts $channel "/* pnm_echo timing model, $view_mode mode at $view_corner"
puts $channel "   Written by flow/views_liberty.tcl from $source_dir/11_eco.odb, wires"
puts $channel "   extracted with [file tail $rules], clocks propagated, constraints of"
puts $channel "   $name.sdc without its port drivers. The setup arcs of the ports under"
puts $channel "   set_max_delay -ignore_clock_latency hold the block's own requirement."
puts $channel "   Mean clock arrival at the registers from the clock pins, midway between"
puts $channel "   early and late, at zero slew: [join [lmap {clock mean} $means {format "%s %.3f ns" $clock $mean}] {, }]. */"
puts -nonewline $channel $text
close $channel
puts "views_liberty: wrote $output"
