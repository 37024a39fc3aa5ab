# ddp_tap_sp: the partition of the half-rate derivative on single-port memories, placed four times in ostia_ddp_sp
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 22,000 cells of one partition
cells = 44000

[limits]
# The 3% static drop is shared between the levels: 1.5% here, 1.5% in the top
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# Scan shift on the core clock pin, 25 MHz
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Configuration ring, 25 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# Outline ceiling: 0.404 mm2 of single-port macros in two count rows and the history row with their channels, about 1,280 x 630 um
[[goal]]
figure = "die_area_um2"
max = 850000
