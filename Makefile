# Gien-PRS

include tools/tools.mk
include flow/flow.mk
include tests/eco_bench.mk
include tests/spares.mk
include tests/status_capture.mk

.DEFAULT_GOAL := flow

# Each level signs off in its own make: make signoff, make signoff LEVEL=gien_prs_s6, or both in turn with
# make signoff_levels. Add --record to renew runs/signoff.csv, or --release for the release bars:
# make signoff SIGNOFF_FLAGS=--record
# SIGNOFF_JOBS sets the sign-off command's parallel jobs alone, so that the layout keeps its own thread count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF := signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: ci ci_level bench bench_sim latency_catches overrun_catches fail_bits_catches tables tables_catches early equiv \
        equiv_catches signoff signoff_levels own_checks final_floorplan final_floorplan_catches used_spares_catches power_sources \
        power_sources_catches reset_path
# Each ECO level follows the part whose routed database it starts from, and the 1.3 GHz grade follows the
# six-stage part, whose routed DEF holds its footprint
LEVELS := gien_prs gien_prs_eco1 gien_prs_s6 gien_prs_s6_fast gien_prs_s6_fast_eco1

# Whole level from a clean checkout: layout to GDS, the sign-off command and the project's own scripts.
# Every part runs even when an earlier one fails, and the target fails if any did.
# An ECO level also needs its patched copy and that copy's netlist, the equivalence reference, and the grade
# the six-stage part's routed DEF, checked against its hash.
signoff: layout eco_sources $(if $(ECO_LEVEL),$(SYNTH_DIR)/gien_prs.v) $(if $(GRADE_LEVEL),start_db)
	@status=0; \
	$(MAKE) --no-print-directory reset_path || status=1; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# The layouts first, in the order that their databases need: the two parts side by side, then the ECO on the
# five-stage part and the grade, then the grade's metal-only ECO. The sign-off runs then go in lanes side by
# side, each ECO level after the part that it starts from. Share the jobs out between the lanes, as in
# make signoff_levels SIGNOFF_JOBS=5. Each run holds about 10 GB besides its jobs, and three lanes of four
# jobs reached the machine's 48 GB, so two lanes run, of about 300 and 230 minutes.
SIGNOFF_LANES := gien_prs+gien_prs_eco1+gien_prs_s6 gien_prs_s6_fast+gien_prs_s6_fast_eco1
signoff_levels:
	@$(MAKE) --no-print-directory -j 2 layout_level_gien_prs layout_level_gien_prs_s6
	@$(MAKE) --no-print-directory -j 2 layout_level_gien_prs_eco1 layout_level_gien_prs_s6_fast
	@$(MAKE) --no-print-directory layout_level_gien_prs_s6_fast_eco1
	@$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_LANES)) $(addprefix signoff_lane_,$(SIGNOFF_LANES))

layout_level_%:
	@$(MAKE) --no-print-directory layout LEVEL=$*

signoff_lane_%:
	@status=0; for level in $(subst +, ,$*); do \
	    $(MAKE) --no-print-directory signoff LEVEL=$$level || { echo "FAIL: sign-off of $$level"; status=1; }; \
	done; exit $$status

# Capture-mode reset path into the memory BIST controller on the final layout
reset_path: $(FINAL_ODB)
	@RESET_STAGE=final $(PNR_RUN) flow/reset_path.tcl > $(FLOW_DIR)/reset_path.log 2>&1 || \
	    { tail -30 $(FLOW_DIR)/reset_path.log; exit 1; }
	@grep -h "^Reset: " $(FLOW_DIR)/reset_path.log

# The project's own scripts on the final layout and netlist
own_checks:
	@status=0; \
	for check in power_sources final_floorplan vt_share_final chain_report $(if $(ECO_LEVEL),chain_unchanged) \
	        scan_shift reset_x netlist_bist stil_pattern level_status_capture level_catches \
	        $(if $(filter metal_eco,$(ECO_STAGE)),used_spares_catches stil_version_catches); do \
	    $(MAKE) --no-print-directory $$check || { echo "FAIL: $$check"; status=1; }; \
	done; exit $$status

# The sign-off configuration must feed the grid at the points that the power grid stage wrote
power_sources:
	@python3 scripts/power_sources.py signoff/$(LEVEL).toml $(FLOW_DIR)/power_sources.toml

# A configuration with one feed point moved must fail
power_sources_catches:
	@if python3 scripts/power_sources.py tests/cases/power_sources_bad.toml tests/cases/power_sources_layout.toml \
	    > $(BUILD)/power_sources_bad.log 2>&1; then \
	    echo "FAIL: the feed point comparison passed a moved point"; exit 1; \
	elif grep -q "^FAIL  sources.VSS: 1 point" $(BUILD)/power_sources_bad.log; then \
	    echo "PASS: the feed point comparison caught the moved point"; \
	else echo "FAIL: the feed point comparison failed for another reason"; cat $(BUILD)/power_sources_bad.log; exit 1; fi

# The metal-only ECO's layout is the grade's, with the spares that the ECO stage lists wired into the logic
final_floorplan:
	python3 scripts/check_floorplan.py --routed --def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.tsv \
	    --cells $(FLOW_DIR)/scan_cells.tsv --settings flow/settings.tcl \
	    $(if $(filter metal_eco,$(ECO_STAGE)),--level $(ECO_START_LEVEL) --used-spares $(FLOW_DIR)/used_spares.txt)

