# ------------------------------------------------------------------------------
# eco_ir.mk    IR-drop ECO on the signed-off databases
# ------------------------------------------------------------------------------

# A round reads a level's signed-off database and sign-off's per-pin
# voltages of its power-virus run, and writes the variant ecoir, whose report
# and GDS stages are the flow's own. It is judged on an extraction with the
# kit's rules before (the database's own) and after, as the repair rounds
# are. Sign-off's outputs must be those of that database, so a round runs
# after the level's sign-off and is not rebuilt by make from the level's
# targets.
ECOIR_SIGNOFF ?= $(BUILD)/signoff

# $(1) level prefix, $(2) design, $(3) the signed-off database without
# extension, $(4) ORFS call of the level, $(5) ECO settings. This fragment is
# read before the top's, so the top's paths reach the rules only in their
# recipes.
define eco_ir_round
$(1)_ecoir_DIR  = $(BUILD)/$(2)/results/$(PLATFORM)/$(2)/ecoir
$(1)_ecoir_FLOW = $(BUILD)/$(2)/objects/$(PLATFORM)/$(2)/ecoir/flow
$(1)_ecoir_COPY = rm -rf $$($(1)_ecoir_FLOW) && mkdir -p $$(dir $$($(1)_ecoir_FLOW)) && cp -r flow $$($(1)_ecoir_FLOW)
$(1)_ecoir_ORFS = $(4) FLOW_VARIANT=ecoir ECO_RCX_RULES=$(KIT_RCX_RULES) \
  'ECO_CAP_FACTORS=$(ECO_CAP_FACTORS)' FASTROUTE_TCL=$$($(1)_ecoir_FLOW)/lib/fastroute.tcl

$$($(1)_ecoir_DIR)/6_1_fill.odb: $(ECOIR_SIGNOFF)/$(2)/ir/VDD.voltage.csv $(ECOIR_SIGNOFF)/$(2)/ir/VSS.voltage.csv \
  flow/lib/eco_ir.tcl flow/$(2)/eco_ir.tcl
	test -f $(3).odb -a -f $(3).sdc -a -f $$(dir $(3))6_eco_after.slow.spef
	mkdir -p $$($(1)_ecoir_DIR)
	$$($(1)_ecoir_COPY)
	$$($(1)_ecoir_ORFS) run RUN_SCRIPT=$$($(1)_ecoir_FLOW)/$(2)/eco_ir.tcl RUN_LOG_NAME_STEM=6_0_eco_ir \
	  ECOIR_FROM=$$(notdir $$(patsubst %/,%,$$(dir $(3)))) ECOIR_SPEF=$$(dir $(3))6_eco_after \
	  ECOIR_VOLTAGES=$(ECOIR_SIGNOFF)/$(2)/ir ECOIR_LIB=$$($(1)_ecoir_FLOW)/lib/eco_ir.tcl \
	  $$(subst =flow/,=$$($(1)_ecoir_FLOW)/,$(5))
	cp $$($(1)_ecoir_DIR)/6_1_fill.sdc $$($(1)_ecoir_DIR)/6_final.sdc

$$($(1)_ecoir_DIR)/6_eco_after.slow.spef: $$($(1)_ecoir_DIR)/6_1_fill.odb
	$(4) FLOW_VARIANT=ecoir RCX_RULES=$(KIT_RCX_RULES) do-6_report do-gds $$($(1)_GDS_EMPTY)
	$$($(1)_ecoir_COPY)
	$$($(1)_ecoir_ORFS) run RUN_SCRIPT=$$($(1)_ecoir_FLOW)/lib/extract.tcl RUN_LOG_NAME_STEM=6_3_extract \
	  EXTRACT_DB=6_final.odb EXTRACT_SDC=6_final.sdc EXTRACT_SPEF=$$($(1)_ecoir_DIR)/6_eco_after
endef

# ==============================================================================
# Slice
# ==============================================================================

# Hot spots are bins of one strap pitch whose worst pin drops at least half
# as much as the rail's worst, eight at most per rail. Clock buffers closer
# than 10 um to another in a hot spot move up to 40 um away.
SLICE_ECOIR = ECOIR_ROUTE_TCL=flow/trb_slice/global_route.tcl ECOIR_BIN=50.4 ECOIR_SHARE=0.5 ECOIR_SPOTS=8 \
  ECOIR_CLOCK_GAP=10 ECOIR_CLOCK_REACH=40
