# the project's own checks beside sign-off, included by the Makefile

SIM_TOOL ?= poppy
CHECK_TIMEOUT ?= 600
CHECKS_DIR = $(BUILD)/checks

# the kit's cell models, read in place; the chain tracer maps every Vt to RVT
KIT_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS = $(foreach file,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020,\
    -v $(KIT_MODELS)/asap7sc7p5t_$(file).v) -v $(KIT_MODELS)/empty.v
ICG_MODELS = -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: checks scan-shift xcheck cell-report macro-power check-views
checks: scan-shift xcheck cell-report

# scan shift through every chain of a stitched netlist, from X, without
# delays, once with cfg_clk at each limit of its offset from core_clk
SCAN_NETLIST ?= $(BUILD)/3_place.v
SCAN_DIR = $(CHECKS_DIR)/scan_shift
SCAN_OFFSETS_PS ?= 2000 -2000

scan-shift: $(SCAN_NETLIST)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan shift: $(SCAN_NETLIST), logs in $(SCAN_DIR)"
	@timeout $(CHECK_TIMEOUT) tclsh scripts/scan_shift_chains.tcl $(SCAN_NETLIST) $(SCAN_DIR) > $(SCAN_DIR)/chains.log 2>&1 \
	    || { sed '/^    while executing/,$$d' $(SCAN_DIR)/chains.log | tail -4; echo "scan shift: chain trace failed"; exit 1; }
	@test -n "$(strip $(SCAN_OFFSETS_PS))" || { echo "scan shift: no offsets to run"; exit 1; }
	@for offset in $(SCAN_OFFSETS_PS); do \
	    log=$(SCAN_DIR)/sim_$$offset.log; \
	    timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps $(CELL_MODELS) -v tb/fakeram7_256x32.v \
	        $(SCAN_DIR)/netlist.v tests/scan/scan_shift_tb.sv --top scan_shift_tb --seed 1 +chains=$(SCAN_DIR)/chains.hex \
	        +cfg_offset_ps=$$offset > $$log 2>&1 || { tail -30 $$log; echo "scan shift: simulation at $$offset ps failed"; exit 1; }; \
	    grep -q '^scan shift passed' $$log || { tail -30 $$log; echo "scan shift: no verdict at $$offset ps"; exit 1; }; \
	    grep '^chain\|^scan shift' $$log; \
	done

# no control output unknown after reset, on the RTL in four states, then
# from random two-state starts of the engine. The RTL's assertions are left
# out of the two-state runs because they would judge the random start before
# the reset has reached them; the four-state run keeps them.
XCHECK_RTL ?= $(RTL_FILES)
XCHECK_SEEDS ?= 1 2 3
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --timescale 1ns/1ps $(ICG_MODELS) $(XCHECK_RTL) \
    tb/fakeram7_256x32.v tests/xcheck/xcheck_tb.sv --top xcheck_tb

# $(1): the log, $(2): the simulator's options
define xcheck_run
	@$(XCHECK_SIM) $(2) > $(1) 2>&1 || { tail -20 $(1); echo "xcheck: $(1) failed"; exit 1; }
	@grep -q '^xcheck passed' $(1) || { tail -20 $(1); echo "xcheck: no verdict in $(1)"; exit 1; }
	@echo "$(notdir $(1)): $$(grep 'core cycles' $(1))"

endef

xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@echo "xcheck: logs in $(XCHECK_DIR)"
	$(call xcheck_run,$(XCHECK_DIR)/four_state.log,--seed 1)
	$(foreach seed,$(XCHECK_SEEDS),$(call xcheck_run,$(XCHECK_DIR)/two_state_$(seed).log,\
	    --seed $(seed) --two-state=random:$(seed) --two-state-module $(DESIGN) --two-state-no-assert))

# utilization and SLVT share of a placed or final DEF
CELL_DEF ?= $(BUILD)/3_place.def

cell-report: $(CELL_DEF)
	@mkdir -p $(CHECKS_DIR)
	@CELL_DEF=$(CELL_DEF) timeout $(CHECK_TIMEOUT) $(PNR_TOOL) -no_init -no_splash -exit scripts/cell_report.tcl \
	    > $(CHECKS_DIR)/cell_report.log 2>&1 || { tail -12 $(CHECKS_DIR)/cell_report.log; exit 1; }
	@sed -n '/^cell report of/,$$p' $(CHECKS_DIR)/cell_report.log

# power of the table and bank macros in a full sign-off run
POWER_TABLE ?= build/signoff_full/power/instances.tsv
MACRO_POWER_MW ?=

macro-power:
	@timeout $(CHECK_TIMEOUT) tclsh scripts/macro_power.tcl $(POWER_TABLE) $(LANES) $(MACRO_POWER_MW)

# hand-off views against the final layout, and each timing model against the
# flat timing of the routed netlist that it was written from, in both modes
VIEWS_CHECK_VIEWS ?= $(BUILD)/views
VIEWS_CHECK_DEF ?= $(BUILD)/6_final.def
VIEWS_CHECK_DIR ?= build/views_check/run

check-views:
	@rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views check: $(VIEWS_CHECK_VIEWS), logs in $(VIEWS_CHECK_DIR)"
	@PNR_TOOL=$(PNR_TOOL) SS_LIBS="$(SS_LIBS)" FF_LIBS="$(FF_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	    FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) timeout $(CHECK_TIMEOUT) tclsh scripts/check_views.tcl $(DESIGN) $(VIEWS_CHECK_VIEWS) $(VIEWS_CHECK_DEF) \
	    $(VIEWS_CHECK_DIR) > $(VIEWS_CHECK_DIR)/check.log 2>&1; status=$$?; \
	    cat $(VIEWS_CHECK_DIR)/check.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^views check: PASS' $(VIEWS_CHECK_DIR)/check.log; then \
	        echo "views check: failed, exit $$status"; exit 1; fi

# the workload test on a release's RTL with a monitor bound into the
# testbench: $(1) the patched sources, $(2) the monitor, $(3) the log
define workload_sim
	@echo "workload simulation: $(3)"
	@timeout $(CHECK_TIMEOUT) $(SIM_TOOL) sim --timescale 1ns/1ps $(ICG_MODELS) $(addprefix $(1)/,$(RTL_FILES)) tb/fakeram7_256x32.v \
	    -I$(1)/tb $(1)/tb/gemv_engine_tb.sv $(2) --top gemv_engine_tb --seed 1 --threads $(THREADS) +test=workload +period_ns=0.941 \
	    > $(3) 2>&1 || { tail -20 $(3); echo "workload simulation failed"; exit 1; }
endef
