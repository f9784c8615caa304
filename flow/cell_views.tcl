# Run-time copy of the cell LEF

lassign $argv kit_lef out_dir
if {![file readable $kit_lef] || $out_dir eq ""} {
    puts "cell_views: usage: cell_views.tcl CELL_LEF OUT_DIR"
    exit 1
}
set channel [open $kit_lef]
set text [read $channel]
close $channel

# Take the gate area off the antenna diode
# A diode has diffusion and no gate, and sign-off's view of the cells gives
# it none. With the kit's 0.4347 um2 of gate area, the router judged a net
# with a diode as far inside its ratio while sign-off found it over (met4
# side-area ratios of 3,139 to 4,354 against 2,952 to 4,199 on nine nets).
set start [string first "MACRO sky130_fd_sc_hd__diode_2\n" $text]
set end [string first "END sky130_fd_sc_hd__diode_2\n" $text $start]
if {$start < 0 || $end < 0} {
    puts "cell_views: no sky130_fd_sc_hd__diode_2 in $kit_lef"
    exit 1
}
set macro [string range $text $start $end]
set edited [regsub -all -line {^\s*ANTENNAGATEAREA\s+[0-9.]+\s*;\s*\n} $macro ""]
if {$edited eq $macro} {
    puts "cell_views: sky130_fd_sc_hd__diode_2 has no gate area to take off"
    exit 1
}
set text [string replace $text $start $end $edited]

file mkdir $out_dir
set out [file join $out_dir [file tail $kit_lef]]
set channel [open $out w]
puts -nonewline $channel $text
close $channel
puts "cell_views: wrote $out without the diode's gate area"
