# Cell-list audit of the routed database

source flow/setup.tcl

set stage_db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/11_eco.odb"}]
set out_dir [expr {[info exists ::env(AUDIT_DIR)] ? $::env(AUDIT_DIR) : "$build/logs"}]
set cells_dir [file dirname $::env(DONT_USE_FILE)]
set liberty $::env(SLOW_LIB)
set approved_file [file join $cells_dir approved.txt]
set rules_file [file join $cells_dir audit.tsv]
set flow_file [file join $cells_dir flow_dont_use.txt]
set report_file [file join $out_dir cell_audit.tsv]
set document_file [file join $out_dir cell_audit.rst]

proc fail {message} {
    puts "audit_cells: FAIL: $message"
    exit 1
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# Simple reStructuredText table, widths from the contents
proc rst_table {header rows} {
    set widths {}
    foreach cell $header { lappend widths [string length $cell] }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = $width] }
    set rule [join $rule "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines \n]
}

# Check the inputs before anything is written
file delete $document_file
foreach path [list $stage_db $approved_file $rules_file $flow_file $liberty] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $out_dir

# Read the approved list and the rule of every cell
set approved {}
foreach name [read_lines $approved_file] {
    if {$name ne ""} { dict set approved $name 1 }
}
if {![dict size $approved]} { fail "the approved list is empty" }
set kinds {}
set reasons {}
foreach line [read_lines $rules_file] {
    set fields [split $line \t]
    if {[llength $fields] != 3} { fail "line '$line' of $rules_file not understood" }
    lassign $fields name status detail
    switch -- $status {
        approved { dict set kinds $name $detail }
        removed { dict set reasons $name $detail }
        default { fail "status '$status' of $name in $rules_file not understood" }
    }
}
set flow_only {}
foreach name [read_lines $flow_file] {
    if {[dict exists $approved $name]} { dict set flow_only $name 1 }
}

# Check that the lists cover exactly the cells of the installed Liberty
set channel [open $liberty]
set liberty_cells [lsort -unique [lmap {match name} [regexp -all -inline -line \
    {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} [read $channel]] {set name}]]
close $channel
set listed [lsort [concat [dict keys $kinds] [dict keys $reasons]]]
if {$liberty_cells ne $listed} {
    fail "$rules_file lists [llength $listed] cells and $liberty has [llength $liberty_cells]; rebuild the lists with make cells"
}
if {[lsort [dict keys $kinds]] ne [lsort [dict keys $approved]]} {
    fail "$approved_file and $rules_file disagree on the approved cells"
}
puts "audit_cells: [llength $liberty_cells] cells in [file tail $liberty], [dict size $approved] approved, [dict size $reasons] removed"

# Count instances by master
read_db $stage_db
puts "audit_cells: reading $stage_db against $approved_file"
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
if {![dict size $counts]} { fail "no instance in $stage_db" }

# Class of each master
# Taps, decap, fill and antenna diodes are physical cells and are counted
# apart, whether or not the list holds them; the SRAM is the design's macro.
set totals {}
set refused 0
set count_rows {}
set table_rows [list [join {cell instances status} \t]]
foreach name [lsort [dict keys $counts]] {
    set master [[ord::get_db] findMaster $name]
    set type [$master getType]
    set count [dict get $counts $name]
    if {[$master isBlock] && $name eq $sram_master} {
        set status macro
    } elseif {$type eq "CORE_WELLTAP" || [regexp {__tapvpwrvgnd_[0-9]+$} $name]} {
        set status tap
    } elseif {$type eq "CORE_ANTENNACELL" || [regexp {__diode_[0-9]+$} $name]} {
        set status "antenna diode"
    } elseif {[regexp {__decap_[0-9]+$} $name]} {
        set status decap
    } elseif {$type eq "CORE_SPACER" || [regexp {__fill_[0-9]+$} $name]} {
        set status fill
    } elseif {[dict exists $approved $name]} {
        set status approved
        if {[dict exists $flow_only $name]} { set status "approved, kept out of the flow" }
    } else {
        set status "off the list"
        if {[dict exists $reasons $name]} { append status " ([dict get $reasons $name])" }
        incr refused $count
        puts "audit_cells: $count x $name is off the approved list"
    }
    dict incr totals [lindex [split $status ,] 0] $count
    lappend count_rows [list $name $count $status]
    lappend table_rows [join [list $name $count $status] \t]
}
set channel [open $report_file w]
puts $channel [join $table_rows \n]
close $channel

