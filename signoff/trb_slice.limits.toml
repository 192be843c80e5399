# Monywa-TRB slice partition: the specification's limits

kind  = "block"
kit   = "ihp-sg13g2"
cells = 32000                       # twice the slice's estimate of 16,000

[limits]
ir_drop_pct = 0.6                   # 9 of the 24 mV allowed at 1.25 x power-virus power; the top takes the other 15 mV

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = ["clk_bx"]
modes          = ["func", "mbist"]
period_ns      = 24.95
uncertainty_ns = [0.05, 0.749]

# Outline: the slice at 52% utilization, 1,249 x 1,263 um at RTL freeze,
# with 1.5% for pin and channel adjustments during closure
[[goal]]
figure = "die_area_um2"
max    = 1600000