$(eval $(call eco_ir_round,slice,trb_slice,$(SLICE_FINAL),$$(slice_ORFS),$(SLICE_ECOIR)))

.PHONY: slice-eco-ir
slice-eco-ir: $(slice_ecoir_DIR)/6_eco_after.slow.spef

# ==============================================================================
# Top
# ==============================================================================

# The slice's views after its ECO, written as the hand-off views are, for
# the top's round and its sign-off
SLICE_ECOIR_VIEWS = $(slice_WORK)/views_ecoir

.PHONY: slice-ecoir-views
slice-ecoir-views: slice-eco-ir
	$(MAKE) --no-print-directory slice-views SLICE_FINAL_VARIANT=ecoir SLICE_VIEWS=$(SLICE_ECOIR_VIEWS) \
	  SLICE_VIEWS_NEW=$(slice_WORK)/views_ecoir_new

top_ECOIR_SLICE_VIEWS ?= $(SLICE_ECOIR_VIEWS)
top_ECOIR_CALL = $(ORFS) DESIGN_CONFIG=flow/trb_top/config.mk WORK_HOME=$(top_WORK) TOP_OUTLINE=$(top_OUTLINE) \
  TOP_SLICE_VIEWS=$(abspath $(top_ECOIR_SLICE_VIEWS))

# As for the slice, on the column's strap pitch. Links close gaps of up to
# 60 um between a TopMetal1 strap's end and the rail's next TopMetal2 strap
# (at the SRAM halos, and between the SRAMs and the edges) within 600 um of
# a hot spot in x. From the hot spots of run r26's eco4 database fed at its
# six taps (x = 100 to 500 um), that takes in the whole top column.
TOP_ECOIR = ECOIR_ROUTE_TCL=flow/trb_top/route_layers.tcl ECOIR_BIN=50.4 ECOIR_SHARE=0.5 ECOIR_SPOTS=8 \
  ECOIR_CLOCK_GAP=10 ECOIR_CLOCK_REACH=40 ECOIR_LINK_REACH=600 ECOIR_LINK_GAP=60
$(eval $(call eco_ir_round,top,trb_top,$$(top_FINAL),$$(top_ECOIR_CALL),$(TOP_ECOIR)))

.PHONY: top-eco-ir
top-eco-ir: $(top_ecoir_DIR)/6_eco_after.slow.spef

# ==============================================================================
# After the ECO
# ==============================================================================

# Maps of the ECO databases from their sign-off runs, and flat timing and the
# BIST run on their netlists
IR_MAPS_ECO_WORK = $(BUILD)/checks/ir_maps_eco
ECOIR_SLICE      = $(slice_ecoir_DIR)/6_final
ECOIR_TOP        = $(top_ecoir_DIR)/6_final

.PHONY: ir-maps-eco eco-ir-checks
ir-maps-eco:
	$(MAKE) --no-print-directory ir-maps IR_MAPS_WORK=$(IR_MAPS_ECO_WORK) \
	  SLICE_FINAL=$(ECOIR_SLICE) top_FINAL=$(ECOIR_TOP) \
	  'IR_MAPS_LEVELS=--level trb_slice_eco $(IR_MAPS_ECO_WORK)/trb_slice.geometry.csv $(ECOIR_SLICE).odb \
	    --level trb_top_eco $(IR_MAPS_ECO_WORK)/trb_top.geometry.csv $(ECOIR_TOP).odb --stack trb_slice_eco trb_top_eco'

eco-ir-checks:
	status=0; \
	$(MAKE) --no-print-directory flat-timing CHECK_WORK=$(BUILD)/checks_eco \
	  CHECK_TOP_NETLIST=$(ECOIR_TOP)_diodes.v CHECK_SLICE_NETLIST=$(ECOIR_SLICE)_diodes.v \
	  CHECK_TOP_SPEF=$(top_ecoir_DIR)/6_eco_after.@CORNER@.spef \
	  CHECK_SLICE_SPEF=$(slice_ecoir_DIR)/6_eco_after.@CORNER@.spef CHECK_PARASITICS=extracted || status=1; \
	$(MAKE) --no-print-directory bist-gatesim BIST_WORK=$(BUILD)/bist_gatesim_eco \
	  BIST_TOP_NETLIST=$(ECOIR_TOP).v BIST_SLICE_NETLIST=$(ECOIR_SLICE).v || status=1; \
	exit $$status

