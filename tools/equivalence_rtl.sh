#!/usr/bin/env bash
# Equivalence of an earlier release's RTL against a layout netlist in
# functional mode, for an RTL change that must leave that mode alone
#   tools/equivalence_rtl.sh COMMIT NETLIST [free]
# COMMIT names the earlier RTL; NETLIST is a netlist copy as the routed
# equivalence check writes it (BUILD_DIR/equivalence_routed/in/net.v).
# scan_en and scan_mode are held low; with 'free', scan_mode is left free,
# which must fail where the change is in scan mode.
set -euo pipefail
commit=$1
netlist=$(realpath "$2")
scan_mode=${3:-low}
work=$(realpath -m "$BUILD_DIR")/equivalence_rtl_${commit}_$scan_mode
rm -rf "$work"
mkdir -p "$work/in" "$work/rtl"
for file in $(git ls-tree --name-only "$commit" rtl/ | grep '\.sv$'); do
    git show "$commit:$file" > "$work/rtl/$(basename "$file")"
done
gatesyn ref --top "$TOP" --lib "$SLOW_LIB" --lib "$SRAM_LIB" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$work"/rtl/*.sv
cp "$netlist" "$work/in/net.v"
cp "$SLOW_LIB" "$work/in/cells.lib"
cp "$SRAM_LIB" "$work/in/sram.lib"
if [[ $scan_mode == free ]]; then constants="{scan_en: 0}"; else constants="{scan_en: 0, scan_mode: 0}"; fi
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
constants: $constants
no_guess: true
threads: $THREADS
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log | sed 's/^.*\] //' | cut -c1-200
case $status in
    0) echo "equivalence_rtl: EQUIVALENT, $commit's RTL and $netlist with scan_mode $scan_mode" ;;
    1) echo "equivalence_rtl: NOT EQUIVALENT, $commit's RTL and $netlist with scan_mode $scan_mode" ;;
    *) echo "equivalence_rtl: no answer (status $status), see $work/run.log" ;;
esac
exit $status