# Removed cells by rule
set groups {}
dict for {name reason} $reasons {
    dict incr groups [regsub {\s*\(.*$} $reason ""]
}

# Write the document
if {$refused} {
    set verdict "FAIL: $refused instances off the approved list."
} else {
    set verdict "PASS: zero instances off the approved list."
}
set summary [list \
    [list "Cells in the Liberty" [llength $liberty_cells]] \
    [list "Approved" [dict size $approved]] \
    [list "Approved, kept out of synthesis and repair" [dict size $flow_only]]]
foreach group [lsort [dict keys $groups]] {
    lappend summary [list "Removed, $group" [dict get $groups $group]]
}
set instances 0
dict for {status count} $totals { incr instances $count }
lappend summary [list "Instances in the database" $instances]
foreach status {approved macro tap decap fill "antenna diode"} label {
    "Instances on the approved list" "SRAM macros" "Taps" "Decap" "Fill" "Antenna diodes"} {
    dict incr totals $status 0
    lappend summary [list $label [dict get $totals $status]]
}
lappend summary [list "Instances off the approved list" $refused]

set approved_rows {}
set kind_names {comb combinational flop flip-flop clock_gate "clock gate" latch latch}
foreach name [lsort [dict keys $approved]] {
    set kind [dict get $kinds $name]
    if {[dict exists $kind_names $kind]} { set kind [dict get $kind_names $kind] }
    set use [expr {[dict exists $flow_only $name] ? "kept out" : "used"}]
    lappend approved_rows [list $name $kind $use]
}
set removed_rows {}
foreach name [lsort [dict keys $reasons]] {
    lappend removed_rows [list $name [dict get $reasons $name]]
}

set text {}
lappend text "Cell audit of $::env(TOP)" [string repeat = [string length "Cell audit of $::env(TOP)"]] ""
lappend text "This file is generated by ``scripts/audit_cells.tcl`` (``make audit``)."
lappend text "Rerun the target, rather than editing it, after any change to the"
lappend text "database or the lists." ""
lappend text [rst_table {Input Path} [list \
    [list "Routed database" $stage_db] \
    [list "Installed Liberty" $liberty] \
    [list "Approved list" $approved_file] \
    [list "Rule of each cell" $rules_file] \
    [list "Kept out of the flow" $flow_file]]] ""
lappend text "The approved list is built from the Liberty by ``flow/cell_list.tcl``"
lappend text "(``make cells``). The audit checked that it names exactly the cells of that"
lappend text "Liberty." ""
lappend text "Result" "------" "" $verdict ""
lappend text [rst_table {Group Count} $summary] ""
lappend text "Instances by cell" "-----------------" ""
lappend text "Taps, decap, fill and antenna diodes are counted apart from the list."
lappend text "The same table is written as ``[file tail $report_file]`` beside this file." ""
lappend text [rst_table {Cell Instances Class} $count_rows] ""
lappend text "Approved cells" "--------------" ""
lappend text "Cells marked kept out are on the list but are left out of synthesis and"
lappend text "repair, because they need a second supply or are probes and spare cells." ""
lappend text [rst_table {Cell Kind Flow} $approved_rows] ""
lappend text "Removed cells" "-------------" ""
lappend text "Each removed cell is given with its rule. For four transistors in series"
lappend text "the rule also gives the output function that needs them." ""
lappend text [rst_table {Cell Rule} $removed_rows]
set channel [open $document_file w]
puts $channel [join $text \n]
close $channel

puts "audit_cells: [dict get $totals approved] logic instances on the approved list, table in $report_file"
puts "audit_cells: document in $document_file"
if {$refused} {
    fail "$refused instances off the approved list"
}
puts "audit_cells: PASS: zero instances off the approved list"
