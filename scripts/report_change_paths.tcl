# Timing of a metal-only change's new paths

set run_dir $::env(CHANGE_PATHS_OUT)
set change_list $::env(CHANGE_PATHS_LIST)
set timing_mode $::env(CHANGE_PATHS_MODE)
set corner $::env(CHANGE_PATHS_CORNER)
set result_file $::env(CHANGE_PATHS_RESULT)
file delete $result_file

proc fail {message} {
    puts "change_paths: FAIL: $message"
    puts "CHANGE PATHS FAIL"
    exit 1
}

set def_file $run_dir/layout/final.def
set spef_file $run_dir/parasitics/$corner.spef
set sdc_file $run_dir/timing/$timing_mode/$corner/effective.sdc
foreach path [list $def_file $spef_file $sdc_file $change_list $::env(CHANGE_PATHS_LIB)] {
    if {![file readable $path] || [file isdirectory $path]} { fail "cannot read $path" }
}

# Pins that the change connects, outputs of spares and inputs of any cell
# Names in the list are escaped as in the layout database.
set pins {}
set channel [open $change_list]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "connect" || [llength $fields] != 4} continue
    lassign $fields operation inst_name pin_name
    lappend pins [string map {\\ {}} $inst_name]/$pin_name
}
close $channel
if {![llength $pins]} { fail "$change_list connects no pin" }

# Load the corner's cells in place of the slow ones that setup.tcl reads
set ::env(SLOW_LIB) $::env(CHANGE_PATHS_LIB)
source flow/setup.tcl
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef_file
puts "change_paths: $timing_mode at $corner from $run_dir, [llength $pins] pins of the change"

# Worst setup and hold path through each pin
set rows {}
foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "no pin $name in $def_file" }
    foreach {delay kind} {max setup min hold} {
        set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            lappend rows [list $name $kind unconstrained - -]
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        lappend rows [list $name $kind [format %.3f $slack] $start $endpoint]
    }
}

# Write the table and the verdict
set channel [open $result_file w]
puts $channel "# pin\tcheck\tslack_ns\tstartpoint\tendpoint\t($timing_mode, $corner, $run_dir)"
set worst {}
set failures 0
foreach row $rows {
    puts $channel [join $row \t]
    lassign $row name kind slack
    puts [format "change_paths: %-40s %-5s %8s  %s -> %s" $name $kind $slack [lindex $row 3] [lindex $row 4]]
    if {$slack eq "unconstrained"} continue
    if {$slack < 0} { incr failures }
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} { dict set worst $kind $slack }
}
close $channel
dict for {kind slack} $worst {
    puts "change_paths: worst $kind slack through the change $slack ns ($timing_mode, $corner)"
}
if {$failures} {
    puts "change_paths: $failures paths through the change miss"
    puts "CHANGE PATHS FAIL"
    exit 1
}
puts "CHANGE PATHS PASS"
