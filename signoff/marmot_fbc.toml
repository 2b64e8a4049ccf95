include = "signoff/marmot_fbc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/marmot_fbc/1_synth.v"
def = "build/marmot_fbc/6_final.def"
gds = "build/marmot_fbc/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains, south edge, the specification's scan budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched into 16 chains after the first global placement"

[power]
workload = "test=workload"

[decks]
extra_rules = false
