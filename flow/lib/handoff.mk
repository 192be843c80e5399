# ------------------------------------------------------------------------------
# handoff.mk    Hand-off views of the block for the chip
# ------------------------------------------------------------------------------

# The views are built from each level's database after the IR ECO, with the
# ECO sign-off's power run and IR maps (make slice-eco-ir top-eco-ir, the ECO
# sign-off configurations, ir-maps-eco)
HANDOFF         = $(BUILD)/handoff
HANDOFF_LOGS    = $(HANDOFF)/logs
HANDOFF_TOP     = $(ECOIR_TOP)
HANDOFF_SLICE   = $(ECOIR_SLICE)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/trb_top_eco
HANDOFF_IR_MAPS = $(IR_MAPS_ECO_WORK)
HANDOFF_PYTHON  = $(or $(PYTHON_EXE),python3)
HANDOFF_STA     = sta -threads $(NUM_CORES) -no_init -no_splash -exit

HANDOFF_MODES   = func shift mbist
HANDOFF_CORNERS = slow typ fast

# The timing model is written in functional mode. mbist has the same clocks
# and port budgets, and shift times the scan chains at 25 MHz, which the
# model leaves out.
HANDOFF_MODEL_MODE = func

HANDOFF_KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# The final files are named in the recipes, since this fragment is read
# before the level fragments that set top_FINAL
HANDOFF_INPUTS = $(HANDOFF_TOP).odb $(HANDOFF_TOP).gds $(HANDOFF_SLICE).gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner_spef,$(HANDOFF_TOP),$(corner)) \
    $(call handoff_corner_spef,$(HANDOFF_SLICE),$(corner)))

# Each corner's extraction at sign-off's capacitance: the rounds' files at
# slow and fast, the nominal one at typical
HANDOFF_FLAT = HANDOFF_TOP_NETLIST=$(HANDOFF)/trb_top.v HANDOFF_SLICE_NETLIST=$(HANDOFF)/trb_slice.v
handoff_spefs = HANDOFF_TOP_SPEF=$(HANDOFF)/trb_top_$(1).spef HANDOFF_SLICE_SPEF=$(HANDOFF)/trb_slice_$(1).spef
handoff_corner_spef = $(if $(filter typ,$(2)),$(1).spef,$(dir $(1))6_eco_after.$(2).spef)

.PHONY: handoff handoff-compare

# A step's log is shown when the step fails
handoff_step = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed"; exit 1; }

# ==============================================================================
# Views
# ==============================================================================

handoff:
	@for file in $(HANDOFF_INPUTS); do \
	  [ -f $$file ] || { echo "handoff: $$file is missing; make slice-eco-ir and top-eco-ir write it"; exit 1; }; \
	done
	@[ -d $(HANDOFF_IR_MAPS) ] || { echo "handoff: $(HANDOFF_IR_MAPS) is missing; make ir-maps-eco writes the IR maps"; exit 1; }
	@[ -f $(HANDOFF_SIGNOFF)/report.json ] && [ -f $(HANDOFF_SIGNOFF)/activity/activity.tcl ] || \
	  { echo "handoff: no power sign-off of the top in $(HANDOFF_SIGNOFF)"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF)/activity

	# Netlists with the antenna diodes that the extractions name
	$(MAKE) --no-print-directory $(HANDOFF_TOP)_diodes.v $(HANDOFF_SLICE)_diodes.v

	# Layout, each cell drawn once
	$(HANDOFF_PYTHON) flow/lib/handoff_gds.py --top $(HANDOFF_TOP).gds --macro $(HANDOFF_SLICE).gds \
	  $(addprefix --kit ,$(HANDOFF_KIT_GDS)) --out $(HANDOFF)/trb_top.gds $(call handoff_step,gds)

	# Abstract with the supply taps, and the pin map
	HANDOFF_DB=$(HANDOFF_TOP).odb HANDOFF_LEF=$(HANDOFF)/trb_top.lef HANDOFF_PINS=$(HANDOFF_LOGS)/pins.txt \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit flow/lib/handoff_abstract.tcl $(call handoff_step,abstract)
	grep -q "^ABSTRACT PASS" $(HANDOFF_LOGS)/abstract.log

	# Netlists and extractions of both levels, for flat timing. Fill cells are
	# left out; the antenna diodes stay, since the extractions name their pins.
	cp $(HANDOFF_TOP)_diodes.v $(HANDOFF)/trb_top.v
	cp $(HANDOFF_SLICE)_diodes.v $(HANDOFF)/trb_slice.v
	$(foreach corner,$(HANDOFF_CORNERS),\
	  cp $(call handoff_corner_spef,$(HANDOFF_TOP),$(corner)) $(HANDOFF)/trb_top_$(corner).spef && \
	  cp $(call handoff_corner_spef,$(HANDOFF_SLICE),$(corner)) $(HANDOFF)/trb_slice_$(corner).spef &&) true

	# Constraints of each mode, resolved so that they stand alone
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/trb_top.$$mode.sdc $(HANDOFF_FLAT) $(call handoff_spefs,slow) \
	    $(HANDOFF_STA) flow/lib/handoff_sdc.tcl $(call handoff_step,sdc_$$mode); \
	done

	# Timing model, one corner a session
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=$(HANDOFF_MODEL_MODE) HANDOFF_LIB=$(HANDOFF)/trb_top_$$corner.lib \
	  $(HANDOFF_FLAT) $(call handoff_spefs,$$corner) \
	  $(HANDOFF_STA) flow/lib/handoff_liberty.tcl $(call handoff_step,liberty_$$corner); \
	done

	# Power-virus activity and the window it was counted over
	cp $(HANDOFF_SIGNOFF)/activity/activity.tcl $(HANDOFF)/activity/trb_top.activity.tcl
	$(HANDOFF_PYTHON) flow/lib/handoff_report.py window --signoff $(HANDOFF_SIGNOFF) \
	  --name trb_top.activity.tcl --netlist $(HANDOFF)/trb_top.v \
	  --out $(HANDOFF)/activity/window.txt $(call handoff_step,activity)

	cp -r $(HANDOFF_IR_MAPS) $(HANDOFF)/ir_maps

	$(MAKE) --no-print-directory handoff-compare HANDOFF_COMPARE_LOG=$(HANDOFF_LOGS)/compare.log
	$(HANDOFF_PYTHON) flow/lib/handoff_report.py summary --handoff $(HANDOFF) --pins $(HANDOFF_LOGS)/pins.txt \
	  --top $(HANDOFF_TOP) --slice $(HANDOFF_SLICE) --mode $(HANDOFF_MODEL_MODE)

