# Gien-PRS flow rules

SHELL := bash

# Levels
# The five-stage part builds in build/ and the six-stage derivative in build/s6/. Each level's design
# file gives its RTL defines, and the flow settings give each its own outline. Every level builds from a
# copy of rtl/ and tb/ in its own src/ folder, with the level's ECO patches and then the crossing repairs
# of eco/repairs/ applied. The functional ECO on the five-stage part, gien_prs_eco1, builds in build/eco1/
# and starts from the five-stage part's routed database in build/flow/. The six-stage part's 1.3 GHz
# grade, gien_prs_s6_fast, builds in build/s6_fast/ with its own mode files in
# constraints/gien_prs_s6_fast/, and is checked against the six-stage part's routed database. The grade's
# metal-only ECO, gien_prs_s6_fast_eco1, builds in build/s6_fast_eco1/ and edits the grade's routed
# database in build/s6_fast/flow/ with the grade's mode files.
LEVEL ?= gien_prs
ECO_LEVEL :=
ECO_STAGE :=
GRADE_LEVEL :=
MODE_DIR := constraints
ifeq ($(LEVEL),gien_prs)
BUILD := build
DESIGN_JSON := design.json
else ifeq ($(LEVEL),gien_prs_s6)
BUILD := build/s6
DESIGN_JSON := designs/gien_prs_s6.json
else ifeq ($(LEVEL),gien_prs_eco1)
BUILD := build/eco1
DESIGN_JSON := designs/gien_prs_eco1.json
ECO_LEVEL := gien_prs_eco1
ECO_STAGE := functional_eco
else ifeq ($(LEVEL),gien_prs_s6_fast)
BUILD := build/s6_fast
DESIGN_JSON := designs/gien_prs_s6_fast.json
GRADE_LEVEL := gien_prs_s6_fast
MODE_DIR := constraints/gien_prs_s6_fast
else ifeq ($(LEVEL),gien_prs_s6_fast_eco1)
BUILD := build/s6_fast_eco1
DESIGN_JSON := designs/gien_prs_s6_fast_eco1.json
ECO_LEVEL := gien_prs_s6_fast_eco1
ECO_STAGE := metal_eco
MODE_DIR := constraints/gien_prs_s6_fast
else
$(error LEVEL is $(LEVEL), expected gien_prs, gien_prs_s6, gien_prs_eco1, gien_prs_s6_fast or gien_prs_s6_fast_eco1)
endif
RTL_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)')).get('defines') or []))")
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
# Placer seed for congestion studies only, each in a build folder of its own (BUILD=build/s6_seed2)
PLACE_SEED ?=
# The functional mode file that synthesis reads, and core_clk's period for the bench
SYNTH_SDC := $(MODE_DIR)/func.sdc
CORE_PERIOD_NS := $(shell python3 -c "import json; print([c['period_ns'] for c in json.load(open('$(DESIGN_JSON)'))['clocks'] if c['port'] == 'core_clk'][0])")
export LEVEL DESIGN_JSON RTL_DEFINES SYNTH_DIR FLOW_DIR THREADS FLOW_HOME PLACE_SEED SYNTH_SDC

