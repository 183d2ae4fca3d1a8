kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 1.2                  # top share of 1.6% at peak power (2% at 1.25 times)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk", "tck"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# PORTS

[[timing.port]]
name = ["smp*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["enc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 4.25]
load_ff = 40

[[timing.port]]
name = ["evt_ready"]
modes = ["func", "bist"]
input_ns = [0.0, 4.25]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func", "bist"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 20

# GOALS

[[goal]]
figure = "bench_bins_per_cycle"
min = 1.0

# OUTLINE
# The L's bounding box at 52% utilization: 604,594 um2 of standard cells after
# routing need 1,162,681 um2 of free core, and the core's free area changes by
# 0.75 H = 1,491 um2 for each um of W at H = 1,988.28 um.
[[goal]]
figure = "die_area_um2"
max = 7430000