# ==============================================================================
# Timing model against flat timing
# ==============================================================================

# Worst slack through each group of the top's ports (by name prefix and
# direction), with the top's timing model and flat with the hand-off
# netlists and extractions of both levels, setup and hold at both sign-off
# corners. The flat view runs first in its own session and the model view
# compares. Fails when a group differs by more than MODEL_LIMIT ns or has a
# path in one view only. HANDOFF_COMPARE_LIBS names another folder of models.
HANDOFF_COMPARE_LIBS  ?= $(HANDOFF)
HANDOFF_COMPARE_MODES  = func mbist
HANDOFF_COMPARE_WORK   = $(CHECK_WORK)/model_compare
HANDOFF_COMPARE_LOG   ?= $(HANDOFF_COMPARE_WORK)/compare.log
MODEL_LIMIT           ?= 0.050

handoff-compare:
	mkdir -p $(HANDOFF_COMPARE_WORK)
	status=0; \
	for mode in $(HANDOFF_COMPARE_MODES); do \
	  for corner in slow fast; do \
	    rm -f $(HANDOFF_COMPARE_WORK)/flat.$$mode.$$corner.txt $(HANDOFF_COMPARE_WORK)/ports.$$mode.$$corner.sdc; \
	    for view in flat model; do \
	      MODEL_VIEW=$$view MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_LIMIT=$(MODEL_LIMIT) \
	      MODEL_WORK=$(HANDOFF_COMPARE_WORK) MODEL_LIB=$(HANDOFF_COMPARE_LIBS)/trb_top_$$corner.lib \
	      MODEL_TOP_NETLIST=$(HANDOFF)/trb_top.v MODEL_TOP_SPEF=$(HANDOFF)/trb_top_$$corner.spef \
	      MODEL_SLICE_NETLIST=$(HANDOFF)/trb_slice.v MODEL_SLICE_SPEF=$(HANDOFF)/trb_slice_$$corner.spef \
	      $(HANDOFF_STA) flow/lib/handoff_compare.tcl \
	        > $(HANDOFF_COMPARE_WORK)/$$view.$$mode.$$corner.log 2>&1 || status=1; \
	      grep -E "^MODEL" $(HANDOFF_COMPARE_WORK)/$$view.$$mode.$$corner.log; \
	    done; \
	  done; \
	done > $(HANDOFF_COMPARE_LOG); \
	cat $(HANDOFF_COMPARE_LOG); \
	echo "handoff-compare: $$([ $$status = 0 ] && echo every port group within $(MODEL_LIMIT) ns || echo a port group failed)"; \
	exit $$status