# The RTL and bench that a level builds and simulates: its patched copy of rtl/ and tb/
SOURCE_ROOT := $(BUILD)/src
RELEASED_RTL := rtl/prs_pkg.sv $(filter-out rtl/prs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(addprefix $(SOURCE_ROOT)/,$(RELEASED_RTL))
FLOW_SDC := $(MODE_DIR)/func.sdc constraints/clocks.sdc constraints/interfaces.sdc constraints/ring_crossings.sdc \
            constraints/ring_handshake.sdc
FLOW_COMMON := flow/settings.tcl flow/checks.tcl flow/path_classes.tcl
export RTL_FILES

# A stage runs again only when the content of its inputs changes. Each stage's .sum holds the sums of
# its inputs and is rewritten only when they differ, so its date moves only then. The new sums go to a file
# of the make's own, since a grade's or an ECO's make checks its start level's stages beside that level's.
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Run one stage script into its log, and show the end of the log if it fails
define run_stage
	@echo "Running $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
	@grep -h "^\(Outline\|Columns\|Bumps\|Scan\|Constraints\|Macros\|Supplies\|Timing\|ECO\|Placement\|Spares\|Classes\): " $(FLOW_DIR)/$(2).log || true
endef

.PHONY: FORCE synth floorplan pdn taps scan_swap place stitch detail_place picture flow ci_flow \
        check_floorplan check_floorplan_catches vt_share vt_share_catches flow_guards_catch

synth: $(SYNTH_DIR)/gien_prs.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
taps: $(FLOW_DIR)/3_taps.odb
scan_swap: $(FLOW_DIR)/4_scan_swap.odb
place: $(FLOW_DIR)/5_global_place.odb
stitch: $(FLOW_DIR)/6_scan_stitch.odb
detail_place: $(FLOW_DIR)/7_detail_place.odb
picture: $(FLOW_DIR)/gien_prs.png
flow: detail_place picture check_floorplan vt_share

# CI runs the flow through detailed placement. The stitching stage, right after global placement, fails on
# an unconstrained endpoint, a constraint name that matches nothing, an illegal macro or an open supply.
ci_flow: check_floorplan vt_share check_floorplan_catches vt_share_catches flow_guards_catch lef_pins_catches

# Synthesis
$(SYNTH_DIR)/synth.sum: $(RTL_FILES) $(DESIGN_JSON) tools/synth.tcl $(FLOW_SDC) FORCE
	$(content_sum)

$(SYNTH_DIR)/gien_prs.v: $(SYNTH_DIR)/synth.sum
	@echo "Running synthesis"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/results.rpt

# Layout stages
$(FLOW_DIR)/1_floorplan.sum: $(SYNTH_DIR)/gien_prs.v flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.sum
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_pdn.sum: $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/2_pdn.sum
	$(call run_stage,pdn,2_pdn)

$(FLOW_DIR)/3_taps.sum: $(FLOW_DIR)/2_pdn.odb flow/taps.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/3_taps.odb: $(FLOW_DIR)/3_taps.sum
	$(call run_stage,taps,3_taps)

$(FLOW_DIR)/4_scan_swap.sum: $(FLOW_DIR)/3_taps.odb flow/scan_swap.tcl flow/netlist.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/4_scan_swap.sum
	$(call run_stage,scan_swap,4_scan_swap)

$(FLOW_DIR)/5_global_place.sum: $(FLOW_DIR)/4_scan_swap.odb flow/place.tcl $(if $(GRADE_LEVEL),flow/spares.tcl) $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/5_global_place.odb: $(FLOW_DIR)/5_global_place.sum
	$(call run_stage,place,5_global_place)

$(FLOW_DIR)/6_scan_stitch.sum: $(FLOW_DIR)/5_global_place.odb $(FLOW_DIR)/4_scan_swap.odb flow/stitch.tcl flow/netlist.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/6_scan_stitch.odb: $(FLOW_DIR)/6_scan_stitch.sum
	$(call run_stage,stitch,6_scan_stitch)

$(FLOW_DIR)/7_detail_place.sum: $(FLOW_DIR)/6_scan_stitch.odb flow/detail_place.tcl flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC) FORCE
	$(content_sum)
$(FLOW_DIR)/7_detail_place.odb: $(FLOW_DIR)/7_detail_place.sum
	$(call run_stage,detail_place,7_detail_place)

# Picture
$(FLOW_DIR)/picture.sum: $(FLOW_DIR)/7_detail_place.odb flow/picture.tcl FORCE
	$(content_sum)
$(FLOW_DIR)/gien_prs.png: $(FLOW_DIR)/picture.sum
	@echo "Drawing the layout"
	@$(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -30 $(FLOW_DIR)/picture.log; exit 1; }

# Own checks
check_floorplan: $(FLOW_DIR)/7_detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/7_detail_place.def --chains $(FLOW_DIR)/scan_chains.tsv \
	    --cells $(FLOW_DIR)/scan_cells.tsv --settings flow/settings.tcl

check_floorplan_catches:
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --chains tests/cases/floorplan_bad_chains.tsv \
	    --cells tests/cases/floorplan_bad_cells.tsv --settings flow/settings.tcl; then \
	    echo "FAIL: the floorplan check passed a bad floorplan"; exit 1; \
	else echo "PASS: the floorplan check caught the bad floorplan"; fi

vt_share: $(FLOW_DIR)/7_detail_place.odb
	python3 scripts/vt_share.py $(FLOW_DIR)/7_detail_place.def

vt_share_catches:
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad.def; then \
	    echo "FAIL: the Vt check passed a netlist over the SLVT ceiling"; exit 1; \
	else echo "PASS: the Vt check caught the SLVT share"; fi

