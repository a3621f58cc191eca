# Release 1.7 on the grade: the drain's spare flops move to a clock that runs
# in reset, as a metal-only change on release 1.5's held layout. Every
# existing net keeps its wires, the new wiring is routed in a scratch
# database and spliced in, and the result is held by its own hash.
G17_BUILD = build/$(DESIGN)_$(GRADE)_1_7
G17_STAMPS = $(G17_BUILD)/eco_stamps
G17_SCRIPTS = $(wildcard flow/release_1_7/grade/*.tcl)
G17_HASHES = eco/release_1_7_1g2.sha256
G17_WIDTHS = M1=18,M2=18,M3=18,M4=24,M5=32,M6=32,M7=40
G17_SPLICE = flow/release_1_2/splice.py

# The clock point of the drain's spare flops is gate_input, the write
# gate's own input clock, or drain_leaf, a leaf of u_drain.u_gate. Alone,
# each point misses the hold bar at FF on one scan path of the group
# (sign-off read +1.6 ps and -2.9 ps), so the input clock is taken and the
# last spare's scan connection passes the group's two spare buffers.
G17_POINT ?= gate_input
G17_DELAY ?= buf0 buf1

G17_ENV = GRADE_SETTINGS=$(G12_SETTINGS) BUILD=$(G17_BUILD) FUNC_SDC=$(G12_FUNC_SDC) SHIFT_SDC=$(G12_SHIFT_SDC) \
    G17_START=$(G12_BUILD)/6_final.def G17_POINT=$(G17_POINT) G17_WORK=$(G17_WORK) \
    G17_DELAY="$(G17_DELAY)"

# $(1): the stage script, $(2): the log
define g17_pnr
	@echo "layout: $(1), log $(2)"
	@$(G17_ENV) $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# The stage keeps its stamps apart from the first section's, since the make
# that writes its views runs in the same folder. That make must find the
# final layout as it is, so it sees none of the rules that write it.
.PHONY: g17-start g17-clocks g17-change g17-route g17-final g17-held g17-views g17-lef g17-checks g17-spare-table

ifndef ECO_FINAL

# release 1.5's final layout, rebuilt, must be the held one before it is read
$(G17_BUILD)/start.pass: $(G12_BUILD)/held.pass $(G12_HASHES)
	@mkdir -p $(@D)
	@grep -E ' $(G12_BUILD)/6_final\.def$$' $(G12_HASHES) | sha256sum -c || \
	    { echo "the start is not release 1.5's held layout: the change stops here"; exit 1; }
	touch $@

g17-start: g12-held
	@$(MAKE) --no-print-directory $(G17_BUILD)/start.pass

# the clock path of every spare flop
$(G17_STAMPS)/clocks: $(G17_BUILD)/start.pass FORCE
	$(call stamp,$(G12_BUILD)/6_final.def $(FLOW_SETTINGS) $(G12_SETTINGS) flow/release_1_7/grade/clock_paths.tcl flow/release_1_7/grade/settings.tcl,$(DESIGN))

$(G17_BUILD)/spare_clocks.tsv: $(G17_STAMPS)/clocks
	$(call g17_pnr,flow/release_1_7/grade/clock_paths.tcl,$(G17_BUILD)/clock_paths.log)

g17-clocks: g17-start
	@$(MAKE) --no-print-directory $(G17_BUILD)/spare_clocks.tsv

# The change, its route and the splice, in a work folder: the build folder
# for the chosen point, or a folder of its own for each candidate.
G17_WORK ?= $(G17_BUILD)
G17_WORK_STAMPS = $(G17_WORK)/eco_stamps

$(G17_WORK_STAMPS)/change: $(G17_BUILD)/start.pass FORCE
	$(call stamp,$(G12_BUILD)/6_final.def $(FLOW_SETTINGS) $(G12_SETTINGS) $(G17_SCRIPTS) flow/release_1_2/shapes.tcl,$(DESIGN) $(G17_POINT) $(G17_DELAY))

$(G17_WORK)/change.def: $(G17_WORK_STAMPS)/change
	$(call g17_pnr,flow/release_1_7/grade/change.tcl,$(G17_WORK)/change.log)

$(G17_WORK_STAMPS)/route: $(G17_WORK)/change.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) $(G12_SETTINGS) $(G17_SCRIPTS) flow/release_1_2/shapes.tcl,$(DESIGN) $(G17_POINT) $(G17_DELAY))

$(G17_WORK)/change_routed.def: $(G17_WORK_STAMPS)/route
	$(call g17_pnr,flow/release_1_7/grade/route.tcl,$(G17_WORK)/route.log)

$(G17_WORK_STAMPS)/splice: $(G17_WORK)/change_routed.def FORCE
	$(call stamp,$< $(G17_WORK)/change.def $(G17_SPLICE),$(G17_WIDTHS))

$(G17_WORK)/6_final.def: $(G17_WORK_STAMPS)/splice
	$(PYTHON_EXE) $(G17_SPLICE) $(G17_WORK)/change.def $(G17_WORK)/change_routed.def \
	    $(G17_WORK)/cuts.tsv $(G17_WORK)/taps.tsv $(G17_WIDTHS) $@ > $(G17_WORK)/splice.log
	@tail -1 $(G17_WORK)/splice.log

g17-change: g17-start
	@$(MAKE) --no-print-directory $(G17_WORK)/change.def

g17-route: g17-change
	@$(MAKE) --no-print-directory $(G17_WORK)/change_routed.def

# the change's own checks: wiring, rules around it and the scan paths
# through the group; also writes the final netlist
$(G17_WORK_STAMPS)/final: $(G17_WORK)/6_final.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) $(G12_SETTINGS) flow/corners.tcl $(G17_SCRIPTS) $(G12_FUNC_SDC),$(DESIGN))

$(G17_WORK)/final.pass: $(G17_WORK_STAMPS)/final
	$(call g17_pnr,flow/release_1_7/grade/final.tcl,$(G17_WORK)/final.log)
	@grep -E "^(wiring|rule check|hold )" $(G17_WORK)/final.log
	touch $@

g17-final: g17-route
	@$(MAKE) --no-print-directory $(G17_WORK)/final.pass

# the final layout of the chosen point, held by its own hash
$(G17_BUILD)/held.pass: $(G17_BUILD)/final.pass $(G17_HASHES)
	@grep -E ' $(G17_BUILD)/6_final\.def$$' $(G17_HASHES) | sha256sum -c || \
	    { echo "the grade's changed layout is not release 1.7's"; exit 1; }
	touch $@

g17-held: g17-start
	@$(MAKE) --no-print-directory G17_WORK=$(G17_BUILD) $(G17_BUILD)/held.pass

endif

# GDS and views by the rules of the first section, in the stage's folder
G17_MAKE = GRADE_SETTINGS=$(G12_SETTINGS) $(MAKE) --no-print-directory BUILD=$(G17_BUILD) ECO_FINAL=1 \
    FUNC_SDC=$(G12_FUNC_SDC) SHIFT_SDC=$(G12_SHIFT_SDC) RTL_FILES="$(G12_RTL_FILES)"

g17-views: g17-held
	$(G17_MAKE) gds views

# the abstract must still be release 1.0's
g17-lef: g17-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(R14_HASHES)); \
	built=$$(sha256sum $(G17_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	    echo "the changed grade's abstract differs from release 1.0's"; exit 1; fi; \
	echo "abstract: equal to release 1.0's ($$built)"

# the final netlist against release 1.4's RTL, with the grade's synthesis
# stages as hints
G17_EQ_DIR = $(realpath build)/$(DESIGN)_$(GRADE)_1_7/equivalence

$(G17_BUILD)/equiv/final.pass: $(G17_BUILD)/held.pass
	@mkdir -p $(@D)
	rm -rf $(G17_EQ_DIR)/final && mkdir -p $(G17_EQ_DIR)/final
	$(call eq_reference,$(G17_EQ_DIR)/final,$(G12_RTL_FILES))
	$(call eq_job,$(G17_EQ_DIR)/final,$(G17_BUILD)/6_final.v,$(G12_BUILD)/synth/stages)
	touch $@

.PHONY: g17-equiv-final
g17-equiv-final: g17-held
	@$(MAKE) --no-print-directory $(G17_BUILD)/equiv/final.pass

# The project's own checks on the changed layout, after its sign-off run,
# whose power table the macro check reads. Each runs even when an earlier
# one fails.
G17_SIGNOFF ?= $(G17_BUILD)/signoff

g17-checks: g17-lef
	@status=0; \
	$(G17_MAKE) check-floorplan-final || status=1; \
	$(G17_MAKE) clock-report CLOCK_SPEF_DIR=$(G17_SIGNOFF)/parasitics || status=1; \
	$(G17_MAKE) scan-shift SCAN_NETLIST=$(G17_BUILD)/6_final.v || status=1; \
	$(G17_MAKE) cell-report CELL_DEF=$(G17_BUILD)/6_final.def || status=1; \
	$(G17_MAKE) macro-power POWER_TABLE=$(G17_SIGNOFF)/power/instances.tsv MACRO_POWER_MW="$(G12_MACRO_MW)" || status=1; \
	$(G17_MAKE) check-views VIEWS_CHECK_DIR=build/views_check/grade_$(GRADE)_1_7 || status=1; \
	$(MAKE) --no-print-directory g17-equiv-final || status=1; \
	if [ $$status -ne 0 ]; then echo "make g17-checks: a check failed"; fi; \
	exit $$status

# the spare table of the grade, from release 1.5's and the changed layout
doc/spares_1g2.rst: $(G17_BUILD)/held.pass scripts/grade_spare_table.py
	$(PYTHON_EXE) scripts/grade_spare_table.py $(G12_BUILD)/6_final.def $(G17_BUILD)/6_final.def $@

g17-spare-table: g17-held
	@$(MAKE) --no-print-directory doc/spares_1g2.rst

# the changed layout, for the documents
doc/images/grade_1g2_1_7.png: $(G17_BUILD)/held.pass flow/picture.tcl
	$(G17_MAKE) $(G17_BUILD)/6_final.png
	convert $(G17_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

# DRC draws on the changed GDS that reach every window holding changed
# shapes; the other windows keep release 1.5's draws. The table is committed.
DRC17G_SEEDS = 162 216 7 4
DRC17G_WINDOWS = runs/release_1_7_grade_windows.rst

build/drc17g_seed%/report.json: | g17-views
	signoff run $(G12_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc17g_seed$* > build/drc17g_seed$*.log 2>&1 || \
	    { tail -5 build/drc17g_seed$*.log; exit 1; }

.PHONY: drc17-grade
drc17-grade: $(foreach seed,$(DRC17G_SEEDS),build/drc17g_seed$(seed)/report.json)
	$(PYTHON_EXE) scripts/drc_windows.py $(G12_BUILD)/6_final.def $(G17_BUILD)/6_final.def $(DRC17G_WINDOWS) $(DRC_LEFS) \
	    $(foreach seed,$(DRC17G_SEEDS),seed$(seed)=build/drc17g_seed$(seed))
