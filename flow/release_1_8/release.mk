# Release 1.8: the activation banks' release fix (eco/rtl_1_8.patch) as a
# base-layer ECO on each delivered layout, release 1.4's, the grade's
# release 1.7 and the level's release 1.7. One set of stage scripts
# (flow/release_1_8/*.tcl) serves all three; each level runs it in a folder
# of its own, from its held layout, with its own constraints and settings.
R18_DIR = flow/release_1_8

ifndef ECO_FINAL

# sources: each level's patched RTL and testbench with the fix and the
# testbench's release 1.8 patch on top
R18_RTL_PATCH = eco/rtl_1_8.patch
R18_BENCH_PATCH = eco/bench_1_8.patch
R18_SRC = build/eco/src_1_8
LP18_SRC = build/eco/src_lp_1_8
R18_RTL_FILES = $(addprefix $(R18_SRC)/,$(RTL_FILES))
LP18_RTL_FILES = $(addprefix $(LP18_SRC)/,$(RTL_FILES))

build/eco/stamps_1_8/src: FORCE
	$(call stamp,$(RTL_FILES) $(TB_FILES) $(R14_PATCHES) $(R14_BENCH_PATCH) $(R18_RTL_PATCH) $(wildcard $(R18_BENCH_PATCH)),)

build/eco/stamps_1_8/src_lp: FORCE
	$(call stamp,$(RTL_FILES) $(TB_FILES) $(R14_PATCHES) $(R14_BENCH_PATCH) $(LP_PATCHES) $(R18_RTL_PATCH) $(wildcard $(R18_BENCH_PATCH)),)

# $(1): the folder, $(2): the patches in order
define r18_sources
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
	touch $(1)/patched
endef

$(R18_SRC)/patched: build/eco/stamps_1_8/src
	$(call r18_sources,$(R18_SRC),$(R14_PATCHES) $(R14_BENCH_PATCH) $(R18_RTL_PATCH) $(wildcard $(R18_BENCH_PATCH)))

$(LP18_SRC)/patched: build/eco/stamps_1_8/src_lp
	$(call r18_sources,$(LP18_SRC),$(R14_PATCHES) $(R14_BENCH_PATCH) $(LP_PATCHES) $(R18_RTL_PATCH) $(wildcard $(R18_BENCH_PATCH)))

.PHONY: r18-src lp18-src
r18-src: $(R18_SRC)/patched
lp18-src: $(LP18_SRC)/patched

# synthesis of each level's changed RTL with its own constraints; it is the
# change's source and sign-off's reference netlist
R18_BUILD = build/$(DESIGN)_1_8
G18_BUILD = build/$(DESIGN)_$(GRADE)_1_8
LP18_BUILD = build/$(DESIGN)_$(LEVEL)_1_8

# $(1): the build folder, $(2): the RTL files, $(3): the constraints, $(4):
# the sources' folder
define r18_synth_rules
$(1)/stamps/synth: $(4)/patched FORCE
	$$(call stamp,$(2) tools/synth.tcl tools/tools.mk $(3) $$(SS_LIBS) $$(MACRO_LIBS),$$(DESIGN) $$(LANES) $$(SYNTH_EFFORT))

$(1)/synth.v: FUNC_SDC = $(3)
$(1)/synth.v: $(1)/stamps/synth
	@mkdir -p $(1)/synth && rm -rf $(1)/synth/stages
	$$(call run_synth,$(1)/synth,$(2))
	cp $(1)/synth/synth.v $$@
endef

$(eval $(call r18_synth_rules,$(R18_BUILD),$(R18_RTL_FILES),$(FUNC_SDC),$(R18_SRC)))
$(eval $(call r18_synth_rules,$(G18_BUILD),$(R18_RTL_FILES),$(G12_FUNC_SDC),$(R18_SRC)))
$(eval $(call r18_synth_rules,$(LP18_BUILD),$(LP18_RTL_FILES),$(FUNC_SDC),$(LP18_SRC)))

.PHONY: r18-synth g18-synth lp18-synth
r18-synth: $(R18_BUILD)/synth.v
g18-synth: $(G18_BUILD)/synth.v
lp18-synth: $(LP18_BUILD)/synth.v

