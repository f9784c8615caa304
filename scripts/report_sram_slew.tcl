# SRAM input slew of a sign-off layout

set run_dir $::env(SRAM_SLEW_OUT)
set out_dir $::env(SRAM_SLEW_DIR)
set sram_liberty $::env(SRAM_LIB)
set def_file $run_dir/layout/final.def
set classes {address {addr0 addr1} "write mask" {wmask0} data {din0} selects {csb0 csb1 web0} clocks {clk0 clk1}}

proc fail {message} {
    puts "sram_slew: FAIL: $message"
    puts "SRAM SLEW FAIL"
    exit 1
}

proc require {path} {
    if {![file readable $path] || [file isdirectory $path]} { fail "cannot read $path" }
}

# Read the slew limit and table end of the SRAM view
# The limit is the view's default_max_transition, since the run-time copy
# has no limit of its own on any pin. The table end is the largest input
# slew of its delay and constraint templates.
proc sram_view_figures {path} {
    require $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {default_max_transition\s*:\s*([^;\s]+)\s*;} $text -> limit]
        || ![string is double -strict $limit] || $limit <= 0} {
        fail "no default_max_transition read from $path"
    }
    set table_end ""
    foreach {match body} [regexp -all -inline {lu_table_template\s*\(\s*\w+\s*\)\s*\{([^\}]*)\}} $text] {
        if {![regexp {variable_1\s*:\s*\w*transition\s*;} $body]} continue
        if {![regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $body -> values]} {
            fail "a slew template of $path has no index_1"
        }
        foreach value [split $values ,] {
            set value [string trim $value]
            if {![string is double -strict $value]} { fail "index '$value' of $path not understood" }
            if {$table_end eq "" || $value > $table_end} { set table_end $value }
        }
    }
    if {$table_end eq ""} { fail "no slew template found in $path" }
    list $limit $table_end
}
lassign [sram_view_figures $sram_liberty] limit table_end

