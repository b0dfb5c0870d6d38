# Cowberry-EMIP sign-off configuration, revision B
include = "signoff/emip.limits.toml"
design = "eco/design_revb.json"
patience = 4

# synth is the patched RTL synthesized by make revb-synth, and the layout is the metal-only
# ECO of revision A's final database.
[files]
synth = "build/revb/1_synth.v"
odb = "build/revb/6_final.odb"
gds = "build/revb/6_final.gds"

# Metal-only respin
[frozen]
start = "build/emip/6_final.odb"
keep = [
    "placement",    # no cell is added, moved or removed, so the spares are used where they stand
    "base_layers",  # the masks below Metal1 are revision A's, which the GDS XOR shows
    "clock_tree",   # the reserved spare flop already hangs on the status register's leaf
    "ports",
    "pins",
    "pin_order",
    "outline",
]
# The signal layers Metal1 to Metal5 and their vias may change, so none of them is held.
# The grid above them is not touched by the ECO.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision B is a metal-only change from spare cells: only the signal layers Metal1 to Metal5 and their vias may differ from revision A, while the cells, their places, the clock tree, the ports and pins, the outline and the grid on TopMetal1 and TopMetal2 stay as revision A built them"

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
workload = "test=workload,case_prefix=revb_"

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
