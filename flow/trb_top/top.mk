# ------------------------------------------------------------------------------
# top.mk    Make targets of the trb_top level
# ------------------------------------------------------------------------------

top_WORK    = $(BUILD)/trb_top
top_RESULTS = $(top_WORK)/results/$(PLATFORM)/trb_top/base
top_OUTLINE = $(top_WORK)/outline.mk

# The top is built against the routed slice's hand-off views (slice-views).
# CI builds it against the placed slice's abstract: TOP_SLICE_FROM=placed.
TOP_SLICE_FROM ?= views
ifeq ($(TOP_SLICE_FROM),placed)
top_SLICE_DEP   = slice-abstract
top_SLICE_VIEWS = $(slice_RESULTS)
else
top_SLICE_DEP   = slice-views
top_SLICE_VIEWS = $(SLICE_VIEWS)
endif

top_ORFS    = $(ORFS) DESIGN_CONFIG=flow/trb_top/config.mk WORK_HOME=$(top_WORK) TOP_OUTLINE=$(top_OUTLINE) \
              TOP_SLICE_VIEWS=$(abspath $(top_SLICE_VIEWS))

.PHONY: top-synth top-outline top-floorplan top-place top-timing top-ir top-early top-picture top-clean
.PHONY: top-cts top-clocks top-grt top-route top-finish top-views top-signoff top-clocks-routed

# ==============================================================================
# Synthesis and outline
# ==============================================================================

top-synth: $(top_SLICE_DEP)
	$(top_ORFS) synth

top-outline: top-synth
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/outline.tcl RUN_LOG_NAME_STEM=1_4_outline

# ==============================================================================
# Floorplan, grid and placement
# ==============================================================================

top-floorplan: top-outline
	$(top_ORFS) floorplan

top-place: top-floorplan
	$(top_ORFS) place

# ==============================================================================
# Early checks on the placed top
# ==============================================================================

top-timing: top-place
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/timing.tcl RUN_LOG_NAME_STEM=3_6_timing TOP_STAGE=3_place

# Drop is judged at the typical corner. Until the slice's own power run gives
# the figure, a slice draws 45 mW: the top's logic power per cell times 16,000
# cells, plus 8.4 mW for its four macros.
top_SLICE_MW ?= 45

top-ir: top-place
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/ir.tcl RUN_LOG_NAME_STEM=3_7_ir \
	  LIB_FILES='$$(TYP_LIB_FILES)' CORNERS= TOP_IR_DIR=$(top_WORK)/ir TOP_SLICE_MW=$(top_SLICE_MW)

top-early: top-place
	signoff run signoff/trb_top.toml --early $(top_RESULTS)/3_place.odb -D build=$(BUILD) -D slice=$(top_SLICE_VIEWS)

# Shift through the top's own chains, and through each slice's ports with the
# slice as one stage; the slices' chains are shifted by slice-scan-sim.
# top_SCAN_ODB names a later database.
top_SCAN_ODB ?= $(top_RESULTS)/3_place.odb

