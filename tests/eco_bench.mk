# Catch of the first functional ECO's bench

.PHONY: eco_bench_catches

# The ECO's bench and model on the released RTL must fail each error case of every stage on the full slice
# that the stage writes, and must not fail the clean end or the depth error, which the new rule leaves alone.
# The run goes on past the first failures, so that every case shows.
ECO_BENCH_BAD_DIR := $(BUILD)/tests/eco_bench_bad
ECO_BENCH_BAD_LOG := $(ECO_BENCH_BAD_DIR)/run.log
ECO_BENCH_BAD_RUN := +test=error_slices +error_limit=200
ECO_BENCH_STAGES := 1 2 3 4 5
ECO_BENCH_KINDS := overrun byte_truncation header_truncation bad_length

eco_bench_catches: $(if $(ECO_LEVEL),eco_sources)
	@[ -n "$(ECO_LEVEL)" ] || { echo "FAIL: eco_bench_catches runs at an ECO level, as in make eco_bench_catches LEVEL=gien_prs_eco1"; exit 1; }
	@grep -q '"error_slices"' $(SOURCE_ROOT)/tb/gien_prs_tb.sv || \
	    { echo "FAIL: the bench in $(SOURCE_ROOT)/tb has no error_slices run"; exit 1; }

	@# link the released RTL and the ECO's bench into a folder of their own
	@rm -rf $(ECO_BENCH_BAD_DIR) && mkdir -p $(ECO_BENCH_BAD_DIR)/rtl
	@for file in rtl/*.sv; do ln -s $(CURDIR)/$$file $(ECO_BENCH_BAD_DIR)/$$file; done
	@ln -s $(CURDIR)/$(SOURCE_ROOT)/tb $(ECO_BENCH_BAD_DIR)/tb
	@echo "Running $(ECO_BENCH_BAD_RUN) of the ECO's bench on the released RTL in $(ECO_BENCH_BAD_DIR)"
	@(cd $(ECO_BENCH_BAD_DIR) && $(call BENCH_SIM_JOB,$(ECO_BENCH_BAD_RUN),$(BENCH_DEFINES))) > $(ECO_BENCH_BAD_LOG) 2>&1 || true

	@# judge the log
	@if [ "$$(tail -1 $(ECO_BENCH_BAD_LOG))" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $(ECO_BENCH_BAD_LOG); then \
	    echo "FAIL: the ECO's bench passed the released RTL"; tail -3 $(ECO_BENCH_BAD_LOG); exit 1; fi
	@status=0; caught=0; \
	for stage in $(ECO_BENCH_STAGES); do for kind in $(ECO_BENCH_KINDS); do \
	    name="$$(echo $$kind | tr _ ' ') at stage $$stage"; \
	    if grep -q "^ERROR .*: $$name: the parser, slice $$stage of the stage that set the error is [0-9a-f]*, expected 0$$" \
	        $(ECO_BENCH_BAD_LOG); then caught=$$((caught + 1)); \
	    else echo "FAIL: the ECO's bench missed the full slice of $$name"; status=1; fi; \
	done; done; \
	if grep -q "^ERROR .*: \(clean end\|depth\) at stage [0-9]*: the parser" $(ECO_BENCH_BAD_LOG); then \
	    echo "FAIL: the ECO's bench failed a clean end or a depth error on the released RTL"; status=1; fi; \
	if [ $$status = 0 ]; then \
	    echo "PASS: the ECO's bench caught the full slice of $$caught error cases on the released RTL, and passed the clean end and the depth error"; \
	fi; exit $$status

# Catches of the grade's metal-only ECO, whose failing stage writes tag 0

.PHONY: tag_catches tag_rule_catches tag_graph_catches tag_image_catches

tag_catches: tag_rule_catches tag_graph_catches tag_image_catches

# The ECO's tag rule run on the grade's released RTL must fail the tag of each error case of every stage in
# both passes, and the IDCODE, and must not fail a clean end or the depth error, whose tags stay. Each pass
# holds 31 cases: four error kinds and a clean end at each of the six stages, and the depth error.
# The run goes on past the first failures, so that every case shows.
TAG_RULE_BAD_DIR := $(BUILD)/tests/tag_rule_bad
TAG_RULE_BAD_LOG := $(TAG_RULE_BAD_DIR)/run.log
TAG_RULE_BAD_RUN := +test=tag_rule +error_limit=400
TAG_RULE_STAGES := 1 2 3 4 5 6
TAG_RULE_KINDS := overrun byte_truncation header_truncation bad_length
TAG_RULE_CASES := 31

tag_rule_catches: $(if $(ECO_LEVEL),eco_sources)
	@[ -n "$(ECO_LEVEL)" ] && [ -n "$(filter PRS_STAGES=6,$(BENCH_DEFINES))" ] || \
	    { echo "FAIL: tag_rule_catches runs at the six-stage ECO level, as in make tag_rule_catches LEVEL=gien_prs_s6_fast_eco1"; exit 1; }
	@grep -q '"tag_rule"' $(SOURCE_ROOT)/tb/gien_prs_tb.sv || \
	    { echo "FAIL: the bench in $(SOURCE_ROOT)/tb has no tag_rule run"; exit 1; }

	@# link the released RTL and the ECO's bench into a folder of their own
	@rm -rf $(TAG_RULE_BAD_DIR) && mkdir -p $(TAG_RULE_BAD_DIR)/rtl
	@for file in rtl/*.sv; do ln -s $(CURDIR)/$$file $(TAG_RULE_BAD_DIR)/$$file; done
	@ln -s $(abspath $(SOURCE_ROOT))/tb $(TAG_RULE_BAD_DIR)/tb
	@echo "Running $(TAG_RULE_BAD_RUN) of the ECO's bench on the released RTL in $(TAG_RULE_BAD_DIR)"
	@(cd $(TAG_RULE_BAD_DIR) && $(call BENCH_SIM_JOB,$(TAG_RULE_BAD_RUN),$(BENCH_DEFINES))) > $(TAG_RULE_BAD_LOG) 2>&1 || true

	@# judge the log
	@if [ "$$(tail -1 $(TAG_RULE_BAD_LOG))" = "BENCH PASS" ] || ! grep -q "BENCH FAIL" $(TAG_RULE_BAD_LOG); then \
	    echo "FAIL: the ECO's bench passed the released RTL"; tail -3 $(TAG_RULE_BAD_LOG); exit 1; fi
	@status=0; caught=0; \
	for pass in "back to back" "shuffled, with gaps"; do \
	    grep -q "tag_rule: $(TAG_RULE_CASES) tag cases $$pass$$" $(TAG_RULE_BAD_LOG) || \
	        { echo "FAIL: the run did not queue $(TAG_RULE_CASES) tag cases $$pass"; status=1; }; \
	done; \
	grep -q "^ERROR .*: offset 142: the parser" $(TAG_RULE_BAD_LOG) || \
	    { echo "FAIL: the run stopped before the released error cases, so not every tag case was judged"; status=1; }; \
	for stage in $(TAG_RULE_STAGES); do for kind in $(TAG_RULE_KINDS); do \
	    name="$$(echo $$kind | tr _ ' ') at stage $$stage"; \
	    count=$$(grep -c "^ERROR .*: $$name: the parser, slice $$stage of the stage that set the error has tag e$$stage, expected 00$$" \
	        $(TAG_RULE_BAD_LOG)); \
	    if [ "$$count" = 2 ]; then caught=$$((caught + 1)); \
	    else echo "FAIL: the ECO's bench caught the tag of $$name in $$count of 2 passes"; status=1; fi; \
	done; done; \
	if grep -q "^ERROR .*: \(clean end\|depth\) at stage [0-9]*: " $(TAG_RULE_BAD_LOG); then \
	    echo "FAIL: the ECO's bench failed a clean end or the depth error on the released RTL"; \
	    grep "^ERROR .*: \(clean end\|depth\) at stage [0-9]*: " $(TAG_RULE_BAD_LOG) | head -3; status=1; fi; \
	grep -q "^ERROR .*: IDCODE reads 16a60001, expected 26a60001$$" $(TAG_RULE_BAD_LOG) || \
	    { echo "FAIL: the ECO's bench did not fail the released IDCODE"; status=1; }; \
	if [ $$status = 0 ]; then \
	    echo "PASS: the ECO's bench caught the tag of $$caught error cases in both passes and the IDCODE 16a60001 on the released RTL, and passed the clean ends and the depth error"; \
	fi; exit $$status

# The table compiler must refuse a graph with a header tagged 0, and for that reason alone
TAG_GRAPH_BAD_LOG := $(BUILD)/tests/tag_graph_bad.log
tag_graph_catches:
	@mkdir -p $(BUILD)/tests
	@if tclsh tests/tablegen.tcl -stages 6 tests/cases/protocol_graph_tag0.txt $(BUILD)/tests/tag_graph_bad \
	    > $(TAG_GRAPH_BAD_LOG) 2>&1; then \
	    echo "FAIL: the table compiler accepted a header tagged 0"; exit 1; \
	elif grep -q "^tablegen: tests/cases/protocol_graph_tag0.txt:11: header arp has tag 0, which is reserved for no header parsed" \
	    $(TAG_GRAPH_BAD_LOG); then \
	    echo "PASS: the table compiler refused the header tagged 0"; \
	else echo "FAIL: the table compiler failed for another reason"; cat $(TAG_GRAPH_BAD_LOG); exit 1; fi

# The ECO's bench must stop when it loads images in which a packet can reach an entry with tag 0. The copy
# clears the tag of stage 6's TCP entry (state 5). Hex digits 5 to 7 of an entry hold its bits 175 to 164,
# where 214 is the last bit, tag 0a and a clear top bit of the minimum length.
TAG_IMAGE_BAD_DIR := $(BUILD)/tests/tag_image_bad
TAG_IMAGE_BAD_LOG := $(TAG_IMAGE_BAD_DIR)/run.log
TAG_IMAGE_EDIT := s/^\(0000\)214\(.* \/\/ state 5 tcp\)$$/\1200\2/
TAG_IMAGE_MESSAGE := BENCH FAIL: the tables loaded from tb/tables_s6 give tag 0, which is reserved for no header parsed, to stage 6 state 5, which packets reach

tag_image_catches: $(if $(ECO_LEVEL),eco_sources)
	@[ -n "$(ECO_LEVEL)" ] && [ -n "$(filter PRS_STAGES=6,$(BENCH_DEFINES))" ] || \
	    { echo "FAIL: tag_image_catches runs at the six-stage ECO level, as in make tag_image_catches LEVEL=gien_prs_s6_fast_eco1"; exit 1; }

	@# link the ECO's RTL and bench, and copy the six-deep images with one tag cleared
	@rm -rf $(TAG_IMAGE_BAD_DIR) && mkdir -p $(TAG_IMAGE_BAD_DIR)/rtl $(TAG_IMAGE_BAD_DIR)/tb
	@for file in $(abspath $(SOURCE_ROOT))/rtl/*.sv; do ln -s $$file $(TAG_IMAGE_BAD_DIR)/rtl/; done
	@for file in $(abspath $(SOURCE_ROOT))/tb/*; do \
	    [ $$(basename $$file) = tables_s6 ] || ln -s $$file $(TAG_IMAGE_BAD_DIR)/tb/; done
	@cp -r $(SOURCE_ROOT)/tb/tables_s6 $(TAG_IMAGE_BAD_DIR)/tb/
	@sed -i '$(TAG_IMAGE_EDIT)' $(TAG_IMAGE_BAD_DIR)/tb/tables_s6/stage6.hex
	@if cmp -s $(SOURCE_ROOT)/tb/tables_s6/stage6.hex $(TAG_IMAGE_BAD_DIR)/tb/tables_s6/stage6.hex; then \
	    echo "FAIL: the edit of stage6.hex found no line to change"; exit 1; fi
	@echo "Running the ECO's bench on images with a reachable tag 0 in $(TAG_IMAGE_BAD_DIR)"
	@(cd $(TAG_IMAGE_BAD_DIR) && $(call BENCH_SIM_JOB,+test=workload +cycles=100,$(BENCH_DEFINES))) \
	    > $(TAG_IMAGE_BAD_LOG) 2>&1 || true

	@# judge the log
	@if [ "$$(tail -1 $(TAG_IMAGE_BAD_LOG))" != "BENCH PASS" ] && grep -qF "$(TAG_IMAGE_MESSAGE)" $(TAG_IMAGE_BAD_LOG) && \
	    ! grep -q "^ERROR" $(TAG_IMAGE_BAD_LOG); then \
	    echo "PASS: the ECO's bench stopped on the images with tag 0 in stage 6 state 5"; \
	else echo "FAIL: the ECO's bench did not stop on the images with a reachable tag 0"; tail -3 $(TAG_IMAGE_BAD_LOG); exit 1; fi
