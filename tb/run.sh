#!/usr/bin/env bash
# Marmot-FBC bench runs
set -u

RUNS=(
  "+test=lines"
  "+test=cells"
  "+test=conflicts"
  "+test=pingpong"
  "+test=flush"
  "+test=ahb"
  "+test=core_reset"
  "+test=fabric_reset"
  "+test=resets"
  "+test=workload"
  "+test=overload"
  "+test=random +seed=1"
)

PERIOD_NS=4.629

cd "$(dirname "$0")/.."
OUT=${TB_OUT:-build/tb}
RTL=${TB_RTL:-rtl}
BUILD=$OUT/obj
LOGS=$OUT/logs
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD" "$LOGS"

# Build the bench once
echo "building the bench in $BUILD"
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module marmot_fbc_tb --Mdir "$BUILD" -o marmot_fbc_tb \
    model/fbc_model.sv tb/fbc_ahb_checker.sv tb/fbc_hold_checker.sv tb/marmot_fbc_tb.sv "$RTL"/*.v \
    "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$KIT"/sg13g2_stdcell/verilog/sg13g2_udp.v \
    "$KIT"/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$LOGS/build.log" 2>&1; then
  tail -20 "$LOGS/build.log"
  echo "bench build failed"
  exit 1
fi

# Run every entry, each judged by its last line
passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$LOGS/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$BUILD/marmot_fbc_tb" $run +period_ns=$PERIOD_NS +verilator+error+limit+100 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=pass
  else
    failed=$((failed + 1))
    verdict=FAIL
    first=$(grep -m1 'BENCH FAIL\|%Error\|^ERROR' "$log")
    [ -n "$first" ] && last=$first
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$last"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
