# ------------------------------------------------------------------------------
# Makefile    Monywa-TRB implementation flow
# ------------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build
# Results repeat exactly only at a fixed thread count
NUM_CORES := 8
PLATFORM  := ihp-sg13g2

export NUM_CORES

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: all
all: slice-place

# ==============================================================================
# ORFS levels
# ==============================================================================

# $(1) target prefix, $(2) design name. Each level runs ORFS in build/<design>,
# and every stage starts from the database that the previous one saved.
define orfs_level
$(1)_WORK    = $(BUILD)/$(2)
$(1)_RESULTS = $(BUILD)/$(2)/results/$(PLATFORM)/$(2)/base
$(1)_ORFS    = $(ORFS) DESIGN_CONFIG=flow/$(2)/config.mk WORK_HOME=$(BUILD)/$(2)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-finish $(1)-clean
$(1)-synth:
	$$($(1)_ORFS) synth
$(1)-floorplan:
	$$($(1)_ORFS) floorplan
$(1)-place:
	$$($(1)_ORFS) place
$(1)-cts:
	$$($(1)_ORFS) cts
$(1)-grt:
	$$($(1)_ORFS) grt
$(1)-route:
	$$($(1)_ORFS) route
$(1)-finish:
	$$($(1)_ORFS) finish
$(1)-clean:
	rm -rf $(BUILD)/$(2)
endef

$(eval $(call orfs_level,slice,trb_slice))

# ==============================================================================
# Slice checks
# ==============================================================================

SLICE_CONFIG = flow/trb_slice/config.mk
SLICE_PLACED = $(slice_RESULTS)/3_place.odb
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_LEF     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
SRAM_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

.PHONY: slice-check slice-check-refuses slice-report slice-picture slice-early slice-abstract
.PHONY: slice-scan-sim

# Floorplan and scan targets on the placed database; the second target shows
# that the check refuses a copy with one macro rotated
slice-check: slice-place
	CHECK_LAYOUT=$(SLICE_PLACED) CHECK_CONFIG=$(SLICE_CONFIG) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-check-refuses: slice-place
	tests/cases/check_floorplan_rotated.sh $(SLICE_PLACED) $(SLICE_CONFIG)

# Placed timing, read paths, channel density and global-route congestion
slice-report: slice-place
	$(slice_ORFS) run RUN_SCRIPT=flow/trb_slice/report_place.tcl SLICE_REPORT_DIR=$(slice_WORK)/report

slice-picture: slice-place
	$(slice_ORFS) run RUN_SCRIPT=flow/lib/picture.tcl RUN_LOG_NAME_STEM=3_8_picture \
	  PICTURE_ODB=$(SLICE_PLACED) PICTURE=$(slice_WORK)/trb_slice.png

# Timing views and LEF of the placed slice for the top, one corner a session.
# The sessions run side by side, since each measures its checks over the
# input transitions (eight minutes a corner on this machine, one after
# another in CI at 7ec5abc).
slice-abstract: slice-place
	mkdir -p $(slice_WORK)/abstract
	for corner in fast typ slow; do \
	  ( ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(SLICE_PLACED) ABSTRACT_SDC=$(slice_RESULTS)/3_place.sdc \
	    ABSTRACT_DIR=$(slice_WORK)/abstract openroad -no_init -no_splash -exit flow/trb_slice/abstract.tcl \
	      > $(slice_WORK)/abstract_$$corner.log 2>&1; \
	    echo $$? > $(slice_WORK)/abstract_$$corner.status ) & \
	done; wait
	for corner in fast typ slow; do \
	  [ "$$(cat $(slice_WORK)/abstract_$$corner.status)" = 0 ] || \
	    { echo "slice-abstract: the $$corner view failed, see $(slice_WORK)/abstract_$$corner.log"; exit 1; }; \
	done
	# A view is replaced only when its content changes, so the top does not
	# rebuild from synthesis after every slice run
	for view in trb_slice.lef trb_slice_fast.lib trb_slice_typ.lib trb_slice_slow.lib; do \
	  cmp -s $(slice_WORK)/abstract/$$view $(slice_RESULTS)/$$view || \
	    cp $(slice_WORK)/abstract/$$view $(slice_RESULTS)/$$view; \
	done

slice-early: slice-place
	signoff run signoff/trb_slice.toml --early $(SLICE_PLACED)

# Shift through every chain of the placed slice, and fail on a copy with two
# scan inputs swapped. SLICE_SCAN_ODB names a later database.
SLICE_SCAN_ODB ?= $(SLICE_PLACED)