# The ECO of one level, from its held layout. Arguments: $(1) the prefix of
# the targets (r18, g18, lp18), $(2) the build folder, $(3) the held start
# layout's folder, $(4) the target that rebuilds it to its hash, $(5) the
# file of that hash, $(6) the function and shift constraints, $(7) the
# level's settings on top of the block's, $(8) the hold bar at FF (ps), $(9)
# the committed change list.
define r18_eco_rules
$(1)_TARGETS = $(addprefix $(2)/,change/change.tcl start_timing.tsv eco_place.def eco_route.def final.pass)
$$($(1)_TARGETS): export R18_START := $(3)/6_final.def
$$($(1)_TARGETS): export R18_BUILD := $(2)
$$($(1)_TARGETS): export R18_CHANGE := $(2)/change/change.tcl
$$($(1)_TARGETS): export R18_CHANGE_LIST := $(2)/change/change.tsv
$$($(1)_TARGETS): export R18_HOLD_BAR := $(8)
$$($(1)_TARGETS): export R18_HOLD_CLOCKS := $(10)
$$($(1)_TARGETS): export GRADE_SETTINGS := $(7)
$$($(1)_TARGETS): export FUNC_SDC := $(firstword $(6))
$$($(1)_TARGETS): export SHIFT_SDC := $(lastword $(6))
$(1)_COMMON = $$(FLOW_SETTINGS) $(7) flow/corners.tcl $$(R18_DIR)/settings.tcl $$(R18_DIR)/timing.tcl $(6)

# The change: the changed endpoints' fan-in cones, copied from the changed
# RTL's synthesis onto the held layout's own nets, applied in a scratch
# session, compared with the synthesis at every register and port, and
# equal to the committed list.
$(2)/stamps/change: $(2)/synth.v FORCE
	$$(call stamp,$(2)/synth.v $(3)/6_final.v $(3)/6_final.def scripts/eco_cones.py scripts/eco_cones_1_8.py \
	    $$(R18_DIR)/stage.tcl $$(SS_LIBS) $$(MACRO_LIBS) $$(LAYOUT_LEFS),$(1))

$(2)/change/change.tcl: $(2)/stamps/change
	@grep -E ' $(3)/6_final\.def$$$$' $(5) | sha256sum -c || \
	    { echo "the start is not the held layout of $(5): the change stops here"; exit 1; }
	@rm -rf $$(@D) && mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/eco_cones_1_8.py --layout $(3)/6_final.v --def $(3)/6_final.def \
	    --new $(2)/synth.v --out $$(@D)/cones > $$(@D)/cones.log 2>&1 || { tail -20 $$(@D)/cones.log; exit 1; }
	@grep -E "^(changed endpoints|new registers|new cells|patch points on internal)" $$(@D)/cones/summary.txt
	cp $$(@D)/cones/change.tsv $$(@D)/change.tsv
	STAGE_IN=$(3)/6_final.def STAGE_CHANGES=$$(@D)/cones/change.tcl STAGE_OUT=$$(@D)/applied \
	    $$(PNR_TOOL) -no_init -no_splash -threads $$(THREADS) -exit $$(R18_DIR)/stage.tcl > $$(@D)/applied.log 2>&1 \
	    || { tail -20 $$(@D)/applied.log; exit 1; }
	$$(PYTHON_EXE) scripts/eco_cones_1_8.py --layout $$(@D)/applied.v --new $(2)/synth.v --compare > $$(@D)/compare.log 2>&1 \
	    || { tail -5 $$(@D)/compare.log; echo "the change does not equal the synthesis"; exit 1; }
	@grep -E "^compare:" $$(@D)/compare.log
	@cmp -s $$(@D)/change.tsv $(9) || { echo "the change differs from $(9)"; exit 1; }
	cp $$(@D)/cones/change.tcl $$@

$(2)/change/change.tsv: $(2)/change/change.tcl

# the held layout's cells, extraction and timing, which the stages compare with
$(2)/stamps/start: FORCE
	$$(call stamp,$(3)/6_final.def $(5) $$($(1)_COMMON) $$(R18_DIR)/start.tcl,$(1) $(8) $(10))

$(2)/start_timing.tsv: $(2)/stamps/start
	@grep -E ' $(3)/6_final\.def$$$$' $(5) | sha256sum -c || \
	    { echo "the start is not the held layout of $(5): the ECO stops here"; exit 1; }
	$$(call run_pnr,$$(R18_DIR)/start.tcl,$(2)/start.log)
	@grep -E "^(start|block)" $(2)/start.log

