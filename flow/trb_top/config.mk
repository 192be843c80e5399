# ------------------------------------------------------------------------------
# config.mk    ORFS settings for the trb_top level
# ------------------------------------------------------------------------------

TOP_FLOW  = flow/trb_top
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS     = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

# Abstract and timing views of the hardened slice, from its own run
TOP_SLICE_VIEWS ?= $(dir $(WORK_HOME))trb_slice/results/ihp-sg13g2/trb_slice/base

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = trb_top
export DESIGN_NICKNAME = trb_top
export PLATFORM        = ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(filter-out rtl/trb_slice.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE           = constraints/trb_top.func.sdc

# The slice is read as a macro from its Liberty view, its RTL is left out
export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) $(TOP_SLICE_VIEWS)/trb_slice.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) $(TOP_SLICE_VIEWS)/trb_slice_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) $(TOP_SLICE_VIEWS)/trb_slice_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) $(TOP_SLICE_VIEWS)/trb_slice_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                              $(wildcard $(TOP_SLICE_VIEWS)/trb_slice.gds)

# ==============================================================================
# Synthesis
# ==============================================================================

# Map against the slow corner, where the core clock is signed off
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# ==============================================================================
# Floorplan
# ==============================================================================

# The outline (DIE_AREA, CORE_AREA, TOP_COLUMN, TOP_PITCH) follows the
# synthesized area and is written by outline.tcl
-include $(TOP_OUTLINE)

export MAKE_TRACKS         = flow/lib/tracks.tcl
export FASTROUTE_TCL       = flow/lib/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/taps.tcl
export MACRO_PLACE_HALO    = 10 10

# Strip geometry (um): cell fill of the top column, gaps between slices,
# the broadcast channel under the slices and the object-bit strip above them.
# The fill counts the synthesized logic only. Scan, the clock tree with its
# latency buffers and hold repair bring the placed cells to about 1.6 times
# that, and all of them stay in the column.
export TOP_UTILIZATION = 0.34
export TOP_CHANNEL     = 40
export TOP_SOUTH       = 40
export TOP_NORTH       = 30

# ==============================================================================
# Placement
# ==============================================================================

export CORNERS                 = slow fast
export PLACE_DENSITY           = 0.60
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
# Every repair aims over the release's +0.40 ns of setup slack at slow, and
# hold keeps 0.05 ns over the SDC's 0.05 ns uncertainty. At r26 the margins
# were 0 and 0.03 ns, and the top took four routed rounds. TOP_SETUP_MARGIN
# carries the figure into place.tcl, where the flow clears its own variables.
# The margin is 0.10 ns over the +0.40 ns: sign-off's setup lay up to
# 0.055 ns under the last routed round's own read, and the IR ECO took up to
# 0.064 ns more from the worst path (runs r51 and r55).
export TOP_SETUP_MARGIN        = 0.50
export SETUP_SLACK_MARGIN      = $(TOP_SETUP_MARGIN)
export HOLD_SLACK_MARGIN       = 0.05
# Repair aims 20% under the slew and capacitance limits, as in the slice:
# without a margin the routed top kept three SRAM data pins at 0.607 to
# 0.639 ns against their 0.595 ns limit, on nets from a data register to
# its SRAM and on to a scan input, and the first repair round left one SRAM
# address pin over the limit on its own estimates (run r17)
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export SKIP_REPORT_METRICS     = 1
export POST_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/global_place.tcl

export PRE_RESIZE_TCL          = $(TOP_FLOW)/resize.tcl
export PRE_DETAIL_PLACE_TCL    = $(TOP_FLOW)/detail_place_pre.tcl
export POST_DETAIL_PLACE_TCL   = $(TOP_FLOW)/place.tcl
# Neighbouring registers without a reset share a tie cell
export TIE_TILE                = 40

# ==============================================================================
# Spare cells
# ==============================================================================

include flow/lib/spares.mk
export SPARE_REACH SPARE_RICH_REACH SPARE_MARGIN SPARE_STEP SPARE_SITE_WIDTH SPARE_SITE_HEIGHT SPARE_FLOP SPARE_MIX SPARE_RICH_MIX
# The column alone: its registers all stand west of the slices by the tree
# stage (cts_macros.tcl)
export SPARE_COLUMN_ONLY = 1

# ==============================================================================
# Clock tree
# ==============================================================================

# cts_macros.tcl puts each clock's column sinks behind a root of their own
# and sets CTS_ARGS so that the tree builder works on the column's nets
# alone; cts.tcl then lays the trunks to the slices and to those roots
# (clock_trunk.tcl). The settings below go into those arguments. Liberty's
# fanout limit of 8 binds the leaves.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 200

# The column is laid early of the slices by TOP_COLUMN_LEAD (ns, by clock),
# which the estimates before routing miss on the column's own trees, and
# keeps TOP_COLUMN_LINE (ns) of delay cells for the routed trims (cts.tcl).
# Run r38 put the routed column 0.38 ns (clk_core) and 0.10 ns (clk_bx)
# after the slices. With the slow inner nets upsized on the extraction
# (clock_eco.tcl), run r39's lead of 0.30 ns left clk_core's column 0.22 ns
# early, hence 0.08 ns.
export TOP_COLUMN_LEAD         = clk_core 0.08 clk_bx 0.00
export TOP_COLUMN_LINE         = clk_core 0.25 clk_bx 0.25
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_macros.tcl

# Port budgets follow the tree, so cts.tcl reads the SDC again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl
# A tree node whose loads spread wider than this (um, half perimeter) keeps
# one load free for an antenna diode (cts.tcl)
export TOP_CLOCK_DIODE_SPAN   = 800
export TOP_SDC                = $(SDC_FILE)

# ==============================================================================
# Routing
# ==============================================================================

# TopMetal2 carries only the grid
export MAX_ROUTING_LAYER    = TopMetal1
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# The clock trunks run along the south channel with the broadcast, and the
# global router needs more than its default 30 rounds to clear the last
# overflow, at the foot of the gap between slices 1 and 2. Against the
# rebuilt slices 60 rounds left 3 gcells over (run r34); run r35 cleared
# them in 80.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 150 -congestion_report_iter_step 10 -verbose

# Antennas are repaired on the global route with a ratio margin
# (antennas.tcl), and again after detailed routing: with filler placed
# ahead of the router, run r10 left 18 nets over the ratio and no site free
# for a diode. Filler now follows routing, as in the slice.
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 0
export MAX_REPAIR_ANTENNAS_ITER_DRT  = 3

# Filler cells only, no decap
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ==============================================================================
# Power
# ==============================================================================

export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0
