include = ["signoff/ostia_ddp_sp.limits.toml"]
design = "designs/ostia_ddp_sp.json"

# Release 4.0: the half-rate top on four ddp_tap_sp partitions and two single-port score-line macros, in its own
# outline with the pins of the main part. The constraints are the main part's at 8.0 ns.
[vars]
layout = "build/ostia_ddp_sp/final"
tap_views = "build/ddp_tap_sp/views"

[files]
synth = "build/ostia_ddp_sp/synth/ostia_ddp.synth.v"
def = "$layout/ostia_ddp.def"
gds = "$layout/ostia_ddp.gds"

[[mode]]
name = "func"
sdc = ["constraints/ostia_ddp.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/ostia_ddp.sdc"]
vars = { CLK_PERIOD_NS = "8.0" }

# Port budgets in shift mode: the hub's and the ring's as in func mode, against the shift clock, and the
# tester's quarter of the 40 ns shift period on the chains
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ev_ready"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

# The chain outputs in both modes, stated: the tester strobes them in shift mode, and the functional mode keeps
# their hold check
[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 10.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The released top's score-line macro: placed nowhere here, its LEF lets [frozen] read the released layout
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Hardened partition, four copies
[[macro]]
name = "ddp_tap"
lef = "$tap_views/ddp_tap.lef"
gds = "$tap_views/ddp_tap.gds"
lib = { slow = "$tap_views/ddp_tap_slow.lib", typical = "$tap_views/ddp_tap_typ.lib", fast = "$tap_views/ddp_tap_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the chain outputs low"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses every reset synchroniser and partition reset pin, and the tester holds both resets high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the ddp_reset_sync of each domain; the core sees a ring reset only through the commit request's ddp_sync, as the withdrawn request and the cleared started flag"

# Ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.commit_request", "u_cfg.snapshot_request", "u_cfg.commit_ack", "u_cfg.snapshot_ack", "u_cfg.ring_started"]
reason = "four-phase commit and snapshot handshakes, each request and acknowledge through a two-flop ddp_sync; the ring side's started flag crosses beside the commit request in the same ddp_sync, and the core counts the request only while it sees the flag"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.shadow", "u_cfg.restart_request"]
reason = "the shadow words, EV_MIN among them, and the restart flag change only on ring_clk: by a write, which the front node voids while a commit is pending, and by the defaults, which the ring side loads on the edge that raises the default commit's request, more than three ring_clk periods after a reset has withdrawn the request; the core copies them only on the clk edge that takes a commit at a line start while it sees the synchronised request, no later than three clk periods after a withdrawal, and keeps the thresholds and EV_MIN in its own registers"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snapshot", "u_cfg.filtered_snapshot"]
reason = "the status snapshot is loaded only on the synchronised request and held; the ring reads it only while SNAP_READY, set from the synchronised acknowledge, is high"

# DRC
# The kit's extra rules take over an hour on a die of this size; they run at the partition, and the top leaves
# them out as a release above 10,000 cells does.
[decks]
extra_rules = false

# The derivative runs at the main part's 125 MHz
[[goal]]
figure = "period_ns"
max = 8.0

# The hub sees the released top's ports and pin order on its south and west edges; the outline is the
# derivative's own, so the pins' places and the wires are new
[frozen]
start = "build/ostia_ddp_3_1/final/ostia_ddp.def"
keep = ["ports", "pin_order"]
reason = "the derivative replaces the released top on the same hub and host connections, so every port and the order of the pins along each edge stay as released"