if {[info exists ::env(SRAM_SLEW_CORNER)]} {
    set corner $::env(SRAM_SLEW_CORNER)
    set cell_liberty $::env(SRAM_SLEW_LIB)
    set spef_file $run_dir/parasitics/$corner.spef
    set result_file $out_dir/sram_slew_$corner.tsv
    file delete $result_file
    foreach path [list $def_file $spef_file $cell_liberty $sram_liberty] {
        require $path
    }
    puts "sram_slew: $corner from $run_dir"
    set started [clock milliseconds]

    # Load the corner's cells in place of the slow ones that setup.tcl reads
    set ::env(SLOW_LIB) $cell_liberty
    source flow/setup.tcl
    require $sdc_file

    # Read the layout as DEF, since this tool cannot read the sign-off's
    # database, which another tool wrote beside it
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef $spef_file
    puts "sram_slew: read $def_file, $spef_file and $sdc_file with propagated clocks"

    # List the drivers that the SPEF left without parasitics
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^\s+(\S+)\s*$} $line -> name]} { dict set bare $name 1 }
    }
    puts "sram_slew: [dict size $bare] drivers in the layout without parasitics"

    # Measure every SRAM input pin
    set instances {}
    foreach inst [find_macros] {
        if {[[$inst getMaster] getName] eq $sram_master} { lappend instances [$inst getName] }
    }
    if {![llength $instances]} { fail "no $sram_master instance in $def_file" }
    set problems 0
    set worst {}
    set counts {}
    set tied {}
    set beyond {}
    foreach instance [lsort $instances] {
        set instance_pins {}
        set instance_worst {}
        foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction==input"] {
            set name [get_full_name $pin]
            set bus [regsub {\[\d+\]$} [lindex [split $name /] end] ""]
            set class ""
            dict for {candidate buses} $classes {
                if {$bus in $buses} { set class $candidate }
            }
            if {$class eq ""} {
                puts "sram_slew: FAIL: $name is in no class"
                incr problems
                continue
            }
            dict incr counts $class
            dict incr instance_pins $class

            # Check that the pin's net is driven and extracted
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} {
                puts "sram_slew: FAIL: $name is on no net"
                incr problems
                continue
            }
            set drivers [concat [lmap driver [get_pins -quiet -of_objects $net -filter "direction==output"] { get_full_name $driver }] \
                             [lmap driver [get_ports -quiet -of_objects $net -filter "direction==input"] { get_full_name $driver }]]
            if {![llength $drivers]} {
                puts "sram_slew: FAIL: net [get_full_name $net] of $name has no driver"
                incr problems
                continue
            }
            foreach driver $drivers {
                if {[dict exists $bare $driver]} {
                    puts "sram_slew: FAIL: net [get_full_name $net] of $name has no parasitics from the SPEF"
                    incr problems
                }
            }

            # Count pins that a tie cell holds
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set port [get_property $driver liberty_port]
                if {$port ne "" && [get_property $port function] in {0 1}} { dict incr tied $class }
            }

            # Take the larger of rise and fall
            set slew ""
            foreach edge {rise fall} {
                set value [get_property $pin slew_max_$edge]
                if {![string is double -strict $value]} {
                    puts "sram_slew: FAIL: $edge slew '$value' at $name not understood"
                    incr problems
                    set slew ""
                    break
                }
                if {$value <= 0 || $value >= 1e6} {
                    puts "sram_slew: FAIL: $name has no $edge slew ($value)"
                    incr problems
                    set slew ""
                    break
                }
                if {$slew eq "" || $value > $slew} {
                    set slew $value
                    set slew_edge $edge
                }
            }
            if {$slew eq ""} continue
            if {$slew > $table_end} { dict incr beyond $class }
            if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slew $slew_edge $name]
            }
            if {![dict exists $instance_worst $class] || $slew > [lindex [dict get $instance_worst $class] 0]} {
                dict set instance_worst $class [list $slew $slew_edge $name]
            }
        }

        # Report each instance, and check that it has pins of every class
        foreach class [dict keys $classes] {
            if {![dict exists $instance_pins $class]} {
                puts "sram_slew: FAIL: $instance has no $class pin"
                incr problems
                continue
            }
            if {![dict exists $instance_worst $class]} continue
            lassign [dict get $instance_worst $class] slew edge name
            puts [format "sram_slew: %s %-28s %-10s %.3f ns %s" $corner $name $class $slew $edge]
        }
    }
    if {$problems} { fail "checks failed at $corner: $problems, so no figures were written" }

    # Write the corner's figures
    file mkdir $out_dir
    set channel [open $result_file.part w]
    puts $channel "# sram_slew $corner"
    puts $channel "# layout\t$def_file"
    puts $channel "# parasitics\t$spef_file"
    puts $channel "# cells\t$cell_liberty"
    puts $channel "# sram\t$sram_liberty"
    puts $channel "# constraints\t$sdc_file"
    puts $channel "# instances\t[llength $instances]"
    foreach class [dict keys $classes] {
        lassign [dict get $worst $class] slew edge name
        set held [expr {[dict exists $tied $class] ? [dict get $tied $class] : 0}]
        set over [expr {[dict exists $beyond $class] ? [dict get $beyond $class] : 0}]
        puts $channel [join [list $class [dict get $counts $class] $held $over [format %.6f $slew] $edge $name] \t]
    }
    close $channel
    file rename -force $result_file.part $result_file
    puts [format "sram_slew: wrote %s after %.1f s" $result_file [expr {([clock milliseconds] - $started) / 1000.0}]]
    exit 0
}

# Gather the corners
set corners $::env(SRAM_SLEW_CORNERS)
set report_file $out_dir/sram_slew.rst
file delete $report_file
set failures 0
set faults {}
set rows {}
set sources {}
set instance_counts {}

proc fault {message} {
    global failures faults
    puts "sram_slew: FAIL: $message"
    lappend faults $message
    incr failures
}

