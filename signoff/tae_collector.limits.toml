kind = "block"
kit = "ihp-sg13g2"
cells = 35000                      # twice the planned 17,500

[limits]
ir_drop_pct = 0.4                  # partition share of 1.6% at peak power (2% at 1.25 times)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# OUTLINE
# At 53% utilization, 232,993 um2 of standard cells after routing need
# 439,609 um2 of free core beside the four SRAM outlines (600,410 um2), with
# the core-to-die spacing on each side.
[[goal]]
figure = "die_area_um2"
max = 1060000
