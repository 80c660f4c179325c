# Nerite-HTF tile: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the cells of the first synthesis at ROWS 12 (about 55,000)
cells = 110000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

# Clocks by mode
[[timing.clock]]
name = "trg_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
