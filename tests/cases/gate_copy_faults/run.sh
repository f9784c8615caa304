#!/usr/bin/env bash
# Clock gate copy check on the good netlist and map and on bad copies of them
#
# Each case is an edited copy of the final netlist or the copy map, checked
# with make check_gate_copies; the test passes when every case gets the
# verdict expected of it, and a case whose copy cannot be made counts as
# a miss.
set -uo pipefail

netlist=$GATE_FAULTS_NETLIST
map=$GATE_FAULTS_MAP
synth=$GATE_FAULTS_SYNTH
dir=$GATE_FAULTS_DIR
make=${MAKE:-make}
edit="python3 tests/cases/gate_copy_faults/edit.py"
rm -rf "$dir"
mkdir -p "$dir"

results=()
failures=0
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
    if [[ $verdict == "$expected" ]]; then
        results+=("$name|$expected|$verdict|yes|$count|$reason")
    else
        failures=$((failures + 1))
        results+=("$name|$expected|${verdict:-none}|no|$count|$reason")
    fi
}

# A copy of the netlist or map made by edit.py, or a miss
made() {
    local name=$1
    shift
    if ! $edit "$@" > "$dir/edit_$name.log" 2>&1; then
        cat "$dir/edit_$name.log"
        failures=$((failures + 1))
        results+=("$name|-|not made|no|0|$(tail -n 1 "$dir/edit_$name.log")")
        return 1
    fi
}

check good PASS "$netlist" "$map"

# Copies with one connection moved
# GATE of a work copy on the coefficient gate's enable; SCE of a copy on a
# tie cell, on scan_mode and on another branch of the scan enable's buffer
# tree; CLK of a copy on the host clock's tree; GATE of the work gate
# itself; and the input moves that failed the release 2.0 run of record's
# rebuilt capture enable (remap18222, remap17830)
tie_net=$(grep -m 1 -A3 'sky130_fd_sc_hd__conb_1 ' "$netlist" | grep -o '\.LO([^)]*)' | sed 's/^\.LO(//; s/)$//')
if [[ -z $tie_net ]]; then
    echo "gate_faults: no tie cell with LO in $netlist"
    failures=$((failures + 1))
    results+=("sce_on_tie|FAIL|not made|no|0|no tie cell")
elif made sce_on_tie pin "$netlist" "$dir/sce_on_tie.v" 'u_cg_work.u_icg_clone10' SCE "$tie_net"; then
    check sce_on_tie FAIL "$dir/sce_on_tie.v" "$map"
fi
made gate_other_enable pin_like "$netlist" "$dir/gate_other_enable.v" 'u_cg_work.u_icg_clone1' GATE 'u_cg_coef.u_icg' GATE \
    && check gate_other_enable FAIL "$dir/gate_other_enable.v" "$map"
made sce_on_scan_mode pin "$netlist" "$dir/sce_on_scan_mode.v" 'u_cg_work.u_icg_clone10' SCE scan_mode \
    && check sce_on_scan_mode FAIL "$dir/sce_on_scan_mode.v" "$map"
made clk_on_host_tree pin "$netlist" "$dir/clk_on_host_tree.v" 'u_cg_work.u_icg_clone10' CLK clknet_0_host_clk \
    && check clk_on_host_tree FAIL "$dir/clk_on_host_tree.v" "$map"
made gate_of_gate pin_like "$netlist" "$dir/gate_of_gate.v" 'u_cg_work.u_icg' GATE 'u_cg_coef.u_icg' GATE \
    && check gate_of_gate FAIL "$dir/gate_of_gate.v" "$map"
made copy_source_input pin_like "$netlist" "$dir/copy_source_input.v" remap18222 A2 remap18222 A1 \
    && check copy_source_input FAIL "$dir/copy_source_input.v" "$map"
made gate_source_input pin_like "$netlist" "$dir/gate_source_input.v" remap17830 A2 remap17830 A1 \
    && check gate_source_input FAIL "$dir/gate_source_input.v" "$map"
made sce_other_branch pin_like "$netlist" "$dir/sce_other_branch.v" 'u_cg_work.u_icg_clone10' SCE 'u_cg_work.u_icg' SCE \
    && check sce_other_branch PASS "$dir/sce_other_branch.v" "$map"

# CLK of a copy on the H-tree: the first node's net, which the node's
# inverter turns over, and the second node's, upright again, which the
# check accepts by design (same source, same polarity). The nodes are named
# by the clock tree stage, the first core_clk_node_ and the second of its
# west half core_clk_node_0.
made clk_on_first_node pin_like "$netlist" "$dir/clk_on_first_node.v" 'u_cg_work.u_icg_clone10' CLK core_clk_node_ Y \
    && check clk_on_first_node FAIL "$dir/clk_on_first_node.v" "$map"
made clk_on_second_node pin_like "$netlist" "$dir/clk_on_second_node.v" 'u_cg_work.u_icg_clone10' CLK core_clk_node_0 Y \
    && check clk_on_second_node PASS "$dir/clk_on_second_node.v" "$map"

# A renamed copy, a cut netlist, and a bad or short map
made renamed_copy rename "$netlist" "$dir/renamed_copy.v" 'u_cg_work.u_icg_clone11' 'u_cg_work.u_icg_spare11' \
    && check renamed_copy FAIL "$dir/renamed_copy.v" "$map"
made cut_netlist half "$netlist" "$dir/cut_netlist.v" \
    && check cut_netlist FAIL "$dir/cut_netlist.v" "$map"
made map_bad_count map_field "$map" "$dir/map_bad_count.tsv" 'u_cg_capture.u_icg_clone10' many \
    && check map_bad_count FAIL "$netlist" "$dir/map_bad_count.tsv"
made map_short map_drop "$map" "$dir/map_short.tsv" 'u_cg_fft.u_icg_clone14' \
    && check map_short FAIL "$netlist" "$dir/map_short.tsv"

# Missing inputs, and the synthesized netlist given as the routed one
check missing_netlist FAIL "$dir/absent.v" "$map"
check missing_synthesis FAIL "$netlist" "$map" "$dir/absent_synth.v"
check synthesis_as_routed FAIL "$synth" "$map"

echo
printf '%-20s %-9s %-9s %-4s %-9s %s\n' case expected verdict met failures "first failure"
for row in "${results[@]}"; do
    IFS='|' read -r name expected verdict met count reason <<< "$row"
    printf '%-20s %-9s %-9s %-4s %-9s %s\n' "$name" "$expected" "$verdict" "$met" "$count" "${reason:0:110}"
done
if ((failures)); then
    echo "GATE COPY TESTS FAIL"
    exit 1
fi
echo "GATE COPY TESTS PASS"
