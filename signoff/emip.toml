# Cowberry-EMIP sign-off configuration, revision A
include = "signoff/emip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/emip/1_synth.v"
odb = "build/emip/6_final.odb"
gds = "build/emip/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field reaches above bit 23 (INIT_SCALE is [23:0], interface, register map), so a write ignores the top byte"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.front_req_q", "u_regport.core_ack_q"]
reason = "four-phase register handshake: request into clk_core, acknowledge into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["acc_write", "acc_addr", "u_regmap.history_region", "acc_wdata", "u_regport.core_rdata_q"]
reason = "payload held by the handshake: written before the request rises and read only after the synchronized request or acknowledge. Synthesis names the holding registers of the register port by the nets they drive: acc_write, acc_addr and acc_wdata, with acc_addr[11] as u_regmap.history_region"
