# Release 1.7 on the level: a base-layer ECO on release 1.6's held layout
# that brings every slew at SS under the level's 200 ps bound. It reads the
# held final DEF only once lp-held has rebuilt it to eco/release_1_6.sha256,
# and writes its own folder, held by eco/release_1_7_lp.sha256.
LP17_BUILD = build/$(DESIGN)_$(LEVEL)_1_7
LP17_START = $(LP_BUILD)/6_final.def
LP17_STAMPS = $(LP17_BUILD)/eco_stamps
LP17_DIR = flow/release_1_7/level
LP17_COMMON = flow/corners.tcl flow/common.tcl flow/settings.tcl $(LP_SETTINGS) $(LP17_DIR)/settings.tcl $(LP17_DIR)/stage.tcl
LP17_HASHES = eco/release_1_7_lp.sha256
# The views, the clock report and the floorplan check read release 1.4's
# pair. The flow's constraint reader stops on the timer's own lookup of the
# design's name in the transition bound, and that reader is hashed by every
# earlier stage; the bound changes no timing arc, and sign-off measures it.
LP17_MAKE = GRADE_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory BUILD=$(LP17_BUILD) RTL_FILES="$(LP_RTL_FILES)" ECO_FINAL=1
LP17_SIGNOFF = $(LP17_BUILD)/signoff

# The floor of the final hold round at FF (ps). The stage's own setting
# holds unless a floor is given here.
LP17_HOLD_FLOOR ?=

LP17_TARGETS = $(addprefix $(LP17_BUILD)/,start_timing.tsv eco_place.def eco_route.def final.pass)
$(LP17_TARGETS): export LP17_START := $(LP17_START)
$(LP17_TARGETS): export LP17_BUILD := $(LP17_BUILD)
$(LP17_TARGETS): export LP17_HOLD_FLOOR := $(LP17_HOLD_FLOOR)
$(LP17_TARGETS): export GRADE_SETTINGS := $(LP_SETTINGS)
$(LP17_TARGETS): export FUNC_SDC := $(LP17_FUNC_SDC)
$(LP17_TARGETS): export SHIFT_SDC := $(LP17_SHIFT_SDC)

.PHONY: lp17-start lp17-place lp17-route lp17-final lp17-held lp17-views lp17-lef lp17-checks lp17-equiv-final
.PHONY: lp17-cell-changes lp17-cell-changes-check

# the held layout, its cells, extraction, slews by cause and timing
lp17-start: lp-held
	@$(MAKE) --no-print-directory $(LP17_BUILD)/start_timing.tsv

$(LP17_STAMPS)/start: FORCE
	$(call stamp,$(LP17_START) $(LP_HASHES) $(LP17_COMMON) $(LP17_DIR)/start.tcl $(LP17_FUNC_SDC) $(LP17_SHIFT_SDC),$(DESIGN))

$(LP17_BUILD)/start_timing.tsv: $(LP17_STAMPS)/start
	@grep -E ' $(LP17_START)$$' $(LP_HASHES) | sha256sum -c || \
	    { echo "the start is not release 1.6's held layout: the level's ECO stops here"; exit 1; }
	$(call run_pnr,$(LP17_DIR)/start.tcl,$(LP17_BUILD)/start.log)
	@grep -E "^start" $(LP17_BUILD)/start.log

# the mends, the final hold round and their places
lp17-place: lp17-start
	@$(MAKE) --no-print-directory $(LP17_BUILD)/eco_place.def

$(LP17_STAMPS)/place: $(LP17_BUILD)/start_timing.tsv FORCE
	$(call stamp,$< $(addprefix $(LP17_BUILD)/,start_cells.tsv start_fillers.tsv start_slews.tsv start.spef) $(LP17_START) \
	    $(LP17_COMMON) $(LP17_DIR)/place.tcl $(LP17_FUNC_SDC) $(LP17_SHIFT_SDC),$(DESIGN) $(LP17_HOLD_FLOOR))

$(LP17_BUILD)/eco_place.def: $(LP17_STAMPS)/place
	$(call run_pnr,$(LP17_DIR)/place.tcl,$(LP17_BUILD)/eco_place.log)
	@grep -E "^(mend|resized|follower|hold|legalization|start cells|placed|eco place)" $(LP17_BUILD)/eco_place.log

# the changed nets' wires removed and routed again
lp17-route: lp17-place
	@$(MAKE) --no-print-directory $(LP17_BUILD)/eco_route.def

$(LP17_STAMPS)/route: $(LP17_BUILD)/eco_place.def FORCE
	$(call stamp,$< $(LP17_BUILD)/eco_nets.tsv $(LP17_COMMON) $(LP17_DIR)/route.tcl $(LP17_FUNC_SDC) $(LP17_SHIFT_SDC),$(DESIGN) $(LP17_HOLD_FLOOR))

$(LP17_BUILD)/eco_route.def: $(LP17_STAMPS)/route
	$(call run_pnr,$(LP17_DIR)/route.tcl,$(LP17_BUILD)/eco_route.log)
	@grep -E "^(eco route|DRT-1231)" $(LP17_BUILD)/eco_route.log

# fillers, the final layout and netlist, and the bars on its extraction
lp17-final: lp17-route
	@$(MAKE) --no-print-directory $(LP17_BUILD)/final.pass

$(LP17_STAMPS)/final: $(LP17_BUILD)/eco_route.def FORCE
	$(call stamp,$< $(addprefix $(LP17_BUILD)/,start_cells.tsv start_fillers.tsv start_timing.tsv eco_cells.tsv eco_nets.tsv eco_routed_cells.tsv eco_routed_nets.tsv) $(LP17_START) \
	    $(LP17_COMMON) $(LP17_DIR)/final.tcl $(LP17_FUNC_SDC) $(LP17_SHIFT_SDC),$(DESIGN))

