# Plain constraints of one mode and corner

set source_dir $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set view_mode $::env(VIEW_MODE)
set view_corner $::env(VIEW_CORNER)
set rules $::env(VIEW_RULES)
set sdc_output $views_dir/pnm_echo_${view_mode}_${view_corner}.sdc
set_thread_count $::env(THREADS)

# Routed block at the corner, with its extracted wires
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $source_dir/11_eco.odb
extract_parasitics -ext_model_file $rules -for_timing
puts "views_sdc: $view_mode mode at $view_corner, wires extracted with [file tail $rules]"

# Each constraint and each object query that the project's files run is
# recorded with its file and line, so that it can be written out again with
# its objects by name and the comment above it.
namespace eval views {
    variable folder [file normalize constraints]
    variable queries {}
    variable records {}
}

proc views::caller_line {frame} {
    variable folder
    if {![dict exists $frame file] || ![dict exists $frame line]} { return {} }
    set file [file normalize [dict get $frame file]]
    if {[string first $folder/ $file] != 0} { return {} }
    list $file [dict get $frame line]
}

proc views::wrap_query {name} {
    rename ::$name ::views::tool_$name
    proc ::$name args [string map [list NAME $name] {
        set place [::views::caller_line [info frame -1]]
        set result [uplevel 1 [list ::views::tool_NAME {*}$args]]
        if {[llength $place] && $result ne ""} {
            set words [lmap word $args { expr {[string match "*\n*" $word] ? [join $word " "] : $word} }]
            dict set ::views::queries $result [list NAME {*}$words]
        }
        return $result
    }]
}

proc views::wrap_constraint {name} {
    rename ::$name ::views::tool_$name
    proc ::$name args [string map [list NAME $name] {
        set place [::views::caller_line [info frame -1]]
        set result [uplevel 1 [list ::views::tool_NAME {*}$args]]
        if {[llength $place]} {
            lappend ::views::records [list NAME {*}$place $args]
        }
        return $result
    }]
}

# Any other command of the tool's that a constraint file runs stops the
# script, so that nothing is left out of the plain file unseen
proc views::refuse {name} {
    rename ::$name ::views::tool_$name
    proc ::$name args [string map [list NAME $name] {
        set place [::views::caller_line [info frame -1]]
        if {[llength $place]} {
            error "views_sdc: [join $place :] runs NAME, which the plain constraints do not carry"
        }
        uplevel 1 [list ::views::tool_NAME {*}$args]
    }]
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
              all_clocks all_registers current_design} {
    views::wrap_query $name
}
set carried {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
             set_clock_latency set_clock_transition set_clock_groups set_timing_derate set_driving_cell
             set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
             set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
             set_multicycle_path set_disable_timing group_path set_sense set_clock_sense}
foreach command [lsort -unique [concat [info commands ::set_*] [info commands ::create_*] \
                                     [info commands ::remove_*] [info commands ::unset_*]]] {
    set name [string trimleft $command :]
    if {$name in $carried} {
        views::wrap_constraint $name
    } else {
        views::refuse $name
    }
}

# Read the project's constraints as the routed flow reads them
set ::clock_tree_built 1
uplevel #0 [list source constraints/$view_mode.sdc]
puts "views_sdc: [llength $views::records] constraints recorded from constraints/$view_mode.sdc"

# Mean clock arrival at the registers, once drivers and derates are set
set means {}
foreach clock [views::tool_all_clocks] {
    set name [get_name $clock]
    dict set means $name [mean_clock_arrival $name]
    puts [format "views_sdc: mean arrival of %s at %s %.3f ns" $name $view_corner [dict get $means $name]]
}

# Objects by name; a query of the project's files keeps its own words
proc views::object_text {word} {
    variable queries
    if {[dict exists $queries $word]} { return "\[[dict get $queries $word]\]" }
    set handles [regexp -all -inline {_[0-9a-f]+_p_[A-Za-z]+} $word]
    if {![llength $handles] || [llength $handles] != [llength $word]} { return "" }
    set types [lsort -unique [lmap handle $handles { regsub {^_[0-9a-f]+_p_} $handle "" }]]
    if {[llength $types] != 1} { error "views_sdc: objects of several kinds in one argument: $types" }
    set names [lmap handle $handles { get_full_name $handle }]
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
                         LibertyCell get_lib_cells} $types]
    return "\[[list $query [join $names " "]]\]"
}

