# Base layer comparison

lassign $argv reference_file rebuilt_file recorded_file installed_file reference_listing rebuilt_listing
set sections {instances met5 via4 power_grid met5_pins}
set header_keys {block units die core tile_size}
set line_limit 20

set failures 0
proc fail {message} {
    global failures
    puts "check_base: FAIL: $message"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_base: $failures failures"
        puts "BASE LAYERS FAIL"
        exit 1
    }
    puts "BASE LAYERS PASS"
    exit 0
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# Read a digest into header, sections and tiles; an unknown line fails
proc read_digest {path} {
    global sections header_keys
    set digest [dict create header {} sections {} tiles {} ended 0]
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
        return $digest
    }
    set number 0
    foreach line [read_lines $path] {
        incr number
        if {[dict get $digest ended]} {
            fail "$path line $number follows the end line"
            continue
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^(block) (\S+)$} $line -> key value]
                || [regexp {^(units|tile_size) ([0-9]+)$} $line -> key value]
                || [regexp {^(die|core) (-?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+)$} $line -> key value]} {
            if {[dict exists $digest header $key]} { fail "$path line $number: $key given twice" }
            dict set digest header $key $value
        } elseif {[regexp {^section (\S+) ([0-9]+) ([0-9a-f]{64})$} $line -> section count hash]} {
            if {$section ni $sections} {
                fail "$path line $number: unknown section $section"
            } elseif {[dict exists $digest sections $section]} {
                fail "$path line $number: section $section given twice"
            } else {
                dict set digest sections $section [list $count $hash]
                dict set digest tiles $section {}
            }
        } elseif {[regexp {^tile (\S+) (-?[0-9]+,-?[0-9]+) ([0-9]+) ([0-9a-f]{64})$} $line -> section tile count hash]} {
            if {![dict exists $digest sections $section]} {
                fail "$path line $number: tile of section $section before its section line"
            } elseif {[dict exists $digest tiles $section $tile]} {
                fail "$path line $number: tile $tile of $section given twice"
            } else {
                dict set digest tiles $section $tile [list $count $hash]
            }
        } elseif {$line eq "end"} {
            dict set digest ended 1
        } else {
            fail "$path line $number not parsed: $line"
        }
    }
    if {![dict get $digest ended]} { fail "$path has no end line" }
    foreach key $header_keys {
        if {![dict exists $digest header $key]} { fail "$path has no $key line" }
    }
    foreach section $sections {
        if {![dict exists $digest sections $section]} {
            fail "section $section missing from $path"
            continue
        }
        set total 0
        dict for {tile value} [dict get $digest tiles $section] { incr total [lindex $value 0] }
        if {$total != [lindex [dict get $digest sections $section] 0]} {
            fail "$path: the tiles of $section hold $total lines, the section [lindex [dict get $digest sections $section] 0]"
        }
    }
    return $digest
}

# Read a version file of step and version lines
proc read_versions {path} {
    set versions [dict create]
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
        return $versions
    }
    set number 0
    foreach line [read_lines $path] {
        incr number
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^([a-z_]+)\t(\S.*)$} $line -> step version]} {
            fail "$path line $number not parsed: $line"
        } elseif {[dict exists $versions $step]} {
            fail "$path line $number: step $step given twice"
        } else {
            dict set versions $step $version
        }
    }
    if {![dict size $versions]} { fail "$path holds no version" }
    return $versions
}

# Read both digests
if {[llength $argv] != 4 && [llength $argv] != 6} {
    puts "usage: compare_base.tcl REFERENCE REBUILT RECORDED_VERSIONS INSTALLED_VERSIONS ?REFERENCE_LISTING REBUILT_LISTING?"
    fail "wrong arguments"
    finish
}
puts "check_base: reference $reference_file"
puts "check_base: rebuilt $rebuilt_file"
set reference [read_digest $reference_file]
set rebuilt [read_digest $rebuilt_file]

# Compare the headers
foreach key $header_keys {
    if {![dict exists $reference header $key] || ![dict exists $rebuilt header $key]} continue
    set old [dict get $reference header $key]
    set new [dict get $rebuilt header $key]
    if {$old ne $new} { fail "$key is $new, recorded as $old" }
}