# The routed check must fail when the ECO's list of used spares names a spare that still sits on its tie
USED_SPARES_BAD := $(BUILD)/tests/used_spares_bad
used_spares_catches:
	@[ "$(ECO_STAGE)" = metal_eco ] || { echo "FAIL: used_spares_catches runs at the metal-only ECO level"; exit 1; }
	@mkdir -p $(USED_SPARES_BAD)
	@{ cat $(FLOW_DIR)/used_spares.txt; echo spare_0_0_nand0; } > $(USED_SPARES_BAD)/used_spares.txt
	@if grep -qx spare_0_0_nand0 $(FLOW_DIR)/used_spares.txt; then \
	    echo "FAIL: spare_0_0_nand0 is used, so it can't stand for an unused spare"; exit 1; fi
	@python3 scripts/check_floorplan.py --routed --def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/scan_chains.tsv \
	    --cells $(FLOW_DIR)/scan_cells.tsv --settings flow/settings.tcl --level $(ECO_START_LEVEL) \
	    --used-spares $(USED_SPARES_BAD)/used_spares.txt > $(USED_SPARES_BAD)/run.log 2>&1 || true
	@if grep -q "^FAIL  every used spare input on a logic net and every used spare driving a load: 3 not, such as spare_0_0_nand0/A on spare_0_0_low" \
	        $(USED_SPARES_BAD)/run.log && [ "$$(grep -c '^FAIL ' $(USED_SPARES_BAD)/run.log)" = 1 ]; then \
	    echo "PASS: the routed floorplan check caught a used spare left on its tie"; \
	else echo "FAIL: the routed floorplan check passed a used spare left on its tie"; grep "^FAIL" $(USED_SPARES_BAD)/run.log; exit 1; fi

# The routed check on the placed layout, which has no signal wires yet, must fail
final_floorplan_catches: $(FLOW_DIR)/7_detail_place.odb
	@mkdir -p $(BUILD)/tests
	@python3 scripts/check_floorplan.py --routed --def $(FLOW_DIR)/7_detail_place.def --chains $(FLOW_DIR)/scan_chains.tsv \
	    --cells $(FLOW_DIR)/scan_cells.tsv --settings flow/settings.tcl > $(BUILD)/tests/final_floorplan_bad.log 2>&1 || true
	@if grep -q "^FAIL  signal wires on no layer yet" $(BUILD)/tests/final_floorplan_bad.log; then \
	    echo "PASS: the routed floorplan check caught the layout without signal wires"; \
	else echo "FAIL: the routed floorplan check passed a layout without signal wires"; exit 1; fi

vt_share_final:
	python3 scripts/vt_share.py $(FLOW_DIR)/final.def

# Checks of every landing
# The levels run side by side, each with its own build folder and THREADS threads. The early checks take
# the longest and wait for the flow, so each level starts its flow first, and eight jobs in all let its
# bench checks run beside it at a lower priority (BENCH_NICE).
ci: tables tables_catches stil_catches power_sources_catches status_capture_catches
	@$(MAKE) --no-print-directory -j 8 -O $(addprefix ci_level_,$(LEVELS)) BENCH_NICE="nice -n 10"

ci_level_%:
	@$(MAKE) --no-print-directory ci_level LEVEL=$*

# The broken-netlist catch needs one level only.
# An ECO level places nothing in CI: its patches, bench and catches, and its synthesized netlist's constraints.
# The 1.3 GHz grade has the six-stage part's RTL, bench and tables, so their coverage, mutants and bench
# catches run once, at gien_prs_s6. The grade runs its own bench at 769.2 ps, its flow through placement
# with the floorplan, Vt and spare checks, equivalence and the early checks.
# make starts the prerequisites in this order as jobs come free: the early checks, with the flow that they
# wait for, first.
ifneq ($(ECO_LEVEL),)
ci_level: early eco_patch_catches $(if $(filter metal_eco,$(ECO_STAGE)),tag_rule_catches tag_image_catches,eco_bench_catches) bench \
          level_status_capture
else ifneq ($(GRADE_LEVEL),)
ci_level: early equiv bench check_floorplan vt_share flow_guards_catch spares_catches level_status_capture
else
ci_level: early equiv bench ci_flow final_floorplan_catches $(if $(filter gien_prs,$(LEVEL)),equiv_catches) \
          latency_catches overrun_catches fail_bits_catches level_status_capture
endif

