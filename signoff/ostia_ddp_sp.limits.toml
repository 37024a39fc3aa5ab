# ostia_ddp_sp: the top level of the half-rate derivative, with four ddp_tap_sp partitions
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

# Sustained run at half rate: one line every 576 cycles (256 words, one every second cycle, and 64 idle cycles)
[[goal]]
figure = "bench_line_cycles"
max = 576

# Pixel to map entry: one line period plus 20 cycles
[[goal]]
figure = "bench_latency_cycles"
max = 596

# Outline ceiling: the 2:1 die around four partitions of the derivative, about 2,960 x 1,480 um
[[goal]]
figure = "die_area_um2"
max = 4500000
