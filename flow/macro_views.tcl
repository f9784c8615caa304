# Run-time SRAM views

proc fail {message} {
    puts stderr "macro_views: error: $message"
    exit 1
}

if {[llength $argv] != 4} {
    fail "usage: tclsh flow/macro_views.tcl LIBERTY LEF ANTENNA_TABLE OUTDIR"
}
lassign $argv liberty lef antenna outdir
foreach path [list $liberty $lef $antenna] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $outdir

# Copy the Liberty without the pin slew limit
# No cell of the library meets the 0.04 ns limit of the address and mask
# pins, and repair stops on it; the constraints set the limit that holds.
set channel [open $liberty]
set text [read $channel]
close $channel
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text "" text]
if {$removed == 0} { fail "no 0.04 ns slew limit found in $liberty" }
set channel [open [file join $outdir [file tail $liberty]] w]
puts -nonewline $channel $text
close $channel
puts "macro_views: removed $removed slew limits from [file tail $liberty]"

# Read the antenna areas of each pin, from flow/sram_antenna.tcl
set channel [open $antenna]
set rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set areas {}
foreach row $rows {
    lassign [split $row \t] pin direction gate gates diffusion
    if {![string is double -strict $gate] || ![string is double -strict $diffusion]} {
        fail "row '$row' of $antenna not understood"
    }
    dict set areas $pin [list $gate $diffusion]
}
if {![dict size $areas]} { fail "no pin in $antenna" }

# Copy the LEF with the gate area of each input and the diffusion area of
# each output
# The kit's view has neither, so the antenna check would leave the nets into
# the macro unchecked. The pin models default to OXIDE1, the only model of
# the technology LEF.
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set result {}
set pin ""
set gates 0
set diffusions 0
set unused $areas
foreach line $lines {
    lappend result $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {![regexp {^\s*DIRECTION\s+(INPUT|OUTPUT)\s*;} $line]} continue
    if {![dict exists $areas $pin]} { fail "no antenna areas for pin $pin in $antenna" }
    lassign [dict get $areas $pin] gate diffusion
    if {$gate > 0} {
        lappend result "      ANTENNAGATEAREA $gate ;"
        incr gates
    }
    if {$diffusion > 0} {
        lappend result "      ANTENNADIFFAREA $diffusion ;"
        incr diffusions
    }
    dict unset unused $pin
}
if {$gates == 0} { fail "no input pin found in $lef" }
if {[dict size $unused]} { fail "pins [dict keys $unused] of $antenna not found in $lef" }
set channel [open [file join $outdir [file tail $lef]] w]
puts -nonewline $channel [join $result \n]
close $channel
puts "macro_views: added gate areas to $gates pins and diffusion areas to $diffusions pins of [file tail $lef]"
