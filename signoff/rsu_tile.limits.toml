# Colugo-RSU lane tile: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the tile's planned 27,000 cells
cells = 54000

[limits]
# Static drop inside the tile; the top keeps 2.0% of the 3% per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.889

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.025]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline fixed at RTL freeze: 38.988 x 119.880 um, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4674