# the change, its places, scan stitching and timing at placement
$(2)/stamps/place: $(2)/start_timing.tsv $(2)/change/change.tcl $(2)/change/change.tsv FORCE
	$$(call stamp,$(2)/start_timing.tsv $(2)/change/change.tcl $(2)/change/change.tsv $(3)/6_final.def $$($(1)_COMMON) \
	    $$(R18_DIR)/scan.tcl $$(R18_DIR)/place.tcl,$(1) $(8))

$(2)/eco_place.def: $(2)/stamps/place
	$$(call run_pnr,$$(R18_DIR)/place.tcl,$(2)/eco_place.log)
	@grep -E "^(change|resized|new cell|scan|new cells|legalization|start cells|hold|start parasitics|block|eco place)" $(2)/eco_place.log

# the changed nets' wires removed and routed again
$(2)/stamps/route: $(2)/eco_place.def FORCE
	$$(call stamp,$(2)/eco_place.def $(2)/eco_nets.tsv $$($(1)_COMMON) $$(R18_DIR)/route.tcl,$(1) $(10))

$(2)/eco_route.def: $(2)/stamps/route
	$$(call run_pnr,$$(R18_DIR)/route.tcl,$(2)/eco_route.log)
	@grep -E "^(eco route|DRT-1231)" $(2)/eco_route.log

# fillers, the final layout and netlist, and the bars on its extraction
$(2)/stamps/final: $(2)/eco_route.def FORCE
	$$(call stamp,$(2)/eco_route.def $$(addprefix $(2)/,start_cells.tsv start_fillers.tsv start_timing.tsv eco_cells.tsv eco_nets.tsv eco_place_timing.tsv) \
	    $(3)/6_final.def $$($(1)_COMMON) $$(R18_DIR)/final.tcl,$(1) $(8))

$(2)/final.pass: $(2)/stamps/final
	$$(call run_pnr,$$(R18_DIR)/final.tcl,$(2)/6_final.log)
	@grep -E "^(SLVT|Design area|frozen figures|rerouted|changed nets|block|final)" $(2)/6_final.log
	touch $$@

.PHONY: $(1)-change $(1)-start $(1)-place $(1)-route $(1)-final
$(1)-change: $(4)
	@$$(MAKE) --no-print-directory $(2)/change/change.tcl
$(1)-start: $(4)
	@$$(MAKE) --no-print-directory $(2)/start_timing.tsv
$(1)-place: $(1)-change $(1)-start
	@$$(MAKE) --no-print-directory $(2)/eco_place.def
$(1)-route: $(1)-place
	@$$(MAKE) --no-print-directory $(2)/eco_route.def
$(1)-final: $(1)-route
	@$$(MAKE) --no-print-directory $(2)/final.pass
endef

R18_SHIFT_SDC = constraints/$(DESIGN)_shift_1_8.sdc
G18_SHIFT_SDC = constraints/$(DESIGN)_$(GRADE)_shift_1_8.sdc
LP18_SHIFT_SDC = constraints/$(DESIGN)_$(LEVEL)_shift_1_8.sdc

$(eval $(call r18_eco_rules,r18,$(R18_BUILD),$(R14_BUILD),r14-held,$(R14_HASHES),$(FUNC_SDC) $(R18_SHIFT_SDC),,12.0,eco/change_1_8.tsv,0))
$(eval $(call r18_eco_rules,g18,$(G18_BUILD),$(G17_BUILD),g17-held,$(G17_HASHES),$(G12_FUNC_SDC) $(G18_SHIFT_SDC),$(G12_SETTINGS),12.0,eco/change_1_8_$(GRADE).tsv,0))
$(eval $(call r18_eco_rules,lp18,$(LP18_BUILD),$(LP17_BUILD),lp17-held,$(LP17_HASHES),$(LP17_FUNC_SDC) $(LP18_SHIFT_SDC),$(LP_SETTINGS),20.9,eco/change_1_8_$(LEVEL).tsv,1))

# Each level's rebuilt final layout must be the one whose figures are
# recorded before its GDS and views are written.
R18_HASHES = eco/release_1_8.sha256
G18_HASHES = eco/release_1_8_$(GRADE).sha256
LP18_HASHES = eco/release_1_8_$(LEVEL).sha256

