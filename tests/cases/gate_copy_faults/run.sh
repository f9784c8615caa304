#!/usr/bin/env bash
# Clock gate copy check on the good netlist and map and on bad copies of them
set -uo pipefail

netlist=$GATE_FAULTS_NETLIST
map=$GATE_FAULTS_MAP
synth=$GATE_FAULTS_SYNTH
dir=$GATE_FAULTS_DIR
make=${MAKE:-make}
edit="python3 tests/cases/gate_copy_faults/edit.py"
rm -rf "$dir"
mkdir -p "$dir"

# Check one copy and compare the verdict with the one expected
results=()
failures=0
declare -A edited
check() {
    local name=$1 expected=$2 case_netlist=$3 case_map=$4 case_synth=${5:-$synth}
    echo "gate_faults: $name, expecting $expected"
    $make -s check_gate_copies GATE_COPIES_NETLIST="$case_netlist" GATE_COPIES_MAP="$case_map" \
        SYNTH_NETLIST="$case_synth" GATE_COPIES_LOG="$dir/$name.check.log" > "$dir/$name.log" 2>&1
    local verdict
    verdict=$(grep -x 'GATE COPIES \(PASS\|FAIL\)' "$dir/$name.log" | tail -n 1)
    verdict=${verdict#GATE COPIES }
    local reason
    reason=$(grep -m 1 '^check_gate_copies: FAIL: ' "$dir/$name.log" | sed 's/^check_gate_copies: FAIL: //')
    local count
    count=$(grep -c '^check_gate_copies: FAIL: ' "$dir/$name.log")
    local met=yes
    if [[ $verdict != "$expected" ]]; then
        failures=$((failures + 1))
        met=no
    fi
    results+=("$name|${edited[$name]:--}|$expected|${verdict:-none}|$met|$count|$reason")
}

# Make a case's copy with edit.py, naming the instance that it edits
# A copy that cannot be made, or one for which the query found nothing,
# counts as a miss.
made() {
    local name=$1 inst=$2 arg
    edited[$name]=$inst
    for arg in "$@"; do
        if [[ -z $arg ]]; then
            echo "gate_faults: $name not made, the query found nothing for it"
            failures=$((failures + 1))
            results+=("$name|${inst:--}|-|not made|no|0|the query found nothing for it")
            return 1
        fi
    done
    shift 2
    [[ $inst != - ]] && echo "gate_faults: $name edits $inst"
    if ! $edit "$@" > "$dir/edit_$name.log" 2>&1; then
        cat "$dir/edit_$name.log"
        failures=$((failures + 1))
        results+=("$name|$inst|-|not made|no|0|$(tail -n 1 "$dir/edit_$name.log")")
        return 1
    fi
}

# Find the instances to edit in this netlist and map
echo "gate_faults: finding the instances of the cases in $netlist and $map"
$make -s pnr_script SCRIPT=tests/cases/gate_copy_faults/pick.tcl GATE_COPIES_NETLIST="$netlist" GATE_COPIES_MAP="$map" \
    SYNTH_NETLIST="$synth" GATE_PICKS="$dir/picks.tsv" > "$dir/picks.log" 2>&1
grep '^gate_copy_picks: ' "$dir/picks.log"
declare -A picked
if [[ -f $dir/picks.tsv ]]; then
    while IFS=$'\t' read -r key value; do
        picked[$key]=$value
    done < "$dir/picks.tsv"
else
    echo "gate_faults: the query wrote no picks"
    tail -n 5 "$dir/picks.log"
fi
copy=${picked[copy]:-}
gate=${picked[copy_gate]:-}
other_gate=${picked[other_gate]:-}

check good PASS "$netlist" "$map"

# Copies with one connection moved
# GATE of a copy on another gate's enable; SCE of a copy on a tie cell, on
# scan_mode and on its gate's branch of the scan enable's buffer tree; CLK
# of a copy on the host clock's tree; GATE of the copy's gate itself
tie_net=$(grep -m 1 -A3 'sky130_fd_sc_hd__conb_1 ' "$netlist" | grep -o '\.LO([^)]*)' | sed 's/^\.LO(//; s/)$//')
made sce_on_tie "$copy" pin "$netlist" "$dir/sce_on_tie.v" "$copy" SCE "$tie_net" \
    && check sce_on_tie FAIL "$dir/sce_on_tie.v" "$map"
made gate_other_enable "$copy" pin_like "$netlist" "$dir/gate_other_enable.v" "$copy" GATE "$other_gate" GATE \
    && check gate_other_enable FAIL "$dir/gate_other_enable.v" "$map"
made sce_on_scan_mode "$copy" pin "$netlist" "$dir/sce_on_scan_mode.v" "$copy" SCE scan_mode \
    && check sce_on_scan_mode FAIL "$dir/sce_on_scan_mode.v" "$map"
made clk_on_host_tree "$copy" pin "$netlist" "$dir/clk_on_host_tree.v" "$copy" CLK clknet_0_host_clk \
    && check clk_on_host_tree FAIL "$dir/clk_on_host_tree.v" "$map"
made gate_of_gate "$gate" pin_like "$netlist" "$dir/gate_of_gate.v" "$gate" GATE "$other_gate" GATE \
    && check gate_of_gate FAIL "$dir/gate_of_gate.v" "$map"
made sce_other_branch "$copy" pin_like "$netlist" "$dir/sce_other_branch.v" "$copy" SCE "$gate" SCE \
    && check sce_other_branch PASS "$dir/sce_other_branch.v" "$map"

# Enable sources rebuilt as layout rebuilds them, then damaged
# On the copy side a twin of a gate's source, under a remap name, takes the
# place of a buffer on some copies' enables alone, as release 2.0's layout
# duplicated its rebuilt capture enable; the copies pass by function. On the
# gate side the gate's source is renamed with its output net, as release
# 1.3's layout rebuilt the capture input gate's, and passes against
# synthesis by function. Each then fails with its second input moved onto
# its first input's net.
copy_twin=${picked[copy_source_new]:-}
if [[ -n $copy_twin ]]; then
    echo "gate_faults: copy side, $copy_twin as a twin of ${picked[copy_source]} in place of" \
        "${picked[copy_source_buffer]} on the enable of ${picked[copy_source_under]} copies, first ${picked[copy_source_copy]}"
fi
made copy_source_rebuilt "$copy_twin" twin "$netlist" "$dir/copy_source_rebuilt.v" \
        "${picked[copy_source_buffer]:-}" "${picked[copy_source_buffer_pin]:-}" \
        "${picked[copy_source]:-}" "${picked[copy_source_pin]:-}" "$copy_twin" \
    && check copy_source_rebuilt PASS "$dir/copy_source_rebuilt.v" "$map"
made copy_source_input "$copy_twin" pin_like "$dir/copy_source_rebuilt.v" "$dir/copy_source_input.v" \
        "$copy_twin" "${picked[copy_source_second]:-}" "$copy_twin" "${picked[copy_source_first]:-}" \
    && check copy_source_input FAIL "$dir/copy_source_input.v" "$map"
gate_rebuilt=${picked[gate_source_new]:-}
if [[ -n $gate_rebuilt ]]; then
    echo "gate_faults: gate side, ${picked[gate_source]} of ${picked[gate_source_gate]} rebuilt as $gate_rebuilt" \
        "on net ${picked[gate_source_net]}"
fi
made gate_source_rebuilt "$gate_rebuilt" rebuild "$netlist" "$dir/gate_source_rebuilt.v" \
        "${picked[gate_source]:-}" "$gate_rebuilt" "${picked[gate_source_pin]:-}" "${picked[gate_source_net]:-}" \
    && check gate_source_rebuilt PASS "$dir/gate_source_rebuilt.v" "$map"
made gate_source_input "$gate_rebuilt" pin_like "$dir/gate_source_rebuilt.v" "$dir/gate_source_input.v" \
        "$gate_rebuilt" "${picked[gate_source_second]:-}" "$gate_rebuilt" "${picked[gate_source_first]:-}" \
    && check gate_source_input FAIL "$dir/gate_source_input.v" "$map"

# CLK of a copy on the H-tree: the first node's net, which the node's
# inverter turns over, and the second node's, upright again, which the
# check accepts by design (same source, same polarity). The nodes are named
# by the clock tree stage, the first core_clk_node_ and the second of its
# west half core_clk_node_0.
made clk_on_first_node "$copy" pin_like "$netlist" "$dir/clk_on_first_node.v" "$copy" CLK core_clk_node_ Y \
    && check clk_on_first_node FAIL "$dir/clk_on_first_node.v" "$map"
made clk_on_second_node "$copy" pin_like "$netlist" "$dir/clk_on_second_node.v" "$copy" CLK core_clk_node_0 Y \
    && check clk_on_second_node PASS "$dir/clk_on_second_node.v" "$map"

# A renamed copy, a cut netlist, and a bad or short map
spare=$(sed 's/_clone\([0-9]*\)$/_spare\1/' <<< "$copy")
made renamed_copy "$copy" rename "$netlist" "$dir/renamed_copy.v" "$copy" "$spare" \
    && check renamed_copy FAIL "$dir/renamed_copy.v" "$map"
made cut_netlist - half "$netlist" "$dir/cut_netlist.v" \
    && check cut_netlist FAIL "$dir/cut_netlist.v" "$map"
made map_bad_count "$copy" map_field "$map" "$dir/map_bad_count.tsv" "$copy" many \
    && check map_bad_count FAIL "$netlist" "$dir/map_bad_count.tsv"
made map_short "$copy" map_drop "$map" "$dir/map_short.tsv" "$copy" \
    && check map_short FAIL "$netlist" "$dir/map_short.tsv"

# Missing inputs, and the synthesized netlist given as the routed one
check missing_netlist FAIL "$dir/absent.v" "$map"
check missing_synthesis FAIL "$netlist" "$map" "$dir/absent_synth.v"
check synthesis_as_routed FAIL "$synth" "$map"

echo
width=8
for row in "${results[@]}"; do
    IFS='|' read -r name inst rest <<< "$row"
    ((${#inst} > width)) && width=${#inst}
done
printf "%-20s %-${width}s %-9s %-9s %-4s %-9s %s\n" case instance expected verdict met failures "first failure"
for row in "${results[@]}"; do
    IFS='|' read -r name inst expected verdict met count reason <<< "$row"
    printf "%-20s %-${width}s %-9s %-9s %-4s %-9s %s\n" "$name" "$inst" "$expected" "$verdict" "$met" "$count" "${reason:0:110}"
done
if ((failures)); then
    echo "GATE COPY TESTS FAIL"
    exit 1
fi
echo "GATE COPY TESTS PASS"
