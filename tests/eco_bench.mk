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
