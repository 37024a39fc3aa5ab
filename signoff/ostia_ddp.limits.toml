# ostia_ddp: the top level, with four ddp_tap partitions
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 25,000 cells of the top's own logic
cells = 50000

[limits]
# The 3% static drop is shared between the levels: 1.5% here, 1.5% in each partition
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# Pixel taps from the stream hub
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.6]

# Defect map to the hub
[[timing.port]]
name = "map_*"
modes = ["func"]
output_ns = [0.0, 3.2]

# Event ready from the farther DMA
[[timing.port]]
name = "ev_ready"
modes = ["func"]
input_ns = [0.0, 4.0]

# Event data and valid
[[timing.port]]
name = "ev_*"
modes = ["func"]
output_ns = [0.0, 3.2]

# Register ring, of its 40 ns period
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 15.0

# Sustained run: one line every 320 cycles
[[goal]]
figure = "bench_line_cycles"
max = 320

# Pixel to map entry: one line period plus 20 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 340

# Outline fixed at RTL freeze: 3,515.52 x 1,757.76 um, the 2:1 die around four partitions
[[goal]]
figure = "die_area_um2"
max = 6180000
