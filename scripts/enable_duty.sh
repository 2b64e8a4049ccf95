#!/usr/bin/env bash
# Register load duty on the workload
set -eu

cd "$(dirname "$0")/.."
OUT=${DUTY_OUT:-build/duty}
RTL=${DUTY_RTL:-rtl}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$OUT"

# Build the bench with the duty counters bound into the units
echo "building the bench with duty counters in $OUT"
verilator --binary --timing -Wno-fatal -j 4 --top-module marmot_fbc_tb --Mdir "$OUT/obj" -o marmot_fbc_tb \
  model/fbc_model.sv tb/fbc_ahb_checker.sv tb/fbc_hold_checker.sv tb/marmot_fbc_tb.sv "$RTL"/*.v \
  scripts/enable_duty.sv \
  "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  "$KIT"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$KIT"/sg13g2_stdcell/verilog/sg13g2_udp.v \
  "$KIT"/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

# Run the workload
echo "running the workload"
"$OUT/obj/marmot_fbc_tb" +test=workload +period_ns=4.629 > "$OUT/workload.log" 2>&1
grep -v '^- ' "$OUT/workload.log" | grep -q '^BENCH PASS$' || { echo "workload failed"; tail "$OUT/workload.log"; exit 1; }

# Sum the duty of each group
grep '^DUTY ' "$OUT/workload.log" > "$OUT/duty.txt" || { echo "no duty counts in the log"; exit 1; }
awk '{
  n = NF; loads = $n; cycles = $(n-1); width = $(n-2); name = $(n-3)
  group = $2; for (i = 3; i < n - 3; i++) group = group " " $i
  if (cycles == 0) { print "no clock edges counted in " name; bad = 1; next }
  bits[group] += width * cycles; on[group] += loads; count[group]++
}
END {
  printf "%-16s %6s %8s\n", "group", "counts", "duty %"
  for (g in bits) printf "%-16s %6d %8.2f\n", g, count[g], 100.0 * on[g] / bits[g]
  exit bad
}' "$OUT/duty.txt" | sort | tee "$OUT/duty_groups.txt"
