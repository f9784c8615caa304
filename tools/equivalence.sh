#!/usr/bin/env bash
# Equivalence of a layout netlist against the RTL
set -euo pipefail

# Check name and netlist (layout database or Verilog), by default the placed one
name=${1:-placed}
source=${2:-$BUILD_DIR/6_detail_place.odb}
if [[ ! -s $source ]]; then
    echo "equivalence: FAIL, $source is missing or empty"
    exit 1
fi

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
work=$(realpath -m "$BUILD_DIR")/equivalence_$name
rm -rf "$work"
mkdir -p "$work/in"
echo "equivalence: checking $source in $work"

# Reference from the RTL, without the scan outputs that only the netlist drives
gatesyn ref --top "$TOP" --lib "$SLOW_LIB" --lib "$SRAM_LIB" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES

# Netlist copy without the scan outputs and the physical-only cells
EQUIV_SOURCE=$(realpath "$source") EQUIV_NETLIST="$work/in/net.v" \
    laypnr -exit tools/equivalence_netlist.tcl

cp "$SLOW_LIB" "$work/in/cells.lib"
cp "$SRAM_LIB" "$work/in/sram.lib"
cp -r "$(realpath "$BUILD_DIR/synth/stages")" "$work/in/stages"

# Job: scan enable held low, both clocks, crossings left to the constraints
# no_guess stops the checker from dropping or guessing anything on its own,
# so every cell that the netlist copy still holds takes part in the proof.
# The layout copies each clock gate once for each cluster of its registers,
# and a copy's latch has no partner in the RTL, so from power-up the
# checker finds no relation (INCONCLUSIVE, "registers without partner
# (clock gates)"). The proof therefore starts from both resets held for
# three ticks of each clock and a tick of core_clk, and does not compare
# those ticks.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $TOP
verilog_design2_top: $TOP
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
reset: {core_rst_n: 0, host_rst_n: 0}
reset_cycles: 4
settle_on: each_clock
golden_x: free
coarse_cells: true
clock: [core_clk, host_clk]
control_rule: off
constants: {scan_en: 0}
no_guess: true
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
start=$SECONDS
eqcheck --config job.yaml || status=$?
echo "equivalence: checker ran $((SECONDS - start)) s"
case $status in
    0) echo "equivalence: PASS, the $name netlist equals the RTL" ;;
    1) echo "equivalence: FAIL, the netlists differ (see $work/eqcheck.log)" ;;
    2) echo "equivalence: FAIL, no answer (see $work/eqcheck.log)" ;;
    *) echo "equivalence: FAIL, the checker stopped with status $status" ;;
esac
exit $status
