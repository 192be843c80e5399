# Monywa-TRB top level: the specification's limits

kind  = "block"
kit   = "ihp-sg13g2"
cells = 26000                       # twice the top level's own estimate of 13,000

[limits]
ir_drop_pct = 1.0                   # 15 of the 24 mV allowed at 1.25 x power-virus power; a slice takes the other 9 mV

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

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
name           = ["clk_axi"]
modes          = ["func", "mbist"]
period_ns      = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name           = ["clk_bx"]
modes          = ["func", "mbist"]
period_ns      = 24.95
uncertainty_ns = [0.05, 0.749]

# Port budgets
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name     = ["bx_obj*", "bx_algo*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 8.7]

[[timing.port]]
name      = ["trg_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 13.7]
output_ns = [0.0, 13.7]
load_ff   = 30.0

[[timing.port]]
name      = ["axi_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name      = ["ro_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: one readout beat per core cycle while an event streams
[[goal]]
figure = "bench_readout_beats_per_cycle"
min    = 1.0

# Outline: the strip with its top column at 52% utilization and 40 um
# channels, 6,147 x 1,334 um at RTL freeze, with 0.6% for closure
[[goal]]
figure = "die_area_um2"
max    = 8250000
