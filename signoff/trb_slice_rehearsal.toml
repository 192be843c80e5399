# Monywa-TRB slice partition: rehearsal of a metal-only change

# The change in eco/rehearsal on the IR ECO database (make slice-metal-eco),
# judged with the slice's limits. The design is the patched copy of the RTL
# without the benches, whose function the rehearsal does not claim.
include = "signoff/trb_slice.limits.toml"
design  = "$build/eco/rehearsal/trb_slice/trb_slice.json"

[vars]
build = "build"

[files]
synth = "$build/eco/rehearsal/trb_slice/synth/results/ihp-sg13g2/trb_slice/base/1_2_yosys.v"
odb   = "$build/trb_slice/results/ihp-sg13g2/trb_slice/eco_rehearsal/6_final.odb"
gds   = "$build/trb_slice/results/ihp-sg13g2/trb_slice/eco_rehearsal/6_final.gds"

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

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the ports stand in the RTL with scan_out tied low"

# Metal and via layers alone: the same cells in the same places, fill
# included, as the hand-off database
[frozen]
start  = "$build/trb_slice/results/ihp-sg13g2/trb_slice/ecoir/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change wires spare cells and cuts their ties"

# Power, drop and the handed-over activity come from the bench's power-virus
# window (requirement 5).
[power]
workload = "+test=workload +seed=12"
from_ns  = "power_window_start_ns"
to_ns    = "power_window_end_ns"
