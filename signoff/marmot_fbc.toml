include = "signoff/marmot_fbc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/marmot_fbc/1_synth.v"
def = "build/marmot_fbc/7_eco.def"
gds = "build/marmot_fbc/7_eco.gds"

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

# Power on the workload at four lanes: release 1.1.1's 55 mW a lane, kept per lane
[[goal]]
figure = "power_mw"
max = 220

[decks]
extra_rules = false

# AHB-Lite inputs that a word-only register file does not read
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize"]
reason = "registers are word aligned and every access is taken as a word access, whatever ahb_hsize says (Marmot-FBC interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is NONSEQ or SEQ, told apart from IDLE and BUSY by ahb_htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 19 (CLUSTER.COLUMN_DISTANCE), so the upper write data is never stored"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rstgen.u_rst_sync.stage1", "u_rstgen.u_rst_sync.stage2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released by the two-flop synchronizer on the fast clock"

# Request, acknowledge and status levels between the fabric and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_req", "u_ahb.rd_req", "u_control.cfg_ack", "u_control.rd_ack", "u_control.core_ready",
        "u_control.flush_busy", "u_control.reload_request", "u_control.core_in_reset"]
reason = "four-phase request and acknowledge levels and slow status levels, each through a two-flop synchronizer"

# Data held across the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_addr", "u_ahb.cfg_data"]
reason = "the fabric holds the configuration write from cfg_req rising until cfg_ack is seen, or until it withdraws a FLUSH word once it sees the core in reset, and the core loads a word only on its synchronized cfg_req"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.rd_addr"]
reason = "the fabric holds the read address from rd_req rising until rd_ack is seen, and the core uses it only on its synchronized rd_req"

[[crossing]]
scheme = "qualified"
from = ["u_control.rd_data", "u_control.rd_error"]
reason = "the core holds the read data and error from rd_ack rising until rd_req falls, and the fabric takes them only on its synchronized rd_ack"

# Checks of the data held over the fabric and core handshakes. They bind into fbc_ahb and fbc_control,
# which the main bench may not reach because it also runs on the netlists, so this bench is the main one
# with those checks added, on the runs that reset either side during transfers.
[[extra_bench]]
top = "marmot_fbc_tb"
files = ["model/fbc_model.sv", "tb/fbc_ahb_checker.sv", "tb/fbc_hold_checker.sv", "tb/marmot_fbc_tb.sv"]
plusargs = ["+test=ahb", "+test=core_reset", "+test=fabric_reset", "+test=resets"]
timescale = "1ns/1ps"