# Compare the sections and name the tiles that differ
set tile_size [expr {[dict exists $reference header tile_size] ? [dict get $reference header tile_size] : 0}]
set units [expr {[dict exists $reference header units] ? [dict get $reference header units] : 0}]
set core_x 0
set core_y 0
if {[dict exists $reference header core]} { lassign [dict get $reference header core] core_x core_y }
set differing [dict create]
puts [format "%-12s %10s %10s  %s" section reference rebuilt verdict]
foreach section $sections {
    if {![dict exists $reference sections $section] || ![dict exists $rebuilt sections $section]} {
        puts [format "%-12s %10s %10s  %s" $section -- -- missing]
        continue
    }
    lassign [dict get $reference sections $section] old_count old_hash
    lassign [dict get $rebuilt sections $section] new_count new_hash
    if {$old_count == $new_count && $old_hash eq $new_hash} {
        puts [format "%-12s %10d %10d  %s" $section $old_count $new_count same]
        continue
    }
    puts [format "%-12s %10d %10d  %s" $section $old_count $new_count differs]
    set old_tiles [dict get $reference tiles $section]
    set new_tiles [dict get $rebuilt tiles $section]
    set tiles [lsort -dictionary -unique [concat [dict keys $old_tiles] [dict keys $new_tiles]]]
    foreach tile $tiles {
        set old [expr {[dict exists $old_tiles $tile] ? [dict get $old_tiles $tile] : {0 -}}]
        set new [expr {[dict exists $new_tiles $tile] ? [dict get $new_tiles $tile] : {0 -}}]
        if {$old eq $new} continue
        dict lappend differing $section $tile
        lassign [split $tile ,] column row
        set area ""
        if {$tile_size && $units} {
            set x [expr {($core_x + $column * $tile_size) / double($units)}]
            set y [expr {($core_y + $row * $tile_size) / double($units)}]
            set step [expr {$tile_size / double($units)}]
            set area [format " (x %.2f to %.2f um, y %.2f to %.2f um)" $x [expr {$x + $step}] $y [expr {$y + $step}]]
        }
        puts "  $section tile $tile$area: [lindex $old 0] lines recorded, [lindex $new 0] rebuilt"
    }
    set count [expr {[dict exists $differing $section] ? [llength [dict get $differing $section]] : 0}]
    fail "section $section differs in $count of [llength $tiles] tiles"
}

# Differing lines, where both listings are given
# A listing serves only when its header and summary lines are those of its digest.
proc listing_lines {path digest_path differing} {
    set found [dict create]
    if {![file isfile $path] || ![file readable $path]} {
        fail "cannot read $path"
        return $found
    }
    set expected {}
    foreach line [read_lines $digest_path] {
        if {$line ne "end" && $line ne "" && [string index $line 0] ne "#"} { lappend expected $line }
    }
    set channel [open $path]
    set count [llength $expected]
    for {set index 0} {$index < $count} {incr index} {
        if {[gets $channel line] < 0 || $line ne [lindex $expected $index]} {
            close $channel
            fail "$path does not belong to $digest_path"
            return $found
        }
    }
    while {[gets $channel line] >= 0} {
        set section [lindex [split $line] 0]
        set tile [lindex [split $line] 1]
        if {[dict exists $differing $section] && $tile in [dict get $differing $section]} {
            dict lappend found $section [join [lrange [split $line] 2 end]]
        }
    }
    close $channel
    return $found
}

if {$reference_listing ne "" && [dict size $differing]} {
    set old_lines [listing_lines $reference_listing $reference_file $differing]
    set new_lines [listing_lines $rebuilt_listing $rebuilt_file $differing]
    foreach section [dict keys $differing] {
        set old [expr {[dict exists $old_lines $section] ? [dict get $old_lines $section] : {}}]
        set new [expr {[dict exists $new_lines $section] ? [dict get $new_lines $section] : {}}]
        set counts [dict create]
        foreach line $old { dict incr counts $line -1 }
        foreach line $new { dict incr counts $line 1 }
        set changes {}
        foreach line [lsort [dict keys $counts]] {
            set count [dict get $counts $line]
            if {$count < 0} { lappend changes "- $line" }
            if {$count > 0} { lappend changes "+ $line" }
        }
        puts "check_base: $section, [llength $changes] lines differ (- recorded, + rebuilt)"
        foreach line [lrange $changes 0 [expr {$line_limit - 1}]] { puts "  $line" }
        if {[llength $changes] > $line_limit} { puts "  ... [expr {[llength $changes] - $line_limit}] more" }
    }
}

# Tool versions, recorded against installed
# A version difference alone does not fail the check, because the digest
# decides whether the base is the same.
set recorded [read_versions $recorded_file]
set installed [read_versions $installed_file]
set versions_differ 0
foreach step [lsort -unique [concat [dict keys $recorded] [dict keys $installed]]] {
    set old [expr {[dict exists $recorded $step] ? [dict get $recorded $step] : "--"}]
    set new [expr {[dict exists $installed $step] ? [dict get $installed $step] : "--"}]
    set verdict [expr {$old eq $new ? "same" : "differs"}]
    if {$old ne $new} { set versions_differ 1 }
    puts "check_base: $step: recorded '$old', installed '$new', $verdict"
}
if {$versions_differ} {
    puts "check_base: the installed tools differ from those recorded; the digest alone decides"
}

finish
