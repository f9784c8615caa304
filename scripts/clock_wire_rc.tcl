# Clock wire values from a routed design

source flow/setup.tcl

set routed_db $::env(ROUTED_ODB)
set source_note $::env(ROUTED_SOURCE)
set out_dir $::env(CLOCK_RC_DIR)
set out_file $::env(CLOCK_RC_REPORT)
file mkdir $out_dir

read_db $routed_db
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
puts "clock_wire_rc: reading $routed_db"

# Nets of the core clock tree, from the port through buffers, inverters and gates
proc tree_nets {net} {
    set found [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach name {GCLK X Y} {
            set output [$inst findITerm $name]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            if {$name ne "GCLK" && [[$output getNet] getSigType] ne "CLOCK"} continue
            lappend found {*}[tree_nets [$output getNet]]
            break
        }
    }
    return $found
}
set nets {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
    if {[$net getWire] eq "NULL"} continue
    lappend nets [$net getName]
}
set nets [lsort -unique $nets]
if {[llength $nets] < 100} {
    puts "CLOCK WIRE RC FAIL: only [llength $nets] routed core_clk nets"
    exit 1
}
puts "clock_wire_rc: [llength $nets] routed core_clk nets"

# Routed length on each layer
set lengths {}
foreach name $nets {
    set net [$block findNet $name]
    set by_layer {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            set layer [[$decoder getLayer] getName]
            if {$last ne "" && [lindex $last 2] eq $layer} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr by_layer $layer $step
            }
            set last [list {*}$point $layer]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set last ""
        }
    }
    dict set lengths $name $by_layer
}

# Totals per net from a SPEF file: capacitance and resistance
proc spef_totals {file wanted} {
    set channel [open $file]
    set names {}
    set totals {}
    set current ""
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            set ::spef_cap_unit [list $scale $unit]
        } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
            set ::spef_res_unit [list $scale $unit]
        } elseif {[regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
            dict set names $index [string map {\\ ""} $name]
        } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> index cap]} {
            set name [expr {[dict exists $names $index] ? [dict get $names $index] : [string map {\\ ""} $index]}]
            set current [expr {[dict exists $wanted $name] ? $name : ""}]
            if {$current ne ""} { dict set totals $current [list $cap 0.0] }
            set section ""
        } elseif {$current ne ""} {
            if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} continue
            if {$section eq "RES" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
                lassign [dict get $totals $current] cap res
                dict set totals $current [list $cap [expr {$res + $value}]]
            }
        }
    }
    close $channel
    return $totals
}
set wanted [dict create {*}[concat {*}[lmap name $nets {list [string map {\\ ""} $name] 1}]]]

# Extracted values, as the routed stages read them
extract_parasitics -ext_model_file $::env(RC_MAX_RULES)
write_spef -nets [lmap name $nets {get_nets $name}] $out_dir/extracted.spef
set extracted [spef_totals $out_dir/extracted.spef $wanted]
puts "clock_wire_rc: extracted [dict size $extracted] nets"

# Estimates with the flow's settings, and with a unit value on each direction
estimate_parasitics -placement -spef_file $out_dir/flow_estimate.spef
set flow_estimate [spef_totals $out_dir/flow_estimate.spef $wanted]
set_wire_rc -clock -h_resistance 1 -h_capacitance 1 -v_resistance 0 -v_capacitance 0
estimate_parasitics -placement -spef_file $out_dir/horizontal.spef
set horizontal [spef_totals $out_dir/horizontal.spef $wanted]
set_wire_rc -clock -h_resistance 0 -h_capacitance 0 -v_resistance 1 -v_capacitance 1
estimate_parasitics -placement -spef_file $out_dir/vertical.spef
set vertical [spef_totals $out_dir/vertical.spef $wanted]

# Nets that the estimates time as clock wires
# The unit values raise their estimate a thousandfold; the estimates take
# the others, the leaf nets among them, as signal wires.
set clock_wired {}
foreach name [dict keys $extracted] {
    set unit [expr {[lindex [dict get $horizontal $name] 0] + [lindex [dict get $vertical $name] 0]}]
    if {$unit > 100.0 * [lindex [dict get $flow_estimate $name] 0]} { dict set clock_wired $name 1 }
}
puts "clock_wire_rc: [dict size $clock_wired] of [dict size $extracted] nets estimated as clock wires"

