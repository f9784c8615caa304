#!/usr/bin/env bash
# Base layer check on good and bad inputs
set -uo pipefail

odb=$BASE_ODB
def=$BASE_DEF
dir=$BASE_TEST_DIR
make=${MAKE:-make}
cases=tests/cases/base_faults
rm -rf "$dir"
mkdir -p "$dir"

# Reference digest and versions of the good database
echo "base_test: reference digest of $odb"
if ! $make -s base_digest BASE_ODB="$odb" BASE_DIGEST="$dir/reference.digest" BASE_DIR="$dir" \
        BASE_VERSIONS="$dir/versions.txt" > "$dir/reference.log" 2>&1; then
    cat "$dir/reference.log"
    echo "BASE DIGEST TESTS FAIL"
    exit 1
fi

# Check one input against the reference and compare the verdict with the one expected
results=()
failures=0
check() {
    local name=$1 expected=$2
    shift 2
    echo "base_test: $name, expecting $expected"
    $make -s check_base BASE_DIGEST="$dir/reference.digest" BASE_VERSIONS="$dir/versions.txt" \
        BASE_DIR="$dir/$name" BASE_REFERENCE_LISTING="$dir/reference.lst" "$@" > "$dir/$name.log" 2>&1
    local verdict
    verdict=$(grep -x 'BASE LAYERS \(PASS\|FAIL\)' "$dir/$name.log" | tail -n 1)
    verdict=${verdict#BASE LAYERS }
    local reason
    reason=$(grep -m 1 -E '^(base_digest|check_base): FAIL' "$dir/$name.log" | sed -E 's/^[a-z_]+: FAIL: //')
    if [[ $verdict != "$expected" ]]; then
        failures=$((failures + 1))
        results+=("$name|$expected|${verdict:-none}|no|$reason")
    else
        results+=("$name|$expected|$verdict|yes|$reason")
    fi
    grep -E '^((base_digest|check_base): FAIL|  [-+] |  [a-z_0-9]+ tile )' "$dir/$name.log" | head -n 8
}

# Make a copy of the good database with one of the case scripts
copy() {
    local name=$1
    echo "base_test: copy $name"
    BASE_ODB="$odb" BASE_DEF="$def" COPY_ODB="$dir/$name.odb" \
        $make -s pnr_script SCRIPT="$cases/$name.tcl" > "$dir/copy_$name.log" 2>&1
    local status=$?
    grep "^$name:" "$dir/copy_$name.log"
    return $status
}

# Copies of the same base, the last with a signal net unrouted
for name in rewrite from_def unroute_net; do
    if copy $name; then
        check $name PASS BASE_ODB="$dir/$name.odb"
    else
        failures=$((failures + 1))
        results+=("$name|PASS|no copy|no|the copy script failed")
    fi
done

# Copies with a changed base layer
for name in move_fill shift_strap; do
    if copy $name; then
        check $name FAIL BASE_ODB="$dir/$name.odb"
    else
        failures=$((failures + 1))
        results+=("$name|FAIL|no copy|no|the copy script failed")
    fi
done

# Other tool versions with the same layout
sed 's/^\(place_and_route\t\).*/\1another version/' "$dir/versions.txt" > "$dir/versions_other.txt"
check versions_other PASS BASE_ODB="$odb" BASE_VERSIONS="$dir/versions_other.txt"

# Missing and damaged inputs
check missing_database FAIL BASE_ODB="$dir/none.odb"
check missing_digest FAIL BASE_ODB="$odb" BASE_DIGEST="$dir/none.digest"
sed 's/^end$/sections via4 0\nend/' "$dir/reference.digest" > "$dir/unparsed.digest"
check unparsed_line FAIL BASE_ODB="$odb" BASE_DIGEST="$dir/unparsed.digest"
grep -v '^\(section\|tile\) via4 ' "$dir/reference.digest" > "$dir/no_via4.digest"
check missing_section FAIL BASE_ODB="$odb" BASE_DIGEST="$dir/no_via4.digest"
sed 's/^\(run_time_views\)\t/\1 /' "$dir/versions.txt" > "$dir/versions_unparsed.txt"
check unparsed_versions FAIL BASE_ODB="$odb" BASE_VERSIONS="$dir/versions_unparsed.txt"

# Table of verdicts
echo
printf '%-18s %-9s %-8s %-4s %s\n' case expected verdict met "first failure"
for row in "${results[@]}"; do
    IFS='|' read -r name expected verdict met reason <<< "$row"
    printf '%-18s %-9s %-8s %-4s %s\n' "$name" "$expected" "$verdict" "$met" "$reason"
done
if ((failures)); then
    echo "BASE DIGEST TESTS FAIL"
    exit 1
fi
echo "BASE DIGEST TESTS PASS"
