#!/usr/bin/env bash
# Mask record check on good and bad inputs
set -uo pipefail

gds=$MASK_GDS
dir=$MASK_TEST_DIR
make=${MAKE:-make}
cases=tests/cases/mask_faults
test -n "$dir" || { echo "mask_test: MASK_TEST_DIR is empty"; echo "MASK RECORD TESTS FAIL"; exit 1; }
rm -rf "$dir"
mkdir -p "$dir"
started=$SECONDS

# Reference record of the good GDS
echo "mask_test: reference record of $gds"
if ! $make -s mask_record MASK_GDS="$gds" MASK_RECORD="$dir/reference.record" MASK_DIR="$dir" \
        > "$dir/reference.log" 2>&1; then
    tail -n 5 "$dir/reference.log"
    echo "MASK RECORD TESTS FAIL"
    exit 1
fi
grep -E '^mask_record: ([0-9]+ layers in|wrote)' "$dir/reference.log"

# Copies of the good GDS, one for each case
echo "mask_test: copies of $gds"
if ! $GDS_RUN "$cases/make_copies.py" "$gds" "$dir" > "$dir/copies.log" 2>&1; then
    cat "$dir/copies.log"
    echo "MASK RECORD TESTS FAIL"
    exit 1
fi
grep '^make_copies: ' "$dir/copies.log" | sed 's/; wrote .*//'

# A record with its end line's checksum written again, so that it fails only
# on the change made to it
checksum() {
    head -n -1 "$1" > "$1.tmp"
    echo "end $(sha256sum < "$1.tmp" | cut -c1-64)" >> "$1.tmp"
    mv "$1.tmp" "$1"
}

# Check one input against the reference, and compare the verdict and the
# reason with those expected. The pattern must match a failure line; count,
# where not '-', is the number of layers that must differ.
results=()
failures=0
check() {
    local name=$1 expected=$2 pattern=$3 count=$4
    shift 4
    local log=$dir/$name.log
    $make -s check_masks MASK_RECORD="$dir/reference.record" MASK_LOG="$log" "$@" > "$dir/make_$name.log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "$log" 2>/dev/null)
    verdict=${verdict#MASKS }
    local reason
    reason=$(grep -m 1 '^mask_record: FAIL: ' "$log" | sed 's/^mask_record: FAIL: //')
    local differing
    differing=$(grep -c '^mask_record: FAIL: layer .* differs in ' "$log")
    local met=yes
    if [[ $verdict != "$expected" ]]; then met=no; fi
    if [[ $expected == PASS && $status -ne 0 ]] || [[ $expected == FAIL && $status -eq 0 ]]; then met=no; fi
    if [[ $pattern != - ]] && ! grep -Eq "^mask_record: FAIL: .*($pattern)" "$log"; then met=no; fi
    if [[ $count != - && $differing -ne $count ]]; then met=no; fi
    [[ $met == yes ]] || failures=$((failures + 1))
    results+=("$name|$expected|${verdict:-none}|$met|$differing|$reason")
    echo "mask_test: $name: expected $expected, got ${verdict:-none}, $met; ${reason:-no failure}"
}

# The good GDS, and copies with the same masks below mcon
check good PASS - 0 MASK_GDS="$gds"
check cell_flattened PASS - 0 MASK_GDS="$dir/cell_flattened.gds"
check met1_added PASS - 0 MASK_GDS="$dir/met1_added.gds"

# Copies with a changed mask below mcon, and one with a layer not classified
check li1_added FAIL 'layer 67/20 li1.drawing differs in 1 of' 1 MASK_GDS="$dir/li1_added.gds"
check cell_moved FAIL 'layer 66/20 poly.drawing differs in 1 of' - MASK_GDS="$dir/cell_moved.gds"
check unlisted_layer FAIL 'layer 200/0 is not classified' 0 MASK_GDS="$dir/unlisted_layer.gds"

# Missing and damaged inputs
check missing_gds FAIL 'cannot read .*absent\.gds' 0 MASK_GDS="$dir/absent.gds"
check missing_record FAIL 'cannot read .*absent\.record' 0 MASK_GDS="$gds" MASK_RECORD="$dir/absent.record"
awk '!done && /^tile 67\/20 / { $6 = (substr($6, 1, 1) == "0" ? "1" : "0") substr($6, 2); done = 1 } { print }' \
    "$dir/reference.record" > "$dir/damaged.record"
check damaged_record FAIL 'the record was edited' 1 MASK_GDS="$gds" MASK_RECORD="$dir/damaged.record"
sed 's/^end /tiles 67\/20 0\nend /' "$dir/reference.record" > "$dir/unparsed.record"
checksum "$dir/unparsed.record"
check unparsed_line FAIL 'line [0-9]+ not parsed' 0 MASK_GDS="$gds" MASK_RECORD="$dir/unparsed.record"
grep -v '^die ' "$dir/reference.record" > "$dir/no_die.record"
checksum "$dir/no_die.record"
check missing_header FAIL 'has no die line' 0 MASK_GDS="$gds" MASK_RECORD="$dir/no_die.record"
grep -v '^taken 236/0 \|^tile 236/0 ' "$dir/reference.record" > "$dir/no_236.record"
checksum "$dir/no_236.record"
check missing_layer FAIL 'layer 236/0 boundary is in .* and not in the record' 0 MASK_GDS="$gds" \
    MASK_RECORD="$dir/no_236.record"
sed 's/^kit stdcells\.sky130_fd_sc_hd .*/kit stdcells.sky130_fd_sc_hd 0000000000000000000000000000000000000000/' \
    "$dir/reference.record" > "$dir/kit_other.record"
checksum "$dir/kit_other.record"
check kit_other FAIL 'kit stdcells\.sky130_fd_sc_hd is .*, recorded as .0000' 0 MASK_GDS="$gds" \
    MASK_RECORD="$dir/kit_other.record"
mkdir -p "$dir/no_kit"
check kit_unread FAIL "cannot read the kit's version" 0 MASK_GDS="$gds" MASK_KIT="$dir/no_kit"

# A record is not written when the kit's version cannot be read
if $make -s mask_record MASK_GDS="$gds" MASK_RECORD="$dir/no_kit.record" MASK_DIR="$dir/record_no_kit" \
        MASK_KIT="$dir/no_kit" > "$dir/make_record_no_kit.log" 2>&1 || test -e "$dir/no_kit.record"; then
    met=no
    failures=$((failures + 1))
else
    met=yes
fi
reason=$(grep -m 1 '^mask_record: FAIL: ' "$dir/record_no_kit/mask_record.log" | sed 's/^mask_record: FAIL: //')
results+=("record_no_kit|no record|$(test -e "$dir/no_kit.record" && echo written || echo 'no record')|$met|0|$reason")
echo "mask_test: record_no_kit: expected no record, $met; ${reason:-no failure}"

# Table of verdicts
echo
printf '%-16s %-9s %-9s %-4s %-7s %s\n' case expected verdict met differ "first failure"
for row in "${results[@]}"; do
    IFS='|' read -r name expected verdict met differing reason <<< "$row"
    printf '%-16s %-9s %-9s %-4s %-7s %s\n' "$name" "$expected" "$verdict" "$met" "$differing" "$reason"
done
echo "mask_test: $((SECONDS - started)) s"
if ((failures)); then
    echo "MASK RECORD TESTS FAIL"
    exit 1
fi
echo "MASK RECORD TESTS PASS"
