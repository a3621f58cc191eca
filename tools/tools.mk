# synthesis, layout and equivalence tools, included by the Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQ_TOOL ?= eqcheck
PICTURE_TOOL ?= openroad

SYNTH_EFFORT ?= medium

# synthesis
# $(1): the output folder, $(2): the RTL files if not $(RTL_FILES)
define run_synth
	@echo "synthesis: $(1)/synth.log"
	@DESIGN=$(DESIGN) LANES=$(LANES) THREADS=$(THREADS) SYNTH_DIR=$(1) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" RTL_FILES="$(abspath $(or $(2),$(RTL_FILES)))" SDC_FILE=$(FUNC_SDC) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# synthesis of another top: $(1) the folder, $(2) the RTL, $(3) the top,
# $(4) its constraints
define run_synth_top
	@echo "synthesis: $(1)/synth.log"
	@DESIGN=$(3) LANES=$(LANES) THREADS=$(THREADS) SYNTH_DIR=$(1) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" RTL_FILES="$(abspath $(2))" SDC_FILE=$(4) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# layout: $(1) the stage script, $(2) the log
define run_pnr
	@echo "layout: $(1), log $(2)"
	@$(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# equivalence: reference of the text without the scan outputs, and a job for
# each netlist. eqcheck refuses inputs in its own folder and paths through
# links, so it runs in the real folder with its inputs one folder below.
EQ_DIR = $(realpath $(BUILD))/eqcheck

# $(1) the folder, the reference goes to $(1)/in/ref.v; $(2) the RTL files
# if not $(RTL_FILES)
define eq_reference
	@echo "equivalence: $(1)"
	@mkdir -p $(1)/in
	@$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(abspath $(or $(2),$(RTL_FILES))) \
	    > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# $(1) the folder, $(2) the netlist, $(3) the stages of its synthesis
define eq_job
	@tclsh tools/remove_port.tcl $(DESIGN) scan_out $(2) $(1)/in/net.v
	@cp -r $(3) $(1)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'cfg_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "budget_wall_s: 900" \
	    "report_json: 'report.json'" \
	    "log_file: 'eqcheck.log'" > $(1)/job.yaml
	@cd $(1) && $(EQ_TOOL) --config job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
endef

# the tools that the flow needs on the path
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(PICTURE_TOOL) poppy signoff verilator tclsh; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
