#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
bench=$root/tests/reset/reset_check_tb.sv
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

out=""
rtl_dir=$root/rtl
break_rtl=0
netlists=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --break-rtl) break_rtl=1; shift ;;
        --*) echo "reset check: unknown option $1"; exit 2 ;;
        *) netlists+=("$1"); shift ;;
    esac
done
if [[ -z $out ]]; then
    echo "reset check: FAIL, needs --out DIR, then netlists to check besides the RTL"
    exit 2
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)

models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
)
for model in "${models[@]}"; do
    if [[ ! -r $model ]]; then
        echo "reset check: FAIL, cannot read the kit model $model"
        exit 1
    fi
done

# List the RTL in the order that design.json gives
mapfile -t rtl_names < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$root/design.json")
if [[ ${#rtl_names[@]} -eq 0 ]]; then
    echo "reset check: FAIL, no RTL files in design.json"
    exit 1
fi

# Remove the reset of res_valid in a copy of the RTL
# The result stage then holds res_valid unknown while res_ready stays low, which the check must see.
if [[ $break_rtl -eq 1 ]]; then
    rm -rf "$out/broken_rtl"
    cp -r "$rtl_dir" "$out/broken_rtl"
    rtl_dir=$out/broken_rtl
    python3 - "$rtl_dir/fbc_result.v" <<'EDIT' || exit 1
import sys
path = sys.argv[1]
text = open(path).read()
line = "            res_valid  <= 1'b0;\n"
if text.count(line) != 1:
    sys.exit("reset check: FAIL, the reset of res_valid was not found exactly once in " + path)
open(path, "w").write(text.replace(line, ""))
print("reset check: removed the reset of res_valid in " + path)
EDIT
fi

failures=0
runs=0
cases=(start_high start_low test_toggle test_leave)

# Run the bench once for one design and one case
# The test_mode cases change test_mode while both resets are asserted, as the interface allows.
check() {
    local name=$1 case=$2 lanes=$3 scan=$4
    shift 4
    local start_low=0 test_start=0 test_changes=0
    case $case in
        start_high) ;;
        start_low) start_low=1 ;;
        test_toggle) test_changes=2 ;;
        test_leave) start_low=1; test_start=1; test_changes=1 ;;
        *) echo "reset check: unknown case $case"; exit 2 ;;
    esac
    local label=$name.$case
    local list=$out/$label.f
    local log=$out/$label.log
    printf '%s\n' "${models[@]}" "$@" "$bench" > "$list"
    echo "reset check: $label"
    local begin=$SECONDS
    "$simulate" --log "$log" --top reset_check_tb --param "LANES=$lanes" --param "CHECK_SCAN_OUT=$scan" \
        --param "START_LOW=$start_low" --param "TEST_MODE_START=$test_start" \
        --param "TEST_MODE_CHANGES=$test_changes" --timeout 1800 "$list"
    local status=$?
    {
        grep -E '^\[[0-9]+\] reset check' "$log"
        grep '^ERROR' "$log" | head -3
        grep '^reset check:' "$log"
    } | sed 's/^/  /'
    runs=$((runs + 1))
    if [[ $status -eq 0 ]] && [[ $(tail -n 5 "$log" | grep -c '^RESET CHECK PASS$') -eq 1 ]]; then
        echo "  PASS ($((SECONDS - begin)) s)"
    else
        echo "  FAIL (simulator exit $status, $((SECONDS - begin)) s, log $log)"
        failures=$((failures + 1))
    fi
}

# Check the RTL
rtl_files=()
for name in "${rtl_names[@]}"; do
    rtl_files+=("$rtl_dir/$(basename "$name")")
done
rtl_label=rtl
[[ $break_rtl -eq 1 ]] && rtl_label=broken_rtl
for case in "${cases[@]}"; do
    check "$rtl_label" "$case" 3 0 "${rtl_files[@]}"
done

# Check each netlist, with scan_out as well
for netlist in "${netlists[@]}"; do
    if [[ ! -r $netlist ]]; then
        echo "reset check: cannot read $netlist"
        failures=$((failures + 1))
        continue
    fi
    lanes=$(sed -n -E 's/^ *output +\[([0-9]+):0\] +lane_ready *;.*/\1/p' "$netlist" | head -1)
    if [[ -z $lanes ]]; then
        echo "reset check: no lane_ready output in $netlist"
        failures=$((failures + 1))
        continue
    fi
    label=$(basename "$(dirname "$netlist")").$(basename "$netlist" .v)
    path=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
    for case in "${cases[@]}"; do
        check "$label" "$case" $((lanes + 1)) 1 "$path"
    done
done

# Report
if [[ $break_rtl -eq 1 ]]; then
    if [[ $failures -eq $runs ]]; then
        echo "reset check break demo: PASS, all $runs runs on the broken RTL failed"
        exit 0
    fi
    echo "reset check break demo: FAIL, $((runs - failures)) of $runs runs on the broken RTL passed"
    exit 1
fi
echo "reset check: $((runs - failures)) passed, $failures failed"
[[ $failures -eq 0 ]]
