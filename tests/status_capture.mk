# MBIST status capture at a core reset

# Each run is stages:core_clk period in ns, on the five-stage part, the six-stage part and its 1.3 GHz grade.
# The runs take a folder of RTL whatever level make builds, as in make status_capture STATUS_RTL=build/repairs/src/rtl
STATUS_RTL ?= rtl
STATUS_CAPTURE_DIR ?= build/tests/status_capture
STATUS_CAPTURE_RUNS ?= 5:0.8333 6:0.8333 6:0.7692
STATUS_CAPTURE_PASS := ^PASS: .* trials: each capture at a core reset read
STATUS_CAPTURE_TIMEOUT := 600
STATUS_MODELS = tb/models/ICGx1_ASAP7_75t_R.v $(RAM_MODELS)
status_rtl_files = $(wildcard $(1)/prs_pkg.sv) $(filter-out $(1)/prs_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

.PHONY: status_capture status_capture_catches level_status_capture

# Run the level's own part and period on its patched RTL, each level in a folder of its own
level_status_capture: eco_sources
	@$(MAKE) --no-print-directory status_capture STATUS_RTL=$(LEVEL_RTL) STATUS_CAPTURE_DIR=$(BUILD)/tests/status_capture \
	    STATUS_CAPTURE_RUNS=$(if $(filter PRS_STAGES=6,$(RTL_DEFINES)),6,5):$(CORE_PERIOD_NS)

# Simulate every run on the RTL of $(1) into folders named $(2) and the run, with the output of each to
# $(3): $(call status_capture_runs,RTL,PREFIX,OUTPUT). A failed run does not stop the others; status keeps
# the result. The echo leaves out each trial's BIST run line, which stays in the log.
define status_capture_runs
status=0; \
for run in $(STATUS_CAPTURE_RUNS); do \
    stages=$${run%%:*}; period=$${run##*:}; name=$(2)s$${stages}_$${period#0.}; \
    out=$(STATUS_CAPTURE_DIR)/$$name; \
    echo "Status capture: $$stages stages at $$period ns on $(1), log in $$out/sim.log"; \
    python3 tests/simulate.py --out $$out --passing "$(STATUS_CAPTURE_PASS)" --define PRS_STAGES=$$stages \
        --show '^(?!Status: trial [0-9]+, BIST run:)' --plusarg +period_ns=$$period \
        --run "timeout $(STATUS_CAPTURE_TIMEOUT) $(call SIM_CELLS_JOB,$$out/files.f,status_capture_tb)" \
        tests/status_capture_tb.sv $(call status_rtl_files,$(1)) $(STATUS_MODELS) $(3) || status=1; \
done
endef

# Every run must pass on STATUS_RTL
status_capture:
	@[ -f $(STATUS_RTL)/prs_pkg.sv ] || { echo "FAIL: $(STATUS_RTL) holds no prs_pkg.sv"; exit 1; }
	@mkdir -p $(STATUS_CAPTURE_DIR)
	@$(call status_capture_runs,$(STATUS_RTL),,); \
	if [ $$status = 0 ]; then echo "PASS: status capture on $(STATUS_RTL), every run"; \
	else echo "FAIL: status capture on $(STATUS_RTL)"; fi; exit $$status

# The released RTL gates pass by a done that lags the core, so every run there must fail on captures of
# 0x0002 and on nothing else
status_capture_catches:
	@mkdir -p $(STATUS_CAPTURE_DIR)
	@$(call status_capture_runs,rtl,released_,> /dev/null 2>&1); \
	status=0; \
	for run in $(STATUS_CAPTURE_RUNS); do \
	    stages=$${run%%:*}; period=$${run##*:}; log=$(STATUS_CAPTURE_DIR)/released_s$${stages}_$${period#0.}/sim.log; \
	    trials=$$(grep -c "^Status: trial [0-9]*, reset of" $$log); \
	    caught=$$(grep -c "^FAIL  .*: trial [0-9]*, reset of .*: captured 0x0002, neither" $$log); \
	    others=$$(grep "^FAIL  " $$log | grep -vc ": captured 0x0002, neither"); \
	    if grep -Eq "$(STATUS_CAPTURE_PASS)" $$log; then \
	        echo "FAIL: the status capture passed the released RTL at $$stages stages, $$period ns"; status=1; \
	    elif ! grep -q "^FAIL: .* trials bad" $$log; then \
	        echo "FAIL: the status capture run at $$stages stages, $$period ns did not finish"; tail -3 $$log; status=1; \
	    elif [ "$$caught" -gt 0 ] && [ "$$others" = 0 ]; then \
	        echo "PASS: the status capture caught 0x0002 at $$stages stages, $$period ns, in $$caught of $$trials trials"; \
	    else echo "FAIL: the status capture at $$stages stages, $$period ns failed for another reason"; \
	        grep "^FAIL" $$log | head -5; status=1; fi; \
	done; exit $$status