# Before and after: drop per rail, the ten worst places read again, slack per
# mode and corner, and the frozen check's counts
ECOIR_RUN ?= unnamed
.PHONY: eco-ir-report
eco-ir-report:
	scripts/eco_ir_report.py --signoff $(BUILD)/signoff --before-maps $(CHECK_WORK)/ir_maps \
	  --after-maps $(IR_MAPS_ECO_WORK) --level trb_slice trb_slice_eco --level trb_top trb_top_eco \
	  --run $(ECOIR_RUN) > $(BUILD)/checks/eco_ir_report.txt; status=$$?; \
	cat $(BUILD)/checks/eco_ir_report.txt; exit $$status

# ==============================================================================
# The whole IR ECO
# ==============================================================================

# On the build of make signoff: both rounds, their sign-off (the top's after
# the slice's, whose verdict its LVS reads for the slice's GDS), the maps
# before and after, flat timing and BIST on the ECO netlists, the before and
# after record and the hand-off views
.PHONY: eco-ir signoff-slice-eco signoff-top-eco eco-ir-after
eco-ir:
	status=0; \
	$(MAKE) --no-print-directory slice-ecoir-views || exit 1; \
	$(MAKE) --no-print-directory signoff-slice-eco || status=1; \
	$(MAKE) --no-print-directory top-eco-ir || exit 1; \
	$(MAKE) --no-print-directory signoff-top-eco || status=1; \
	$(MAKE) --no-print-directory eco-ir-after || status=1; \
	echo "make eco-ir: $$([ $$status = 0 ] && echo every check passed || echo a check failed)"; \
	exit $$status

# The steps of make eco-ir after the rounds; SIGNOFF_FLAGS as for make signoff
signoff-slice-eco:
	signoff run signoff/trb_slice_eco.toml $(SIGNOFF_FLAGS) -D build=$(BUILD)

signoff-top-eco:
	signoff run signoff/trb_top_eco.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) -D slice=$(SLICE_ECOIR_VIEWS)

eco-ir-after:
	status=0; \
	$(MAKE) --no-print-directory ir-maps || status=1; \
	$(MAKE) --no-print-directory ir-maps-eco || status=1; \
	$(MAKE) --no-print-directory eco-ir-checks || status=1; \
	$(MAKE) --no-print-directory eco-ir-report || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# ==============================================================================
# The release run
# ==============================================================================

# make signoff and make eco-ir as one run from a clean checkout, with the
# slice's sign-off and IR round beside the top's flow and the release bars on
# the four sign-off configurations (scripts/release.sh, logs in
# $(BUILD)/release). ECOIR_RUN names the run in the before and after record.
#
# The release bars compare every figure with runs/signoff.csv, and signoff
# writes that file only in a run without them. After a change that moves the
# figures, RELEASE_FLAGS=--record runs the same steps and writes the records
# from each configuration's run; once they are committed, make
# release-signoff runs the six configurations again on that build with the
# release bars, the slice's ahead of the top's that read their verdicts.
RELEASE_FLAGS ?= --release
.PHONY: release release-signoff
release:
	BUILD=$(BUILD) MAKE="$(MAKE)" SIGNOFF_FLAGS="$(RELEASE_FLAGS)" ECOIR_RUN=$(ECOIR_RUN) scripts/release.sh

release-signoff:
	mkdir -p $(BUILD)/release_signoff
	status=0; \
	for name in signoff-slice signoff-slice-eco signoff-slice-rehearsal; do \
	  $(MAKE) --no-print-directory $$name SIGNOFF_FLAGS=--release > $(BUILD)/release_signoff/$$name.log 2>&1 & \
	done; \
	wait; \
	for name in signoff-top signoff-top-eco signoff-top-rehearsal; do \
	  $(MAKE) --no-print-directory $$name SIGNOFF_FLAGS=--release > $(BUILD)/release_signoff/$$name.log 2>&1 & \
	done; \
	wait; \
	for name in signoff-slice signoff-slice-eco signoff-slice-rehearsal signoff-top signoff-top-eco signoff-top-rehearsal; do \
	  line=$$(tail -1 $(BUILD)/release_signoff/$$name.log); echo "$$name: $$line"; \
	  case "$$line" in "SIGNOFF PASS"*) ;; *) status=1;; esac; \
	done; \
	exit $$status
