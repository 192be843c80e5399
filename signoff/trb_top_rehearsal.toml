# Monywa-TRB top level: rehearsal of a metal-only change

# The change in eco/rehearsal on the IR ECO database (make top-metal-eco),
# judged with the top's limits, on the slice after its own rehearsal. The
# design is the patched copy of the RTL, both levels' patches applied,
# without the benches, whose function the rehearsal does not claim.
include = "signoff/trb_top.limits.toml"
design  = "$build/eco/rehearsal/trb_top/trb_top.json"
patience = 4

[vars]
build = "build"
# The slice's views after its own rehearsal, whose sign-off the levels check
# reads
slice = "build/trb_slice/views_eco_rehearsal"

[files]
synth = "$build/eco/rehearsal/trb_top/synth/results/ihp-sg13g2/trb_top/base/1_2_yosys.v"
odb   = "$build/trb_top/results/ihp-sg13g2/trb_top/eco_rehearsal/6_final.odb"
gds   = "$build/trb_top/results/ihp-sg13g2/trb_top/eco_rehearsal/6_final.gds"

# Scan data outside shift: 30% of the core clock, as in shift
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "mbist"]
input_pct  = [0, 30]
output_pct = [0, 30]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/trb_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trb_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/trb_top.mbist.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "trb_slice"
lef  = "$slice/trb_slice.lef"
gds  = "$slice/trb_slice.gds"
lib.slow    = "$slice/trb_slice_slow.lib"
lib.typical = "$slice/trb_slice_typ.lib"
lib.fast    = "$slice/trb_slice_fast.lib"
report      = "$build/signoff/trb_slice_rehearsal/report.json"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout flow; the ports stand in the RTL with scan_out tied low"

# Clock-domain crossings (specification, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from   = ["u_accept_fifo.rd_gray", "u_accept_fifo.wr_gray", "u_accept_path.bist_ack", "u_bist_ctrl.bist_req",
          "u_busy_ctrl.accept_ok", "u_busy_ctrl.warning_core"]
reason = "Gray pointers of the accept FIFO; BIST request and acknowledge held until answered; busy levels held for many crossings"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_ctrl.u_core_bx_sync.stage1", "u_reset_ctrl.u_core_sync.stage1"]
reason = "asynchronous core reset port, whose fall and rise pass a two-stage synchronizer in each domain it reaches"

[[crossing]]
scheme = "reset"
from   = ["rst_bx_n"]
to     = ["u_reset_ctrl.u_bx_core_sync.stage1", "u_reset_ctrl.u_bx_sync.stage1"]
reason = "asynchronous crossing-clock reset port, whose fall and rise pass a two-stage synchronizer in each domain it reaches"

[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["u_reset_ctrl.u_axi_bx_sync.stage1", "u_reset_ctrl.u_axi_sync.stage1"]
reason = "asynchronous AXI reset port, whose fall and rise pass a two-stage synchronizer in each domain it reaches"

[[crossing]]
scheme = "qualified"
from   = ["u_accept_fifo.entry"]
reason = "accept FIFO words, read in clk_core only once the synchronized Gray write pointer shows them written"

# Ports the interface leaves unused (Interface, AXI4-Lite register slave)
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10) only, so bit 0 is always low"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
          "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
          "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers sit on word addresses and are written whole; no writable register field reaches above bit 10"

# Metal and via layers alone: the same cells in the same places, fill
# included, as the hand-off database
[frozen]
start  = "$build/trb_top/results/ihp-sg13g2/trb_top/ecoir/6_final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change wires spare cells and cuts their ties"

# Power, drop and the handed-over activity come from the bench's power-virus
# window (requirement 5).
[power]
workload = "+test=workload +seed=12"
from_ns  = "power_window_start_ns"
to_ns    = "power_window_end_ns"