.PHONY: top-scan-sim
top-scan-sim: top-place
	scripts/scan_shift.py --odb $(top_SCAN_ODB) --chains $(top_RESULTS)/scan_chains.txt \
	  --work $(top_WORK)/scan_shift --lib $(top_SLICE_VIEWS)/trb_slice_typ.lib \
	  --lib $(SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	  --lib $(SRAM_LIBS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

top-picture: top-place
	$(top_ORFS) run RUN_SCRIPT=flow/lib/picture.tcl RUN_LOG_NAME_STEM=3_8_picture \
	  PICTURE_ODB=$(top_RESULTS)/3_place.odb PICTURE=$(top_WORK)/trb_top.png

# ==============================================================================
# Clock tree and routing
# ==============================================================================

top-cts: top-place
	$(top_ORFS) cts

# Trunk delay, insertion and spread per clock, and timing with the tree
top-clocks: top-cts
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/clocks.tcl RUN_LOG_NAME_STEM=4_2_clocks TOP_STAGE=4_cts
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/timing.tcl RUN_LOG_NAME_STEM=4_3_timing TOP_STAGE=4_cts

# Congestion is judged here before the detailed router starts
top-grt: top-cts
	$(top_ORFS) grt
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/clocks.tcl RUN_LOG_NAME_STEM=5_1_clocks TOP_STAGE=5_1_grt
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/timing.tcl RUN_LOG_NAME_STEM=5_1_timing TOP_STAGE=5_1_grt

top-route: top-grt
	$(top_ORFS) route

# ==============================================================================
# Final database and views
# ==============================================================================

# Until the slice has a GDS of its own, its cell stays empty in the top's GDS
top_SLICE_GDS = $(top_SLICE_VIEWS)/trb_slice.gds
top_GDS_EMPTY = $(if $(wildcard $(top_SLICE_GDS)),,GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|trb_slice')

top-finish: top-route
	$(top_ORFS) finish $(top_GDS_EMPTY)
	$(top_ORFS) run RUN_SCRIPT=flow/trb_top/timing.tcl RUN_LOG_NAME_STEM=6_2_timing TOP_STAGE=6_final

# The clock report and timing of a routed variant (base unless given), each
# read with the variant's own extraction at sign-off's capacitance
TOP_CLOCKS_VARIANT ?= base
top_CLOCKS_SPEF     = $(abspath $(top_WORK))/clocks/$(TOP_CLOCKS_VARIANT)/6_final

top-clocks-routed: top-finish
	mkdir -p $(dir $(top_CLOCKS_SPEF))
	$(top_ORFS) FLOW_VARIANT=$(TOP_CLOCKS_VARIANT) run RUN_SCRIPT=flow/lib/extract.tcl RUN_LOG_NAME_STEM=6_4_extract \
	  EXTRACT_DB=6_final.odb EXTRACT_SDC=6_final.sdc EXTRACT_SPEF=$(top_CLOCKS_SPEF) \
	  ECO_RCX_RULES=$(KIT_RCX_RULES) 'ECO_CAP_FACTORS=$(ECO_CAP_FACTORS)'
	$(top_ORFS) FLOW_VARIANT=$(TOP_CLOCKS_VARIANT) run RUN_SCRIPT=flow/trb_top/clocks.tcl RUN_LOG_NAME_STEM=6_5_clocks \
	  TOP_STAGE=6_final TOP_SPEF=$(top_CLOCKS_SPEF)
	$(top_ORFS) FLOW_VARIANT=$(TOP_CLOCKS_VARIANT) run RUN_SCRIPT=flow/trb_top/timing.tcl RUN_LOG_NAME_STEM=6_6_timing \
	  TOP_STAGE=6_final TOP_SPEF=$(top_CLOCKS_SPEF)

# ==============================================================================
# Repair on the routed database
# ==============================================================================

# Two rounds on the extraction, as in the slice (Makefile, eco_round): slew,
# capacitance and hold, then setup by sizing alone and hold again. Hold is
# repaired with a margin of 60 ps, and the inputs' hold with their minimum
# delays 0.1 ns earlier: flat timing counts port budgets from the mean over
# every register of the block, the slices' included, which at the fast
# corner can lie before the top registers' mean that the round reads (run
# r20: bx_algo[50] into a column register at -0.019 ns flat where the round
# read +0.014 ns). Up to run r26 the top took four rounds, the first on
# global-route estimates.
#
# The first round also gives each memory input pin whose extracted slew
# exceeds 0.476 ns, the kit's SRAM limit of 0.5952 ns less SLEW_MARGIN's
# 20%, a sg13g2_buf_4 beside it (flow/lib/eco.tcl), and the second round
# repairs slew, capacitance and fan-out after setup and hold. Run r35 ended
# with 13 SRAM address and data pins at up to 0.663 ns and one register
# output at 301.5 fF.
#
# Each round trims the column's clock on its extraction before it repairs
# (clock_eco.tcl); the second sees the first round's routing and mends what
# its extraction still shows over a limit or, for capacitance, within 5% of
# it (ECO_LAST_FIXES, flow/lib/eco.tcl).
TOP_ECO = ECO_ROUTE_TCL=flow/trb_top/route_layers.tcl ECO_CLOCK_SLEW=0.14 HOLD_SLACK_MARGIN=0.06 ECO_INPUT_HOLD_SHIFT=0.1 \
  ECO_DONT_USE=sg13g2_buf_1,sg13g2_buf_2 ECO_MACRO_PIN_SLEW=0.476 'ECO_MACRO_PIN_MASTERS=RM_IHPSG13_*' \
  ECO_MACRO_PIN_BUFFER=sg13g2_buf_4 ECO_SETUP_REPAIR_DESIGN=1
$(eval $(call eco_round,top,trb_top,base,$(top_RESULTS)/6_final.odb,eco,$(TOP_ECO) ECO_HOLD=1 ECO_MODE=hold ECO_CLOCK_TCL=flow/trb_top/clock_eco.tcl))
$(eval $(call eco_round,top,trb_top,eco,$(top_eco_DIR)/6_eco_after.slow.spef,eco2,$(TOP_ECO) ECO_HOLD=1 ECO_MODE=setup ECO_LAST_FIXES=1 ECO_CAP_MARGIN=0.05 ECO_CLOCK_TCL=flow/trb_top/clock_eco.tcl))
top_FINAL_VARIANT = eco2
top_FINAL_DIR     = $(top_$(top_FINAL_VARIANT)_DIR)
top_FINAL         = $(top_FINAL_DIR)/6_final

.PHONY: top-eco
top-eco: top-finish
	$(MAKE) --no-print-directory $(top_FINAL_DIR)/6_eco_after.slow.spef

# GDS, LEF, netlist, SPEF and SDC of the repaired top, and one Liberty view
# per corner, each written in a session of its own from the last round's
# database (up to r17 this read the first round's)
top_VIEWS = $(top_WORK)/views

top-views: top-eco
	mkdir -p $(top_VIEWS)
	$(foreach corner,SLOW TYP FAST,$(top_ORFS) FLOW_VARIANT=$(top_FINAL_VARIANT) run RUN_SCRIPT=flow/trb_top/views.tcl \
	  RUN_LOG_NAME_STEM=7_views_$(corner) TOP_CORNER=$(corner) TOP_VIEWS=$(top_VIEWS) \
	  CORNERS= LIB_FILES='$$($(corner)_LIB_FILES)' &&) true
	cp $(top_FINAL).gds $(top_VIEWS)/trb_top.gds
	cp $(top_FINAL).sdc $(top_VIEWS)/trb_top.sdc

top-signoff: top-eco
	signoff run signoff/trb_top.toml -D build=$(BUILD) -D slice=$(top_SLICE_VIEWS)

top-clean:
	rm -rf $(top_WORK)
