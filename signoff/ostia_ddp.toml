include = ["signoff/ostia_ddp.limits.toml", "signoff/ostia_ddp.frozen.toml"]
design = "designs/ostia_ddp.json"

# The released layout is 1.0's with the 1.1 change and spare cells added by ECO, on the partition's 1.1 views.
[vars]
layout = "build/ostia_ddp_eco/final"
tap_views = "build/ddp_tap_eco/views"

[files]
synth = "build/ostia_ddp_eco/synth/ostia_ddp.synth.v"
def = "$layout/ostia_ddp.def"
gds = "$layout/ostia_ddp.gds"

[[mode]]
name = "func"
sdc = ["constraints/ostia_ddp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ostia_ddp.sdc"]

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

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
reason = "outside pins, asserted asynchronously and released through the ddp_reset_sync of each domain; ring_rst_n also reaches the core through a ddp_sync"

# Ring and core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.commit_request", "u_cfg.snapshot_request", "u_cfg.commit_ack", "u_cfg.snapshot_ack"]
reason = "four-phase commit and snapshot handshakes, each request and acknowledge through a two-flop ddp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.shadow", "u_cfg.event_minimum", "u_cfg.restart_request"]
reason = "shadow words, the minimum event size and the restart flag change by a write, which the front node voids while a commit is pending, and by a reset of the ring side, which sets them to their defaults at once; the core copies them on the clk edge that takes a commit at a line start while the synchronised commit request is seen, and the classifier 14 clk periods later, so a ring reset inside that span can meet a copy"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.snapshot", "u_cfg.filtered_snapshot"]
reason = "the status snapshot is loaded only on the synchronised request and held; the ring reads it only while SNAP_READY, set from the synchronised acknowledge, is high"

# DRC
# The kit's extra rules take over an hour on a die of this size; they run at the partition, and the top leaves
# them out as a release above 10,000 cells does.
[decks]
extra_rules = false
