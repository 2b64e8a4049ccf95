#!/bin/sh
# Floorplan check on bad inputs

set -u
build=${1:?usage: check_floorplan_bad_input.sh BUILD}
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d "${TMPDIR:-/tmp}/check_floorplan.XXXXXX")
trap 'rm -rf "$work"' EXIT
misses=0

run_check() {
    python3 "$here/check_floorplan.py" --floorplan "$1" --placed "$2" --chains "$3" --pending "$here/../signoff/pending" \
        > "$work/out.txt" 2>&1
}

expect_fail() {
    name=$1
    check=$2
    shift 2
    echo "case $name"
    if run_check "$@"; then
        echo "  MISS: the check passed"
        misses=$((misses + 1))
    elif grep -q "^FAIL  $check" "$work/out.txt"; then
        grep "^FAIL  $check" "$work/out.txt" | head -1 | sed 's/^/  seen: /'
    else
        echo "  MISS: failed, but not on '$check'"
        grep "^FAIL" "$work/out.txt" | head -3 | sed 's/^/  /'
        misses=$((misses + 1))
    fi
}

# Check the unaltered run
# It must pass, so that each failure below comes from the one alteration of its case.
echo "case unaltered"
if run_check "$build/2_floorplan.def" "$build/3_place.def" "$build/scan_chains.txt"; then
    echo "  passes"
else
    echo "  MISS: the unaltered run fails"
    grep "^FAIL" "$work/out.txt" | head -3 | sed 's/^/  /'
    exit 1
fi

# Turn one south macro to face outward
sed 's/^\( *- u_colbank1\.u_mem RM_IHPSG13_\S* + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
    "$build/3_place.def" > "$work/turned.def"
expect_fail "macro turned" "orientation u_colbank1" "$build/2_floorplan.def" "$work/turned.def" "$build/scan_chains.txt"

# Move a lane 1 pin into lane gap 0
awk '/^ *- lane_data\[70\] /{pin=1} pin && /FIXED \(/{sub(/\( [0-9]+ /, "( 900000 "); pin=0} {print}' \
    "$build/3_place.def" > "$work/moved.def"
expect_fail "pin moved" "pin sides" "$build/2_floorplan.def" "$work/moved.def" "$build/scan_chains.txt"

# Move a lane 1 pin into the gap of lane 2
awk '/^ *- lane_data\[100\] /{pin=1} pin && /FIXED \(/{sub(/\( [0-9]+ /, "( 3300000 "); pin=0} {print}' \
    "$build/3_place.def" > "$work/other_lane.def"
expect_fail "pin in another lane's gap" "pin sides" "$build/2_floorplan.def" "$work/other_lane.def" "$build/scan_chains.txt"

# Drop every tenth cell from the floorplan, as a netlist smaller than the one the outline was sized for
awk '/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} inside && /^ *- / && /sg13g2_/ && ++count % 10 == 0 {next} {print}' \
    "$build/2_floorplan.def" > "$work/sparse.def"
expect_fail "netlist off the sized utilization" "utilization at the floorplan" "$work/sparse.def" "$build/3_place.def" "$build/scan_chains.txt"

# Drop one flop that is no spare from the chain order
grep -v '^0 5 ' "$build/scan_chains.txt" > "$work/short_chains.txt"
expect_fail "flop left out" "every scan flop" "$build/2_floorplan.def" "$build/3_place.def" "$work/short_chains.txt"

# Give the dropped flop a spare's name as well
# Its outputs are still wired, so the check must not take it for a spare.
flop=$(awk '$1 == 0 && $2 == 5 {print $3}' "$build/scan_chains.txt")
python3 -c 'import sys; text = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(text.replace(sys.argv[3], "spare_west_9_flop"))' \
    "$build/3_place.def" "$work/renamed.def" "$flop"
expect_fail "flop named as a spare" "every scan flop" "$build/2_floorplan.def" "$work/renamed.def" "$work/short_chains.txt"

# Give a missing chain order
expect_fail "no chain order" "input" "$build/2_floorplan.def" "$build/3_place.def" "$work/none.txt"

if [ "$misses" -eq 0 ]; then
    echo "bad input test: PASS"
else
    echo "bad input test: FAIL ($misses cases missed)"
    exit 1
fi