flow_guards_catch: $(FLOW_DIR)/6_scan_stitch.odb
	@$(PNR_RUN) tests/flow_guards.tcl > $(FLOW_DIR)/guards.log 2>&1 || { grep -h "^\(PASS\|FAIL\|Guards\)" $(FLOW_DIR)/guards.log; tail -3 $(FLOW_DIR)/guards.log; exit 1; }
	@grep -h "^\(PASS\|FAIL\|Guards\)" $(FLOW_DIR)/guards.log

# Routing stages
# Global and detailed routing may take more threads than the other stages (make ROUTE_THREADS=8).
ROUTE_THREADS ?= $(THREADS)
PYTHON_EXE ?= python3
FLOW_CLOCKED := flow/clock_report.tcl $(FLOW_COMMON) $(FLOW_SDC) $(MODE_DIR)/shift.sdc constraints/scan_ports.sdc

.PHONY: cts global_route detail_route eco gds routed_picture congestion_picture layout

cts: $(FLOW_DIR)/8_cts.odb
global_route: $(FLOW_DIR)/9_global_route.odb
detail_route: $(FLOW_DIR)/10_detail_route.odb
eco: $(FLOW_DIR)/11_eco.odb
gds: $(FLOW_DIR)/final.gds
routed_picture: $(FLOW_DIR)/gien_prs_routed.png
congestion_picture: $(FLOW_DIR)/gien_prs_congestion.png $(FLOW_DIR)/gien_prs_demand.png
layout: gds routed_picture $(if $(ECO_LEVEL),$(if $(filter metal_eco,$(ECO_STAGE)),spare_picture,eco_picture))

$(FLOW_DIR)/8_cts.sum: $(FLOW_DIR)/7_detail_place.odb flow/cts.tcl $(FLOW_CLOCKED) FORCE
	$(content_sum)
$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/8_cts.sum
	$(call run_stage,cts,8_cts)

$(FLOW_DIR)/9_global_route.sum: $(FLOW_DIR)/8_cts.odb flow/global_route.tcl $(FLOW_CLOCKED) FORCE
	$(content_sum)
$(FLOW_DIR)/9_global_route.odb: THREADS := $(ROUTE_THREADS)
$(FLOW_DIR)/9_global_route.odb: $(FLOW_DIR)/9_global_route.sum
	$(call run_stage,global_route,9_global_route)

$(FLOW_DIR)/10_detail_route.sum: $(FLOW_DIR)/9_global_route.odb flow/detail_route.tcl $(FLOW_CLOCKED) FORCE
	$(content_sum)
$(FLOW_DIR)/10_detail_route.odb: THREADS := $(ROUTE_THREADS)
$(FLOW_DIR)/10_detail_route.odb: $(FLOW_DIR)/10_detail_route.sum
	$(call run_stage,detail_route,10_detail_route)

# The ECO stage writes final.odb, final.def and final.v, also when it has nothing to repair.
$(FLOW_DIR)/11_eco.sum: $(FLOW_DIR)/10_detail_route.odb flow/eco.tcl $(FLOW_CLOCKED) FORCE
	$(content_sum)
$(FLOW_DIR)/11_eco.odb: THREADS := $(ROUTE_THREADS)
$(FLOW_DIR)/11_eco.odb: $(FLOW_DIR)/11_eco.sum
	$(call run_stage,eco,11_eco)

# Functional ECO on a released part's routed database
# make rebuilds the release database with the frozen scripts at the thread count that built it, and
# fails unless its routed DEF has the hash committed in eco/LEVEL/. The patches are applied to a copy
# of rtl/ and tb/ in $(BUILD)/src, which fails on any patch that does not apply exactly. The ECO stage
# then edits the release database into $(FLOW_DIR), which the GDS, pictures and checks read.
ECO_DIR := eco/$(ECO_LEVEL)
ECO_PATCHES := $(if $(ECO_LEVEL),$(addprefix $(ECO_DIR)/,rtl.patch model.patch bench.patch))
# The crossing repairs go on last, since their hunks lie outside every ECO patch's
REPAIR_PATCHES := eco/repairs/rtl.patch
SOURCE_PATCHES := $(ECO_PATCHES) $(REPAIR_PATCHES)
RELEASE_THREADS := 4

