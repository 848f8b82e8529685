# Gien-PRS

include tools/tools.mk
include flow/flow.mk

SIGNOFF := signoff run signoff/gien_prs.toml -j $(THREADS)

.PHONY: ci bench early equiv equiv_catches

# Checks of every landing
ci: bench ci_flow equiv equiv_catches early

# Bench, design and lock through sign-off
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

# Constraints and taps of the placed design in every mode
early: $(FLOW_DIR)/7_detail_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/7_detail_place.def --out $(BUILD)/signoff/early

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