foreach corner $corners {
    set result_file $out_dir/sram_slew_$corner.tsv
    if {![file readable $result_file]} {
        fault "$corner: no figures, see sram_slew_$corner.log"
        continue
    }
    set channel [open $result_file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set found {}
    foreach line $lines {
        set fields [split $line \t]
        if {[regexp {^# (\w+)$} [lindex $fields 0] -> key] && [llength $fields] == 2} {
            if {$key eq "instances"} {
                dict set instance_counts $corner [lindex $fields 1]
            } else {
                dict lappend sources $key [lindex $fields 1]
            }
            continue
        }
        if {[string match "#*" $line]} continue
        lassign $fields class pins held over slew edge name
        if {[llength $fields] != 7 || ![dict exists $classes $class] || ![string is integer -strict $pins]
            || ![string is integer -strict $held] || ![string is integer -strict $over]
            || ![string is double -strict $slew] || $edge ni {rise fall}} {
            fault "line '$line' of $result_file not understood"
            continue
        }
        dict set found $class 1
        set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { incr failures }
        puts [format "sram_slew: %s: %s %s: %.3f ns %s at %s, limit %.2f" $verdict $corner $class $slew $edge $name $limit]
        lappend rows [list $corner $class $pins $held $over [format %.3f $slew] $edge $name $verdict]
    }
    foreach class [dict keys $classes] {
        if {![dict exists $found $class]} {
            fault "$corner: no $class figure in $result_file"
        }
    }
}

# Lay out a reStructuredText table, widths from the contents
proc rst_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap cell $row width $widths { format "%-*s" $width $cell }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

set table [rst_table {Corner Class Pins Tied "Over table" "Worst (ns)" Edge Pin Result} $rows]
set verdict [expr {$failures ? "SRAM SLEW FAIL" : "SRAM SLEW PASS"}]
set counts [lsort -unique [dict values $instance_counts]]
set notes [list \
    "The SRAM view's delay and constraint tables stop at $table_end ns input slew, so every SRAM arc at a slew above that is extrapolated. \"Over table\" counts the pins of a class above it." \
    "\"Tied\" counts the pins that a tie cell holds at a constant. Their slews show only the tie cell's output on its short wire." \
    "The constraints put a 10% derate on the SRAM's delays and checks (set_timing_derate on the SRAM cells). It acts on the SRAM's own arcs, not on the slews at its pins." \
    "The kit's view also limits the address and mask pins to 0.04 ns. The run-time copy drops that limit, which no cell of the library meets, and leaves the view's default."]
puts $table
foreach note $notes { puts "sram_slew: note: $note" }

# Write the document
file mkdir $out_dir
set channel [open $report_file w]
puts $channel "SRAM input slew"
puts $channel "==============="
puts $channel ""
puts $channel "Written by \`\`scripts/report_sram_slew.tcl\`\` (\`\`make sram_slew\`\`) from the sign-off run"
puts $channel "in \`\`$run_dir\`\`. Each corner was timed in a session of its own, on the"
puts $channel "layout \`\`layout/final.def\`\` with the parasitics \`\`parasitics/CORNER.spef\`\`, the"
puts $channel "corner's cell library, the SRAM's run-time view and the constraints, with"
puts $channel "propagated clocks. The layout holds [join $counts " or "] instances of"
puts $channel "\`\`sky130_sram_2kbyte_1rw1r_32x512_8\`\`. Each figure is the worst slew, rise or"
puts $channel "fall, over the pins of a class in every instance, and it must not exceed"
puts $channel "$limit ns, the SRAM view's default_max_transition."
puts $channel ""
puts $channel "Figures"
puts $channel "-------"
puts $channel ""
puts $channel $table
puts $channel ""
puts $channel "Verdict: $verdict"
puts $channel ""
foreach message $faults { puts $channel "- $message\n" }
puts $channel "Notes"
puts $channel "-----"
puts $channel ""
foreach note $notes { puts $channel "- $note\n" }
puts $channel "Files"
puts $channel "-----"
puts $channel ""
set file_rows {}
foreach {key label} {layout Layout parasitics Parasitics cells "Cell library" sram "SRAM view" constraints Constraints} {
    if {![dict exists $sources $key]} continue
    set listed {}
    foreach path [dict get $sources $key] {
        if {$path in $listed} continue
        lappend listed $path
        lappend file_rows [list $label "``$path``"]
    }
}
puts $channel [rst_table {Kind File} $file_rows]
close $channel
puts "sram_slew: wrote $report_file"

puts $verdict
if {$failures} { exit 1 }
