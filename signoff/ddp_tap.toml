include = "signoff/ddp_tap.limits.toml"
design = "designs/ddp_tap.json"

# The released layout is 1.0's with spare cells added by ECO; -D layout=build/ddp_tap/final judges 1.0.
[vars]
layout = "build/ddp_tap_eco/final"

[files]
synth = "build/ddp_tap/synth/ddp_tap.synth.v"
def = "$layout/ddp_tap.def"
gds = "$layout/ddp_tap.gds"

# Release 1.1 adds spare cells and their ties to the 1.0 layout and nothing else.
[frozen]
start = "build/ddp_tap/final/ddp_tap.def"
keep = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare*"]
reason = "the spare cells and the tie cells that hold their inputs, all named spare_*, are the only cells that release 1.1 adds to the partition"

[[mode]]
name = "func"
sdc = ["constraints/ddp_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ddp_tap.sdc"]

# Port budgets, one set for all four copies and both modes (doc/budgets.rst)
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "score_*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 24.0]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 24.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 24.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15.0

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the chain outputs low"

# Ring and core
[[crossing]]
scheme = "other"
from = ["u_cfg.shadow_base", "u_cfg.shadow_shift"]
to = ["u_cfg.base", "u_cfg.shift"]
reason = "BASE and SHIFT change only on ring_clk: by a write, which the top's front node voids while a commit is pending, and by the defaults, which the node loads on the second ring_clk edge after its release from a reset, more than three ring_clk periods after the reset has withdrawn the top's commit request; the core copies them only on the apply flag of tap_ctrl, two clk cycles after the top has taken a commit on its synchronised request and no later than five clk periods after a withdrawal, and not on the first apply after a core reset, which keeps the reset values"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition carries the plan's scan interface, but the top bypasses its reset pins in shift mode, so no logic inside reads test_mode"