# GDS and views by the rules of the first section, in each level's folder.
# The level's views read release 1.4's constraints with the new shift
# constraints, as in release 1.7: the flow's reader stops on the timer's own
# lookup in the level's transition bound, which changes no timing arc.
R18_MAKE = $(MAKE) --no-print-directory BUILD=$(R18_BUILD) ECO_FINAL=1 SHIFT_SDC=$(R18_SHIFT_SDC) RTL_FILES="$(R18_RTL_FILES)"
G18_MAKE = GRADE_SETTINGS=$(G12_SETTINGS) $(MAKE) --no-print-directory BUILD=$(G18_BUILD) ECO_FINAL=1 \
    FUNC_SDC=$(G12_FUNC_SDC) SHIFT_SDC=$(G18_SHIFT_SDC) RTL_FILES="$(R18_RTL_FILES)"
LP18_MAKE = GRADE_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory BUILD=$(LP18_BUILD) ECO_FINAL=1 \
    SHIFT_SDC=$(R18_SHIFT_SDC) RTL_FILES="$(LP18_RTL_FILES)"

# $(1): the prefix of the targets, $(2): the build folder, $(3): the hash
# file, $(4): the sub-make of the views
define r18_view_rules
.PHONY: $(1)-held $(1)-views $(1)-lef
$(1)-held: $(1)-final
	@grep -E ' $(2)/6_final\.def$$$$' $(3) | sha256sum -c || \
	    { echo "the rebuilt layout is not the one of $(3): the views stop here"; exit 1; }
	@touch $(2)/held.pass

$(1)-views: $(1)-held
	$$($(4)) gds views