# Fit extracted = h * horizontal + v * vertical over those nets, by least squares
proc fit {field} {
    global nets extracted horizontal vertical clock_wired
    set sxx 0.0; set sxy 0.0; set syy 0.0; set sxz 0.0; set syz 0.0
    foreach name [dict keys $clock_wired] {
        set z [lindex [dict get $extracted $name] $field]
        set x [lindex [dict get $horizontal $name] $field]
        set y [lindex [dict get $vertical $name] $field]
        set sxx [expr {$sxx + $x * $x}]; set sxy [expr {$sxy + $x * $y}]; set syy [expr {$syy + $y * $y}]
        set sxz [expr {$sxz + $x * $z}]; set syz [expr {$syz + $y * $z}]
    }
    set determinant [expr {$sxx * $syy - $sxy * $sxy}]
    if {$determinant <= 0} {
        puts "CLOCK WIRE RC FAIL: no fit for field $field"
        exit 1
    }
    return [list [expr {($sxz * $syy - $syz * $sxy) / $determinant}] [expr {($syz * $sxx - $sxz * $sxy) / $determinant}]]
}
foreach table {extracted horizontal vertical flow_estimate} {
    if {[dict size [set $table]] != [llength $nets]} {
        puts "CLOCK WIRE RC FAIL: $table holds [dict size [set $table]] of [llength $nets] nets"
        exit 1
    }
}
lassign [fit 0] h_cap v_cap
lassign [fit 1] h_res v_res

# Units of the session and of the SPEF files
with_output_to_variable units report_units
if {![regexp {capacitance 1([fp])F} $units -> session_cap] || ![regexp {resistance 1(k?)ohm} $units -> session_res]} {
    puts "CLOCK WIRE RC FAIL: units not read: $units"
    exit 1
}
if {$::spef_cap_unit ne {1 PF} || $::spef_res_unit ne {1 OHM}} {
    puts "CLOCK WIRE RC FAIL: SPEF units $::spef_cap_unit and $::spef_res_unit, 1 PF and 1 OHM expected"
    exit 1
}
set femto_per_unit [expr {[dict get {f 1.0 p 1000.0} $session_cap]}]
set ohm_per_unit [expr {$session_res eq "k" ? 1000.0 : 1.0}]

# Totals by group: extracted, the flow's estimate and the fitted estimate
proc group_of {name} {
    if {[dict exists $::clock_wired $name]} { return "clock wires" }
    expr {[string match {core_clk_[nrtp]*} $name] || $name eq "core_clk" ? "distribution" : "local"}
}
set report [open $out_file w]
puts $report "Clock wire values of a routed design"
puts $report ""
puts $report "Generated by scripts/clock_wire_rc.tcl (make clock_wire_rc) from $source_note."
puts $report "Capacitance in pF and resistance in ohm, each the sum over the nets of a group:"
puts $report "extracted at maximum RC, estimated from the placement with the flow's"
puts $report "settings, and estimated with the fitted values below. Only the nets that"
puts $report "the estimates time as clock wires take the fitted values; the others keep"
puts $report "the flow's estimate in that column."
puts $report ""
foreach group {{clock wires} distribution local} {
    set sums {0.0 0.0 0.0 0.0 0.0 0.0}
    set count 0
    foreach name [dict keys $extracted] {
        if {[group_of $name] ne $group} continue
        incr count
        lassign [dict get $extracted $name] cap res
        lassign [dict get $flow_estimate $name] flow_cap flow_res
        set fit_cap $flow_cap
        set fit_res $flow_res
        if {$group eq "clock wires"} {
            set fit_cap [expr {$h_cap * [lindex [dict get $horizontal $name] 0] + $v_cap * [lindex [dict get $vertical $name] 0]}]
            set fit_res [expr {$h_res * [lindex [dict get $horizontal $name] 1] + $v_res * [lindex [dict get $vertical $name] 1]}]
        }
        set sums [lmap sum $sums value [list $cap $flow_cap $fit_cap $res $flow_res $fit_res] {expr {$sum + $value}}]
    }
    if {!$count} continue
    set line [format "%-12s %4d nets  capacitance %7.3f extracted, %7.3f flow estimate, %7.3f fitted;  resistance %7.0f extracted, %7.0f flow estimate, %7.0f fitted" \
                  $group $count {*}$sums]
    puts "clock_wire_rc: $line"
    puts $report $line
}

# Routed length by layer over the tree
set layer_totals {}
dict for {name by_layer} $lengths {
    dict for {layer length} $by_layer { dict incr layer_totals $layer $length }
}
set dbu [$block getDbUnitsPerMicron]
set total [tcl::mathop::+ {*}[dict values $layer_totals]]
puts $report ""
foreach layer [lsort [dict keys $layer_totals]] {
    set line [format "%-5s %8.0f um routed, %5.1f%%" $layer [expr {double([dict get $layer_totals $layer]) / $dbu}] \
                  [expr {100.0 * [dict get $layer_totals $layer] / $total}]]
    puts "clock_wire_rc: $line"
    puts $report $line
}

# Fitted values per micron of estimated wire
set line [format "fitted per micron of estimated wire: horizontal (met3) %.4f fF and %.3f ohm, vertical (met4) %.4f fF and %.3f ohm" \
              [expr {$h_cap * $femto_per_unit}] [expr {$h_res * $ohm_per_unit}] [expr {$v_cap * $femto_per_unit}] [expr {$v_res * $ohm_per_unit}]]
puts "clock_wire_rc: $line"
puts $report ""
puts $report $line
close $report
puts "clock_wire_rc: wrote $out_file"
