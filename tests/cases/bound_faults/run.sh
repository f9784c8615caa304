#!/usr/bin/env bash
# The floorplan check's bound parts on the flow's own bound list and on bad
# copies of it, each against the verdict expected:
#   good            the list that global placement wrote: the regions part
#                   and the routed part pass
#   port_gates      u_work0's two port gates put into the capture bound, as
#                   a bound found by instance name could take a wrapper's
#                   gates: they stand beside their macro in row 2, north of
#                   the bound, so the regions part must fail on them at
#                   placement, and the routed part must accept both as
#                   clock gates at their own macro's clock pins. (u_snap3's
#                   gates, used up to release 2.2, stand inside the bound on
#                   some placements.)
#   fft_gate        the transform's group gate put into the capture bound:
#                   it drives no macro pin, so the routed part must fail
# Every case must end with its verdict and, for a failure, name the gate.
set -uo pipefail

list=$BOUND_LIST
dir=$BOUND_FAULT_DIR
run=$BOUND_RUN
rm -rf "$dir"
mkdir -p "$dir"
if [[ ! -s $list ]]; then
    echo "bound_faults: no bound list $list"
    echo "BOUND FAULT TESTS FAIL"
    exit 1
fi

awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "cell" && ($2 == "u_work0.u_cg_p0.u_icg" || $2 == "u_work0.u_cg_p1.u_icg") {$3 = "capture"} {print}' \
    "$list" > "$dir/port_gates.tsv"
awk -F '\t' 'BEGIN {OFS = "\t"} $1 == "cell" && $2 == "u_cg_fft.u_icg" {$3 = "capture"} {print}' \
    "$list" > "$dir/fft_gate.tsv"
for copy in port_gates fft_gate; do
    if cmp -s "$list" "$dir/$copy.tsv"; then
        echo "bound_faults: $copy: the copy equals the list, its gate was not found"
        echo "BOUND FAULT TESTS FAIL"
        exit 1
    fi
done

failures=0
check() {
    local name=$1 part=$2 bounds=$3 expected=$4 pattern=$5
    CHECK_PART=$part CHECK_BOUNDS=$bounds $run scripts/check_floorplan.tcl > "$dir/$name.$part.log" 2>&1
    local verdict
    verdict=$(grep -Eo '^check_floorplan: (PASS|FAIL)' "$dir/$name.$part.log" | tail -n 1)
    verdict=${verdict#check_floorplan: }
    local ok=yes
    if [[ $verdict != "$expected" ]]; then ok=no; fi
    if [[ -n $pattern ]] && ! grep -Eq "$pattern" "$dir/$name.$part.log"; then ok=no; fi
    [[ $ok == yes ]] || failures=$((failures + 1))
    echo "bound_faults: $name, $part part: expected $expected, got ${verdict:-none}, $ok"
    grep -E 'check_floorplan: (FAIL: )?.*(bound|outside|accepted)' "$dir/$name.$part.log" | head -n 6 | sed 's/^/    /'
}

check good regions "$list" PASS ''
check good routed "$list" PASS ''
check port_gates regions "$dir/port_gates.tsv" FAIL 'FAIL: .*u_work0\.u_cg_p[01]\.u_icg'
check port_gates routed "$dir/port_gates.tsv" PASS ''
check fft_gate routed "$dir/fft_gate.tsv" FAIL 'FAIL: .*u_cg_fft\.u_icg'

if [[ $failures -ne 0 ]]; then
    echo "BOUND FAULT TESTS FAIL"
    exit 1
fi
echo "BOUND FAULT TESTS PASS"