proc views::word_text {word} {
    set text [object_text $word]
    if {$text ne ""} { return $text }
    if {[llength $word] != 1 || [string match {*[[\]{}$;"\\]*} $word]} { return [list $word] }
    return $word
}

# One command with its objects by name
# A port delay against a reference pin counts from the clock's mean arrival,
# so an input delay gets the mean added and an output delay gets it taken
# off: the capture edge of an output check moves later by that much.
proc views::command_text {name words means} {
    set reference 0
    set clock ""
    set text [list]
    set delay_done [expr {$name ni {set_input_delay set_output_delay}}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {!$delay_done && $word eq "-reference_pin"} {
            set reference 1
            incr index
            continue
        }
        if {!$delay_done && $word eq "-clock"} {
            set value [lindex $words [incr index]]
            set clock [expr {[regexp {^_[0-9a-f]+_p_Clock$} $value] ? [get_name $value] : $value}]
            lappend text -clock $clock
            continue
        }
        lappend text [word_text $word]
    }
    if {$reference} {
        if {![dict exists $means $clock]} { error "views_sdc: $name against a reference pin without a clock" }
        set rendered {}
        set done 0
        foreach word $text {
            if {!$done && [string is double -strict $word]} {
                set sign [expr {$name eq "set_input_delay" ? "+" : "-"}]
                set word [format "\[expr {%s %s %.3f}\]" $word $sign [dict get $means $clock]]
                set done 1
            }
            lappend rendered $word
        }
        set text $rendered
    }
    return "$name [join $text " "]"
}

# Lines of a constraint file
proc views::file_lines {file} {
    variable lines
    if {![info exists lines($file)]} {
        set channel [open $file]
        set lines($file) [split [read $channel] \n]
        close $channel
    }
    return $lines($file)
}

# Comment block nearest above a line, as the line number where it starts and
# its text
proc views::comment_above {file line} {
    set lines [file_lines $file]
    set index [expr {$line - 2}]
    while {$index >= 0 && ![regexp {^\s*#} [lindex $lines $index]]} { incr index -1 }
    if {$index < 0} { return {} }
    set last $index
    while {$index >= 0 && [regexp {^\s*#} [lindex $lines $index]]} { incr index -1 }
    set block [lmap text [lrange $lines $index+1 $last] { string trim $text }]
    list [expr {$index + 2}] [join $block \n]
}

# Write the file
set channel [open $sdc_output w]
puts $channel "# pnm_echo constraints, $view_mode mode at $view_corner"
puts $channel "# Written by flow/views_sdc.tcl from constraints/$view_mode.sdc and"
puts $channel "# $source_dir/11_eco.odb. The file reads on its own."
puts $channel "#"
puts $channel "# Port delays that the constraints count from the mean clock arrival at the"
puts $channel "# registers hold it as a number, added to an input delay and taken off an output"
puts $channel "# delay. It is taken from the routed tree at $view_corner with wires extracted"
puts $channel "# by [file tail $rules]:"
dict for {name mean} $means {
    puts $channel [format "#   %-10s %.3f ns" $name $mean]
}
set last_file ""
set last_comment ""
foreach record $views::records {
    lassign $record name file line words
    if {$file ne $last_file} {
        puts $channel "\n[string trim [lindex [views::file_lines $file] 0]]"
        set last_file $file
        set last_comment ""
    }
    set comment [views::comment_above $file $line]
    if {$comment ne $last_comment} {
        if {[lindex $comment 0] > 1} { puts $channel "\n[lindex $comment 1]" }
        set last_comment $comment
    }
    puts $channel [views::command_text $name $words $means]
}
close $channel
puts "views_sdc: wrote $sdc_output"