# Compare the images that the table compiler wrote into $(1) with those committed in $(2), below the title line
define compare_tables
for file in $(1)/*.hex; do cmp -s <(tail -n +2 $$file) <(tail -n +2 $(2)/$$(basename $$file)) || \
    { echo "FAIL: $(2)/$$(basename $$file) differs from the protocol graph"; exit 1; }; done
endef

# Table images, which are committed, must match the protocol graph: seven deep in tb/tables, of which the
# five-stage part reads the first five, and six deep in tb/tables_s6
tables:
	tclsh tests/tablegen.tcl tests/cases/protocol_graph.txt $(BUILD)/tables
	@$(call compare_tables,$(BUILD)/tables,tb/tables)
	tclsh tests/tablegen.tcl -stages 6 tests/cases/protocol_graph.txt $(BUILD)/tables_s6
	@$(call compare_tables,$(BUILD)/tables_s6,tb/tables_s6)
	@echo "PASS: the table images match the protocol graph"

# A graph that overflows a table must be refused at seven and at six stages, and seven-deep images,
# whose last stage leads on, must not pass for the six-deep ones. A header tagged 0 must be refused too.
tables_catches: tag_graph_catches
	@mkdir -p $(BUILD)/tables_bad
	@for stages in 7 6; do \
	    if tclsh tests/tablegen.tcl -stages $$stages tests/cases/protocol_graph_overflow.txt $(BUILD)/tables_bad \
	        > $(BUILD)/tables_bad.log 2>&1; then \
	        echo "FAIL: the table compiler accepted a graph that does not fit in $$stages stages"; exit 1; fi; \
	    grep -q "does not fit" $(BUILD)/tables_bad.log || \
	        { echo "FAIL: the table compiler failed for another reason"; cat $(BUILD)/tables_bad.log; exit 1; }; \
	done
	@echo "PASS: the table compiler refused the overflowing graph at seven and at six stages"
	@tclsh tests/tablegen.tcl tests/cases/protocol_graph.txt $(BUILD)/tables_deep > $(BUILD)/tables_deep.log
	@if ( $(call compare_tables,$(BUILD)/tables_deep,tb/tables_s6) ) > $(BUILD)/tables_deep.log; then \
	    echo "FAIL: seven-deep images passed for the six-deep ones"; exit 1; \
	elif grep -q "^FAIL: tb/tables_s6/stage6.hex differs" $(BUILD)/tables_deep.log; then \
	    echo "PASS: the comparison caught the seven-deep image of stage 6"; \
	else echo "FAIL: the comparison failed for another reason"; cat $(BUILD)/tables_deep.log; exit 1; fi

# Every bench run in the four-state simulator, with the level's bench defines
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" 2>/dev/null)
BENCH_DEFINES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench'].get('defines') or []))")
# An ECO level's runs take its patched copy of the RTL and bench.
bench_sim: eco_sources
	@mkdir -p $(BUILD)/bench_sim
	@echo "Bench runs of $(LEVEL) in $(SOURCE_ROOT), defines: $(or $(BENCH_DEFINES),none)"
	@status=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_=\n' '_'); \
	    log=$(CURDIR)/$(BUILD)/bench_sim/$$name.log; \
	    (cd $(SOURCE_ROOT) && $(call BENCH_SIM_JOB,$$args,$(BENCH_DEFINES))) > $$log 2>&1; \
	    if [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "PASS  $$args"; \
	    else echo "FAIL  $$args"; status=1; fi; \
	done; exit $$status

# The workload run must fail when the bench demands 14 cycles, one off the latency of either part
LATENCY_BAD_LOG := $(BUILD)/bench_sim/latency_bad.log
latency_catches:
	@mkdir -p $(BUILD)/bench_sim
	@$(call BENCH_SIM_JOB,+test=workload +latency_expected=14,$(BENCH_DEFINES)) > $(LATENCY_BAD_LOG) 2>&1 || true
	@if [ "$$(tail -1 $(LATENCY_BAD_LOG))" != "BENCH PASS" ] && \
	    grep -q "^ERROR .*left after 1[35] cycles, expected 14" $(LATENCY_BAD_LOG) && \
	    grep -q "BENCH FAIL" $(LATENCY_BAD_LOG); then \
	    echo "PASS: the bench failed the packets whose latency differs from the one demanded"; \
	else echo "FAIL: the bench passed a latency other than the one demanded"; tail -3 $(LATENCY_BAD_LOG); exit 1; fi

# Run the bench on a copy of the RTL with one file edited: $(call BENCH_COPY_RUN,FOLDER,FILE,SED_EDIT,PLUSARGS).
# The copy links every other file of rtl/ and tb/, and the target fails at once if the edit changed nothing.
define BENCH_COPY_RUN
rm -rf $(1) && mkdir -p $(1)/rtl && ln -s $(CURDIR)/tb $(1)/tb && \
for file in rtl/*.sv; do [ $$file = $(2) ] || ln -s $(CURDIR)/$$file $(1)/$$file; done && \
sed '$(3)' $(2) > $(1)/$(2) && \
if cmp -s $(2) $(1)/$(2); then echo "FAIL: the edit of $(2) found no line to change"; exit 1; fi && \
(cd $(1) && $(call BENCH_SIM_JOB,$(4),$(BENCH_DEFINES))) > $(1)/run.log 2>&1 || true
endef

# The ring load run must fail when the last ring node passes on the data words of a message that met its
# response, where only the header is dropped
LAST_NODE := $(if $(filter PRS_STAGES=6,$(RTL_DEFINES)),6,5)
OVERRUN_BAD_DIR := $(BUILD)/bench_sim/overrun_bad
OVERRUN_EDIT := s/frame_pass <= ~in_mine \& ~sending;/frame_pass <= ~in_mine \& (~sending | NODE == NUM_STAGES);/
overrun_catches:
	@$(call BENCH_COPY_RUN,$(OVERRUN_BAD_DIR),rtl/prs_ring_node.sv,$(OVERRUN_EDIT),+test=ring_load)
	@if [ "$$(tail -1 $(OVERRUN_BAD_DIR)/run.log)" != "BENCH PASS" ] && \
	    grep -q "^ERROR .*is part of a message that met the response to the write of node $(LAST_NODE)$$" \
	        $(OVERRUN_BAD_DIR)/run.log && grep -q "BENCH FAIL" $(OVERRUN_BAD_DIR)/run.log; then \
	    echo "PASS: the bench caught the data words of a dropped message on ring_out"; \
	else echo "FAIL: the bench passed a node that forwards part of a dropped message"; \
	    tail -3 $(OVERRUN_BAD_DIR)/run.log; exit 1; fi

# The level's BIST fault run must fail when each collar swaps its two fail bits
comma := ,
FAULT_RUN := $(subst $(comma), ,$(filter +test=bist_fault$(comma)%,$(BENCH_RUNS)))
FAULT_BAD_DIR := $(BUILD)/bench_sim/fail_bits_bad
FAULT_SWAP_EDIT := s/{narrow_mismatch, wide_mismatch}/{wide_mismatch, narrow_mismatch}/
fail_bits_catches:
	@[ -n "$(FAULT_RUN)" ] || { echo "FAIL: $(DESIGN_JSON) has no bist_fault run"; exit 1; }
	@$(call BENCH_COPY_RUN,$(FAULT_BAD_DIR),rtl/prs_bist_collar.sv,$(FAULT_SWAP_EDIT),$(FAULT_RUN))
	@if [ "$$(tail -1 $(FAULT_BAD_DIR)/run.log)" != "BENCH PASS" ] && \
	    grep -q "^ERROR .*MBIST_STATUS bit .* is 0 after memory BIST with one faulty macro, expected 1" \
	        $(FAULT_BAD_DIR)/run.log && \
	    grep -q "^ERROR .*MBIST_STATUS bit .* is 1 after memory BIST with one faulty macro, expected 0" \
	        $(FAULT_BAD_DIR)/run.log && grep -q "BENCH FAIL" $(FAULT_BAD_DIR)/run.log; then \
	    echo "PASS: the bench caught the swapped fail bits ($(FAULT_RUN))"; \
	else echo "FAIL: the bench passed swapped fail bits"; tail -3 $(FAULT_BAD_DIR)/run.log; exit 1; fi

# Bench, coverage and mutants, design and lock through sign-off
BENCH_CHECKS := lock,design,bench$(if $(GRADE_LEVEL),,$(comma)coverage$(comma)mutants)
BENCH_NICE ?=
bench: eco_sources
	$(BENCH_NICE) $(SIGNOFF) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# Constraints and taps of the placed design in every mode
# An ECO level's constraints on its synthesized netlist, since CI does not place it
EARLY_DESIGN := $(if $(ECO_LEVEL),$(SYNTH_DIR)/gien_prs.v,$(FLOW_DIR)/7_detail_place.def)
early: $(if $(ECO_LEVEL),$(SYNTH_DIR)/gien_prs.v,$(FLOW_DIR)/7_detail_place.odb)
	$(SIGNOFF) --early $(EARLY_DESIGN) --out $(BUILD)/signoff/early

# Equivalence of the placed netlist with the RTL
equiv: $(FLOW_DIR)/7_detail_place.odb
	$(EQUIV_JOB) $(FLOW_DIR)/7_detail_place.v $(BUILD)/equiv

# A netlist with one gate changed must fail
equiv_catches: $(FLOW_DIR)/7_detail_place.odb
	@mkdir -p $(BUILD)/equiv_bad
	@python3 scripts/break_netlist.py $(FLOW_DIR)/7_detail_place.v $(BUILD)/equiv_bad/net.v
	@$(EQUIV_JOB) $(BUILD)/equiv_bad/net.v $(BUILD)/equiv_bad/run > $(BUILD)/equiv_bad/log 2>&1 || true
	@if grep -q "the netlist differs from the RTL" $(BUILD)/equiv_bad/log; then \
	    echo "PASS: equivalence caught the changed gate"; \
	else echo "FAIL: equivalence did not find the changed gate"; tail -3 $(BUILD)/equiv_bad/log; exit 1; fi

# Test scripts on netlists
# They take the final netlist, chain file and layout unless told otherwise, as in
# make scan_shift TEST_NETLIST=build/flow/7_detail_place.v
TEST_DIR := $(BUILD)/tests
TEST_NETLIST ?= $(FLOW_DIR)/final.v
TEST_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
TEST_DEF ?= $(FLOW_DIR)/final.def
TEST_STIL ?= $(VIEWS_DIR)/gien_prs.stil
CELL_MODELS := $(TEST_DIR)/cells.v
RAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
NETLIST_TESTS ?= bist
RESET_X_SEEDS ?= 1 2 3
RESET_X_PASS := Reset X: [0-9]+ samples, 0 failures

# The level's defines, for every script that reads or compiles the RTL or its package
LEVEL_DEFINES := $(addprefix --define ,$(RTL_DEFINES))

.PHONY: scan_shift scan_shift_catches reset_x reset_x_catches netlist_bist chain_report chain_report_catches \
        chain_unchanged chain_unchanged_catches stil_version_catches \
        stil_catches stil_pattern stil_pattern_catches level_catches

$(CELL_MODELS): tests/netlist_cells.py tests/models/tap_flops.v
	@python3 tests/netlist_cells.py $@ --own tests/models/tap_flops.v

# The STIL file for a netlist other than the final one, as in
# make scan_shift TEST_NETLIST=build/flow/7_detail_place.v TEST_STIL=build/tests/placed.stil
$(filter-out $(VIEWS_DIR)/gien_prs.stil,$(TEST_STIL)): $(TEST_NETLIST) $(TEST_CHAINS) $(STIL_SOURCES)
	python3 scripts/write_stil.py --netlist $(TEST_NETLIST) --chains $(TEST_CHAINS) $(LEVEL_DEFINES) --rtl $(LEVEL_RTL) \
	    --constraints $(MODE_DIR) --out $@

# Shift a pattern through every chain of the STIL file and check each cell in its order
scan_shift: $(CELL_MODELS) $(TEST_STIL)
	python3 tests/scan_shift.py --netlist $(TEST_NETLIST) --chains $(TEST_CHAINS) --stil $(TEST_STIL) \
	    --cells $(CELL_MODELS) --out $(TEST_DIR)/scan_shift \
	    --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/scan_shift/files.f,scan_shift_tb)"

# A netlist with two scan inputs swapped in chain 5 must fail there alone
scan_shift_catches: $(CELL_MODELS) $(TEST_STIL)
	@mkdir -p $(TEST_DIR)/scan_shift_bad
	@python3 tests/swap_scan_inputs.py $(TEST_NETLIST) $(TEST_CHAINS) tests/cases/scan_shift_swap.tsv \
	    $(TEST_DIR)/scan_shift_bad/net.v
	@python3 tests/scan_shift.py --netlist $(TEST_DIR)/scan_shift_bad/net.v --chains $(TEST_CHAINS) \
	    --stil $(TEST_STIL) --cells $(CELL_MODELS) --out $(TEST_DIR)/scan_shift_bad \
	    --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/scan_shift_bad/files.f,scan_shift_tb)" \
	    > $(TEST_DIR)/scan_shift_bad/run.log 2>&1 || true
	@if grep -Eq "^FAIL  chain +5:" $(TEST_DIR)/scan_shift_bad/run.log && \
	    grep -q "Scan shift: 15 passed, 1 failed" $(TEST_DIR)/scan_shift_bad/run.log; then \
	    echo "PASS: the scan shift caught the swapped scan inputs in chain 5"; \
	else echo "FAIL: the scan shift did not catch the swapped scan inputs"; tail -5 $(TEST_DIR)/scan_shift_bad/run.log; exit 1; fi

# No control output unknown after reset, from X on the RTL and on the netlist, whose TAP flops start at random
reset_x: $(CELL_MODELS) eco_sources
	python3 tests/simulate.py --out $(TEST_DIR)/reset_x/rtl --passing "$(RESET_X_PASS)" $(LEVEL_DEFINES) \
	    --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/reset_x/rtl/files.f,reset_x_tb)" \
	    tests/reset_x_tb.sv $(RTL_FILES) $(CELL_MODELS) $(RAM_MODELS)
	@status=0; for seed in $(RESET_X_SEEDS); do \
	    python3 tests/simulate.py --out $(TEST_DIR)/reset_x/netlist_$$seed --passing "$(RESET_X_PASS)" $(LEVEL_DEFINES) \
	        --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/reset_x/netlist_$$seed/files.f,reset_x_tb)" --plusarg +seed=$$seed \
	        tests/reset_x_tb.sv $(LEVEL_RTL)/prs_pkg.sv $(CELL_MODELS) $(RAM_MODELS) $(TEST_NETLIST) || status=1; \
	done; exit $$status

# A run that skips the TAP reset must fail on an unknown tap_tdo
reset_x_catches: $(CELL_MODELS)
	@python3 tests/simulate.py --out $(TEST_DIR)/reset_x_bad --passing "$(RESET_X_PASS)" --plusarg +skip_tap_reset \
	    $(LEVEL_DEFINES) \
	    --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/reset_x_bad/files.f,reset_x_tb)" \
	    tests/reset_x_tb.sv $(RTL_FILES) $(CELL_MODELS) $(RAM_MODELS) > $(TEST_DIR)/reset_x_bad.log 2>&1 || true
	@if grep -q "^FAIL .*tap_tdo is unknown" $(TEST_DIR)/reset_x_bad.log && \
	    ! grep -Eq "$(RESET_X_PASS)" $(TEST_DIR)/reset_x_bad.log; then \
	    echo "PASS: the reset test caught the skipped TAP reset"; \
	else echo "FAIL: the reset test passed without a TAP reset"; tail -5 $(TEST_DIR)/reset_x_bad.log; exit 1; fi

# Memory BIST through the TAP with the STIL file's TAP sequences, and any other bench test, on the netlist
netlist_bist: $(CELL_MODELS) $(TEST_STIL)
	@status=0; for test in $(NETLIST_TESTS); do \
	    python3 tests/netlist_bench.py --netlist $(TEST_NETLIST) --cells $(CELL_MODELS) --test $$test \
	        --stil $(TEST_STIL) --design $(DESIGN_JSON) --root $(SOURCE_ROOT) \
	        --out $(TEST_DIR)/netlist_bench/$$test \
	        --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/netlist_bench/$$test/files.f,gien_prs_tb)" \
	        || status=1; \
	done; exit $$status

# The STIL file's tap_bist pattern, vector by vector with its timing, on the netlist
stil_pattern: $(CELL_MODELS) $(TEST_STIL)
	python3 tests/stil_pattern.py --stil $(TEST_STIL) --netlist $(TEST_NETLIST) --cells $(CELL_MODELS) \
	    --out $(TEST_DIR)/stil_pattern --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/stil_pattern/files.f,stil_pattern_tb)"

# The pattern with its BIST wait cut to 60 TCK cycles must fail on the status bits
STIL_PATTERN_BAD_LOG := $(TEST_DIR)/stil_pattern_bad/run.log
stil_pattern_catches: $(CELL_MODELS) $(TEST_STIL)
	@mkdir -p $(TEST_DIR)/stil_pattern_bad
	@python3 tests/stil_pattern.py --stil $(TEST_STIL) --netlist $(TEST_NETLIST) --cells $(CELL_MODELS) \
	    --edit tests/cases/stil_pattern_short_wait.tsv --out $(TEST_DIR)/stil_pattern_bad \
	    --run "$(call SIM_CELLS_JOB,$(TEST_DIR)/stil_pattern_bad/files.f,stil_pattern_tb)" \
	    > $(STIL_PATTERN_BAD_LOG) 2>&1 || true
	@if grep -q "^FAIL  vector [0-9]* at [0-9]* ps: tap_tdo is" $(STIL_PATTERN_BAD_LOG) && \
	    grep -Eq "^STIL pattern: [0-9]+ vectors, [0-9]+ strobes, [1-9][0-9]* mismatches" $(STIL_PATTERN_BAD_LOG); then \
	    echo "PASS: the pattern player caught the status read before BIST was done"; \
	else echo "FAIL: the pattern player passed a pattern that reads the status too early"; \
	    tail -5 $(STIL_PATTERN_BAD_LOG); exit 1; fi

# The STIL check must pass on a file as written and fail on each of four faults planted in a copy.
# The case files hold the five-stage part's TAP values at either level.
STIL_BAD_LOG := $(TEST_DIR)/stil_bad/run.log
CASE_DEFINES := --define PRS_STAGES=5
stil_catches: eco_sources
	@mkdir -p $(TEST_DIR)/stil_bad
	@python3 scripts/write_stil.py --netlist tests/cases/stil_bad.v --chains tests/cases/stil_bad_chains.tsv $(CASE_DEFINES) --rtl $(LEVEL_RTL) \
	    --out $(TEST_DIR)/stil_bad/written.stil > $(TEST_DIR)/stil_bad/written.log 2>&1 || \
	    { echo "FAIL: the STIL check refused the file as written"; grep "^FAIL" $(TEST_DIR)/stil_bad/written.log; exit 1; }
	@python3 scripts/write_stil.py --netlist tests/cases/stil_bad.v --check tests/cases/stil_bad.stil $(CASE_DEFINES) --rtl $(LEVEL_RTL) \
	    > $(STIL_BAD_LOG) 2>&1 || true
	@if grep -qF "STIL check: 7 passed, 4 failed" $(STIL_BAD_LOG) && \
	    grep -qF 'chain_0 cell 1: u_a.q[2]$$_DFF_P_ SI comes from u_a.q[1]$$_DFF_P_' $(STIL_BAD_LOG) && \
	    grep -qF 'chain_0 cell 3: u_a.q[3]$$_DFF_P_ is not marked !' $(STIL_BAD_LOG) && \
	    grep -qF 'chain_1 has ScanLength 5 and 4 cells' $(STIL_BAD_LOG) && \
	    grep -qF 'chain_1: u_b.r[7]$$_DFF_P_ is not in the netlist' $(STIL_BAD_LOG); then \
	    echo "PASS: the STIL check caught the swapped cells, the dropped mark, the wrong length and the unknown cell"; \
	else echo "FAIL: the STIL check missed a planted fault"; grep "^\(PASS\|FAIL\|STIL check\)" $(STIL_BAD_LOG); exit 1; fi
	@sed -e 's/BUFx2_ASAP7_75t_R scan_enable_buffer/INVx1_ASAP7_75t_R scan_enable_buffer/' -e 's/\.B(scan_en),/.B(scan_enable),/' \
	    tests/cases/stil_bad.v > $(TEST_DIR)/stil_bad/inverted_enable.v
	@python3 scripts/write_stil.py --netlist $(TEST_DIR)/stil_bad/inverted_enable.v --chains tests/cases/stil_bad_chains.tsv \
	    $(CASE_DEFINES) --rtl $(LEVEL_RTL) --out $(TEST_DIR)/stil_bad/inverted_enable.stil > $(TEST_DIR)/stil_bad/inverted_enable.log 2>&1 || true
	@if grep -qF 'chain_0: u_a.q[0]$$_DFF_P_ SE is not driven by scan_en' $(TEST_DIR)/stil_bad/inverted_enable.log && \
	    grep -qF 'STIL check: 10 passed, 2 failed' $(TEST_DIR)/stil_bad/inverted_enable.log; then \
	    echo "PASS: the STIL check caught scan_en inverted on its way to the SE pins and the scan_out gates"; \
	else echo "FAIL: the STIL check passed an inverted scan_en"; grep "^\(FAIL\|STIL check\)" $(TEST_DIR)/stil_bad/inverted_enable.log; exit 1; fi
	@sed -e '/^  capture_core {/,/^  }/{s/V { scan_en = 0; shift_clocks/V { scan_en = 1; shift_clocks/; s/V { core_clk = C;/V { scan_en = 0; core_clk = C;/}' \
	    $(TEST_DIR)/stil_bad/written.stil > $(TEST_DIR)/stil_bad/late_enable.stil
	@python3 scripts/write_stil.py --netlist tests/cases/stil_bad.v --check $(TEST_DIR)/stil_bad/late_enable.stil \
	    --chains tests/cases/stil_bad_chains.tsv $(CASE_DEFINES) --rtl $(LEVEL_RTL) > $(TEST_DIR)/stil_bad/late_enable.log 2>&1 || true
	@if grep -qF 'capture_core strobes scan_out[0] 4.000 ns after scan_en changes' $(TEST_DIR)/stil_bad/late_enable.log && \
	    grep -qF 'STIL check: 9 passed, 2 failed' $(TEST_DIR)/stil_bad/late_enable.log; then \
	    echo "PASS: the STIL check caught scan_out strobed in the cycle in which scan_en falls"; \
	else echo "FAIL: the STIL check passed a strobe in the cycle of a scan_en change"; grep "^\(FAIL\|STIL check\)" $(TEST_DIR)/stil_bad/late_enable.log; exit 1; fi

# Chain report and the hand-off chain definitions. Those of another layout than the final one go to the
# test folder, so that the views never take them.
CHAIN_REPORT_DIR := $(if $(filter $(FLOW_DIR)/final.def,$(TEST_DEF)),$(FLOW_DIR),$(TEST_DIR)/chain_report)
chain_report:
	@mkdir -p $(CHAIN_REPORT_DIR)
	python3 scripts/chain_report.py --chains $(TEST_CHAINS) --def $(TEST_DEF) \
	    --report $(CHAIN_REPORT_DIR)/scan_chains.rpt --handoff $(CHAIN_REPORT_DIR)/scan_chains.def

# An ECO adds no flop, so its chain report and hand-off chains must be those of the release it starts from,
# below the headers, which name the level and files
define compare_chains
if ! cmp -s <(tail -n +5 $(1)/scan_chains.rpt) <(tail -n +5 $(2)/scan_chains.rpt); then \
    echo "FAIL: the chain report of $(1) differs from that of $(2)"; diff <(tail -n +5 $(1)/scan_chains.rpt) <(tail -n +5 $(2)/scan_chains.rpt) | head -5; exit 1; \
elif ! cmp -s <(tail -n +2 $(1)/scan_chains.def) <(tail -n +2 $(2)/scan_chains.def); then \
    echo "FAIL: the hand-off chains of $(1) differ from those of $(2)"; exit 1; \
else echo "PASS: the chain report and hand-off chains of $(1) are those of $(2)"; fi
endef

chain_unchanged:
	@[ -n "$(ECO_LEVEL)" ] || { echo "FAIL: chain_unchanged compares an ECO level with its start"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) chain_report > /dev/null
	@$(MAKE) --no-print-directory chain_report > /dev/null
	@$(call compare_chains,$(FLOW_DIR),$(ECO_START))

# A chain report with one hop longer must fail the comparison
chain_unchanged_catches: chain_unchanged
	@rm -rf $(TEST_DIR)/chain_unchanged_bad && mkdir -p $(TEST_DIR)/chain_unchanged_bad
	@cp $(FLOW_DIR)/scan_chains.def $(TEST_DIR)/chain_unchanged_bad/
	@sed '0,/^ *0  scan_in/s/ 5\.2  core_clk/ 5.3  core_clk/' $(FLOW_DIR)/scan_chains.rpt > $(TEST_DIR)/chain_unchanged_bad/scan_chains.rpt
	@if cmp -s $(FLOW_DIR)/scan_chains.rpt $(TEST_DIR)/chain_unchanged_bad/scan_chains.rpt; then \
	    echo "FAIL: the edit of the chain report found no line to change"; exit 1; fi
	@if ( $(call compare_chains,$(TEST_DIR)/chain_unchanged_bad,$(ECO_START)) ) > $(TEST_DIR)/chain_unchanged_bad/run.log 2>&1; then \
	    echo "FAIL: the chain comparison passed a longer hop"; exit 1; \
	elif grep -q "^FAIL: the chain report of .* differs" $(TEST_DIR)/chain_unchanged_bad/run.log; then \
	    echo "PASS: the chain comparison caught the longer hop"; \
	else echo "FAIL: the chain comparison failed for another reason"; cat $(TEST_DIR)/chain_unchanged_bad/run.log; exit 1; fi

# The metal-only ECO's STIL file must strobe its IDCODE 0x26A6_0001, and the grade's file, written from the
# released package, 0x16A6_0001, which the ECO netlist would fail
ECO_START_STIL := $(patsubst %/flow,%/views,$(ECO_START))/gien_prs.stil
stil_version_catches: $(VIEWS_DIR)/gien_prs.stil
	@[ "$(ECO_STAGE)" = metal_eco ] || { echo "FAIL: stil_version_catches runs at the metal-only ECO level"; exit 1; }
	@$(MAKE) --no-print-directory LEVEL=$(ECO_START_LEVEL) $(ECO_START_STIL) > /dev/null
	@mkdir -p $(TEST_DIR)/stil_version
	@status=0; \
	python3 tests/stil_idcode.py $(VIEWS_DIR)/gien_prs.stil --expect 0x26A60001 --not 0x16A60001 || status=1; \
	python3 tests/stil_idcode.py $(ECO_START_STIL) --expect 0x16A60001 --not 0x26A60001 || status=1; \
	if python3 tests/stil_idcode.py $(ECO_START_STIL) --expect 0x26A60001 > $(TEST_DIR)/stil_version/start.log; then \
	    echo "FAIL: the grade's STIL file passed for the ECO level's IDCODE"; status=1; \
	elif grep -q "^FAIL  tap_idcode strobes no 0x26A60001" $(TEST_DIR)/stil_version/start.log; then \
	    echo "PASS: the grade's STIL file, from the released package, fails the ECO level's IDCODE"; \
	else echo "FAIL: the IDCODE check failed the grade's file for another reason"; cat $(TEST_DIR)/stil_version/start.log; status=1; fi; \
	exit $$status

# Chains with four faults must fail on each
chain_report_catches:
	@mkdir -p $(TEST_DIR)/chain_report_bad
	@python3 scripts/chain_report.py --chains tests/cases/chain_report_bad.tsv --def tests/cases/chain_report_bad.def \
	    --report $(TEST_DIR)/chain_report_bad/scan_chains.rpt --handoff $(TEST_DIR)/chain_report_bad/scan_chains.def \
	    --command "make chain_report_catches" > $(TEST_DIR)/chain_report_bad/run.log 2>&1 || true
	@if [ "$$(grep -c '^FAIL' $(TEST_DIR)/chain_report_bad/run.log)" = 4 ] && \
	    grep -q "Chain report: 2 passed, 4 failed" $(TEST_DIR)/chain_report_bad/run.log; then \
	    echo "PASS: the chain report caught the imbalance, the long hop, the missing lockup and the broken link"; \
	else echo "FAIL: the chain report missed a fault"; grep "^\(PASS\|FAIL\)" $(TEST_DIR)/chain_report_bad/run.log; exit 1; fi

# The STIL writer, the netlist bench and the reset test must each refuse the level's netlist when given the
# other stage count
OTHER_STAGES := $(if $(filter PRS_STAGES=6,$(RTL_DEFINES)),5,6)
LEVEL_BAD_DIR := $(TEST_DIR)/level_bad
# The bad design file is the level's with the other stage count and its clocks, so that only the stage
# count is wrong; the STIL writer and the reset test read the level's patched RTL.
level_catches: $(CELL_MODELS) $(TEST_STIL) eco_sources
	@mkdir -p $(LEVEL_BAD_DIR)
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    json.dump({"defines": ["PRS_STAGES=$(OTHER_STAGES)"], "clocks": design["clocks"]}, open(sys.argv[2], "w"))' \
	    $(DESIGN_JSON) $(LEVEL_BAD_DIR)/design.json
	@python3 scripts/write_stil.py --netlist $(TEST_NETLIST) --chains $(TEST_CHAINS) --define PRS_STAGES=$(OTHER_STAGES) \
	    --rtl $(LEVEL_RTL) --constraints $(MODE_DIR) --out $(LEVEL_BAD_DIR)/other.stil > $(LEVEL_BAD_DIR)/stil.log 2>&1 || true
	@python3 tests/netlist_bench.py --netlist $(TEST_NETLIST) --cells $(CELL_MODELS) --test bist --stil $(TEST_STIL) \
	    --design $(LEVEL_BAD_DIR)/design.json --root $(SOURCE_ROOT) --out $(LEVEL_BAD_DIR)/bench \
	    --run "$(call SIM_CELLS_JOB,$(LEVEL_BAD_DIR)/bench/files.f,gien_prs_tb)" > $(LEVEL_BAD_DIR)/bench.log 2>&1 || true
	@python3 tests/simulate.py --out $(LEVEL_BAD_DIR)/reset_x --passing "$(RESET_X_PASS)" --define PRS_STAGES=$(OTHER_STAGES) \
	    --run "$(call SIM_CELLS_JOB,$(LEVEL_BAD_DIR)/reset_x/files.f,reset_x_tb)" \
	    tests/reset_x_tb.sv $(LEVEL_RTL)/prs_pkg.sv $(CELL_MODELS) $(RAM_MODELS) $(TEST_NETLIST) > $(LEVEL_BAD_DIR)/reset_x.log 2>&1 || true
	@status=0; \
	for log in stil bench; do \
	    if grep -q "^FAIL  the netlist has a .*-bit out_vector and .* macros, and the RTL with $(OTHER_STAGES) stages" \
	        $(LEVEL_BAD_DIR)/$$log.log && ! grep -q "^Simulating" $(LEVEL_BAD_DIR)/$$log.log; then \
	        echo "PASS: the $$log run refused the netlist with $(OTHER_STAGES) stages"; \
	    else echo "FAIL: the $$log run took the netlist with $(OTHER_STAGES) stages"; tail -3 $(LEVEL_BAD_DIR)/$$log.log; status=1; fi; \
	done; \
	if grep -q "the design has a [0-9]*-bit out_vector, the package with $(OTHER_STAGES) stages" $(LEVEL_BAD_DIR)/reset_x.log && \
	    ! grep -Eq "$(RESET_X_PASS)" $(LEVEL_BAD_DIR)/reset_x.log; then \
	    echo "PASS: the reset test refused the netlist with $(OTHER_STAGES) stages"; \
	else echo "FAIL: the reset test took the netlist with $(OTHER_STAGES) stages"; tail -3 $(LEVEL_BAD_DIR)/reset_x.log; status=1; fi; \
	exit $$status
