#!/usr/bin/env bash
# Equivalence check job
#
# usage: tools/equiv.sh JOB_DIR REFERENCE NETLIST FINDINGS [HINTS]
set -euo pipefail

job_dir=$1
reference=$2
netlist=$3
findings=$4
hints=${5:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
wall=${EQUIV_WALL_S:-1800}

# Lay out the job in the real folder, inputs one level below
mkdir -p "$job_dir"
job_dir=$(cd "$job_dir" && pwd -P)
rm -rf "$job_dir/in" "$job_dir/report.json" "$job_dir/eqcheck.log"
mkdir -p "$job_dir/in"
cp "$reference" "$job_dir/in/reference.v"
cp "$reference.boxes" "$job_dir/in/reference.v.boxes"
# Merge the clock tree's gate copies into their gates, after a check of their inputs
# The clock tree copies a register-group gate beside each cluster of its registers; the reference has
# one gate for each group, and the checker pairs neither the copies nor their latches. Each input of a
# copy must trace to its gate's net through buffers and inverters, or an enable must have its gate's truth
# table; a copy that fails stops the job.
python3 "$(dirname "$0")/merge_gate_copies.py" "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$netlist" "$job_dir/in/netlist.v" --report "$job_dir/merged_copies.txt"

# Take a port off the netlist's copy, as it is off the reference
if [[ -n ${REMOVE_PORT:-} ]]; then
    python3 - "$job_dir/in/netlist.v" "$REMOVE_PORT" <<'EDIT'
import re
import sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head = re.search(r"module\s+marmot_fbc\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in head.group(1).split(",") if name.strip() != port]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"equivalence: no output {port} in {path}")
open(path, "w").write(text)
EDIT
fi
hint_line=""
if [[ -n "$hints" ]]; then
    cp -r "$hints" "$job_dir/in/hints"
    hint_line="hints: ['in/hints']"
fi

# Let an unknown value of the RTL match anything where the reference has one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$findings"; then
    golden_x=dont_care
fi

# Write the job
# Several clocks need control_rule off, so glitches and crossings are left to sign-off.
cat > "$job_dir/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'marmot_fbc'
verilog_design2_top: 'marmot_fbc'
liberty_files: ['$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib', '$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_fast', 'hclk']
control_rule: off
constants: {scan_en: 0}
$hint_line
threads: ${THREADS:-8}
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB

# Run the checker; only exit 0 is a proof
echo "equivalence: $netlist against $reference in $job_dir"
cd "$job_dir"
status=0
timeout $((wall + 300)) eqcheck --config job.yaml > run.txt 2>&1 || status=$?
grep -E 'Verdict|ERROR|error' run.txt | tail -5 || true
if [[ $status -ne 0 ]]; then
    echo "equivalence: FAIL (exit $status), see $job_dir/run.txt"
    exit 1
fi
echo "equivalence: PASS"
