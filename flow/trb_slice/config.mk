# ------------------------------------------------------------------------------
# config.mk    ORFS settings of the trb_slice partition
# ------------------------------------------------------------------------------

SLICE_FLOW = flow/trb_slice
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM       = RM_IHPSG13_2P_512x32_c2_bm_bist

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = trb_slice
export DESIGN_NICKNAME = trb_slice
export PLATFORM        = ihp-sg13g2

export SYNTH_HDL_FRONTEND = slang
# Slang elaborates only what trb_slice instantiates
export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = constraints/trb_slice.flow.sdc

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Both corners are repaired, so hold at the fast corner is seen before sign-off
export CORNERS = slow fast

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

# Outline (um). Synthesis gives 268,000 um2 of cells without buffers; scan
# adds 51,000 and placement another 16% (ties, port and repair buffers), so
# the placed cells take about 370,000 um2 and fill 52% of about 715,000 um2
# left to them: the rows minus the macros, their halos, the blocked middle of
# each pin channel and the empty band between the pairs. The height is the
# plan's 1,260 um (332 rows), which keeps the whole block near 4:1; it holds
# four macros, two 80 um pin channels and a 213 um band between the pairs.
# The width is a 541 um logic column, the SRAM column with its halo and a
# 12 um strip east of it, chosen so that the strip falls between two
# TopMetal1 straps of the core grid (pdn.tcl).
export SLICE_CHANNEL     = 80.0
export DIE_AREA          = 0 0 1248.96 1262.52
export CORE_AREA         = 4.80 3.78 1244.16 1258.74

export MAKE_TRACKS       = flow/lib/tracks.tcl
export FASTROUTE_TCL     = flow/lib/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(SLICE_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/channels.tcl
export PDN_TCL           = $(SLICE_FLOW)/pdn.tcl

# Macros are placed by floorplan.tcl; the halo here only serves the macro placer's check
export MACRO_PLACE_HALO  = 10 10
export TIE_SEPARATION    = 5

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Every repair, at placement, after the tree and in the routed rounds, aims
# at the release's +0.40 ns of setup slack at slow, so that the extraction's
# changes are met by margin and not by further rounds. Hold keeps 0.05 ns
# over the SDC's 0.05 ns uncertainty: the 0.03 ns of run r26 needed five
# hold rounds on the routed slice.
# SLICE_SETUP_MARGIN carries the figure into place.tcl, where the flow
# clears its own variables.
export SLICE_SETUP_MARGIN     = 0.40
export SETUP_SLACK_MARGIN     = $(SLICE_SETUP_MARGIN)
export HOLD_SLACK_MARGIN      = 0.05
# Run r09 met slew and capacitance at global route and missed them once
# extracted (45 and 47 pins, up to 416 fF against 300): repair with headroom
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/global_place.tcl
export PRE_RESIZE_TCL         = $(SLICE_FLOW)/resize.tcl
# Each port gets an sg13g2_buf_4: the chain's inputs cross the SRAM column
# from the east edge, and run r27 without this setting left
# up_data[53]'s buf_1 at 357 fF and 1.57 ns at slow
export BUFFER_PORTS_ARGS      = -buffer_cell sg13g2_buf_4

# Neighbouring constant macro pins share a tie cell, and so do neighbouring
# registers without a reset. Tiles of 60 um (40 up to run r48) fill more
# ties to their fanout limit, which pays for part of the spare cells' area.
export SLICE_TIE_SPAN               = 40
export TIE_TILE                     = 60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/ties.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW)/place.tcl

# ==============================================================================
# Spare cells
# ==============================================================================

include flow/lib/spares.mk
export SPARE_REACH SPARE_RICH_REACH SPARE_MARGIN SPARE_STEP SPARE_SITE_WIDTH SPARE_SITE_HEIGHT SPARE_FLOP SPARE_MIX SPARE_RICH_MIX

# ==============================================================================
# Power
# ==============================================================================

export PWR_NETS_VOLTAGES = VDD 1.2
export GND_NETS_VOLTAGES = VSS 0.0

# ==============================================================================
# Clock tree
# ==============================================================================

# clock_tree.tcl clones each clock gate per group of SLICE_GATE_GROUP nearby
# registers and builds both trees itself, then gives the tree builder only
# the root nets, which have one sink each, so that it adds nothing. A leaf
# group spans at most SLICE_LEAF_SPAN um (half perimeter) and a second-level
# group SLICE_BRANCH_SPAN um; the read-data registers along the SRAM pin
# channels are the groups that these bound. Liberty's fanout limit of 8
# binds every driver of the tree.
export SLICE_GATE_GROUP  = 8
export SLICE_LEAF_SPAN   = 120
export SLICE_BRANCH_SPAN = 300
export PRE_CTS_TCL       = $(SLICE_FLOW)/clock_tree.tcl

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so timing is repaired in cts.tcl after
# the constraints are read again. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/cts.tcl
export SLICE_SDC              = $(SDC_FILE)

# ==============================================================================
# Routing
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/antennas.tcl

# Antennas are repaired in antennas.tcl, with a ratio margin
export SKIP_ANTENNA_REPAIR = 1

# Decap cells break M1.b, so the rows get plain fill only
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
