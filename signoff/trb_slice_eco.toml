# Monywa-TRB slice partition after the IR-drop ECO

# The round writes the [frozen] except list of the clock buffers it moved
include = ["signoff/trb_slice.limits.toml", "$build/trb_slice/results/ihp-sg13g2/trb_slice/ecoir/frozen_except.toml"]
design  = "designs/trb_slice.json"

[vars]
build = "build"

[files]
synth = "$build/trb_slice/results/ihp-sg13g2/trb_slice/base/1_2_yosys.v"
odb   = "$build/trb_slice/results/ihp-sg13g2/trb_slice/ecoir/6_final.odb"
gds   = "$build/trb_slice/results/ihp-sg13g2/trb_slice/ecoir/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/trb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trb_slice.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/trb_slice.mbist.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's derandomizer banks, which the top-level bench instantiates around
# the slice
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets: the slice's own share of each boundary path, from the mean
# clock arrival at its registers. The default is the scan share (30% of the
# core period); every functional interface takes more.
[[timing.port]]
name      = "*"
input_ns  = [0.5, 2.6]
output_ns = [0.0, 2.6]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

[[timing.port]]
name      = ["bx_obj*"]
input_ns  = [0.2, 9.0]

[[timing.port]]
name      = ["bx_waddr*", "bx_wen", "rst_bx_n"]
input_ns  = [0.5, 12.5]

[[timing.port]]
name      = ["acc_valid", "acc_addr*", "acc_len*", "acc_lost", "acc_abort", "bist_start", "rst_core_n", "slc_*"]
input_ns  = [0.5, 4.35]

[[timing.port]]
name      = ["acc_ready", "bist_done", "bist_fail*", "up_ready"]
output_ns = [0.0, 4.35]

[[timing.port]]
name      = ["up_data*", "up_valid", "up_last", "up_end"]
input_ns  = [0.2, 4.35]

[[timing.port]]
name      = ["dn_data*", "dn_valid", "dn_last", "dn_end"]
output_ns = [0.0, 4.55]

[[timing.port]]
name      = ["dn_ready"]
input_ns  = [0.2, 4.55]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.5, 12.0]
output_ns = [0.0, 12.0]

# The top-level bench, with the slice at dut.u_slice0 inside trb_top
[[extra_bench]]
top       = "trb_tb"
files     = ["rtl/trb_accept_fifo.sv", "rtl/trb_accept_path.sv", "rtl/trb_axi_regs.sv", "rtl/trb_bist_ctrl.sv",
             "rtl/trb_broadcast.sv", "rtl/trb_builder.sv", "rtl/trb_busy_ctrl.sv", "rtl/trb_derandomizer.sv",
             "rtl/trb_event_side.sv", "rtl/trb_readout.sv", "rtl/trb_reset_ctrl.sv", "rtl/trb_rule_check.sv",
             "rtl/trb_sram_1p.sv", "rtl/trb_sync.sv", "rtl/trb_top.sv", "model/trb_model.sv", "tb/trb_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=full +seed=1", "+test=sparse +seed=2", "+test=overlap +seed=3", "+test=rules +seed=4",
             "+test=backpressure +seed=5", "+test=reset_bx +seed=6", "+test=reset_core +seed=7",
             "+test=reset_axi +seed=8", "+test=reset_all +seed=9", "+test=axi +seed=10", "+test=bist +seed=11",
             "+test=workload +seed=12"]

# Stuck read bits and March checks at the macro pins, which the main bench may
# not reach. The probes are bound into the macro models.
[[extra_bench]]
top       = "trb_tb"
files     = ["rtl/trb_accept_fifo.sv", "rtl/trb_accept_path.sv", "rtl/trb_axi_regs.sv", "rtl/trb_bist_ctrl.sv",
             "rtl/trb_broadcast.sv", "rtl/trb_builder.sv", "rtl/trb_busy_ctrl.sv", "rtl/trb_derandomizer.sv",
             "rtl/trb_event_side.sv", "rtl/trb_readout.sv", "rtl/trb_reset_ctrl.sv", "rtl/trb_rule_check.sv",
             "rtl/trb_sram_1p.sv", "rtl/trb_sync.sv", "rtl/trb_top.sv", "model/trb_model.sv", "tb/trb_tb.sv",
             "tests/trb_macro_probe.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=bist_fault +seed=13", "+test=bist_fault +seed=14 +bist_fault=5:17:0",
             "+test=bist +seed=15 +bist_fault=10:23:1"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the ports stand in the RTL with scan_out tied low"

# IR-drop ECO on the signed-off database. The excepted names are the clock
# buffers that the round moved (13 in run r22), which it lists in the
# included frozen_except.toml; the round stops on any other cell it would
# list.
[frozen]
start  = "$build/trb_slice/results/ihp-sg13g2/trb_slice/eco2/6_final.odb"
keep   = ["logic", "placement", "clock_tree", "pins", "outline"]
reason = "clock buffers crowding a hot spot are spread to free sites nearby"

# Power, drop and the handed-over activity come from the bench's power-virus
# window (requirement 5).
[power]
workload = "+test=workload +seed=12"
from_ns  = "power_window_start_ns"
to_ns    = "power_window_end_ns"