$(LP17_BUILD)/final.pass: $(LP17_STAMPS)/final
	$(call run_pnr,$(LP17_DIR)/final.tcl,$(LP17_BUILD)/6_final.log)
	@grep -E "^(SLVT|frozen figures|rerouted|final)" $(LP17_BUILD)/6_final.log
	touch $@

# the rebuilt final layout must be the one whose figures are recorded
lp17-held: lp17-final
	@grep -E ' $(LP17_BUILD)/6_final\.def$$' $(LP17_HASHES) | sha256sum -c || \
	    { echo "the rebuilt level layout is not release 1.7's: the views stop here"; exit 1; }
	@touch $(LP17_BUILD)/held.pass

# GDS and views by the rules of the first section, and the abstract held to
# release 1.0's
lp17-views: lp17-held
	$(LP17_MAKE) gds views

lp17-lef: lp17-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(R14_HASHES)); \
	built=$$(sha256sum $(LP17_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	    echo "the level's release 1.7 abstract differs from release 1.0's"; exit 1; fi; \
	echo "level 1.7 abstract: equal to release 1.0's ($$built)"

# the project's own checks on the result, after its sign-off run
lp17-checks: lp17-lef
	@status=0; \
	$(LP17_MAKE) check-floorplan-final || status=1; \
	$(LP17_MAKE) clock-report CLOCK_SPEF_DIR=$(LP17_SIGNOFF)/parasitics || status=1; \
	$(LP17_MAKE) scan-shift SCAN_NETLIST=$(LP17_BUILD)/6_final.v || status=1; \
	$(LP17_MAKE) xcheck XCHECK_RTL="$(LP_RTL_FILES)" || status=1; \
	$(LP17_MAKE) cell-report CELL_DEF=$(LP17_BUILD)/6_final.def || status=1; \
	$(LP17_MAKE) macro-power POWER_TABLE=$(LP17_SIGNOFF)/power/instances.tsv MACRO_POWER_MW="$(LP_MACRO_MW)" || status=1; \
	$(LP17_MAKE) check-views VIEWS_CHECK_DIR=build/views_check/level_$(LEVEL)_1_7 || status=1; \
	$(MAKE) --no-print-directory lp17-equiv-final || status=1; \
	if [ $$status -ne 0 ]; then echo "make lp17-checks: a check failed"; fi; \
	exit $$status

# the final netlist against the level's RTL, by the project's own proof
LP17_EQ_DIR = $(realpath build)/$(DESIGN)_$(LEVEL)_1_7/equivalence

lp17-equiv-final: lp17-held
	rm -rf $(LP17_EQ_DIR)/final && mkdir -p $(LP17_EQ_DIR)/final
	$(call eq_reference,$(LP17_EQ_DIR)/final,$(LP_RTL_FILES))
	$(call eq_job,$(LP17_EQ_DIR)/final,$(LP17_BUILD)/6_final.v,$(LP_BUILD)/synth/stages)
	@touch $(LP17_BUILD)/equiv_final.pass

# every cell added, resized or moved, from the difference of the two final
# DEFs; the list is committed, and the check compares a fresh one with it
LP17_CELL_CHANGES = eco/cell_changes_1_7_lp.tsv

lp17-cell-changes: lp17-held
	$(PYTHON_EXE) scripts/def_cell_changes.py $(LP17_START) $(LP17_BUILD)/6_final.def $(LP17_CELL_CHANGES)

lp17-cell-changes-check: lp17-held
	$(PYTHON_EXE) scripts/def_cell_changes.py $(LP17_START) $(LP17_BUILD)/6_final.def $(LP17_BUILD)/cell_changes.tsv
	@cmp $(LP17_BUILD)/cell_changes.tsv $(LP17_CELL_CHANGES) || \
	    { echo "the cell changes differ from $(LP17_CELL_CHANGES)"; exit 1; }
	@echo "cell changes: equal to $(LP17_CELL_CHANGES)"

# the changed layout, for the documents
doc/images/level_lp_1_7.png: lp17-held flow/picture.tcl
	$(LP17_MAKE) $(LP17_BUILD)/6_final.png
	convert $(LP17_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

# DRC over the changed GDS: the router rewired nets in nearly every window,
# so the whole coverage set is drawn again, with the default draw of
# lp-signoff; the table of windows is committed
DRC17L_SEEDS = $(DRC16_SEEDS)
DRC17L_COVERAGE = runs/release_1_7_level_windows.rst
DRC17L_DEFAULT ?= $(LP_SIGNOFF)

build/drc17l_seed%/report.json: | lp17-views
	signoff run $(LP_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc17l_seed$* > build/drc17l_seed$*.log 2>&1 || \
	    { tail -5 build/drc17l_seed$*.log; exit 1; }

.PHONY: drc17-level
drc17-level: $(foreach seed,$(DRC17L_SEEDS),build/drc17l_seed$(seed)/report.json)
	@test -f $(DRC17L_DEFAULT)/report.json || { echo "drc17-level: run make lp-signoff first, whose draw is the default one"; exit 1; }
	THREADS=$(THREADS) $(PYTHON_EXE) scripts/drc_coverage.py $(LP17_HASHES) $(LP17_BUILD)/6_final.def $(DRC17L_COVERAGE) \
	    default=$(DRC17L_DEFAULT) $(foreach seed,$(DRC17L_SEEDS),seed$(seed)=build/drc17l_seed$(seed))