# the abstract must still be release 1.0's
$(1)-lef: $(1)-views
	@released=$$$$(awk '$$$$2 ~ /\.lef$$$$/ { print $$$$1 }' $$(R14_HASHES)); \
	built=$$$$(sha256sum $(2)/views/$$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$$$released" ] || [ "$$$$released" != "$$$$built" ]; then \
	    echo "the abstract of $(2) differs from release 1.0's"; exit 1; fi; \
	echo "abstract of $(2): equal to release 1.0's ($$$$built)"
endef

$(eval $(call r18_view_rules,r18,$(R18_BUILD),$(R18_HASHES),R18_MAKE))
$(eval $(call r18_view_rules,g18,$(G18_BUILD),$(G18_HASHES),G18_MAKE))
$(eval $(call r18_view_rules,lp18,$(LP18_BUILD),$(LP18_HASHES),LP18_MAKE))

# the final netlists against their RTL, by the project's own proof beside
# sign-off's equiv and rtl checks, with each synthesis's stages as hints
# $(1): the prefix, $(2): the build folder, $(3): the RTL files
define r18_equiv_rules
.PHONY: $(1)-equiv-final
$(1)-equiv-final: $(1)-held
	rm -rf $$(realpath build)/$$(notdir $(2))/equivalence/final && mkdir -p $$(realpath build)/$$(notdir $(2))/equivalence/final
	$$(call eq_reference,$$(realpath build)/$$(notdir $(2))/equivalence/final,$(3))
	$$(call eq_job,$$(realpath build)/$$(notdir $(2))/equivalence/final,$(2)/6_final.v,$(2)/synth/stages)
	@touch $(2)/equiv_final.pass
endef

$(eval $(call r18_equiv_rules,r18,$(R18_BUILD),$(R18_RTL_FILES)))
$(eval $(call r18_equiv_rules,g18,$(G18_BUILD),$(R18_RTL_FILES)))
$(eval $(call r18_equiv_rules,lp18,$(LP18_BUILD),$(LP18_RTL_FILES)))

# equivalence of each synthesis to its RTL, and the early checks on each
# synthesized netlist, for CI
.PHONY: r18-equiv-synth g18-equiv-synth lp18-equiv-synth g18-early-synth lp18-early-synth
r18-equiv-synth: r18-synth
	$(R18_MAKE) equiv-synth

g18-equiv-synth: g18-synth
	$(G18_MAKE) equiv-synth

lp18-equiv-synth: lp18-synth
	$(LP18_MAKE) equiv-synth

g18-early-synth: g18-synth
	signoff run $(G12_CONFIG) --early $(G18_BUILD)/synth.v

lp18-early-synth: lp18-synth
	signoff run $(LP_CONFIG) --early $(LP18_BUILD)/synth.v

# The level's patches proved against release 1.8's modules, with the
# miters patched for the new registers (formal/miter_1_8.patch).
.PHONY: lp18-proofs
lp18-proofs: r18-src lp18-src
	rm -rf build/formal_1_8_sources && mkdir -p build/formal_1_8_sources
	cp -r formal build/formal_1_8_sources/
	patch -s -d build/formal_1_8_sources -p1 < formal/miter_1_8.patch
	$(MAKE) --no-print-directory formal FORMAL_GOLD_SRC=$(R18_SRC) FORMAL_GATE_SRC=$(LP18_SRC) FORMAL_BUILD=build/formal_1_8 \
	    FORMAL_SOURCES_DIR=build/formal_1_8_sources/formal

# The project's own checks on each level's result, after its sign-off run,
# whose parasitics and power table they read. Each runs even when an earlier
# one fails.
R18_SIGNOFF ?= build/signoff_full
G18_SIGNOFF ?= $(G12_SIGNOFF)
LP18_SIGNOFF ?= $(LP_SIGNOFF)

.PHONY: r18-checks g18-checks lp18-checks
r18-checks: r18-lef
	@status=0; \
	$(R18_MAKE) check-floorplan-final || status=1; \
	$(R18_MAKE) clock-report CLOCK_SPEF_DIR=$(R18_SIGNOFF)/parasitics || status=1; \
	$(R18_MAKE) scan-shift SCAN_NETLIST=$(R18_BUILD)/6_final.v || status=1; \
	$(R18_MAKE) xcheck XCHECK_RTL="$(R18_RTL_FILES)" || status=1; \
	$(R18_MAKE) cell-report CELL_DEF=$(R18_BUILD)/6_final.def || status=1; \
	$(R18_MAKE) macro-power POWER_TABLE=$(R18_SIGNOFF)/power/instances.tsv || status=1; \
	$(R18_MAKE) check-views VIEWS_CHECK_DIR=build/views_check/block_1_8 || status=1; \
	$(MAKE) --no-print-directory r18-equiv-final || status=1; \
	if [ $$status -ne 0 ]; then echo "make r18-checks: a check failed"; fi; \
	exit $$status

g18-checks: g18-lef
	@status=0; \
	$(G18_MAKE) check-floorplan-final || status=1; \
	$(G18_MAKE) clock-report CLOCK_SPEF_DIR=$(G18_SIGNOFF)/parasitics || status=1; \
	$(G18_MAKE) scan-shift SCAN_NETLIST=$(G18_BUILD)/6_final.v || status=1; \
	$(G18_MAKE) cell-report CELL_DEF=$(G18_BUILD)/6_final.def || status=1; \
	$(G18_MAKE) macro-power POWER_TABLE=$(G18_SIGNOFF)/power/instances.tsv MACRO_POWER_MW="$(G12_MACRO_MW)" || status=1; \
	$(G18_MAKE) check-views VIEWS_CHECK_DIR=build/views_check/grade_$(GRADE)_1_8 || status=1; \
	$(MAKE) --no-print-directory g18-equiv-final || status=1; \
	if [ $$status -ne 0 ]; then echo "make g18-checks: a check failed"; fi; \
	exit $$status

lp18-checks: lp18-lef
	@status=0; \
	$(LP18_MAKE) check-floorplan-final || status=1; \
	$(LP18_MAKE) clock-report CLOCK_SPEF_DIR=$(LP18_SIGNOFF)/parasitics || status=1; \
	$(LP18_MAKE) scan-shift SCAN_NETLIST=$(LP18_BUILD)/6_final.v || status=1; \
	$(LP18_MAKE) xcheck XCHECK_RTL="$(LP18_RTL_FILES)" || status=1; \
	$(LP18_MAKE) cell-report CELL_DEF=$(LP18_BUILD)/6_final.def || status=1; \
	$(LP18_MAKE) macro-power POWER_TABLE=$(LP18_SIGNOFF)/power/instances.tsv MACRO_POWER_MW="$(LP_MACRO_MW)" || status=1; \
	$(LP18_MAKE) check-views VIEWS_CHECK_DIR=build/views_check/level_$(LEVEL)_1_8 || status=1; \
	$(MAKE) --no-print-directory lp18-equiv-final || status=1; \
	if [ $$status -ne 0 ]; then echo "make lp18-checks: a check failed"; fi; \
	exit $$status

# DRC draws that reach every window holding shapes that the ECO changed,
# besides the default draw of each level's sign-off run; the seeds are those
# whose windows earlier draws recorded over these windows. Each table of
# windows is committed.
DRC18_BLOCK_SEEDS = 80 4 10 125 214
DRC18_GRADE_SEEDS = 234 80 4 214
DRC18_LEVEL_SEEDS = 80 4 10 7 125

build/drc18b_seed%/report.json: | r18-views
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc18b_seed$* > build/drc18b_seed$*.log 2>&1 || \
	    { tail -5 build/drc18b_seed$*.log; exit 1; }

build/drc18g_seed%/report.json: | g18-views
	signoff run $(G12_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc18g_seed$* > build/drc18g_seed$*.log 2>&1 || \
	    { tail -5 build/drc18g_seed$*.log; exit 1; }

build/drc18l_seed%/report.json: | lp18-views
	signoff run $(LP_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc18l_seed$* > build/drc18l_seed$*.log 2>&1 || \
	    { tail -5 build/drc18l_seed$*.log; exit 1; }

.PHONY: drc18-block drc18-grade drc18-level
drc18-block: $(foreach seed,$(DRC18_BLOCK_SEEDS),build/drc18b_seed$(seed)/report.json)
	@test -f build/signoff_full/report.json || { echo "drc18-block: run make signoff first, whose draw is the default one"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py $(R14_BUILD)/6_final.def $(R18_BUILD)/6_final.def runs/release_1_8_block_windows.rst $(DRC_LEFS) \
	    default=build/signoff_full $(foreach seed,$(DRC18_BLOCK_SEEDS),seed$(seed)=build/drc18b_seed$(seed)) \
	    | tee build/drc18_block.log
	@grep -q ', 0 not drawn' build/drc18_block.log || { echo "drc18-block: windows with changed shapes are not drawn"; exit 1; }

drc18-grade: $(foreach seed,$(DRC18_GRADE_SEEDS),build/drc18g_seed$(seed)/report.json)
	@test -f $(G12_SIGNOFF)/report.json || { echo "drc18-grade: run make g12-signoff first, whose draw is the default one"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py $(G17_BUILD)/6_final.def $(G18_BUILD)/6_final.def runs/release_1_8_grade_windows.rst $(DRC_LEFS) \
	    default=$(G12_SIGNOFF) $(foreach seed,$(DRC18_GRADE_SEEDS),seed$(seed)=build/drc18g_seed$(seed)) \
	    | tee build/drc18_grade.log
	@grep -q ', 0 not drawn' build/drc18_grade.log || { echo "drc18-grade: windows with changed shapes are not drawn"; exit 1; }

drc18-level: $(foreach seed,$(DRC18_LEVEL_SEEDS),build/drc18l_seed$(seed)/report.json)
	@test -f $(LP_SIGNOFF)/report.json || { echo "drc18-level: run make lp-signoff first, whose draw is the default one"; exit 1; }
	$(PYTHON_EXE) scripts/drc_windows.py $(LP17_BUILD)/6_final.def $(LP18_BUILD)/6_final.def runs/release_1_8_level_windows.rst $(DRC_LEFS) \
	    default=$(LP_SIGNOFF) $(foreach seed,$(DRC18_LEVEL_SEEDS),seed$(seed)=build/drc18l_seed$(seed)) \
	    | tee build/drc18_level.log
	@grep -q ', 0 not drawn' build/drc18_level.log || { echo "drc18-level: windows with changed shapes are not drawn"; exit 1; }

# the changed layouts, for the documents
doc/images/block_1_8.png: r18-held flow/picture.tcl
	$(R18_MAKE) $(R18_BUILD)/6_final.png
	convert $(R18_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

doc/images/grade_1g2_1_8.png: g18-held flow/picture.tcl
	$(G18_MAKE) $(G18_BUILD)/6_final.png
	convert $(G18_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

doc/images/level_lp_1_8.png: lp18-held flow/picture.tcl
	$(LP18_MAKE) $(LP18_BUILD)/6_final.png
	convert $(LP18_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

endif