slice-scan-sim: slice-place
	scripts/scan_shift.py --odb $(SLICE_SCAN_ODB) --chains $(slice_RESULTS)/scan_chains.txt \
	  --work $(slice_WORK)/scan_shift --lib $(SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# ==============================================================================
# Repair on the routed database
# ==============================================================================

# A round repairs a routed level on global-route estimates with the level's
# fitted layer parasitics (flow/<level>/layer_rc.tcl, used by the repair
# only), and is judged before and after on an extraction with the kit's
# rules, at the capacitance that sign-off reads at each corner. It reads the
# final database of one variant and writes another, whose report and GDS
# stages are the flow's own.
# Sign-off extracts once with these rules and scales the capacitance by 1.12
# at slow and 0.88 at fast through the SPEF's C_UNIT header, so the rounds,
# the slice's views and the own timing checks read the same factors. Up to
# r17 extract.tcl divided the fast factor by the slow one (0.79 at fast, the
# trunk to slice 3 52 ps early, a top hold path +0.035 ns in the round and
# -0.005 ns at sign-off). Runs r18 to r22 read the nominal capacitance at
# both corners, on the mistaken reading that sign-off did (its files differ
# only in that header); the slice's views were then 0.5 ns optimistic on the
# acc_* paths at slow (run r22).
KIT_RCX_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_CAP_FACTORS = slow 1.12 fast 0.88

# $(1) level prefix, $(2) design, $(3) variant read, $(4) its file that the
# round waits for, $(5) variant written, $(6) repair settings
# Each step copies flow/ into the variant's objects folder and its sessions
# read the copy, so that an edit in the repository cannot reach a running
# session. Script paths flow/... in the settings are turned to the copy.
define eco_round
$(1)_$(5)_DIR  = $$($(1)_WORK)/results/$(PLATFORM)/$(2)/$(5)
$(1)_$(5)_FLOW = $$($(1)_WORK)/objects/$(PLATFORM)/$(2)/$(5)/flow
$(1)_$(5)_COPY = rm -rf $$($(1)_$(5)_FLOW) && mkdir -p $$(dir $$($(1)_$(5)_FLOW)) && cp -r flow $$($(1)_$(5)_FLOW)
$(1)_$(5)_ORFS = $$($(1)_ORFS) FLOW_VARIANT=$(5) ECO_RCX_RULES=$(KIT_RCX_RULES) \
  'ECO_CAP_FACTORS=$(ECO_CAP_FACTORS)' LAYER_PARASITICS_FILE=$$($(1)_$(5)_FLOW)/$(2)/layer_rc.tcl \
  FASTROUTE_TCL=$$($(1)_$(5)_FLOW)/lib/fastroute.tcl

$$($(1)_$(5)_DIR)/6_1_fill.odb: $(4) flow/lib/eco.tcl flow/lib/eco_extraction.tcl flow/lib/extract.tcl flow/$(2)/layer_rc.tcl
	mkdir -p $$($(1)_$(5)_DIR)
	$$($(1)_$(5)_COPY)
	$$($(1)_$(5)_ORFS) run RUN_SCRIPT=$$($(1)_$(5)_FLOW)/lib/extract.tcl RUN_LOG_NAME_STEM=6_0_extract \
	  EXTRACT_DB=../$(3)/6_final.odb EXTRACT_SDC=../$(3)/6_final.sdc EXTRACT_SPEF=$$($(1)_$(5)_DIR)/6_eco_before
	$$($(1)_$(5)_ORFS) run RUN_SCRIPT=$$($(1)_$(5)_FLOW)/lib/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_FROM=$(3) ECO_SPEF=$$($(1)_$(5)_DIR)/6_eco_before ECO_FLOW_DIR=$$($(1)_$(5)_FLOW) $$(subst =flow/,=$$($(1)_$(5)_FLOW)/,$(6))
	cp $$($(1)_$(5)_DIR)/6_1_fill.sdc $$($(1)_$(5)_DIR)/6_final.sdc

$$($(1)_$(5)_DIR)/6_eco_after.slow.spef: $$($(1)_$(5)_DIR)/6_1_fill.odb
	$$($(1)_ORFS) FLOW_VARIANT=$(5) RCX_RULES=$(KIT_RCX_RULES) do-6_report do-gds $$($(1)_GDS_EMPTY)
	$$($(1)_$(5)_COPY)
	$$($(1)_$(5)_ORFS) run RUN_SCRIPT=$$($(1)_$(5)_FLOW)/lib/extract.tcl RUN_LOG_NAME_STEM=6_3_extract \
	  EXTRACT_DB=6_final.odb EXTRACT_SDC=6_final.sdc EXTRACT_SPEF=$$($(1)_$(5)_DIR)/6_eco_after
endef

# Two rounds, both on the extraction at sign-off's capacitance. The first
# repairs slew and capacitance and then hold; the second repairs setup by
# sizing and pin swaps alone, so that every net keeps its extracted wires,
# and hold after it. Up to run r26 the slice took seven rounds: its
# placement and tree stages repaired setup to margins of 0.05 and 0 ns with
# buf_1 fan-out chains, and every round on global-route estimates moved
# slack that the next one read again on the extraction.
# The second round then mends what its extraction still shows over a limit
# or, for capacitance, within 5% of it (ECO_LAST_FIXES, flow/lib/eco.tcl).
# The first round buffers SRAM inputs over 0.476 ns at slow, as the top's
# does: a development build with the spare clusters reached sign-off with
# B_BIST_ADDR[7] of lane 0 at 0.627 ns against the macro's 0.5952 ns
SLICE_ECO = ECO_ROUTE_TCL=flow/trb_slice/global_route.tcl ECO_CLOCK_SLEW=0.14 ECO_DONT_USE=sg13g2_buf_1,sg13g2_buf_2 \
  ECO_MACRO_PIN_SLEW=0.476 'ECO_MACRO_PIN_MASTERS=RM_IHPSG13_*' ECO_MACRO_PIN_BUFFER=sg13g2_buf_4
$(eval $(call eco_round,slice,trb_slice,base,$(slice_RESULTS)/6_final.odb,eco,$(SLICE_ECO) ECO_HOLD=1 ECO_MODE=hold))
$(eval $(call eco_round,slice,trb_slice,eco,$(slice_eco_DIR)/6_eco_after.slow.spef,eco2,$(SLICE_ECO) ECO_HOLD=1 ECO_MODE=setup ECO_LAST_FIXES=1 ECO_CAP_MARGIN=0.05))
SLICE_FINAL_VARIANT = eco2
SLICE_FINAL_DIR     = $(slice_$(SLICE_FINAL_VARIANT)_DIR)

.PHONY: slice-eco
slice-eco: slice-finish
	$(MAKE) --no-print-directory $(SLICE_FINAL_DIR)/6_eco_after.slow.spef

# ==============================================================================
# Slice clock tree and hand-off views
# ==============================================================================

SLICE_FINAL = $(SLICE_FINAL_DIR)/6_final
SLICE_VIEWS = $(slice_WORK)/views

.PHONY: slice-clocks slice-views

# Skew and insertion delay of both clocks on the built tree, one corner a session
slice-clocks: slice-cts
	rm -f $(slice_WORK)/clocks.txt
	for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(slice_RESULTS)/4_cts.odb CLOCK_SDC=$(slice_RESULTS)/4_cts.sdc \
	  CLOCK_REPORT=$(slice_WORK)/clocks.txt openroad -no_init -no_splash -exit flow/trb_slice/clock_report.tcl \
	    > $(slice_WORK)/clocks_$$corner.log 2>&1 || exit 1; \
	done
	cat $(slice_WORK)/clocks.txt

# Routed views for the top: layout, LEF, netlist, parasitics, constraints,
# Liberty written one corner a session from the repaired database with that
# corner's scaled parasitics (nominal at typical), and the clock arrivals
# that the top's tree balances against, from the same parasitics. Up to
# commit 23653b9 the arrivals read the nominal extraction at every corner:
# on run r22's ECO slice the mean clk_core insertion at slow was then
# 2.152 ns against 2.224 ns at sign-off's capacitance, and clk_bx 1.346
# against 1.388 ns, so the top balanced its column 72 ps early. The three
# corners' sessions run side by side, since each measures its checks over
# the input transitions.
# A view is replaced only when its content changes, so the top does not
# rebuild from synthesis after every call.
SLICE_VIEWS_NEW = $(slice_WORK)/views_new

slice-views: slice-eco
	rm -rf $(SLICE_VIEWS_NEW)
	mkdir -p $(SLICE_VIEWS_NEW)/logs $(SLICE_VIEWS)
	for corner in fast typ slow; do \
	  spef=$(SLICE_FINAL_DIR)/6_eco_after.$$corner.spef; [ -f $$spef ] || spef=$(SLICE_FINAL).spef; \
	  ( ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(SLICE_FINAL).odb ABSTRACT_SDC=$(SLICE_FINAL).sdc \
	    ABSTRACT_SPEF=$$spef ABSTRACT_DIR=$(SLICE_VIEWS_NEW) \
	    openroad -no_init -no_splash -exit flow/trb_slice/abstract.tcl \
	      > $(SLICE_VIEWS_NEW)/logs/abstract_$$corner.log 2>&1; \
	    echo $$? > $(SLICE_VIEWS_NEW)/logs/abstract_$$corner.status ) & \
	done; wait
	for corner in fast typ slow; do \
	  spef=$(SLICE_FINAL_DIR)/6_eco_after.$$corner.spef; [ -f $$spef ] || spef=$(SLICE_FINAL).spef; \
	  [ "$$(cat $(SLICE_VIEWS_NEW)/logs/abstract_$$corner.status)" = 0 ] || \
	    { echo "slice-views: the $$corner view failed"; exit 1; }; \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(SLICE_FINAL).odb CLOCK_SDC=$(SLICE_FINAL).sdc \
	  CLOCK_SPEF=$$spef CLOCK_REPORT=$(SLICE_VIEWS_NEW)/trb_slice_clocks.txt \
	  openroad -no_init -no_splash -exit flow/trb_slice/clock_report.tcl \
	    > $(SLICE_VIEWS_NEW)/logs/clocks_$$corner.log 2>&1 || exit 1; \
	done
	cp $(SLICE_FINAL).gds  $(SLICE_VIEWS_NEW)/trb_slice.gds
	cp $(SLICE_FINAL).v    $(SLICE_VIEWS_NEW)/trb_slice.v
	cp $(SLICE_FINAL).spef $(SLICE_VIEWS_NEW)/trb_slice.spef
	cp $(SLICE_FINAL).sdc  $(SLICE_VIEWS_NEW)/trb_slice.sdc
	cd $(SLICE_VIEWS_NEW) && for view in *.*; do \
	  cmp -s $$view $(abspath $(SLICE_VIEWS))/$$view || cp $$view $(abspath $(SLICE_VIEWS))/$$view; done
	rm -rf $(SLICE_VIEWS)/logs && cp -r $(SLICE_VIEWS_NEW)/logs $(SLICE_VIEWS)/logs
	ls -l $(SLICE_VIEWS)

# ==============================================================================
# Level fragments
# ==============================================================================

# Other levels add their targets in flow/<level>/*.mk; config.mk files are ORFS's
include $(filter-out %/config.mk,$(wildcard flow/*/*.mk))

# ==============================================================================
# Whole sign-off
# ==============================================================================

# Both levels from a clean checkout to GDS and hand-off views, the sign-off
# command at each level, its power and drop of the BIST run (design review
# R6), and the project's own checks on the final netlists:
# scan shift through every chain, the four-state simulation and flat timing
# with extracted parasitics. Every check runs even when one before it fails;
# the target fails at the end if any did. SIGNOFF_FLAGS = --release applies
# the release bars to both levels' sign-off.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-slice signoff-top signoff-bist signoff-checks
signoff: slice-views top-views
	status=0; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory signoff-bist || status=1; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	echo "make signoff: $$([ $$status = 0 ] && echo every check passed || echo a check failed)"; \
	exit $$status

# The steps of make signoff on a built tree; none of them starts a flow stage
signoff-slice:
	signoff run signoff/trb_slice.toml $(SIGNOFF_FLAGS) -D build=$(BUILD)

signoff-top:
	signoff run signoff/trb_top.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) -D slice=$(SLICE_VIEWS)

# The top's run reads each slice at the power of the slice's BIST run
signoff-bist:
	status=0; \
	signoff run signoff/trb_slice_bist.toml --only power,ir -D build=$(BUILD) || status=1; \
	python3 scripts/bist_top_config.py build/signoff/trb_slice_bist/report.json $(BUILD)/bist/trb_top_bist.toml && \
	  signoff run $(BUILD)/bist/trb_top_bist.toml --only power,ir -D build=$(BUILD) -D slice=$(SLICE_VIEWS) || status=1; \
	exit $$status

signoff-checks:
	status=0; \
	$(MAKE) --no-print-directory slice-scan-sim SLICE_SCAN_ODB=$(SLICE_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory top-scan-sim top_SCAN_ODB=$(top_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory four-state $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory sram-assertion-check || status=1; \
	$(MAKE) --no-print-directory staging-assertion-check || status=1; \
	$(MAKE) --no-print-directory cell-classes channel-widths || status=1; \
	$(MAKE) --no-print-directory spare-distance || status=1; \
	$(MAKE) --no-print-directory eco-extraction-refuses || status=1; \
	$(MAKE) --no-print-directory flat-timing $(FLAT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory boundary-compare || status=1; \
	exit $$status

FINAL_CHECKS = CHECK_TOP_NETLIST=$(top_FINAL).v CHECK_SLICE_NETLIST=$(SLICE_FINAL).v \
  CHECK_TOP_SPEF=$(top_FINAL).spef CHECK_SLICE_SPEF=$(SLICE_FINAL).spef CHECK_PARASITICS=extracted

# Timing reads the extraction's netlist, which keeps the antenna diodes, and
# each corner's extraction at sign-off's capacitance (@CORNER@ in the file)
FLAT_CHECKS = CHECK_TOP_NETLIST=$(top_FINAL)_diodes.v CHECK_SLICE_NETLIST=$(SLICE_FINAL)_diodes.v \
  CHECK_TOP_SPEF=$(top_FINAL_DIR)/6_eco_after.@CORNER@.spef \
  CHECK_SLICE_SPEF=$(SLICE_FINAL_DIR)/6_eco_after.@CORNER@.spef CHECK_PARASITICS=extracted

# ==============================================================================
# Worst paths of a run
# ==============================================================================

# The worst setup paths at slow and hold paths at fast of each level, on the
# netlist and parasitics that its sign-off run read, split into cells and
# wires and checked against sign-off's worst slack. Three paths for func, one
# for shift and mbist.
PATHS_WORK    = $(CHECK_WORK)/paths
PATHS_SIGNOFF = build/signoff
PATHS_LEVELS  = trb_slice trb_top

.PHONY: release-paths
release-paths:
	mkdir -p $(PATHS_WORK)
	status=0; reports=""; \
	for level in $(PATHS_LEVELS); do \
	  for mode in func shift mbist; do \
	    for corner in slow fast; do \
	      case $$corner in slow) name=slow_1p08V_125C;; fast) name=fast_1p32V_m40C;; esac; \
	      log=$(PATHS_WORK)/$$level.$$mode.$$corner.log; \
	      PATHS_LEVEL=$$level PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_COUNT=3 \
	      PATHS_NETLIST=$(PATHS_SIGNOFF)/$$level/layout/final.v \
	      PATHS_SPEF=$(PATHS_SIGNOFF)/$$level/parasitics/$$name.spef \
	      PATHS_SLICE_LIB=$(SLICE_VIEWS)/trb_slice_$$corner.lib \
	      sta -no_init -no_splash -exit scripts/release_paths.tcl > $$log 2>&1 || status=1; \
	      reports="$$reports --report $$level:$$mode:$$corner:$$log"; \
	    done; \
	  done; \
	done; \
	python3 scripts/release_paths.py --signoff $(PATHS_SIGNOFF) --count-of func=3 --count 1 --run $(ECOIR_RUN) $$reports \
	  > $(PATHS_WORK)/paths.txt || status=1; \
	tail -1 $(PATHS_WORK)/paths.txt; \
	exit $$status

# ==============================================================================
# Documentation picture
# ==============================================================================

# doc/layout.png and doc/slice.png are generated here from the placed
# levels and committed
.PHONY: doc-picture doc-routed-picture
doc-picture: top-picture slice-picture
	convert $(top_WORK)/trb_top.png -resize 1400x -colors 64 doc/layout.png
	convert $(slice_WORK)/trb_slice.png -resize 500x -colors 64 doc/slice.png

# doc/top_routed.png, doc/top_clocks.png and doc/slice_routed.png: the flow's own pictures of the
# repaired layouts (report stage of ORFS), generated here and committed
doc-routed-picture: top-eco
	convert $(top_WORK)/reports/$(PLATFORM)/trb_top/$(top_FINAL_VARIANT)/final_all.webp.png -resize 1400x -colors 64 doc/top_routed.png
	convert $(top_WORK)/reports/$(PLATFORM)/trb_top/$(top_FINAL_VARIANT)/final_clocks.webp.png -resize 1400x -colors 64 doc/top_clocks.png
	convert $(slice_WORK)/reports/$(PLATFORM)/trb_slice/$(SLICE_FINAL_VARIANT)/final_all.webp.png -resize 600x -colors 64 doc/slice_routed.png

# ==============================================================================
# Continuous integration
# ==============================================================================

# Bench, coverage and mutants at both levels, the SRAM wrappers' and the
# window reader's assertion checks, the slice through placement with its
# floorplan check (and the check refusing a rotated macro), and early
# sign-off of the placed slice and of the top's synthesized netlist.
.PHONY: ci ci-function ci-slice ci-top
ci: ci-function sram-assertion-check staging-assertion-check kit-rules-refuses ci-slice ci-top

ci-function:
	signoff run signoff/trb_slice.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/trb_top.toml --only lock,design,bench,coverage,mutants

ci-slice: slice-place
	$(MAKE) --no-print-directory slice-check slice-check-refuses slice-spares slice-spares-refuses slice-early

ci-top:
	$(MAKE) --no-print-directory TOP_SLICE_FROM=placed top-synth
	signoff run signoff/trb_top.toml --early $(top_RESULTS)/1_2_yosys.v -D slice=$(slice_RESULTS)

# ==============================================================================
# Own checks on both levels
# ==============================================================================

# Netlists and parasitics of the whole block. The defaults are the placed
# levels with estimated parasitics. For the final ones, name each level's
# netlist and SPEF and set CHECK_PARASITICS = extracted.
CHECK_TOP_NETLIST   ?= $(top_RESULTS)/3_place.v
CHECK_SLICE_NETLIST ?= $(slice_RESULTS)/3_place.v
CHECK_TOP_SPEF      ?= $(top_RESULTS)/3_place_estimated.spef
CHECK_SLICE_SPEF    ?= $(slice_RESULTS)/3_place_estimated.spef
CHECK_PARASITICS    ?= estimated
CHECK_WORK           = $(BUILD)/checks

.PHONY: four-state flat-timing sram-assertion-check staging-assertion-check cell-classes channel-widths

# Netlist and estimated parasitics of a placed level. The RC is the same at
# every corner, so one SPEF serves both.
%/3_place.v %/3_place_estimated.spef: %/3_place.odb
	printf '%s\n' "read_liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
	  "read_db $<" "source $(PLATFORM_DIR)/setRC.tcl" \
	  "estimate_parasitics -placement -spef_file $*/3_place_estimated.spef" \
	  "write_verilog $*/3_place.v" > $*/3_place_views.tcl
	openroad -no_init -no_splash -exit $*/3_place_views.tcl > $*/3_place_views.log 2>&1

# Netlist of a final database with the antenna diodes that its extraction names
%/6_final_diodes.v: %/6_final.odb
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -exit scripts/final_netlist.tcl \
	  > $*/6_final_diodes.log 2>&1

# Unknown control outputs after reset, and a copy without one reset that must fail
four-state: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	scripts/four_state.sh $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(CHECK_WORK)/four_state

# Cells by class with the utilization of each final level, and the top's
# channel widths against the 40 um limit
CLASSES_LAYOUTS ?= $(SLICE_FINAL).odb $(top_FINAL).odb

cell-classes:
	mkdir -p $(CHECK_WORK)/classes
	status=0; \
	for layout in $(CLASSES_LAYOUTS); do \
	  name=$$(echo $$layout | sed 's|.*/results/$(PLATFORM)/||; s|/|_|g; s|\.odb$$||'); \
	  CLASSES_LAYOUT=$$layout openroad -no_init -no_splash -exit scripts/cell_classes.tcl \
	    > $(CHECK_WORK)/classes/$$name.txt 2>&1 || status=1; \
	  echo "== $$name"; grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^license" $(CHECK_WORK)/classes/$$name.txt; \
	done; \
	exit $$status

# Distance from each flip-flop to its nearest spare cluster, and the spares'
# places and ties, on each level's placed and hand-off databases
# (scripts/spare_distance.tcl); the top's clusters lie in its column
SPARE_LAYOUTS ?= $(SLICE_PLACED):0 $(SLICE_FINAL).odb:0 $(top_RESULTS)/3_place.odb:1 $(top_FINAL).odb:1

.PHONY: spare-distance slice-spares slice-spares-refuses
spare-distance:
	mkdir -p $(CHECK_WORK)/spares
	status=0; \
	for entry in $(SPARE_LAYOUTS); do \
	  layout=$${entry%:*}; column=$${entry##*:}; \
	  name=$$(echo $$layout | sed 's|.*/results/$(PLATFORM)/||; s|/|_|g; s|\.odb$$||'); \
	  SPARE_LAYOUT=$$layout SPARE_REACH=$(SPARE_REACH) SPARE_RICH_REACH=$(SPARE_RICH_REACH) \
	    SPARE_RICH_MIX='$(SPARE_RICH_MIX)' SPARE_COLUMN_ONLY=$$column \
	    openroad -no_init -no_splash -exit scripts/spare_distance.tcl \
	    > $(CHECK_WORK)/spares/$$name.txt 2>&1 || status=1; \
	  echo "== $$name"; grep -E "^(PASS|FAIL|INFO|SPARES)" $(CHECK_WORK)/spares/$$name.txt; \
	done; \
	exit $$status

# doc/spares_slice.png and doc/spares_top.png: the spare clusters and the
# flip-flops they serve on each level's hand-off database
# (scripts/spare_map.tcl), generated here and committed; ECOIR_RUN names
# the run
SPARE_MAP_LAYOUTS ?= slice:$(slice_ecoir_DIR)/6_final.odb:0 top:$(top_ecoir_DIR)/6_final.odb:1

.PHONY: spare-maps
spare-maps:
	mkdir -p $(CHECK_WORK)/spares
	for entry in $(SPARE_MAP_LAYOUTS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; layout=$${rest%:*}; column=$${rest##*:}; \
	  SPARE_LAYOUT=$$layout SPARE_MAP=$(CHECK_WORK)/spares/map_$$name.mvg SPARE_MAP_RUN=$(ECOIR_RUN) SPARE_REACH=$(SPARE_REACH) \
	    SPARE_RICH_MIX='$(SPARE_RICH_MIX)' SPARE_COLUMN_ONLY=$$column \
	    openroad -no_init -no_splash -exit scripts/spare_map.tcl > $(CHECK_WORK)/spares/map_$$name.log 2>&1; \
	  grep -E "^(PASS|FAIL)" $(CHECK_WORK)/spares/map_$$name.log; \
	  grep -q "^PASS" $(CHECK_WORK)/spares/map_$$name.log || exit 1; \
	  convert -font DejaVu-Sans mvg:$(CHECK_WORK)/spares/map_$$name.mvg -colors 64 doc/spares_$$name.png || exit 1; \
	done

# The routed rounds' extraction count stopping on a net that a script
# rebuilt, on the slice's final database and extraction
.PHONY: eco-extraction-refuses
eco-extraction-refuses:
	mkdir -p $(CHECK_WORK)
	REFUSE_DB=$(SLICE_FINAL).odb REFUSE_SDC=$(SLICE_FINAL).sdc REFUSE_SPEF=$(SLICE_FINAL_DIR)/6_eco_after.slow.spef \
	  REFUSE_LIBS="$(STDCELL_SLOW_LIB) $(SRAM_LIBS)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
	  openroad -no_init -no_splash -exit tests/cases/eco_extraction_refuses.tcl > $(CHECK_WORK)/eco_extraction_refuses.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECK_WORK)/eco_extraction_refuses.log; exit $$status

# The placed slice's spares, and the check failing on a copy without the
# first cluster
slice-spares: slice-place
	$(MAKE) --no-print-directory spare-distance SPARE_LAYOUTS=$(SLICE_PLACED):0

slice-spares-refuses: slice-place
	tests/cases/spare_distance_refuses.sh $(SLICE_PLACED) '$(SPARE_RICH_MIX)'

channel-widths:
	mkdir -p $(CHECK_WORK)/classes
	CHANNELS_LAYOUT=$(top_FINAL).odb openroad -no_init -no_splash -exit scripts/channel_widths.tcl \
	  > $(CHECK_WORK)/classes/channels.txt 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|INFO|CHANNELS)" $(CHECK_WORK)/classes/channels.txt; exit $$status

# ==============================================================================
# Kit rules that sign-off does not report
# ==============================================================================

# The antenna rule counts a diode only from the metal that joins it, which
# neither check_antennas nor the kit's antenna deck does, and check_antennas
# sees no metal or gate inside a macro. antenna-strict runs a stricter copy
# of the kit's deck (scripts/strict_antenna_deck.py, written into the build
# folder) on each level's GDS with its macros; a ratio up to 1.1 times the
# limit is listed and stands (scripts/kit_rules.py). topmetal-rules runs the
# kit's TopMetal1 and TopMetal2 tables with their recommended rules, TM2.bR
# among them, on the top's GDS (topmetal-kit), and the project's own TM2.bR
# check (topmetal-spacing, scripts/topmetal2_spacing.drc), since the kit's
# passes two 8 um straps 4 um apart. Each entry is NAME:TOP_CELL:GDS; the
# runs of a target go side by side.
PYTHON_EXE      ?= python3
KIT_DRC_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_RULES_WORK   = $(CHECK_WORK)/kit_rules
KIT_RULES_THREADS = 4
ANTENNA_LAYOUTS ?= trb_slice:trb_slice:$(SLICE_FINAL).gds \
  trb_slice_eco:trb_slice:$(slice_ecoir_DIR)/6_final.gds \
  trb_top:trb_top:$(top_FINAL).gds trb_top_eco:trb_top:$(top_ecoir_DIR)/6_final.gds
TOPMETAL_LAYOUTS ?= trb_top:trb_top:$(top_FINAL).gds trb_top_eco:trb_top:$(top_ecoir_DIR)/6_final.gds
TOPMETAL_TABLES  = -rd tables="topmetal1 topmetal2" -rd no_feol=true -rd no_beol=true \
  -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true

# $(1) kind (antenna or drc), $(2) deck, $(3) entries, $(4) extra deck
# settings: one KLayout run per entry into $(KIT_RULES_WORK)/KIND_NAME.*,
# then each report judged; a run that fails or leaves no report fails.
# KLayout takes a relative path from the layout's folder, so every path it
# gets is absolute.
define kit_rules_run
	mkdir -p $(KIT_RULES_WORK)
	for entry in $(3); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; cell=$${rest%%:*}; gds=$${rest#*:}; \
	  out=$(abspath $(KIT_RULES_WORK))/$(1)_$$name; rm -f $$out.lyrdb $$out.rc; \
	  case $$gds in /*) ;; *) gds=$$PWD/$$gds ;; esac; \
	  ( klayout -b -r $(2) -rd input=$$gds -rd topcell=$$cell -rd report=$$out.lyrdb \
	      -rd threads=$(KIT_RULES_THREADS) $(4) > $$out.log 2>&1; echo $$? > $$out.rc ) & \
	done; wait; \
	status=0; \
	for entry in $(3); do \
	  name=$${entry%%:*}; out=$(abspath $(KIT_RULES_WORK))/$(1)_$$name; \
	  if [ "$$(cat $$out.rc)" != 0 ]; then \
	    echo "FAIL $$name: KLayout stopped with status $$(cat $$out.rc), see $$out.log"; status=1; continue; \
	  fi; \
	  python3 scripts/kit_rules.py $(1) $$name $$out.lyrdb > $$out.txt; rc=$$?; \
	  grep -v "^STANDS" $$out.txt | head -20; grep -c "^STANDS" $$out.txt | sed 's/^/standing markers: /'; \
	  [ $$rc = 0 ] || status=1; \
	done; \
	exit $$status
endef

.PHONY: kit-rules antenna-strict topmetal-rules topmetal-kit topmetal-spacing kit-rules-refuses
kit-rules:
	status=0; \
	$(MAKE) --no-print-directory antenna-strict || status=1; \
	$(MAKE) --no-print-directory topmetal-rules || status=1; \
	$(MAKE) --no-print-directory kit-rules-refuses || status=1; \
	exit $$status

$(KIT_RULES_WORK)/strict_antenna.drc: scripts/strict_antenna_deck.py
	mkdir -p $(KIT_RULES_WORK)
	python3 scripts/strict_antenna_deck.py $(KIT_DRC_DIR)/rule_decks/antenna.drc $@

antenna-strict: $(KIT_RULES_WORK)/strict_antenna.drc
	$(call kit_rules_run,antenna,$(KIT_RULES_WORK)/strict_antenna.drc,$(ANTENNA_LAYOUTS),)

topmetal-rules:
	status=0; \
	$(MAKE) --no-print-directory topmetal-kit || status=1; \
	$(MAKE) --no-print-directory topmetal-spacing || status=1; \
	exit $$status

topmetal-kit:
	$(call kit_rules_run,drc,$(KIT_DRC_DIR)/ihp-sg13g2.drc,$(TOPMETAL_LAYOUTS),$(TOPMETAL_TABLES))

topmetal-spacing:
	$(call kit_rules_run,tm2,$(abspath scripts/topmetal2_spacing.drc),$(TOPMETAL_LAYOUTS),)

# Both checks on small layouts (scripts/antenna_probe_gds.py,
# scripts/topmetal_probe_gds.py). The antenna check must fail on a gate
# under a Metal3 plate of 385 times its area, and on the same gate with a
# diode joined through Metal4 only, which the kit's own deck passes, and
# pass it with the diode joined on Metal1. Both TopMetal checks must fail
# on a line 4 um from a strap 8 um wide and pass it at 5 um; the project's
# must also fail on two 8 um straps 4 um apart and pass them at 5 um.
PROBE_WORK = $(KIT_RULES_WORK)/probes

kit-rules-refuses: $(KIT_RULES_WORK)/strict_antenna.drc
	mkdir -p $(PROBE_WORK)
	$(PYTHON_EXE) scripts/antenna_probe_gds.py $(PROBE_WORK)/antenna_bad.gds $(PROBE_WORK)/antenna_late.gds \
	  $(PROBE_WORK)/antenna_good.gds
	$(PYTHON_EXE) scripts/topmetal_probe_gds.py $(PROBE_WORK)/topmetal_bad.gds $(PROBE_WORK)/topmetal_good.gds \
	  $(PROBE_WORK)/topmetal_pair_bad.gds $(PROBE_WORK)/topmetal_pair_good.gds
	@status=0; \
	for probe in antenna-strict:ANTENNA_LAYOUTS:antenna:antenna_bad:FAIL \
	             antenna-strict:ANTENNA_LAYOUTS:antenna:antenna_late:FAIL \
	             antenna-strict:ANTENNA_LAYOUTS:antenna:antenna_good:PASS \
	             topmetal-kit:TOPMETAL_LAYOUTS:drc:topmetal_bad:FAIL \
	             topmetal-kit:TOPMETAL_LAYOUTS:drc:topmetal_good:PASS \
	             topmetal-spacing:TOPMETAL_LAYOUTS:tm2:topmetal_bad:FAIL \
	             topmetal-spacing:TOPMETAL_LAYOUTS:tm2:topmetal_good:PASS \
	             topmetal-spacing:TOPMETAL_LAYOUTS:tm2:topmetal_pair_bad:FAIL \
	             topmetal-spacing:TOPMETAL_LAYOUTS:tm2:topmetal_pair_good:PASS; do \
	  set -- $$(echo $$probe | tr : ' '); target=$$1; layouts=$$2; kind=$$3; name=$$4; want=$$5; \
	  $(MAKE) -s --no-print-directory $$target KIT_RULES_WORK=$(PROBE_WORK) \
	    $$layouts=$$name:$${name%_*}_probe:$(PROBE_WORK)/$$name.gds > /dev/null 2>&1; rc=$$?; \
	  verdict=$$(tail -1 $(PROBE_WORK)/$${kind}_$$name.txt 2>/dev/null); \
	  case "$$verdict" in "$$want $$name: "*) ok=1 ;; *) ok= ;; esac; \
	  [ $$want = PASS ] && [ $$rc != 0 ] && ok=; \
	  [ $$want = FAIL ] && [ $$rc = 0 ] && ok=; \
	  if [ -n "$$ok" ]; then echo "PASS $$target gives $$want on $$name: $$verdict"; \
	  else echo "FAIL $$target on $$name: status $$rc, $${verdict:-no verdict}, not $$want"; status=1; fi; \
	done; \
	exit $$status

# BIST enable assertion of both SRAM wrappers, quiet from a reset that reads
# high at time 0 and firing on each violation planted after the reset
sram-assertion-check:
	tests/cases/sram_assertion.sh $(CHECK_WORK)/sram_assertion

# Staging latency assertion of the window reader, quiet on the slice's abort
# and full runs and firing on a late staging planted in a copy
staging-assertion-check:
	tests/cases/staging_latency.sh $(CHECK_WORK)/staging_latency

# Setup and hold of the flat block in every mode, one corner a session
flat-timing: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) $(subst @CORNER@,slow,$(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF))
	mkdir -p $(CHECK_WORK)/flat_timing
	status=0; \
	for mode in func shift mbist; do \
	  for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(CHECK_PARASITICS) \
	    FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	    FLAT_TOP_SPEF=$(subst @CORNER@,$$corner,$(CHECK_TOP_SPEF)) \
	    FLAT_SLICE_SPEF=$(subst @CORNER@,$$corner,$(CHECK_SLICE_SPEF)) \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	      > $(CHECK_WORK)/flat_timing/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E "^(mode|FLAT)|^Error" $(CHECK_WORK)/flat_timing/$$mode.$$corner.log; \
	  done; \
	done; \
	exit $$status

# ==============================================================================
# Slice timing views against the flat block
# ==============================================================================

# Worst slack through each group of slice ports (by name prefix), with the
# slice's timing views and flat with its netlist, on the repaired levels'
# scaled extractions, setup and hold at both sign-off corners in every mode.
# The flat view runs first in its own session and the hierarchical one
# compares. Fails when a group differs by more than COMPARE_LIMIT ns or
# cannot be timed. COMPARE_VIEWS names another set of views.
COMPARE_VIEWS ?= $(SLICE_VIEWS)
COMPARE_LIMIT ?= 0.050
COMPARE_WORK   = $(CHECK_WORK)/boundary_compare

.PHONY: boundary-compare
boundary-compare: $(top_FINAL)_diodes.v $(SLICE_FINAL)_diodes.v
	mkdir -p $(COMPARE_WORK)
	status=0; \
	for mode in func shift mbist; do \
	  for corner in slow fast; do \
	    rm -f $(COMPARE_WORK)/flat.$$mode.$$corner.txt; \
	    for view in flat hier; do \
	      COMPARE_VIEW=$$view COMPARE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_LIMIT=$(COMPARE_LIMIT) \
	      COMPARE_TOP_NETLIST=$(top_FINAL)_diodes.v COMPARE_SLICE_NETLIST=$(SLICE_FINAL)_diodes.v \
	      COMPARE_TOP_SPEF=$(top_FINAL_DIR)/6_eco_after.$$corner.spef \
	      COMPARE_SLICE_SPEF=$(SLICE_FINAL_DIR)/6_eco_after.$$corner.spef \
	      COMPARE_SLICE_LIB=$(COMPARE_VIEWS)/trb_slice_$$corner.lib \
	      COMPARE_FLAT=$(COMPARE_WORK)/flat.$$mode.$$corner.txt \
	      sta -no_init -no_splash -exit scripts/boundary_compare.tcl \
	        > $(COMPARE_WORK)/$$view.$$mode.$$corner.log 2>&1 || status=1; \
	      grep -E "^COMPARE" $(COMPARE_WORK)/$$view.$$mode.$$corner.log; \
	    done; \
	  done; \
	done; \
	exit $$status
