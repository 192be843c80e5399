# Monywa-TRB top level after the IR-drop ECO

# The round writes the [frozen] except list of the clock buffers it moved
include = ["signoff/trb_top.limits.toml", "$build/trb_top/results/ihp-sg13g2/trb_top/ecoir/frozen_except.toml"]
design  = "designs/trb_top.json"
patience = 4

[vars]
build = "build"
# The slice's hand-off views (make slice-views); CI names the placed
# slice's abstract instead
slice = "build/trb_slice/views_ecoir"

[files]
synth = "$build/trb_top/results/ihp-sg13g2/trb_top/base/1_2_yosys.v"
odb   = "$build/trb_top/results/ihp-sg13g2/trb_top/ecoir/6_final.odb"
gds   = "$build/trb_top/results/ihp-sg13g2/trb_top/ecoir/6_final.gds"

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

# Stuck read bits and March checks at the macro pins, which the main bench may
# not reach. The probes are bound into the macro models.
[[extra_bench]]
top       = "trb_tb"
files     = ["model/trb_model.sv", "tb/trb_tb.sv", "tests/trb_macro_probe.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=bist_fault +seed=13", "+test=bist_fault +seed=14 +bist_fault=19:40:1"]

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

# IR-drop ECO on the signed-off database. The excepted names are the clock
# buffers that the round moved (none in run r22), which it lists in the
# included frozen_except.toml; the round stops on any other cell it would
# list.
[frozen]
start  = "$build/trb_top/results/ihp-sg13g2/trb_top/eco2/6_final.odb"
keep   = ["logic", "placement", "clock_tree", "pins", "outline"]
reason = "clock buffers crowding a hot spot are spread to free sites nearby"

# Power, drop and the handed-over activity come from the bench's power-virus
# window (requirement 5).
[power]
workload = "+test=workload +seed=12"
from_ns  = "power_window_start_ns"
to_ns    = "power_window_end_ns"