# Each ECO level's start: the five-stage ECO adds cells to the five-stage part, and the grade's metal-only
# ECO rewires the grade's spare cells
ifeq ($(ECO_LEVEL),gien_prs_s6_fast_eco1)
ECO_START_LEVEL := gien_prs_s6_fast
ECO_START := build/s6_fast/flow
else
ECO_START_LEVEL := gien_prs
ECO_START := build/flow
endif
FINAL_ODB := $(if $(ECO_LEVEL),$(FLOW_DIR)/12_$(ECO_STAGE).odb,$(FLOW_DIR)/11_eco.odb)
export ECO_START

.PHONY: eco_sources release_db functional_eco metal_eco eco_picture eco_patch_catches release_db_catches

eco_sources: $(SOURCE_ROOT)/applied
release_db: $(FLOW_DIR)/release_db.sha256
functional_eco metal_eco: $(FINAL_ODB)

$(BUILD)/src.sum: $(RELEASED_RTL) $(sort $(shell find tb -type f)) $(SOURCE_PATCHES) scripts/apply_patches.sh FORCE
	$(content_sum)
$(SOURCE_ROOT)/applied: $(BUILD)/src.sum
	@echo "Applying the patches of $(LEVEL)"
	@scripts/apply_patches.sh . $(SOURCE_ROOT) $(SOURCE_PATCHES)
	@touch $@
$(RTL_FILES) $(SOURCE_ROOT)/tb/files.f: $(SOURCE_ROOT)/applied ;

ifneq ($(ECO_LEVEL),)

# The release database and its hash, checked at every call
$(FLOW_DIR)/release_db.sha256: FORCE
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) THREADS=$(RELEASE_THREADS) ROUTE_THREADS=$(RELEASE_THREADS) eco
	@scripts/check_release_hash.sh $(ECO_START)/final.def $(ECO_DIR)/release_final_def.sha256
	@sha256sum $(ECO_START)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/12_$(ECO_STAGE).sum: $(FLOW_DIR)/release_db.sha256 flow/$(ECO_STAGE).tcl $(FLOW_CLOCKED)
	$(content_sum)
$(FLOW_DIR)/12_$(ECO_STAGE).odb: THREADS := $(ROUTE_THREADS)
$(FLOW_DIR)/12_$(ECO_STAGE).odb: $(FLOW_DIR)/12_$(ECO_STAGE).sum
	@cp $(ECO_START)/scan_chains.tsv $(ECO_START)/scan_cells.tsv $(ECO_START)/power_sources.toml $(FLOW_DIR)/
	$(call run_stage,$(ECO_STAGE),12_$(ECO_STAGE))

# The metal-only ECO's plan: the spares and nets that the stage wires, timed with the placement's estimate
# of the new wires, without routing or saving. The specification's tables are written from it.
.PHONY: metal_eco_plan
metal_eco_plan: $(FLOW_DIR)/release_db.sha256 flow/metal_eco.tcl
	@echo "Planning the metal-only ECO"
	@ECO_PLAN=1 $(PNR_RUN) flow/metal_eco.tcl > $(FLOW_DIR)/12_metal_eco.plan.log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/12_metal_eco.plan.log; exit 1; }
	@grep -h "^\(ECO\|Timing\): " $(FLOW_DIR)/12_metal_eco.plan.log
	python3 scripts/eco_plan_tables.py $(FLOW_DIR)/12_metal_eco.plan.rpt --out doc/metal_eco_plan.rst \
	    --source "make metal_eco_plan LEVEL=$(LEVEL) on the grade's routed database $$(cut -c1-8 $(ECO_DIR)/release_final_def.sha256)"
endif

# The 1.3 GHz grade's footprint is checked against the six-stage part's routed DEF of releases 1.1 and 1.2.
# make rebuilds that database with the frozen scripts at the thread count that built it, and fails unless
# its DEF has the SHA-256 committed beside the grade's design file.
GRADE_START := build/s6/flow
GRADE_START_HASH := designs/$(GRADE_LEVEL).start_def.sha256

.PHONY: start_db

start_db: $(FLOW_DIR)/start_db.sha256

ifneq ($(GRADE_LEVEL),)
$(FLOW_DIR)/start_db.sha256: FORCE
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory LEVEL=gien_prs_s6 THREADS=$(RELEASE_THREADS) ROUTE_THREADS=$(RELEASE_THREADS) eco
	@scripts/check_release_hash.sh $(GRADE_START)/final.def $(GRADE_START_HASH)
	@sha256sum $(GRADE_START)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# Picture of the new cells in one stage's band
