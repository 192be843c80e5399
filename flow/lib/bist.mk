# ------------------------------------------------------------------------------
# bist.mk    Memory BIST simulated on the final netlists
# ------------------------------------------------------------------------------

# ==============================================================================
# Gate-level BIST
# ==============================================================================

# The top's final netlist with the slice's under the main bench, built as
# sign-off's gatesim builds it (Verilator, the kit's SRAM models, cell
# functions from the kit's Liberty, a random start), with the macro probes
# bound into the SRAM models. +test=bist must pass all 20 macros, and with
# the stuck read bit BIST_FAULT (MACRO:BIT:VALUE) must leave exactly
# BIST_EXPECT in BIST_FAIL. Any other report, a missing file, a failed build,
# a crash or a run past BIST_TIMEOUT seconds fails the target.
BIST_TOP_NETLIST   ?= $(top_FINAL).v
BIST_SLICE_NETLIST ?= $(SLICE_FINAL).v
BIST_WORK          ?= $(BUILD)/bist_gatesim
BIST_FAULT         ?= 6:21:1
BIST_EXPECT        ?= $(shell printf '%05x' $$((1 << $(word 1,$(subst :, ,$(BIST_FAULT))))))
BIST_SEED          ?= 11
BIST_TIMEOUT       ?= 1800
BIST_JOBS          ?= 3

BIST_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BIST_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BIST_MODELS   = $(PLATFORM_DIR)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(BIST_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BIST_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(BIST_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BIST_BENCH    = rtl/trb_pkg.sv model/trb_model.sv tb/trb_tb.sv tb/trb_netlist_cells.sv tests/trb_macro_probe.sv
BIST_PLUSARGS = +test=bist +seed=$(BIST_SEED) +period_ns=8.695 +verilator+rand+reset+2 +verilator+seed+1

# The bench's main process is one coroutine that takes ten minutes to compile
# optimised, against seconds for both runs, so the C++ is built at -O0.
.PHONY: bist-gatesim
bist-gatesim:
	@for file in $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) $(BIST_CELL_LIB) $(BIST_MODELS) $(BIST_BENCH); do \
	  [ -s $$file ] || { echo "FAIL  bist-gatesim: no file $$file"; exit 1; }; \
	done
	rm -rf $(BIST_WORK)
	mkdir -p $(BIST_WORK)
	yosys -q -l $(BIST_WORK)/cells.log -p "read_liberty -ignore_miss_func $(BIST_CELL_LIB); write_verilog -noattr $(BIST_WORK)/cells.v"
	@echo "building the netlist bench in $(BIST_WORK)/obj"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -j $(BIST_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  --top-module trb_tb --Mdir $(BIST_WORK)/obj -Irtl -Imodel -Itb \
	  $(BIST_WORK)/cells.v $(BIST_MODELS) $(BIST_SLICE_NETLIST) $(BIST_TOP_NETLIST) $(BIST_BENCH) \
	  > $(BIST_WORK)/build.log 2>&1 || { grep -m 10 "%Error" $(BIST_WORK)/build.log; \
	  echo "FAIL  bist-gatesim: build failed, see $(BIST_WORK)/build.log"; exit 1; }; \
	echo "built in $$(( $$(date +%s) - start )) s"
	@status=0; \
	for run in clean fault; do \
	  args=; expect=; report="no failing macro"; \
	  if [ $$run = fault ]; then \
	    args=+bist_fault=$(BIST_FAULT); expect="$(BIST_EXPECT) "; report="BIST_FAIL $(BIST_EXPECT)"; \
	  fi; \
	  name="$$run$${args:+ $$args}"; \
	  log=$(BIST_WORK)/$$run.log; \
	  start=$$(date +%s); \
	  timeout $(BIST_TIMEOUT) $(BIST_WORK)/obj/Vtrb_tb $(BIST_PLUSARGS) $$args > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  seen=$$(sed -n 's/.*BIST_FAIL \([0-9a-fxz]*\) with stuck read bits.*/\1/p' $$log | tr '\n' ' '); \
	  if [ $$code = 124 ]; then \
	    echo "FAIL  $$name: no verdict within $(BIST_TIMEOUT) s"; status=1; \
	  elif [ $$code != 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    grep -m 3 "ERROR\|BENCH FAIL\|%Error" $$log; \
	    echo "FAIL  $$name: exit $$code, last line '$$last'"; status=1; \
	  elif ! grep -q "macro probes at 20 of 20 macros" $$log; then \
	    echo "FAIL  $$name: no macro probe at each of the 20 macros"; status=1; \
	  elif [ "$$seen" != "$$expect" ]; then \
	    echo "FAIL  $$name: BIST_FAIL with stuck read bits '$$seen', expected '$$expect'"; status=1; \
	  else \
	    echo "PASS  $$name: BENCH PASS, $$report ($$seconds s)"; \
	  fi; \
	done; \
	exit $$status
