DESIGN ?= gemv_engine
LANES ?= 8
THREADS ?= 8
BUILD ?= build/$(DESIGN)
ECO_BUILD = build/$(DESIGN)_1_1
RTL_FILES ?= $(sort $(wildcard rtl/*.v))

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

FUNC_SDC = constraints/$(DESIGN)_func.sdc
SHIFT_SDC = constraints/$(DESIGN)_shift.sdc

# Liberty by corner, LVT and RVT free and SLVT limited by count
VTS = L R SL
VT_NAME_L = LVT
VT_NAME_R = RVT
VT_NAME_SL = SLVT
# $(1): the corner, SS or FF
corner_libs = $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz)
SS_LIBS = $(call corner_libs,SS)
# fast corner, for hold
FF_LIBS = $(call corner_libs,FF)
MACRO_LIBS = $(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

comma := ,
space := $(subst ,, )

include tools/tools.mk
include tools/checks.mk
include formal/formal.mk

# the layout scripts read these
export DESIGN LANES BUILD PLATFORM_DIR FUNC_SDC SHIFT_SDC TECH_LEF
export LAYOUT_LIBS = $(SS_LIBS) $(MACRO_LIBS)
export LAYOUT_FAST_LIBS = $(FF_LIBS) $(MACRO_LIBS)
export LAYOUT_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

STAMPS = $(BUILD)/stamps
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS)

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage reruns on a change of content, not of dates.
# $(1): the input files, $(2): words that also count
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: all synth floorplan place cts route eco final gds views clock-report equiv equiv-synth early-def check-floorplan picture clean FORCE
all: place

# synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SS_LIBS) $(MACRO_LIBS),$(DESIGN) $(LANES) $(SYNTH_EFFORT))

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/synth && rm -rf $(BUILD)/synth/stages
	$(call run_synth,$(BUILD)/synth)
	cp $(BUILD)/synth/synth.v $@

synth: $(BUILD)/synth.v

# floorplan, macros, pins, taps, power grid and scan flops
$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/taps.tcl flow/power.tcl flow/scan_swap.tcl $(FUNC_SDC) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DESIGN))

$(BUILD)/2_floorplan.def: $(STAMPS)/floorplan
	$(call run_pnr,flow/floorplan.tcl,$(BUILD)/2_floorplan.log)

floorplan: $(BUILD)/2_floorplan.def

# global placement, scan stitching and the placement after it
$(STAMPS)/global_place: $(BUILD)/2_floorplan.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/global_place.tcl flow/regions.tcl flow/scan_stitch.tcl $(FUNC_SDC),$(DESIGN))

$(BUILD)/3_global_place.def: $(STAMPS)/global_place
	$(call run_pnr,flow/global_place.tcl,$(BUILD)/3_global_place.log)

# detailed placement
$(STAMPS)/detail_place: $(BUILD)/3_global_place.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/detail_place.tcl $(FUNC_SDC),$(DESIGN))

$(BUILD)/3_place.def: $(STAMPS)/detail_place
	$(call run_pnr,flow/detail_place.tcl,$(BUILD)/3_place.log)

# floorplan and scan targets on the placed design
$(STAMPS)/check_floorplan: $(BUILD)/3_place.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) scripts/check_floorplan.tcl,$(DESIGN))

$(BUILD)/check_floorplan.pass: $(STAMPS)/check_floorplan
	$(call run_pnr,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)
	touch $@

check-floorplan: $(BUILD)/check_floorplan.pass

# the same targets on the final layout, spare flops and repair buffers included
$(BUILD)/check_floorplan_final.pass: export CHECK_DEF = $(BUILD)/6_final.def
$(BUILD)/check_floorplan_final.pass: $(BUILD)/6_final.def scripts/check_floorplan.tcl $(FLOW_SETTINGS)
	$(call run_pnr,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan_final.log)
	touch $@

.PHONY: check-floorplan-final
check-floorplan-final: $(BUILD)/check_floorplan_final.pass
place: $(BUILD)/3_place.def $(BUILD)/check_floorplan.pass

# clock trees, then setup and hold repair at both corners
$(STAMPS)/cts: $(BUILD)/3_place.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl flow/cts.tcl $(FUNC_SDC) $(FF_LIBS),$(DESIGN))

$(BUILD)/4_cts.def: $(STAMPS)/cts
	$(call run_pnr,flow/cts.tcl,$(BUILD)/4_cts.log)

cts: $(BUILD)/4_cts.def

# global and detailed routing
$(STAMPS)/route: $(BUILD)/4_cts.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl flow/route.tcl $(FUNC_SDC),$(DESIGN))

$(BUILD)/5_2_route.def: $(STAMPS)/route
	$(call run_pnr,flow/route.tcl,$(BUILD)/5_route.log)

route: $(BUILD)/5_2_route.def

# hold repair on the extracted routes, an ECO on the routed block
$(STAMPS)/eco: $(BUILD)/5_2_route.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl flow/eco.tcl $(FUNC_SDC),$(DESIGN))

$(BUILD)/5_3_eco.def: $(STAMPS)/eco
	$(call run_pnr,flow/eco.tcl,$(BUILD)/5_3_eco.log)

eco: $(BUILD)/5_3_eco.def

# fillers, then the final database and netlist
$(STAMPS)/final: $(BUILD)/5_3_eco.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl flow/final.tcl $(FUNC_SDC),$(DESIGN))

# The release 1.1 ECO writes its own final layout, so the make that builds
# its views has no rule for it.
ifndef ECO_FINAL
$(BUILD)/6_final.def: $(STAMPS)/final
	$(call run_pnr,flow/final.tcl,$(BUILD)/6_final.log)
endif

final: $(BUILD)/6_final.def

# GDS of the final layout, with the cells' own layouts as instances; the
# macro has an abstract only and is drawn as its pins
PYTHON_EXE ?= python3
export LAYOUT_GDS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_EMPTY_CELLS = fakeram7_.*

$(STAMPS)/gds: $(BUILD)/6_final.def FORCE
	$(call stamp,$< flow/stream_gds.py $(LAYOUT_GDS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(DESIGN))

$(BUILD)/6_final.gds: $(STAMPS)/gds
	@echo "stream: $@, log $(BUILD)/6_final_gds.log"
	@$(PYTHON_EXE) flow/stream_gds.py > $(BUILD)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }

gds: $(BUILD)/6_final.gds

# hand-off views: each corner's timing models and parasitics in sessions of
# their own, the abstract, the netlist and the constraints
VIEWS = $(BUILD)/views

$(STAMPS)/views: $(BUILD)/6_final.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/views.tcl $(FUNC_SDC) $(SS_LIBS) $(FF_LIBS),$(DESIGN))

$(VIEWS)/$(DESIGN)_SS.lib: export VIEW_MODE = func
$(VIEWS)/$(DESIGN)_SS.lib: export VIEW_CORNER = SS
$(VIEWS)/$(DESIGN)_SS.lib: export VIEW_LIBS = $(SS_LIBS) $(MACRO_LIBS)
$(VIEWS)/$(DESIGN)_SS.lib: $(STAMPS)/views
	$(call run_pnr,flow/views.tcl,$(BUILD)/views_SS.log)

$(VIEWS)/$(DESIGN)_FF.lib: export VIEW_MODE = func
$(VIEWS)/$(DESIGN)_FF.lib: export VIEW_CORNER = FF
$(VIEWS)/$(DESIGN)_FF.lib: export VIEW_LIBS = $(FF_LIBS) $(MACRO_LIBS)
$(VIEWS)/$(DESIGN)_FF.lib: $(STAMPS)/views
	$(call run_pnr,flow/views.tcl,$(BUILD)/views_FF.log)

# the scan shift models read the parasitics of their corner's functional session
$(STAMPS)/shift_views: $(BUILD)/6_final.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/views.tcl $(SHIFT_SDC) $(SS_LIBS) $(FF_LIBS),$(DESIGN))

$(VIEWS)/$(DESIGN)_shift_SS.lib: export VIEW_MODE = shift
$(VIEWS)/$(DESIGN)_shift_SS.lib: export VIEW_CORNER = SS
$(VIEWS)/$(DESIGN)_shift_SS.lib: export VIEW_LIBS = $(SS_LIBS) $(MACRO_LIBS)
$(VIEWS)/$(DESIGN)_shift_SS.lib: $(STAMPS)/shift_views $(VIEWS)/$(DESIGN)_SS.lib
	$(call run_pnr,flow/views.tcl,$(BUILD)/views_shift_SS.log)

$(VIEWS)/$(DESIGN)_shift_FF.lib: export VIEW_MODE = shift
$(VIEWS)/$(DESIGN)_shift_FF.lib: export VIEW_CORNER = FF
$(VIEWS)/$(DESIGN)_shift_FF.lib: export VIEW_LIBS = $(FF_LIBS) $(MACRO_LIBS)
$(VIEWS)/$(DESIGN)_shift_FF.lib: $(STAMPS)/shift_views $(VIEWS)/$(DESIGN)_FF.lib
	$(call run_pnr,flow/views.tcl,$(BUILD)/views_shift_FF.log)

$(STAMPS)/view_sdc: $(BUILD)/6_final.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/view_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SS_LIBS),$(DESIGN))

$(VIEWS)/$(DESIGN)_func.sdc: export VIEW_MODE = func
$(VIEWS)/$(DESIGN)_func.sdc: $(STAMPS)/view_sdc $(VIEWS)/$(DESIGN)_SS.lib
	$(call run_pnr,flow/view_sdc.tcl,$(BUILD)/view_sdc_func.log)

$(VIEWS)/$(DESIGN)_shift.sdc: export VIEW_MODE = shift
$(VIEWS)/$(DESIGN)_shift.sdc: $(STAMPS)/view_sdc $(VIEWS)/$(DESIGN)_SS.lib
	$(call run_pnr,flow/view_sdc.tcl,$(BUILD)/view_sdc_shift.log)

# the layout joins the views as a copy of the final GDS
$(VIEWS)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_shift_SS.lib $(VIEWS)/$(DESIGN)_shift_FF.lib \
    $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN).gds

# insertion delay and skew at the port registers, on the final layout, with
# the SPEF of a sign-off run of it where CLOCK_SPEF_DIR names its folder
CLOCK_SPEF_DIR ?=
CLOCK_INSERTION_LIMIT ?=
CLOCK_SKEW_LIMIT ?=
$(STAMPS)/clock_report: $(BUILD)/6_final.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl scripts/clock_report.tcl $(FUNC_SDC) $(addprefix $(CLOCK_SPEF_DIR)/,$(if $(CLOCK_SPEF_DIR),SS.spef FF.spef)),$(DESIGN) $(CLOCK_INSERTION_LIMIT) $(CLOCK_SKEW_LIMIT))

$(BUILD)/clock_report.pass: export CLOCK_SPEF_DIR := $(CLOCK_SPEF_DIR)
$(BUILD)/clock_report.pass: export CLOCK_INSERTION_LIMIT := $(CLOCK_INSERTION_LIMIT)
$(BUILD)/clock_report.pass: export CLOCK_SKEW_LIMIT := $(CLOCK_SKEW_LIMIT)
$(BUILD)/clock_report.pass: $(STAMPS)/clock_report
	@rm -f $@
	$(call run_pnr,scripts/clock_report.tcl,$(BUILD)/clock_report.log)
	@grep -E "^parasitics|port registers|clock report" $(BUILD)/clock_report.log
	touch $@

clock-report: $(BUILD)/clock_report.pass

# setup slack by path class at the slow corner, for the grade's records
CLASS_DEF ?= $(BUILD)/3_place.def
CLASS_OUT ?= $(BUILD)/reports/classes_$(basename $(notdir $(CLASS_DEF))).tsv
.PHONY: class-report
class-report: export CLASS_DEF := $(CLASS_DEF)
class-report: export CLASS_OUT := $(CLASS_OUT)
class-report:
	@mkdir -p $(dir $(CLASS_OUT))
	$(call run_pnr,scripts/class_report.tcl,$(basename $(CLASS_OUT)).log)
	@sed -n '/^class /,$$p' $(basename $(CLASS_OUT)).log

# the placed design for the early sign-off check
early-def: $(BUILD)/3_place.def
	@echo $(BUILD)/3_place.def

# a picture of the placed design
$(BUILD)/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

picture: $(BUILD)/3_place.png

# equivalence of the synthesized and of the placed, stitched netlist to the text
$(BUILD)/equiv/synth.pass: $(BUILD)/synth.v
	@mkdir -p $(@D)
	rm -rf $(EQ_DIR)/synth && mkdir -p $(EQ_DIR)/synth
	$(call eq_reference,$(EQ_DIR)/synth)
	$(call eq_job,$(EQ_DIR)/synth,$(BUILD)/synth.v,$(BUILD)/synth/stages)
	touch $@

$(BUILD)/equiv/place.pass: $(BUILD)/3_place.def
	@mkdir -p $(@D)
	rm -rf $(EQ_DIR)/place && mkdir -p $(EQ_DIR)/place
	$(call eq_reference,$(EQ_DIR)/place)
	$(call eq_job,$(EQ_DIR)/place,$(BUILD)/3_place.v,$(BUILD)/synth/stages)
	touch $@

equiv-synth: $(BUILD)/equiv/synth.pass
equiv: $(BUILD)/equiv/synth.pass $(BUILD)/equiv/place.pass

clean:
	rm -rf $(BUILD)

FORCE:

# reference model: the committed cases must equal what the generator writes
.PHONY: cases model-check bench early ci
cases:
	tclsh model/gen_cases.tcl

model-check:
	rm -rf build/cases && mkdir -p build/cases
	tclsh model/gen_cases.tcl -out build/cases > build/cases/gen.log
	diff -r tests/cases build/cases/ -x gen.log
	tclsh model/check.tcl

# sign-off checks of the sources, and the early checks of the placed design
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_CHECKS = lock,design,bench,coverage,mutants

bench: r18-src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

ci-bench: r18-src
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff_ci

early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

# every sign-off check on release 1.8's final layout, which is the ECO on
# release 1.4's held layout (flow/release_1_8/release.mk), then the
# project's own checks on it; each runs even when an earlier one fails, and
# any failure fails the target
.PHONY: signoff ci-bench
signoff: r18-lef
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff_full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory r18-checks R18_SIGNOFF=build/signoff_full || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

ci: check-tools model-check lp-design-check ci-benches place equiv early r18-equiv-synth grade-constraints-check level-constraints-check g18-early-synth g18-equiv-synth \
    lp18-proofs lp18-early-synth lp18-equiv-synth

# release 1.8's bench and the level's side by side, each with coverage and mutants
.PHONY: ci-benches
ci-benches: r18-src lp18-src
	$(MAKE) --no-print-directory -j2 ci-bench lp-ci-bench

# a picture of the final layout
$(BUILD)/6_final.png: $(BUILD)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/picture_final.log 2>&1

# pictures for the documents, reduced from the layout pictures
doc/images/placed.png: $(BUILD)/3_place.png
	convert $< -resize 720x -colors 64 -strip $@

doc/images/routed.png: $(BUILD)/6_final.png
	convert $< -resize 720x -colors 64 -strip $@

# pin table of the abstract, which the slow corner's view session writes; the
# output is committed and included by the integration notes
doc/pins.rst: $(VIEWS)/$(DESIGN)_SS.lib scripts/pin_table.tcl
	tclsh scripts/pin_table.tcl $(VIEWS)/$(DESIGN).lef $@

# sign-off feed points of the grid, from the final layout; the output is committed
power-sources: $(BUILD)/6_final.def
	tclsh scripts/power_sources.tcl $< signoff/$(DESIGN).power.toml

# release 1.1: the table count bit and spare cells, as an ECO on release
# 1.0's routed layout. The flow above still builds release 1.0 unchanged;
# the RTL changes are patches applied to a copy. The testbench is tb/ itself,
# the current release's, and no patch changes it.
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SCRIPTS = $(wildcard flow/release_1_1/*.tcl)
START_HASHES = eco/release_1_0.sha256
export ECO_BUILD
export START_DEF = $(BUILD)/6_final.def

.PHONY: eco-src start eco-synth eco-place eco-route eco-final eco-views eco-lef

# The make that builds release 1.1's views and checks runs with BUILD set to
# the ECO's folder and takes only the rules above.
ifndef ECO_FINAL

$(ECO_STAMPS)/src: FORCE
	$(call stamp,$(RTL_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

# release 1.0's final layout and abstract, rebuilt, must be the released ones
$(ECO_BUILD)/start.pass: $(BUILD)/6_final.def $(VIEWS)/$(DESIGN)_SS.lib $(START_HASHES)
	@mkdir -p $(@D)
	@sha256sum -c $(START_HASHES) || { echo "the rebuilt start is not release 1.0: the ECO stops here"; exit 1; }
	touch $@

start: $(ECO_BUILD)/start.pass

# synthesis of the changed RTL, the reference of the equivalence checks
$(ECO_STAMPS)/synth: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SS_LIBS) $(MACRO_LIBS),$(DESIGN) $(LANES) $(SYNTH_EFFORT))

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO_BUILD)/synth && rm -rf $(ECO_BUILD)/synth/stages
	$(call run_synth,$(ECO_BUILD)/synth,$(ECO_RTL_FILES))
	cp $(ECO_BUILD)/synth/synth.v $@

eco-synth: $(ECO_BUILD)/synth.v

# new logic and spare cells in free sites, then routing of their nets
$(ECO_STAMPS)/place: $(ECO_BUILD)/start.pass FORCE
	$(call stamp,$(BUILD)/6_final.def $(FLOW_SETTINGS) flow/corners.tcl $(ECO_SCRIPTS) $(FUNC_SDC),$(DESIGN))

$(ECO_BUILD)/eco_place.def: $(ECO_STAMPS)/place
	$(call run_pnr,flow/release_1_1/place.tcl,$(ECO_BUILD)/eco_place.log)

eco-place: $(ECO_BUILD)/eco_place.def

$(ECO_STAMPS)/route: $(ECO_BUILD)/eco_place.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl $(ECO_SCRIPTS) $(FUNC_SDC),$(DESIGN))

$(ECO_BUILD)/eco_route.def: $(ECO_STAMPS)/route
	$(call run_pnr,flow/release_1_1/route.tcl,$(ECO_BUILD)/eco_route.log)

eco-route: $(ECO_BUILD)/eco_route.def

$(ECO_STAMPS)/final: $(ECO_BUILD)/eco_route.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl $(ECO_SCRIPTS) $(FUNC_SDC),$(DESIGN))

$(ECO_BUILD)/6_final.def: $(ECO_STAMPS)/final
	$(call run_pnr,flow/release_1_1/final.tcl,$(ECO_BUILD)/6_final.log)

eco-final: $(ECO_BUILD)/6_final.def

# GDS and views of release 1.1 by the rules above, and its abstract held to
# release 1.0's
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_FINAL=1

eco-views: $(ECO_BUILD)/6_final.def
	$(ECO_MAKE) gds views

eco-lef: eco-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(START_HASHES)); \
	built=$$(sha256sum $(ECO_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	    echo "the release 1.1 abstract differs from release 1.0's"; exit 1; fi; \
	echo "release 1.1 abstract: equal to release 1.0's ($$built)"

# floorplan and scan targets on release 1.1's routed layout before the
# fillers, spare flops included
$(ECO_BUILD)/check_floorplan.pass: export CHECK_DEF = $(ECO_BUILD)/eco_route.def
$(ECO_BUILD)/check_floorplan.pass: $(ECO_BUILD)/eco_route.def scripts/check_floorplan.tcl $(FLOW_SETTINGS)
	$(call run_pnr,scripts/check_floorplan.tcl,$(ECO_BUILD)/check_floorplan.log)
	touch $@

.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_BUILD)/check_floorplan.pass

# equivalence of the changed RTL's synthesis to the changed RTL; the ECO's
# final netlist is held to both by sign-off's equiv and rtl checks
ECO_EQ_DIR = $(realpath build)/$(DESIGN)_1_1/equivalence

$(ECO_BUILD)/equiv/synth.pass: $(ECO_BUILD)/synth.v
	@mkdir -p $(@D)
	rm -rf $(ECO_EQ_DIR)/synth && mkdir -p $(ECO_EQ_DIR)/synth
	$(call eq_reference,$(ECO_EQ_DIR)/synth,$(ECO_RTL_FILES))
	$(call eq_job,$(ECO_EQ_DIR)/synth,$(ECO_BUILD)/synth.v,$(ECO_BUILD)/synth/stages)
	touch $@

.PHONY: eco-equiv-synth
eco-equiv-synth: $(ECO_BUILD)/equiv/synth.pass


endif

# release 1.2: PARAM's revision field as a metal-only change on release
# 1.1's spare cells. Release 1.1's final layout, rebuilt above, is the
# start; its RTL patch takes release 1.2's on top.
METAL_BUILD = build/$(DESIGN)_1_2
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_SRC = build/eco/src_1_2
METAL_PATCHES = $(ECO_PATCHES) eco/rtl_1_2.patch
METAL_RTL_FILES := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_SCRIPTS = $(wildcard flow/release_1_2/*.tcl)
METAL_HASHES = eco/release_1_1.sha256
METAL_WIDTHS = M1=18,M2=18,M3=18,M4=24,M5=32,M6=32,M7=40
export CHANGE_START = $(ECO_BUILD)/6_final.def
export CHANGE_BUILD = $(METAL_BUILD)

.PHONY: metal-src metal-start metal-synth metal-change metal-route metal-final metal-views metal-lef

ifndef ECO_FINAL

$(METAL_STAMPS)/src: FORCE
	$(call stamp,$(RTL_FILES) $(METAL_PATCHES),)

$(METAL_SRC)/patched: $(METAL_STAMPS)/src
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC) -p1 < $$patch || exit 1; done
	touch $@

metal-src: $(METAL_SRC)/patched

# release 1.1's final layout and abstract, rebuilt, must be the released ones
$(METAL_BUILD)/start.pass: $(ECO_BUILD)/6_final.def $(METAL_HASHES) eco-lef
	@mkdir -p $(@D)
	@sha256sum -c $(METAL_HASHES) || { echo "the rebuilt start is not release 1.1: the change stops here"; exit 1; }
	touch $@

metal-start: $(METAL_BUILD)/start.pass

# synthesis of the changed RTL, the reference of the equivalence checks
$(METAL_STAMPS)/synth: $(METAL_SRC)/patched FORCE
	$(call stamp,$(METAL_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SS_LIBS) $(MACRO_LIBS),$(DESIGN) $(LANES) $(SYNTH_EFFORT))

$(METAL_BUILD)/synth.v: $(METAL_STAMPS)/synth
	@mkdir -p $(METAL_BUILD)/synth && rm -rf $(METAL_BUILD)/synth/stages
	$(call run_synth,$(METAL_BUILD)/synth,$(METAL_RTL_FILES))
	cp $(METAL_BUILD)/synth/synth.v $@

metal-synth: $(METAL_BUILD)/synth.v

# connections on the spare cells, the new wiring in a scratch database, the
# splice, and the checks of the final layout
$(METAL_STAMPS)/change: $(METAL_BUILD)/start.pass FORCE
	$(call stamp,$(ECO_BUILD)/6_final.def $(FLOW_SETTINGS) $(METAL_SCRIPTS),$(DESIGN))

$(METAL_BUILD)/change.def: $(METAL_STAMPS)/change
	@mkdir -p $(METAL_BUILD)/reports
	$(call run_pnr,flow/release_1_2/change.tcl,$(METAL_BUILD)/change.log)

metal-change: $(METAL_BUILD)/change.def

$(METAL_STAMPS)/route: $(METAL_BUILD)/change.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) $(METAL_SCRIPTS),$(DESIGN))

$(METAL_BUILD)/change_routed.def: $(METAL_STAMPS)/route
	$(call run_pnr,flow/release_1_2/route.tcl,$(METAL_BUILD)/route.log)

metal-route: $(METAL_BUILD)/change_routed.def

$(METAL_STAMPS)/splice: $(METAL_BUILD)/change_routed.def FORCE
	$(call stamp,$< $(METAL_BUILD)/change.def flow/release_1_2/splice.py,$(METAL_WIDTHS))

$(METAL_BUILD)/6_final.def: $(METAL_STAMPS)/splice
	$(PYTHON_EXE) flow/release_1_2/splice.py $(METAL_BUILD)/change.def $(METAL_BUILD)/change_routed.def \
	    $(METAL_BUILD)/cuts.tsv $(METAL_BUILD)/taps.tsv $(METAL_WIDTHS) $@ > $(METAL_BUILD)/splice.log
	@tail -1 $(METAL_BUILD)/splice.log

$(METAL_STAMPS)/final: $(METAL_BUILD)/6_final.def FORCE
	$(call stamp,$< $(FLOW_SETTINGS) flow/corners.tcl $(METAL_SCRIPTS) $(FUNC_SDC),$(DESIGN))

$(METAL_BUILD)/final.pass: $(METAL_STAMPS)/final
	$(call run_pnr,flow/release_1_2/final.tcl,$(METAL_BUILD)/final.log)
	@grep -E "^(wiring|rule check|changed endpoints)" $(METAL_BUILD)/final.log
	touch $@

metal-final: $(METAL_BUILD)/final.pass

# Release 1.3 changes no mask: release 1.2's final layout, rebuilt, must
# be the released one before the GDS and the views are written from it, and
# its abstract must be release 1.2's (which is release 1.0's). The GDS
# carries write times, so only its source is held.
HELD_HASHES = eco/release_1_2.sha256

$(METAL_BUILD)/held.pass: $(METAL_BUILD)/final.pass $(HELD_HASHES)
	@grep -E ' $(METAL_BUILD)/6_final\.def$$' $(HELD_HASHES) | sha256sum -c || \
	    { echo "the rebuilt layout is not release 1.2's: release 1.3 stops here"; exit 1; }
	touch $@

.PHONY: metal-held
metal-held: $(METAL_BUILD)/held.pass

# GDS and views of the held layout by the rules of the first section
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) ECO_FINAL=1

metal-views: $(METAL_BUILD)/held.pass
	$(METAL_MAKE) gds views

metal-lef: metal-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(HELD_HASHES)); \
	built=$$(sha256sum $(METAL_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	    echo "the abstract differs from release 1.2's"; exit 1; fi; \
	echo "abstract: equal to release 1.2's ($$built)"

$(METAL_BUILD)/check_floorplan.pass: export CHECK_DEF = $(METAL_BUILD)/6_final.def
$(METAL_BUILD)/check_floorplan.pass: $(METAL_BUILD)/6_final.def scripts/check_floorplan.tcl $(FLOW_SETTINGS)
	$(call run_pnr,scripts/check_floorplan.tcl,$(METAL_BUILD)/check_floorplan.log)
	touch $@

.PHONY: metal-check-floorplan metal-equiv-synth
metal-check-floorplan: $(METAL_BUILD)/check_floorplan.pass

METAL_EQ_DIR = $(realpath build)/$(DESIGN)_1_2/equivalence

$(METAL_BUILD)/equiv/synth.pass: $(METAL_BUILD)/synth.v
	@mkdir -p $(@D)
	rm -rf $(METAL_EQ_DIR)/synth && mkdir -p $(METAL_EQ_DIR)/synth
	$(call eq_reference,$(METAL_EQ_DIR)/synth,$(METAL_RTL_FILES))
	$(call eq_job,$(METAL_EQ_DIR)/synth,$(METAL_BUILD)/synth.v,$(METAL_BUILD)/synth/stages)
	touch $@

metal-equiv-synth: $(METAL_BUILD)/equiv/synth.pass

# DRC draws beside make signoff's own, with the seeds that reach every window
# holding changed shapes; the table of windows is committed
DRC_SEEDS = 5 6
DRC_WINDOWS = runs/release_1_2_windows.rst
# cell outlines, for the windows of added, removed and moved cells
DRC_LEFS = $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

.PHONY: drc-draws
drc-draws: metal-views
	@test -f build/signoff_full/report.json || { echo "drc-draws: run make signoff first, whose draw is the default one"; exit 1; }
	for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(THREADS) --out build/drc_seed$$seed || exit 1; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py $(ECO_BUILD)/6_final.def $(METAL_BUILD)/6_final.def $(DRC_WINDOWS) $(DRC_LEFS) \
	    default=build/signoff_full $(foreach seed,$(DRC_SEEDS),seed$(seed)=build/drc_seed$(seed))

# DRC over the whole die: draws with further seeds on the held layout, side
# by side (make -j), and a table of the windows that each reached; make
# signoff's own draw is the default one. A seed draws the same windows on any
# layout, and the seeds below were picked, from 2 to 239, by the windows that
# each adds (runs/release_1_3.rst). The table of windows is committed.
DRC_COVER_SEEDS = 2 3 4 5 6 7 8 9 10 11 23 33 68 80 118 125 128 129 141 151 157 159 162 171 178 187 195 214 216 234
DRC_THREADS = 4
DRC_COVERAGE = runs/release_1_3_windows.rst

build/drc13_seed%/report.json: | metal-views
	signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc13_seed$* > build/drc13_seed$*.log 2>&1 || \
	    { tail -5 build/drc13_seed$*.log; exit 1; }

.PHONY: drc-coverage
drc-coverage: $(foreach seed,$(DRC_COVER_SEEDS),build/drc13_seed$(seed)/report.json)
	@test -f build/signoff_full/report.json || { echo "drc-coverage: run make signoff first, whose draw is the default one"; exit 1; }
	THREADS=$(THREADS) $(PYTHON_EXE) scripts/drc_coverage.py $(HELD_HASHES) $(METAL_BUILD)/6_final.def $(DRC_COVERAGE) \
	    default=build/signoff_full $(foreach seed,$(DRC_COVER_SEEDS),seed$(seed)=build/drc13_seed$(seed))

# Release 1.4 changes cells and wiring on release 1.2's held layout. Every
# window with changed shapes must be checked on release 1.4's own GDS, and
# the other windows keep release 1.2's draws, as DRC_COVERAGE lists them.
# DRC14_CONFIG must be the configuration whose files are release 1.4's: the
# script refuses a draw of any other layout. While a changed window has no
# draw, drc14-coverage fails and prints the seeds that reach it, which then
# go into DRC14_SEEDS.
DRC14_DEF = $(R14_BUILD)/6_final.def
DRC14_CONFIG = $(SIGNOFF_CONFIG)
DRC14_SEEDS = 4 5 9 23 68 118 125 128 141 159 162 195 214
DRC14_COVERAGE = runs/release_1_4_windows.rst

build/drc14_seed%/report.json: | r14-views
	signoff run $(DRC14_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc14_seed$* > build/drc14_seed$*.log 2>&1 || \
	    { tail -5 build/drc14_seed$*.log; exit 1; }

.PHONY: drc14-coverage
drc14-coverage: $(foreach seed,$(DRC14_SEEDS),build/drc14_seed$(seed)/report.json)
	@test -f build/signoff_full/report.json || { echo "drc14-coverage: run make signoff first, whose draw is the default one"; exit 1; }
	THREADS=$(THREADS) $(PYTHON_EXE) scripts/drc_coverage.py --changes 1.2=$(METAL_BUILD)/6_final.def 1.4=$(DRC14_DEF) \
	    $(DRC_COVERAGE) $(DRC14_COVERAGE) $(DRC_LEFS) \
	    default=build/signoff_full $(foreach seed,$(DRC14_SEEDS),seed$(seed)=build/drc14_seed$(seed))

# the endpoints that each exception covers, by mode, on release 1.2's layout
.PHONY: exception-endpoints
exception-endpoints: $(METAL_BUILD)/6_final.def
	@mkdir -p $(METAL_BUILD)/reports
	for mode in func shift; do \
	    EXCEPTION_DEF=$< EXCEPTION_MODE=$$mode $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit \
	        scripts/exception_endpoints.tcl > $(METAL_BUILD)/reports/exceptions_$$mode.log 2>&1 || exit 1; \
	    grep -E "^excepted endpoints" $(METAL_BUILD)/reports/exceptions_$$mode.log; \
	done

# the spare table of the integration notes, from release 1.1's placement and
# release 1.2's change; the output is committed
doc/spares.rst: $(ECO_BUILD)/eco_place.def $(METAL_BUILD)/change.def scripts/spare_table.tcl
	tclsh scripts/spare_table.tcl $(ECO_BUILD)/spares.tsv $(METAL_BUILD)/spare_cells.tsv $(METAL_BUILD)/tie_points.tsv $@

endif

# release 1.4: the record-length fix and ERRORS bit 4, as a base-layer ECO on
# release 1.2's held layout. The new cells go into free sites beside their
# logic while every start cell keeps its place, and only their nets are
# routed again. The change (change.tcl and change.tsv) is written by
# scripts/eco_cones.py from the patched RTL's synthesis.
R14_BUILD ?= build/$(DESIGN)_1_4
R14_STAMPS = $(R14_BUILD)/stamps
R14_CHANGE_DIR ?= $(R14_BUILD)/change
R14_COMMON = $(FLOW_SETTINGS) flow/corners.tcl flow/release_1_4/settings.tcl flow/release_1_4/timing.tcl
export R14_BUILD
export R14_START = $(METAL_BUILD)/6_final.def
export R14_CHANGE = $(R14_CHANGE_DIR)/change.tcl
export R14_CHANGE_LIST = $(R14_CHANGE_DIR)/change.tsv

.PHONY: r14-src r14-synth r14-change r14-start r14-place r14-route r14-final r14-views r14-lef

ifndef ECO_FINAL

# release 1.2's sources with the release 1.4 patches, the RTL's and the
# testbench's, and the RTL's synthesis
R14_SRC = build/eco/src_1_4
R14_PATCHES = $(METAL_PATCHES) eco/rtl_1_4.patch
R14_BENCH_PATCH = eco/bench_1_4.patch
R14_RTL_FILES := $(addprefix $(R14_SRC)/,$(RTL_FILES))
TB_FILES := $(sort $(wildcard tb/*))

$(R14_STAMPS)/src: FORCE
	$(call stamp,$(RTL_FILES) $(R14_PATCHES) $(TB_FILES) $(R14_BENCH_PATCH),)

$(R14_SRC)/patched: $(R14_STAMPS)/src
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	for patch in $(R14_PATCHES) $(R14_BENCH_PATCH); do patch -s -d $(R14_SRC) -p1 < $$patch || exit 1; done
	touch $@

r14-src: $(R14_SRC)/patched

$(R14_STAMPS)/synth: $(R14_SRC)/patched FORCE
	$(call stamp,$(R14_RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SS_LIBS) $(MACRO_LIBS),$(DESIGN) $(LANES) $(SYNTH_EFFORT))

$(R14_BUILD)/synth.v: $(R14_STAMPS)/synth
	@mkdir -p $(R14_BUILD)/synth && rm -rf $(R14_BUILD)/synth/stages
	$(call run_synth,$(R14_BUILD)/synth,$(R14_RTL_FILES))
	cp $(R14_BUILD)/synth/synth.v $@

r14-synth: $(R14_BUILD)/synth.v

# The change comes in two parts, written on the held layout's own nets. The
# first is the window's load terms (eco/load_terms_1_4.v, synthesized on its
# own), a select at each loop register that a load changes, and the load's
# stall term; the second is the fan-in cones of every register that is still
# changed, copied from the patched RTL's synthesis. R14_RESET_NET is the
# window's synchronous reset in release 1.2's layout and R14_STALL_NET its
# stall term at a load (high where the window covers the first step). The
# whole change is then compared with the synthesis at every register and
# port, and must equal the committed change list.
R14_RESET_NET = net2519
R14_STALL_NET = _29638_
R14_CHANGE_LIST_COMMITTED = eco/change_1_4.tsv
R14_PARTS = $(R14_BUILD)/change

$(R14_STAMPS)/load_terms: FORCE
	$(call stamp,eco/load_terms_1_4.v eco/load_terms_1_4.sdc tools/synth.tcl tools/tools.mk $(SS_LIBS) $(MACRO_LIBS),$(LANES) $(SYNTH_EFFORT))

$(R14_BUILD)/load_terms/synth.v: $(R14_STAMPS)/load_terms
	@mkdir -p $(@D) && rm -rf $(@D)/stages
	$(call run_synth_top,$(@D),eco/load_terms_1_4.v,load_terms,eco/load_terms_1_4.sdc)

$(R14_STAMPS)/change: $(R14_BUILD)/synth.v $(R14_BUILD)/load_terms/synth.v $(METAL_BUILD)/held.pass FORCE
	$(call stamp,$(R14_BUILD)/synth.v $(R14_BUILD)/load_terms/synth.v $(METAL_BUILD)/6_final.v $(R14_START) \
	    scripts/eco_load_terms.py scripts/eco_cones.py flow/release_1_4/stage.tcl $(SS_LIBS) $(MACRO_LIBS) $(LAYOUT_LEFS),$(R14_RESET_NET) $(R14_STALL_NET))

$(R14_PARTS)/change.tcl: $(R14_STAMPS)/change
	@rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON_EXE) scripts/eco_load_terms.py $(METAL_BUILD)/6_final.v $(R14_START) $(R14_BUILD)/synth.v \
	    $(R14_BUILD)/load_terms/synth.v $(R14_RESET_NET) $(R14_STALL_NET) $(@D)
	STAGE_IN=$(R14_START) STAGE_CHANGES=$(@D)/load_terms.tcl STAGE_OUT=$(@D)/load_terms_applied \
	    $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/release_1_4/stage.tcl > $(@D)/load_terms_applied.log 2>&1 \
	    || { tail -20 $(@D)/load_terms_applied.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_cones.py --layout $(@D)/load_terms_applied.v --def $(@D)/load_terms_applied.def \
	    --new $(R14_BUILD)/synth.v --out $(@D)/cones > $(@D)/cones.log 2>&1 || { tail -20 $(@D)/cones.log; exit 1; }
	@grep -E "^(changed endpoints|new registers|new cells|patch points on internal)" $(@D)/cones/summary.txt
	cat $(@D)/load_terms.tcl $(@D)/cones/change.tcl > $(@D)/change.tcl.new
	cat $(@D)/load_terms.tsv $(@D)/cones/change.tsv > $(@D)/change.tsv
	STAGE_IN=$(R14_START) STAGE_CHANGES=$(@D)/change.tcl.new STAGE_OUT=$(@D)/applied \
	    $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit flow/release_1_4/stage.tcl > $(@D)/applied.log 2>&1 \
	    || { tail -20 $(@D)/applied.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_cones.py --layout $(@D)/applied.v --new $(R14_BUILD)/synth.v --compare > $(@D)/compare.log 2>&1 \
	    || { tail -5 $(@D)/compare.log; echo "the change does not equal the synthesis"; exit 1; }
	@grep -E "^compare:" $(@D)/compare.log
	@cmp -s $(@D)/change.tsv $(R14_CHANGE_LIST_COMMITTED) || \
	    { echo "the change differs from $(R14_CHANGE_LIST_COMMITTED)"; exit 1; }
	mv $(@D)/change.tcl.new $@

$(R14_PARTS)/change.tsv: $(R14_PARTS)/change.tcl

r14-change: $(R14_PARTS)/change.tcl

# the held layout's cells, extraction and timing, which the stages compare with
$(R14_STAMPS)/start: $(METAL_BUILD)/held.pass FORCE
	$(call stamp,$(R14_START) $(HELD_HASHES) $(R14_COMMON) flow/release_1_4/start.tcl $(FUNC_SDC) $(SHIFT_SDC),$(DESIGN))

$(R14_BUILD)/start_timing.tsv: $(R14_STAMPS)/start
	@grep -E ' $(R14_START)$$' $(HELD_HASHES) | sha256sum -c || \
	    { echo "the start is not release 1.2's held layout: release 1.4 stops here"; exit 1; }
	$(call run_pnr,flow/release_1_4/start.tcl,$(R14_BUILD)/start.log)
	@grep -E "^(start|block)" $(R14_BUILD)/start.log

r14-start: $(R14_BUILD)/start_timing.tsv

# the change, its places, scan stitching and timing at placement
$(R14_STAMPS)/place: $(R14_BUILD)/start_timing.tsv $(R14_CHANGE) $(R14_CHANGE_LIST) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(R14_START) $(R14_COMMON) flow/release_1_4/scan.tcl flow/release_1_4/place.tcl $(FUNC_SDC) $(SHIFT_SDC),$(DESIGN))

$(R14_BUILD)/eco_place.def: $(R14_STAMPS)/place
	$(call run_pnr,flow/release_1_4/place.tcl,$(R14_BUILD)/eco_place.log)
	@grep -E "^(change|resized|new cell|scan|new cells|legalization|start cells|hold|start parasitics|block|eco place)" $(R14_BUILD)/eco_place.log

r14-place: $(R14_BUILD)/eco_place.def

# the changed nets' wires removed and routed again
$(R14_STAMPS)/route: $(R14_BUILD)/eco_place.def FORCE
	$(call stamp,$< $(R14_BUILD)/eco_nets.tsv $(R14_COMMON) flow/release_1_4/route.tcl $(FUNC_SDC),$(DESIGN))

$(R14_BUILD)/eco_route.def: $(R14_STAMPS)/route
	$(call run_pnr,flow/release_1_4/route.tcl,$(R14_BUILD)/eco_route.log)
	@grep -E "^(eco route|DRT-1231)" $(R14_BUILD)/eco_route.log

r14-route: $(R14_BUILD)/eco_route.def

# fillers, the final layout and netlist, and the bars on the extracted layout
$(R14_STAMPS)/final: $(R14_BUILD)/eco_route.def FORCE
	$(call stamp,$< $(addprefix $(R14_BUILD)/,start_cells.tsv start_timing.tsv eco_cells.tsv eco_nets.tsv eco_place_timing.tsv) \
	    $(R14_START) $(R14_COMMON) flow/release_1_4/final.tcl $(FUNC_SDC) $(SHIFT_SDC),$(DESIGN))

$(R14_BUILD)/final.pass: $(R14_STAMPS)/final
	$(call run_pnr,flow/release_1_4/final.tcl,$(R14_BUILD)/6_final.log)
	@grep -E "^(SLVT|Design area|frozen figures|rerouted|changed nets|block|final)" $(R14_BUILD)/6_final.log
	touch $@

r14-final: $(R14_BUILD)/final.pass

# Release 1.4's final layout, rebuilt, must be the released one before the
# GDS and the views are written from it (run release-1.4 gave the hashes).
R14_HASHES = eco/release_1_4.sha256

$(R14_BUILD)/held.pass: $(R14_BUILD)/final.pass $(R14_HASHES)
	@grep -E ' $(R14_BUILD)/6_final\.def$$' $(R14_HASHES) | sha256sum -c || \
	    { echo "the rebuilt layout is not release 1.4's: the views stop here"; exit 1; }
	touch $@

.PHONY: r14-held
r14-held: $(R14_BUILD)/held.pass

# GDS and views by the rules of the first section, and the abstract held to
# release 1.2's
R14_MAKE = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) ECO_FINAL=1

r14-views: $(R14_BUILD)/held.pass
	$(R14_MAKE) gds views

r14-lef: r14-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(HELD_HASHES)); \
	held=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(R14_HASHES)); \
	built=$$(sha256sum $(R14_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ] || [ "$$held" != "$$built" ]; then \
	    echo "the release 1.4 abstract differs from release 1.2's"; exit 1; fi; \
	echo "release 1.4 abstract: equal to release 1.2's ($$built)"

$(R14_BUILD)/check_floorplan.pass: export CHECK_DEF = $(R14_BUILD)/6_final.def
$(R14_BUILD)/check_floorplan.pass: $(R14_BUILD)/final.pass scripts/check_floorplan.tcl $(FLOW_SETTINGS)
	$(call run_pnr,scripts/check_floorplan.tcl,$(R14_BUILD)/check_floorplan.log)
	touch $@

.PHONY: r14-check-floorplan r14-equiv-synth
r14-check-floorplan: $(R14_BUILD)/check_floorplan.pass

# equivalence of the changed RTL's synthesis to the changed RTL; the final
# netlist is held to both by sign-off's equiv and rtl checks
R14_EQ_DIR = $(realpath build)/$(DESIGN)_1_4/equivalence

$(R14_BUILD)/equiv/synth.pass: $(R14_BUILD)/synth.v
	@mkdir -p $(@D)
	rm -rf $(R14_EQ_DIR)/synth && mkdir -p $(R14_EQ_DIR)/synth
	$(call eq_reference,$(R14_EQ_DIR)/synth,$(R14_RTL_FILES))
	$(call eq_job,$(R14_EQ_DIR)/synth,$(R14_BUILD)/synth.v,$(R14_BUILD)/synth/stages)
	touch $@

r14-equiv-synth: $(R14_BUILD)/equiv/synth.pass

# the ECO's final netlist against the changed RTL, by the project's own proof
# beside sign-off's equiv and rtl checks
$(R14_BUILD)/equiv/eco.pass: $(R14_BUILD)/final.pass $(R14_BUILD)/synth.v
	@mkdir -p $(@D)
	rm -rf $(R14_EQ_DIR)/eco && mkdir -p $(R14_EQ_DIR)/eco
	$(call eq_reference,$(R14_EQ_DIR)/eco,$(R14_RTL_FILES))
	$(call eq_job,$(R14_EQ_DIR)/eco,$(R14_BUILD)/6_final.v,$(R14_BUILD)/synth/stages)
	touch $@

.PHONY: r14-equiv-eco
r14-equiv-eco: $(R14_BUILD)/equiv/eco.pass

# release 1.4's in-place threshold-voltage swaps of start cells, by region;
# the list is committed, and r14-vt-swaps-check compares a fresh one with it
eco/vt_swaps_1_4.tsv: scripts/vt_swaps.py $(METAL_BUILD)/6_final.def $(R14_BUILD)/final.pass
	$(PYTHON_EXE) scripts/vt_swaps.py $(METAL_BUILD)/6_final.def $(R14_BUILD)/6_final.def $@

.PHONY: r14-vt-swaps-check
r14-vt-swaps-check: $(METAL_BUILD)/6_final.def $(R14_BUILD)/final.pass
	$(PYTHON_EXE) scripts/vt_swaps.py $(METAL_BUILD)/6_final.def $(R14_BUILD)/6_final.def $(R14_BUILD)/vt_swaps.tsv
	cmp $(R14_BUILD)/vt_swaps.tsv eco/vt_swaps_1_4.tsv

# the units of release 1.4 in their own colours, with the spare groups, the
# table count logic, the spare cells that the revision field uses and the
# record-length fix, for the README
UNITS_BUILD = build/units

doc/images/units.png: $(R14_BUILD)/final.pass scripts/unit_picture.py
	@mkdir -p $(UNITS_BUILD)
	$(PYTHON_EXE) scripts/unit_picture.py $(R14_BUILD)/6_final.def $(UNITS_BUILD)/units.png $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    > $(UNITS_BUILD)/picture.log 2>&1 || { cat $(UNITS_BUILD)/picture.log; exit 1; }
	cp $(UNITS_BUILD)/units.png $@

endif

# Release 1.5: the 1.2 GHz grade, a new layout of release 1.4's RTL closed at
# 833 ps on release 1.4's die and pins. It builds by the rules of the first
# section in a folder of its own, with its own constraints and settings, and
# never touches release 1.4's folders. Its constraints and design file are
# generated from release 1.4's by make grade-constraints and committed.
GRADE = 1g2
GRADE_PERIOD = 833
G12_BUILD = build/$(DESIGN)_$(GRADE)
G12_FUNC_SDC = constraints/$(DESIGN)_$(GRADE)_func.sdc
G12_SHIFT_SDC = constraints/$(DESIGN)_$(GRADE)_shift.sdc
G12_DESIGN_FILE = eco/design_$(GRADE).json
G12_CONFIG = signoff/$(DESIGN)_$(GRADE).toml
G12_SETTINGS = flow/grade_$(GRADE)/settings.tcl
G12_RTL_FILES = $(addprefix build/eco/src_1_4/,$(RTL_FILES))
G12_MAKE = GRADE_SETTINGS=$(G12_SETTINGS) $(MAKE) --no-print-directory BUILD=$(G12_BUILD) \
    FUNC_SDC=$(G12_FUNC_SDC) SHIFT_SDC=$(G12_SHIFT_SDC) RTL_FILES="$(G12_RTL_FILES)"

.PHONY: grade-constraints grade-constraints-check g12-synth g12-place g12-cts g12-route g12-final

grade-constraints:
	tclsh scripts/grade_constraints.tcl $(GRADE) $(GRADE_PERIOD) build/grade_constraints
	cp build/grade_constraints/$(DESIGN)_$(GRADE)_func.sdc $(G12_FUNC_SDC)
	cp build/grade_constraints/$(DESIGN)_$(GRADE)_shift.sdc $(G12_SHIFT_SDC)
	cp build/grade_constraints/$(DESIGN)_$(GRADE)_shift_1_8.sdc constraints/$(DESIGN)_$(GRADE)_shift_1_8.sdc
	cp build/grade_constraints/design_$(GRADE).json $(G12_DESIGN_FILE)

# the committed files must be what the generator writes, and differ from
# release 1.4's only in the period and what follows from it
grade-constraints-check:
	@rm -rf build/grade_constraints_check
	tclsh scripts/grade_constraints.tcl $(GRADE) $(GRADE_PERIOD) build/grade_constraints_check
	cmp $(G12_FUNC_SDC) build/grade_constraints_check/$(DESIGN)_$(GRADE)_func.sdc
	cmp $(G12_SHIFT_SDC) build/grade_constraints_check/$(DESIGN)_$(GRADE)_shift.sdc
	cmp constraints/$(DESIGN)_$(GRADE)_shift_1_8.sdc build/grade_constraints_check/$(DESIGN)_$(GRADE)_shift_1_8.sdc
	cmp $(G12_DESIGN_FILE) build/grade_constraints_check/design_$(GRADE).json
	tclsh scripts/check_grade_constraints.tcl $(GRADE) $(GRADE_PERIOD) $(G12_FUNC_SDC) $(G12_SHIFT_SDC) $(G12_DESIGN_FILE) \
	    constraints/$(DESIGN)_$(GRADE)_shift_1_8.sdc

# the grade's layout, stage by stage
g12-synth: r14-src
	$(G12_MAKE) synth

g12-place: r14-src
	$(G12_MAKE) place

g12-cts: r14-src
	$(G12_MAKE) cts

g12-route: r14-src
	$(G12_MAKE) route

g12-final: r14-src
	$(G12_MAKE) final

g12-gds: r14-src
	$(G12_MAKE) gds

g12-views: g12-held
	$(G12_MAKE) gds views

# the grade's abstract must be release 1.0's, which release 1.4 also keeps
g12-lef: g12-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(R14_HASHES)); \
	built=$$(sha256sum $(G12_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	    echo "the grade's abstract differs from release 1.0's"; exit 1; fi; \
	echo "grade abstract: equal to release 1.0's ($$built)"

# setup slack by path class at each stage of the grade
g12-classes: r14-src
	$(G12_MAKE) class-report CLASS_DEF=$(G12_BUILD)/3_place.def

# sign-off feed points of the grade's grid; the output is committed
g12-power-sources: r14-src
	$(G12_MAKE) final
	tclsh scripts/power_sources.tcl $(G12_BUILD)/6_final.def signoff/$(DESIGN)_$(GRADE).power.toml

# equivalence of the grade's synthesis and placed netlist to release 1.4's RTL
g12-equiv: r14-src
	$(G12_MAKE) equiv

g12-equiv-synth: r14-src
	$(G12_MAKE) equiv-synth

# early checks of the grade: on its placed design, and for CI, which does
# not place the grade, on its synthesized netlist
g12-early: r14-src
	$(G12_MAKE) place
	signoff run $(G12_CONFIG) --early $(G12_BUILD)/3_place.def

g12-early-synth: g12-synth
	signoff run $(G12_CONFIG) --early $(G12_BUILD)/synth.v

# Every sign-off check on the grade's final layout, which is release 1.8's
# ECO on the grade's release 1.7 layout (flow/release_1_8/release.mk), then
# the project's own checks on it. The frozen check compares it with release
# 1.7's final layout, which g17-held builds and holds to its hash.
G12_SIGNOFF = build/signoff_1g2
G12_MACRO_MW = 2.26 1.13

.PHONY: g12-gds g12-views g12-lef g12-classes g12-power-sources g12-equiv g12-equiv-synth g12-early g12-early-synth g12-signoff g12-checks
g12-signoff: g18-lef
	@status=0; \
	signoff run $(G12_CONFIG) -j $(THREADS) --out $(G12_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory g12-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make g12-signoff: a check failed"; fi; \
	exit $$status

# the project's own checks on the grade's final layout, after its sign-off run
g12-checks: g18-lef
	$(MAKE) --no-print-directory g18-checks G18_SIGNOFF=$(G12_SIGNOFF)

# The grade's final layout, rebuilt, must be the one whose figures and DRC
# draws are recorded before its views are handed over.
G12_HASHES = eco/release_1_5.sha256

$(G12_BUILD)/held.pass: $(G12_HASHES) r14-src FORCE
	$(G12_MAKE) final
	@grep -E ' $(G12_BUILD)/6_final\.def$$' $(G12_HASHES) | sha256sum -c || \
	    { echo "the rebuilt grade layout is not release 1.5's"; exit 1; }
	touch $@

.PHONY: g12-held drc15-coverage
g12-held: $(G12_BUILD)/held.pass

# DRC over the grade's die: the default draw of g12-signoff, the seeds that
# reached every reachable window of release 1.2's die (DRC_COVER_SEEDS), and
# seeds 81 and 152, which reach windows 16,5 and 15,7 on the grade's GDS
# (found among seeds 12 to 161 by draws stopped once their window layouts
# were cut); the table of windows is committed
DRC15_SEEDS = $(DRC_COVER_SEEDS) 81 152
DRC15_COVERAGE = runs/release_1_5_windows.rst

build/drc15_seed%/report.json: | g12-held
	signoff run $(G12_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc15_seed$* > build/drc15_seed$*.log 2>&1 || \
	    { tail -5 build/drc15_seed$*.log; exit 1; }

DRC15_DEFAULT ?= $(G12_SIGNOFF)

drc15-coverage: $(foreach seed,$(DRC15_SEEDS),build/drc15_seed$(seed)/report.json)
	@test -f $(DRC15_DEFAULT)/report.json || { echo "drc15-coverage: run make g12-signoff first, whose draw is the default one"; exit 1; }
	THREADS=$(THREADS) $(PYTHON_EXE) scripts/drc_coverage.py $(G12_HASHES) $(G12_BUILD)/6_final.def $(DRC15_COVERAGE) \
	    default=$(DRC15_DEFAULT) $(foreach seed,$(DRC15_SEEDS),seed$(seed)=build/drc15_seed$(seed))

# the grade's final layout, for the documents
doc/images/grade_1g2.png: $(G12_BUILD)/held.pass flow/picture.tcl
	$(G12_MAKE) $(G12_BUILD)/6_final.png
	convert $(G12_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

# the grade's final netlist against release 1.4's RTL, by the project's own
# proof beside sign-off's equiv and rtl checks
G12_EQ_DIR = $(realpath build)/$(DESIGN)_$(GRADE)/equivalence

$(G12_BUILD)/equiv/final.pass: $(G12_BUILD)/held.pass
	@mkdir -p $(@D)
	rm -rf $(G12_EQ_DIR)/final && mkdir -p $(G12_EQ_DIR)/final
	$(call eq_reference,$(G12_EQ_DIR)/final,$(G12_RTL_FILES))
	$(call eq_job,$(G12_EQ_DIR)/final,$(G12_BUILD)/6_final.v,$(G12_BUILD)/synth/stages)
	touch $@

.PHONY: g12-equiv-final
g12-equiv-final: $(G12_BUILD)/equiv/final.pass

# Release 1.6: the power-recovery level gemv_engine_lp, a new layout of
# release 1.4's function at 941 ps on release 1.4's die and pins, with
# release 1.4's constraints. Its RTL is release 1.4's with the patches of
# release 1.6, each proved equal to release 1.4's module (make lp-proofs),
# and it builds by the rules of the first section in folders of its own.
LEVEL = lp
LP_BUILD = build/$(DESIGN)_$(LEVEL)
LP_SRC = build/eco/src_$(LEVEL)
LP_PATCHES = eco/rtl_lp_counters.patch eco/rtl_lp_window.patch eco/rtl_lp_banks.patch eco/rtl_lp_lanes.patch eco/rtl_lp_mac.patch
LP_DESIGN_FILE = eco/design_$(LEVEL).json
LP_CONFIG = signoff/$(DESIGN)_$(LEVEL).toml
LP_SETTINGS = flow/$(LEVEL)/settings.tcl
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(RTL_FILES))
LP_MAKE = GRADE_SETTINGS=$(LP_SETTINGS) $(MAKE) --no-print-directory BUILD=$(LP_BUILD) RTL_FILES="$(LP_RTL_FILES)"
LP_SIGNOFF = build/signoff_$(LEVEL)

.PHONY: lp-proofs lp-src lp-design lp-design-check lp-synth lp-place lp-cts lp-route lp-final lp-gds lp-views lp-lef lp-held
.PHONY: lp-equiv-synth lp-equiv-final lp-early lp-early-synth lp-ci-bench lp-power-sources lp-signoff lp-checks

# release 1.4's sources and testbench with the level's patches on top
$(LP_BUILD)/stamps/src: FORCE
	$(call stamp,$(RTL_FILES) $(sort $(wildcard tb/*)) eco/rtl.patch eco/rtl_1_2.patch eco/rtl_1_4.patch eco/bench_1_4.patch $(LP_PATCHES),)

$(LP_SRC)/patched: $(LP_BUILD)/stamps/src
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in eco/rtl.patch eco/rtl_1_2.patch eco/rtl_1_4.patch eco/bench_1_4.patch $(LP_PATCHES); do \
	    patch -s -d $(LP_SRC) -p1 < $$patch || exit 1; done
	touch $@

lp-src: $(LP_SRC)/patched

# each patch proved equal to release 1.4's module by sequential equivalence
# (formal/formal.mk); make formal-broken and formal-broken-units show every
# proof failing on a broken copy
lp-proofs: r14-src lp-src
	$(MAKE) --no-print-directory formal

# The level's design file is release 1.4's with the level's sources; the
# committed file must be what the generator writes.
lp-design: r18-src lp18-src
	$(PYTHON_EXE) scripts/level_design.py eco/design.json $(R18_SRC) $(LP18_SRC) $(LP_DESIGN_FILE)

lp-design-check: r18-src lp18-src
	@mkdir -p build/level_design
	$(PYTHON_EXE) scripts/level_design.py eco/design.json $(R18_SRC) $(LP18_SRC) build/level_design/design_$(LEVEL).json
	cmp $(LP_DESIGN_FILE) build/level_design/design_$(LEVEL).json
	$(PYTHON_EXE) scripts/level_design.py --check eco/design.json $(R18_SRC) $(LP18_SRC) $(LP_DESIGN_FILE)

# the locked testbench, coverage and mutants on the level's RTL
lp-ci-bench: lp18-src
	signoff run $(LP_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff_ci_$(LEVEL)

# the level's layout, stage by stage
lp-synth: lp-src
	$(LP_MAKE) synth

lp-place: lp-src
	$(LP_MAKE) place

lp-cts: lp-src
	$(LP_MAKE) cts

lp-route: lp-src
	$(LP_MAKE) route

lp-final: lp-src
	$(LP_MAKE) final

lp-gds: lp-src
	$(LP_MAKE) gds

lp-views: lp-held
	$(LP_MAKE) gds views

# the level's abstract must be release 1.0's, which release 1.4 also keeps
lp-lef: lp-views
	@released=$$(awk '$$2 ~ /\.lef$$/ { print $$1 }' $(R14_HASHES)); \
	built=$$(sha256sum $(LP_BUILD)/views/$(DESIGN).lef | cut -d ' ' -f 1); \
	if [ -z "$$released" ] || [ "$$released" != "$$built" ]; then \
	    echo "the level's abstract differs from release 1.0's"; exit 1; fi; \
	echo "level abstract: equal to release 1.0's ($$built)"

# equivalence of the level's synthesis to its RTL
lp-equiv-synth: lp-src
	$(LP_MAKE) equiv-synth

# early checks: on the placed design, and for CI on the synthesized netlist
lp-early: lp-src
	$(LP_MAKE) place
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/3_place.def

lp-early-synth: lp-synth
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/synth.v

# sign-off feed points of the level's grid; the output is committed
lp-power-sources: lp-src
	$(LP_MAKE) final
	tclsh scripts/power_sources.tcl $(LP_BUILD)/6_final.def signoff/$(DESIGN)_$(LEVEL).power.toml

# Every sign-off check on the level's final layout, which is release 1.8's
# ECO on the level's release 1.7 layout (flow/release_1_8/release.mk), then
# the project's own checks on it. The frozen check compares it with release
# 1.7's final layout, which lp17-held builds and holds to its hash.
LP_MACRO_MW = 2.0 1.0

lp-signoff: lp18-lef
	@status=0; \
	signoff run $(LP_CONFIG) -j $(THREADS) --out $(LP_SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make lp-signoff: a check failed"; fi; \
	exit $$status

# the project's own checks on the level's final layout, after its sign-off run
lp-checks: lp18-lef
	$(MAKE) --no-print-directory lp18-checks LP18_SIGNOFF=$(LP_SIGNOFF)

# The level's final layout, rebuilt, must be the one whose figures and DRC
# draws are recorded before its views are handed over.
LP_HASHES = eco/release_1_6.sha256

$(LP_BUILD)/held.pass: $(LP_HASHES) lp-src FORCE
	$(LP_MAKE) final
	@grep -E ' $(LP_BUILD)/6_final\.def$$' $(LP_HASHES) | sha256sum -c || \
	    { echo "the rebuilt level layout is not release 1.6's"; exit 1; }
	touch $@

lp-held: $(LP_BUILD)/held.pass

# the level's final netlist against its RTL, by the project's own proof
# beside sign-off's equiv and rtl checks
LP_EQ_DIR = $(realpath build)/$(DESIGN)_$(LEVEL)/equivalence

$(LP_BUILD)/equiv/final.pass: $(LP_BUILD)/held.pass
	@mkdir -p $(@D)
	rm -rf $(LP_EQ_DIR)/final && mkdir -p $(LP_EQ_DIR)/final
	$(call eq_reference,$(LP_EQ_DIR)/final,$(LP_RTL_FILES))
	$(call eq_job,$(LP_EQ_DIR)/final,$(LP_BUILD)/6_final.v,$(LP_BUILD)/synth/stages)
	touch $@

lp-equiv-final: $(LP_BUILD)/equiv/final.pass

# DRC over the level's die: the default draw of lp-signoff and further seeds
DRC16_SEEDS = $(DRC_COVER_SEEDS) 81 152
DRC16_COVERAGE = runs/release_1_6_windows.rst
DRC16_DEFAULT ?= $(LP_SIGNOFF)

build/drc16_seed%/report.json: | lp-held
	signoff run $(LP_CONFIG) --only drc --seed $* -j $(DRC_THREADS) --out build/drc16_seed$* > build/drc16_seed$*.log 2>&1 || \
	    { tail -5 build/drc16_seed$*.log; exit 1; }

.PHONY: drc16-coverage
drc16-coverage: $(foreach seed,$(DRC16_SEEDS),build/drc16_seed$(seed)/report.json)
	@test -f $(DRC16_DEFAULT)/report.json || { echo "drc16-coverage: run make lp-signoff first, whose draw is the default one"; exit 1; }
	THREADS=$(THREADS) $(PYTHON_EXE) scripts/drc_coverage.py $(LP_HASHES) $(LP_BUILD)/6_final.def $(DRC16_COVERAGE) \
	    default=$(DRC16_DEFAULT) $(foreach seed,$(DRC16_SEEDS),seed$(seed)=build/drc16_seed$(seed))

# the level's final layout, for the documents
doc/images/level_lp.png: $(LP_BUILD)/held.pass flow/picture.tcl
	$(LP_MAKE) $(LP_BUILD)/6_final.png
	convert $(LP_BUILD)/6_final.png -resize 720x -colors 64 -strip $@

# Workload power of a signed-off layout by the power check's groups, by
# unit, by clock tree level and by register group, with the cycles in which
# each register group is clocked and holds its value (runs/power_1_4.rst).
# $(1) the sign-off folder, $(2) the layout's folder, $(3) the patched
# sources, $(4) the output folder
define power_breakdown
	@test -f $(1)/report.json || { echo "power breakdown: no sign-off run in $(1)"; exit 1; }
	@mkdir -p $(4)
	PNR_TOOL=$(PNR_TOOL) THREADS=$(THREADS) $(PYTHON_EXE) scripts/power_breakdown.py $(1) $(2)/6_final.v $(2)/6_final.def $(4)
	$(PYTHON_EXE) scripts/register_idle.py monitor $(4)/registers.tsv $(4)/register_idle_monitor.sv
	$(call workload_sim,$(3),$(4)/register_idle_monitor.sv,$(4)/idle_sim.log)
	$(PYTHON_EXE) scripts/register_idle.py table $(4)/registers.tsv $(1)/activity/activity.tcl $(4)/idle_sim.log $(4)
endef

.PHONY: r14-power-breakdown lp-power-breakdown
r14-power-breakdown: r14-src
	$(call power_breakdown,build/signoff_full,$(R14_BUILD),build/eco/src_1_4,build/power_1_4)

lp-power-breakdown: lp-src
	$(call power_breakdown,$(LP_SIGNOFF),$(LP_BUILD),$(LP_SRC),build/power_$(LEVEL))

# The layout tool's own workload power of a layout of any stage, with the
# activity of release 1.4's sign-off run carried over by name
# (flow/power_report.tcl); it reads the flow's libraries at TT.
POWER_ACTIVITY ?= build/signoff_full/activity/activity.tcl

.PHONY: power-estimate
power-estimate: export POWER_ACTIVITY := $(POWER_ACTIVITY)
power-estimate: export POWER_TSV = $(basename $(POWER_DEF))_power.tsv
power-estimate:
	@test -n "$(POWER_DEF)" || { echo "power-estimate: POWER_DEF names no layout"; exit 1; }
	$(call run_pnr,flow/power_report.tcl,$(basename $(POWER_DEF))_power.log)
	@grep -E "^(clock|sequential|combinational|macro|total) " $(basename $(POWER_DEF))_power.log

# Release 1.7: the level's constraints for its ECO are release 1.4's pair with
# one transition bound, generated and committed; the check holds the
# committed pair to that difference
LP17_BOUND = 200
LP17_FUNC_SDC = constraints/$(DESIGN)_$(LEVEL)_func.sdc
LP17_SHIFT_SDC = constraints/$(DESIGN)_$(LEVEL)_shift.sdc

.PHONY: level-constraints level-constraints-check
level-constraints:
	tclsh scripts/level_constraints.tcl $(LEVEL) $(LP17_BOUND) build/level_constraints
	cp build/level_constraints/$(DESIGN)_$(LEVEL)_func.sdc $(LP17_FUNC_SDC)
	cp build/level_constraints/$(DESIGN)_$(LEVEL)_shift.sdc $(LP17_SHIFT_SDC)
	cp build/level_constraints/$(DESIGN)_$(LEVEL)_shift_1_8.sdc constraints/$(DESIGN)_$(LEVEL)_shift_1_8.sdc

level-constraints-check:
	@rm -rf build/level_constraints_check
	tclsh scripts/level_constraints.tcl $(LEVEL) $(LP17_BOUND) build/level_constraints_check
	cmp $(LP17_FUNC_SDC) build/level_constraints_check/$(DESIGN)_$(LEVEL)_func.sdc
	cmp $(LP17_SHIFT_SDC) build/level_constraints_check/$(DESIGN)_$(LEVEL)_shift.sdc
	cmp constraints/$(DESIGN)_$(LEVEL)_shift_1_8.sdc build/level_constraints_check/$(DESIGN)_$(LEVEL)_shift_1_8.sdc
	tclsh scripts/level_constraints.tcl --check $(LEVEL) $(LP17_BOUND) $(LP17_FUNC_SDC) $(LP17_SHIFT_SDC) \
	    constraints/$(DESIGN)_$(LEVEL)_shift_1_8.sdc

# the ECO stages of release 1.7 on the grade's and the level's held layouts
include flow/release_1_7/grade.mk
include flow/release_1_7/level.mk
include flow/release_1_8/release.mk
