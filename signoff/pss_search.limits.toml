kind = "block"
kit = "ihp-sg13g2"
cells = 35000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# outline fixed at RTL freeze: 1,615.68 x 680.40 um
[[goal]]
figure = "die_area_um2"
max = 1099400