ECO_PICTURE_STAGE ?= 2
eco_picture: $(FLOW_DIR)/eco_stage$(ECO_PICTURE_STAGE).png
$(FLOW_DIR)/eco_stage$(ECO_PICTURE_STAGE).png: $(FLOW_DIR)/final.gds flow/eco_picture.py
	@echo "Drawing the new cells of stage $(ECO_PICTURE_STAGE)"
	@ECO_PICTURE_STAGE=$(ECO_PICTURE_STAGE) QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/eco_picture.py \
	    > $(FLOW_DIR)/eco_picture.log 2>&1 || { tail -30 $(FLOW_DIR)/eco_picture.log; exit 1; }

# A patch that meets a changed line, and a release database with another hash, must each stop the ECO
ECO_BAD := $(BUILD)/tests/eco_bad
release_db_catches: $(FLOW_DIR)/release_db.sha256
	@mkdir -p $(ECO_BAD)
	@{ cat $(ECO_START)/final.def; echo; } > $(ECO_BAD)/final.def
	@if scripts/check_release_hash.sh $(ECO_BAD)/final.def $(ECO_DIR)/release_final_def.sha256 > $(ECO_BAD)/hash.log; then \
	    echo "FAIL: the hash check passed a DEF with one more line end"; exit 1; \
	elif grep -q "^FAIL: .* has SHA-256 .*, the release's is" $(ECO_BAD)/hash.log; then \
	    echo "PASS: the hash check refused a DEF with one more line end"; \
	else echo "FAIL: the hash check failed for another reason"; cat $(ECO_BAD)/hash.log; exit 1; fi

eco_patch_catches:
	@rm -rf $(ECO_BAD)/released && mkdir -p $(ECO_BAD)/released && cp -r rtl tb $(ECO_BAD)/released/
	@sed -i 's/delay\[0\] <= slice\[k\];/delay[0] <= slice[k];  \/\/ edited/' $(ECO_BAD)/released/rtl/prs_output.sv
	@if scripts/apply_patches.sh $(ECO_BAD)/released $(ECO_BAD)/src $(ECO_PATCHES) > $(ECO_BAD)/patch.log 2>&1; then \
	    echo "FAIL: the patches applied to an edited copy of the released sources"; exit 1; \
	elif grep -q "^FAIL: .*rtl.patch does not apply exactly" $(ECO_BAD)/patch.log; then \
	    echo "PASS: the patch step refused the edited copy of the released sources"; \
	else echo "FAIL: the patch step failed for another reason"; cat $(ECO_BAD)/patch.log; exit 1; fi

# GDS
$(FLOW_DIR)/gds.sum: $(FINAL_ODB) flow/gds.py FORCE
	$(content_sum)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sum
	@echo "Merging the GDS"
	@$(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -30 $(FLOW_DIR)/gds.log; exit 1; }

# Routed picture
$(FLOW_DIR)/routed_picture.sum: $(FINAL_ODB) flow/routed_picture.tcl FORCE
	$(content_sum)
$(FLOW_DIR)/gien_prs_routed.png: $(FLOW_DIR)/routed_picture.sum
	@echo "Drawing the routed layout"
	@$(PICTURE_RUN) flow/routed_picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1 || { tail -30 $(FLOW_DIR)/routed_picture.log; exit 1; }

# Congestion maps
# One map is drawn from the global routes as detailed routing gets them, the other from routes that ignore
# the track limits, which show where the first routing pass overflows.
MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
CONGESTION_MAP = $(PYTHON_EXE) flow/congestion_map.py $(addprefix --lef ,$(MACRO_LEFS))

$(FLOW_DIR)/gien_prs_congestion.png: $(FLOW_DIR)/9_global_route.odb flow/congestion_map.py
	@echo "Drawing the congestion map of the global routes"
	@$(CONGESTION_MAP) --def $(FLOW_DIR)/9_global_route.def --segments $(FLOW_DIR)/9_global_route.segments \
	    --png $@ > $(FLOW_DIR)/congestion.log || { cat $(FLOW_DIR)/congestion.log; exit 1; }
	@grep "tracks short\|gcells at" $(FLOW_DIR)/congestion.log

$(FLOW_DIR)/route_demand.segments: $(FLOW_DIR)/8_cts.odb tools/route_demand.tcl $(FLOW_CLOCKED)
	@echo "Routing without track limits"
	@$(PNR_RUN) tools/route_demand.tcl > $(FLOW_DIR)/route_demand.log 2>&1 || { tail -30 $(FLOW_DIR)/route_demand.log; exit 1; }

