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

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and every domain shifts on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.front_req_q", "u_regport.core_ack_q"]
reason = "four-phase register handshake: request into clk_core, acknowledge into clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_we_q", "u_regport.hold_addr_q", "u_regport.hold_wdata_q", "u_regport.core_rdata_q"]
reason = "payload held by the handshake: written before the request rises and read only after the synchronized request or acknowledge"
