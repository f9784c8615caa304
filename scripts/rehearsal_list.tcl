# Rehearsal change list for a routed base

set base_db $::env(REHEARSAL_BASE_ODB)
set spare_list $::env(REHEARSAL_SPARES)
set out_file $::env(REHEARSAL_OUT)
set targets [regexp -all -inline {\S+} $::env(REHEARSAL_TARGETS)]

proc fail {message} {
    puts "rehearsal_list: FAIL: $message"
    exit 1
}

source flow/setup.tcl
if {![file readable $base_db]} { fail "cannot read $base_db" }
read_db $base_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Inverter pairs of the spare groups by domain, from the stage's list
if {[catch {open $spare_list} channel]} { fail "cannot read $spare_list" }
gets $channel
set groups {}
while {[gets $channel line] >= 0} {
    lassign [split $line \t] group domain cell master x y
    if {[string match *_inv_0 $cell]} { dict set groups $group [list $domain $x $y] }
}
close $channel
if {![dict size $groups]} { fail "no inverter pair in $spare_list" }

set lines [list "# Rehearsal list for the routed base $::env(REHEARSAL_BASE_NAME), written by make rehearsal_list" \
               "# from the routed database and the spare cell list: for each register, the" \
               "# inverter pair of the nearest spare group of its clock domain, put before" \
               "# every load of its output net (logic loads and the scan input that the chain" \
               "# order gives it). A new base needs a new list."]

# Each target: a register's output net and its clock domain
foreach {net_name domain} $targets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *df* [[[$driver getInst] getMaster] getName]]} {
        fail "$net_name is not driven by a register"
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {![llength $loads]} { fail "$net_name has no load" }

    # Nearest group of the domain, by the distance to its first inverter
    set best ""
    dict for {group place} $groups {
        lassign $place group_domain x y
        if {$group_domain ne $domain} continue
        set inverter [$block findInst ${group}_inv_0]
        if {$inverter eq "NULL" || [[$inverter findITerm Y] getNet] ne "NULL" && [llength [[[$inverter findITerm Y] getNet] getITerms]] > 1} continue
        set distance [expr {abs($x - $dx / double($dbu)) + abs($y - $dy / double($dbu))}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $group $distance] }
    }
    if {$best eq ""} { fail "no free inverter pair in domain $domain" }
    lassign $best group distance
    puts [format "rehearsal_list: %s (%s): %s, %.0f um away, %d loads" $net_name $domain $group $distance [llength $loads]]

    lappend lines "" [format "# Inverter pair of %s (%s, %.0f um away) into %s, before its %d loads" \
                          $group $domain $distance $net_name [llength $loads]]
    lappend lines "create_net\t${group}_inv_0_y" "create_net\t${group}_inv_1_y"
    lappend lines "disconnect\t${group}_inv_0\tA" "connect\t${group}_inv_0\tA\t$net_name" \
        "connect\t${group}_inv_0\tY\t${group}_inv_0_y"
    lappend lines "disconnect\t${group}_inv_1\tA" "connect\t${group}_inv_1\tA\t${group}_inv_0_y" \
        "connect\t${group}_inv_1\tY\t${group}_inv_1_y"
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $loads] {
        set inst [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        lappend lines "disconnect\t$inst\t$pin" "connect\t$inst\t$pin\t${group}_inv_1_y"
    }
    dict unset groups $group
}

set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts "rehearsal_list: wrote $out_file"