$(FLOW_DIR)/gien_prs_demand.png: $(FLOW_DIR)/route_demand.segments flow/congestion_map.py
	@echo "Drawing the demand map"
	@$(CONGESTION_MAP) --def $(FLOW_DIR)/8_cts.def --segments $< --png $@ > $(FLOW_DIR)/demand.log || \
	    { cat $(FLOW_DIR)/demand.log; exit 1; }
	@grep "tracks short\|gcells at" $(FLOW_DIR)/demand.log

# Hand-off views
# They are made from the routed files as they stand, so that asking for a view never starts a layout run.
VIEWS_DIR := $(BUILD)/views
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := SS FF
HANDOFF_NAMES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
VIEW_FILES := gien_prs.gds gien_prs.lef gien_prs.spef gien_prs_SS.lib gien_prs_FF.lib gien_prs.v \
    $(addsuffix .sdc,$(HANDOFF_NAMES)) scan_chains.def scan_chains.rpt clock_insertion.rpt \
    gien_prs.stil
export VIEWS_DIR

.PHONY: views lef_pins lef_pins_catches clock_insertion_catches handoff_sdc handoff_sdc_catches routed_lower_picture

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) lef_pins handoff_sdc
	@echo "Views: $(VIEW_FILES) in $(VIEWS_DIR)"

$(VIEWS_DIR)/gien_prs.gds: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/final.gds $@

$(VIEWS_DIR)/gien_prs.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $@)
	cp $(FLOW_DIR)/final.v $@

