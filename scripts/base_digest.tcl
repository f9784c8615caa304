# Base layer digest

set odb_file $::env(BASE_ODB)
set digest_file $::env(BASE_DIGEST_FILE)
set listing_file $::env(BASE_LISTING)
set sections {instances met5 via4 power_grid met5_pins}
set tile_um 200
set start [clock milliseconds]

proc fail {message} {
    puts "base_digest: FAIL: $message"
    exit 1
}

# Read the database
if {![file isfile $odb_file] || ![file readable $odb_file]} { fail "cannot read $odb_file" }
puts "base_digest: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$odb_file holds no block" }

# Header
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set tile [expr {$tile_um * $units}]
set core_x [$core xMin]
set core_y [$core yMin]
set header [list \
    "block [$block getName]" \
    "units $units" \
    "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]" \
    "core $core_x $core_y [$core xMax] [$core yMax]" \
    "tile_size $tile"]

# Collect lines by section, each with the tile of its point
set entries [dict create]
foreach section $sections { dict set entries $section {} }
proc add {section x y line} {
    global entries tile core_x core_y
    set column [expr {($x - $core_x) / $tile}]
    set row [expr {($y - $core_y) / $tile}]
    dict lappend entries $section [list $line "$column,$row"]
}

proc add_shape {supply layer description x1 y1 x2 y2} {
    set line "$layer $description $x1 $y1 $x2 $y2"
    if {$layer eq "met5" || $layer eq "via4"} { add $layer $x1 $y1 $line }
    if {$supply} { add power_grid $x1 $y1 $line }
}

# Instances, placement status left out
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    add instances $x $y "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
puts "base_digest: [llength [dict get $entries instances]] instances"

# Boxes of a via used in the routing, relative to its lower-left corner
set via_boxes [dict create]
proc via_layout {via} {
    global via_boxes
    set name [$via getName]
    if {![dict exists $via_boxes $name]} {
        set bbox [$via getBBox]
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
                [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]]
        }
        dict set via_boxes $name $boxes
    }
    return [dict get $via_boxes $name]
}

# Special and routed wiring of every net
# Only met5, via4 and the supply nets' shapes are kept. A via contributes
# each of its boxes, so that its metal and cuts count on their own layers.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set type [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach part [$box getViaBoxes] {
                    add_shape $supply [[$part getTechLayer] getName] "$name special $type [$via getName]" \
                        [$part xMin] [$part yMin] [$part xMax] [$part yMax]
                }
            } else {
                add_shape $supply [[$box getTechLayer] getName] "$name special $type" \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach part [via_layout $via] {
                lassign $part layer x1 y1 x2 y2
                if {!$supply && $layer ne "met5" && $layer ne "via4"} continue
                set x [$shape xMin]
                set y [$shape yMin]
                add_shape $supply $layer "$name routed [$via getName]" \
                    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {!$supply && $layer ne "met5" && $layer ne "via4"} continue
            add_shape $supply $layer "$name routed" [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
}

# Metal fill
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    if {$layer eq "met5" || $layer eq "via4"} {
        add $layer [$rect xMin] [$rect yMin] "$layer fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
}

# Block pins on met5
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "met5"} continue
            add met5_pins [$box xMin] [$box yMin] \
                "[$bterm getName] $net_name met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach section [lrange $sections 1 end] {
    puts "base_digest: [llength [dict get $entries $section]] lines of $section"
}

# Write each section and tile sorted, then hash them all in one call
set parts_dir "$listing_file.parts"
file delete -force $parts_dir
file mkdir $parts_dir
set part_files {}
set part_keys {}
set tile_names [dict create]
set listing [open "$listing_file.new" w]
foreach line $header { puts $listing $line }
set listing_lines {}
foreach section $sections {
    set sorted [lsort -index 0 [dict get $entries $section]]
    dict set entries $section {}
    set section_text {}
    set tile_texts [dict create]
    foreach entry $sorted {
        lassign $entry line tile_name
        lappend section_text $line
        dict lappend tile_texts $tile_name $line
        lappend listing_lines "$section $tile_name $line"
    }
    set file [file join $parts_dir $section]
    set channel [open $file w]
    if {[llength $section_text]} { puts $channel [join $section_text \n] }
    close $channel
    lappend part_files $file
    lappend part_keys [list $section [llength $section_text]]
    set names [lsort -dictionary [dict keys $tile_texts]]
    dict set tile_names $section $names
    foreach tile_name $names {
        set lines [dict get $tile_texts $tile_name]
        set file [file join $parts_dir "$section.$tile_name"]
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
        lappend part_files $file
        lappend part_keys [list $section [llength $lines] $tile_name]
    }
}
if {[catch {exec sha256sum {*}$part_files} output]} { fail "sha256sum: $output" }
set hashes {}
foreach line [split $output \n] {
    if {![regexp {^([0-9a-f]{64})  (.+)$} $line -> hash path]} { fail "sha256sum line not read: $line" }
    dict set hashes $path $hash
}

# Summary lines, then the digest
set summary {}
foreach file $part_files key $part_keys {
    if {![dict exists $hashes $file]} { fail "no hash for $file" }
    lassign $key section count tile_name
    if {$tile_name eq ""} {
        lappend summary "section $section $count [dict get $hashes $file]"
    } else {
        lappend summary "tile $section $tile_name $count [dict get $hashes $file]"
    }
}
foreach line $summary { puts $listing $line }
puts $listing [join $listing_lines \n]
close $listing
file rename -force "$listing_file.new" $listing_file
file delete -force $parts_dir

set channel [open "$digest_file.new" w]
puts $channel "# Base layer digest of [$block getName], written by scripts/base_digest.tcl (make base_digest)"
puts $channel "# from $odb_file"
foreach line [concat $header $summary] { puts $channel $line }
puts $channel "end"
close $channel
file rename -force "$digest_file.new" $digest_file

foreach line $summary {
    if {[string match "section *" $line]} { puts "base_digest: [lrange $line 1 2] [string range [lindex $line 3] 0 15]" }
}
puts "base_digest: wrote $digest_file and $listing_file in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