# Each mode's constraints at each corner as plain SDC, with the reference pin that the sign-off
# command's helper finds at that corner written in place of the helper
$(VIEWS_DIR)/%.sdc: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/gien_prs.spef $(sort $(wildcard constraints/*.sdc $(MODE_DIR)/*.sdc)) flow/handoff_sdc.tcl \
        flow/clock_report.tcl $(FLOW_COMMON)
	@echo "Writing the plain $* constraints"
	@HANDOFF_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PNR_RUN) flow/handoff_sdc.tcl > $(FLOW_DIR)/handoff_sdc_$*.log 2>&1 || { tail -30 $(FLOW_DIR)/handoff_sdc_$*.log; exit 1; }
	@grep -h "^Handoff: .* from " $(FLOW_DIR)/handoff_sdc_$*.log

# Read each plain file back without the helper, in a session of its own, beside the signed-off constraints
$(FLOW_DIR)/handoff_%.rpt: $(VIEWS_DIR)/%.sdc $(sort $(wildcard constraints/*.sdc $(MODE_DIR)/*.sdc)) flow/handoff_check.tcl $(FLOW_COMMON)
	@echo "Comparing the plain $* constraints with the signed-off ones"
	@HANDOFF_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(PNR_RUN) flow/handoff_check.tcl > $(FLOW_DIR)/handoff_check_$*.log 2>&1 || { tail -30 $(FLOW_DIR)/handoff_check_$*.log; exit 1; }

# Every port's worst setup and hold slack must agree within 0.1 ps, and its budgets must be the same
HANDOFF_REPORT := $(FLOW_DIR)/handoff_sdc.rpt
handoff_sdc: $(addprefix $(FLOW_DIR)/handoff_,$(addsuffix .rpt,$(HANDOFF_NAMES)))
	@{ echo "Plain hand-off constraints against the signed-off ones on $(FLOW_DIR)/final.odb, level $(LEVEL)"; \
	    echo "Each mode and corner in a session of its own; largest difference of a port's worst slack, in ps"; \
	    echo; printf "%-8s %-6s %5s %10s  %-30s %s\n" Mode Corner Ports Largest Where Result; \
	    for part in $^; do head -1 $$part; done; echo; \
	    for part in $^; do tail -n +2 $$part; done; } > $(HANDOFF_REPORT)
	@sed -n '4,$$p' $(HANDOFF_REPORT)
	@if grep -q FAIL $(HANDOFF_REPORT); then echo "FAIL: the plain constraints differ from the signed-off ones"; exit 1; fi
	@echo "PASS: the plain constraints time every port as the signed-off ones do"

# A plain file with the core_clk reference pin moved to a macro and one output budget dropped must fail on both
HANDOFF_BAD := $(BUILD)/tests/handoff_bad
handoff_sdc_catches: $(VIEWS_DIR)/func_SS.sdc
	@mkdir -p $(HANDOFF_BAD)
	@sed -e '/-clock core_clk -reference_pin/s/get_pins {[^}]*}/get_pins {g_stage[0].u_stage.u_table.u_sram_wide.u_ram\/clk}/' \
	    -e '/set_output_delay .* -min 0 \[get_ports tap_tdo\]/d' $< > $(HANDOFF_BAD)/func_SS.sdc
	@HANDOFF_MODE=func VIEW_CORNER=SS HANDOFF_SDC=$(HANDOFF_BAD)/func_SS.sdc HANDOFF_REPORT=$(HANDOFF_BAD)/func_SS.rpt \
	    $(PNR_RUN) flow/handoff_check.tcl > $(HANDOFF_BAD)/run.log 2>&1 || { tail -30 $(HANDOFF_BAD)/run.log; exit 1; }
	@if grep -q "^func SS FAIL  in_.* setup slack .* ps apart" $(HANDOFF_BAD)/func_SS.rpt && \
	    grep -q "^func SS FAIL  tap_tdo .* budgets differ: signed-off {tap_tck fall max, tap_tck fall min}, plain {tap_tck fall max}" $(HANDOFF_BAD)/func_SS.rpt && \
	    grep -q "^func .* FAIL$$" $(HANDOFF_BAD)/func_SS.rpt; then \
	    echo "PASS: the comparison caught the moved reference pin and the dropped budget"; \
	else echo "FAIL: the comparison missed a fault"; head -5 $(HANDOFF_BAD)/func_SS.rpt; exit 1; fi

$(VIEWS_DIR)/gien_prs.lef $(VIEWS_DIR)/gien_prs.spef &: $(FLOW_DIR)/final.odb flow/views.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $@)
	@echo "Writing the abstract and parasitics"
	@$(PNR_RUN) flow/views.tcl > $(FLOW_DIR)/views.log 2>&1 || { tail -30 $(FLOW_DIR)/views.log; exit 1; }
	@grep -h "^Bumps: " $(FLOW_DIR)/views.log

# Write each corner's model in a session of its own, from that corner's plain functional constraints
# The models leave out the board's driving cell, which write_timing_model would add to every arc. The
# session reads views_timing.sdc, which each corner writes afresh, so the FF model waits for the SS one.
$(VIEWS_DIR)/gien_prs_%.lib: $(VIEWS_DIR)/gien_prs.spef $(VIEWS_DIR)/func_%.sdc flow/views_timing.tcl $(FLOW_COMMON)
	@echo "Writing the $* timing model"
	@grep -v "^set_driving_cell" $(VIEWS_DIR)/func_$*.sdc > $(FLOW_DIR)/views_timing.sdc
	@VIEW_CORNER=$* $(PNR_RUN) flow/views_timing.tcl > $(FLOW_DIR)/views_$*.log 2>&1 || { tail -30 $(FLOW_DIR)/views_$*.log; exit 1; }
	@grep -h "^Timing: " $(FLOW_DIR)/views_$*.log
$(VIEWS_DIR)/gien_prs_FF.lib: | $(VIEWS_DIR)/gien_prs_SS.lib

$(VIEWS_DIR)/scan_chains.def $(VIEWS_DIR)/scan_chains.rpt &: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $@)
	@$(MAKE) --no-print-directory chain_report
	cp $(FLOW_DIR)/scan_chains.def $(FLOW_DIR)/scan_chains.rpt $(VIEWS_DIR)/

# Scan chains, shift and capture procedures and the TAP sequences in STIL, checked against the netlist
# An ECO level's file takes the TAP's codes from its patched copy of the RTL, since its IDCODE may differ.
LEVEL_RTL := $(SOURCE_ROOT)/rtl
STIL_SOURCES := scripts/write_stil.py scripts/stil.py $(LEVEL_RTL)/prs_pkg.sv $(LEVEL_RTL)/prs_tap.sv $(LEVEL_RTL)/prs_mbist.sv \
    $(MODE_DIR)/shift.sdc $(MODE_DIR)/capture.sdc $(MODE_DIR)/mbist.sdc
$(VIEWS_DIR)/gien_prs.stil: $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.tsv $(STIL_SOURCES)
	@mkdir -p $(dir $@)
	python3 scripts/write_stil.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.tsv \
	    --rtl $(LEVEL_RTL) --constraints $(MODE_DIR) --out $@

# Routed picture below the supply mesh, small enough to commit
routed_lower_picture: $(FLOW_DIR)/gien_prs_routed_lower.png

$(FLOW_DIR)/gien_prs_routed_lower.png: $(FLOW_DIR)/final.odb flow/routed_lower_picture.tcl
	@echo "Drawing the routed layout below M8"
	@$(PICTURE_RUN) flow/routed_lower_picture.tcl > $(FLOW_DIR)/routed_lower_picture.log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/routed_lower_picture.log; exit 1; }

# Every bump must have a supply pin of its own net in the abstract, clear of obstructions, and no supply pin may lie elsewhere
lef_pins: $(VIEWS_DIR)/gien_prs.lef
	python3 scripts/check_lef_pins.py --lef $< --settings flow/settings.tcl

# An abstract with a bare VDD bump, a VSS pin under a VDD bump and a covered VDD pin must fail on each
lef_pins_catches:
	@mkdir -p $(BUILD)/tests
	@python3 scripts/check_lef_pins.py --lef tests/cases/lef_pins_bad.lef --settings flow/settings.tcl \
	    > $(BUILD)/tests/lef_pins_bad.log 2>&1 || true
	@if grep -q "^FAIL  VDD bump at (241.750, 45.875): no VDD pin" $(BUILD)/tests/lef_pins_bad.log && \
	    grep -q "^FAIL  VSS pin shape on M9 at 39.15 37.875 40.75 53.875 lies under no VSS pad" $(BUILD)/tests/lef_pins_bad.log && \
	    grep -q "^FAIL  VDD pin shape at 142.75 37.875 144.35 53.875 lies under an obstruction" $(BUILD)/tests/lef_pins_bad.log && \
	    grep -q "LEF pins: 11 passed, 3 failed" $(BUILD)/tests/lef_pins_bad.log; then \
	    echo "PASS: the pin check caught the bare bump, the pin under the other net's bump and the covered pin"; \
	else echo "FAIL: the pin check missed a fault"; grep "^\(PASS\|FAIL\|LEF\)" $(BUILD)/tests/lef_pins_bad.log; exit 1; fi

# Clock insertion delay and skew at each corner, in a session of its own
$(FLOW_DIR)/clock_insertion_%.rpt: $(VIEWS_DIR)/gien_prs.spef $(VIEWS_DIR)/func_%.sdc flow/clock_insertion.tcl $(FLOW_COMMON)
	@echo "Measuring the clock insertion delay at $*"
	@VIEW_CORNER=$* CLOCK_SDC=$(VIEWS_DIR)/func_$*.sdc $(PNR_RUN) flow/clock_insertion.tcl > $(FLOW_DIR)/clock_insertion_$*.log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/clock_insertion_$*.log; exit 1; }
	@grep -h "^Clock: " $(FLOW_DIR)/clock_insertion_$*.log

$(VIEWS_DIR)/clock_insertion.rpt: $(FLOW_DIR)/clock_insertion_SS.rpt $(FLOW_DIR)/clock_insertion_FF.rpt
	{ cat $(FLOW_DIR)/clock_insertion_SS.rpt; echo; cat $(FLOW_DIR)/clock_insertion_FF.rpt; } > $@

# A clock on a port that the design lacks, and one on a port that reaches no clock pin, must each fail
clock_insertion_catches: $(VIEWS_DIR)/gien_prs.spef
	@mkdir -p $(BUILD)/tests/clock_insertion_bad
	@status=0; \
	for case in "bad_port:names that match nothing: get_ports core_clock" \
	        "no_sinks:tap_tck reaches no register or macro clock pin"; do \
	    name=$${case%%:*}; message=$${case#*:}; log=$(BUILD)/tests/clock_insertion_bad/$$name.log; \
	    rm -f $(BUILD)/tests/clock_insertion_bad/$$name.rpt; \
	    if VIEW_CORNER=SS CLOCK_SDC=tests/cases/clock_insertion_$$name.sdc \
	        CLOCK_REPORT=$(BUILD)/tests/clock_insertion_bad/$$name.rpt \
	        $(PNR_RUN) flow/clock_insertion.tcl > $$log 2>&1; then \
	        echo "FAIL: the clock insertion report passed the constraints of $$name"; status=1; \
	    elif grep -q "$$message" $$log && [ ! -e $(BUILD)/tests/clock_insertion_bad/$$name.rpt ]; then \
	        echo "PASS: the clock insertion report failed on $$name: $$message"; \
	    else echo "FAIL: the clock insertion report failed on $$name for another reason"; tail -3 $$log; status=1; fi; \
	done; exit $$status
