# Spare cells of the 1.3 GHz grade

# The check reads the grade's spare grid from the flow settings whatever level make builds. The good case
# holds the macros, spare cells and spare nets of a placed layout and nothing else, so the check fails on
# its utilization, supply mesh and chains; only the spare checks count here.
SPARES_LEVEL := gien_prs_s6_fast
SPARES_CASE := tests/cases/spares.def
SPARES_BAD := $(BUILD)/tests/spares_bad
SPARES_CHECK = python3 scripts/check_floorplan.py --level $(SPARES_LEVEL) --chains /dev/null --cells /dev/null \
    --settings flow/settings.tcl

.PHONY: spares_catches spare_picture

# A layout with cluster 7_2 moved 12 um off its grid point, spare_10_4_nor1 missing and spare_1_3_ao0/B2
# untied must fail on each, and the good case that it is made from must pass every spare check
spares_catches:
	@mkdir -p $(SPARES_BAD)
	@$(SPARES_CHECK) --def $(SPARES_CASE) > $(SPARES_BAD)/good.log 2>&1 || true
	@if ! grep -q "^PASS  every spare input on its cluster's TIELO net" $(SPARES_BAD)/good.log || \
	    grep "^FAIL " $(SPARES_BAD)/good.log | grep -q "spare\|cluster"; then \
	    echo "FAIL: the spare check does not pass the good case $(SPARES_CASE)"; grep "spare\|cluster" $(SPARES_BAD)/good.log; exit 1; fi
	@awk '$$1 == "-" && $$2 ~ /^spare_7_2_/ && $$5 == "PLACED" { $$8 += 12000 } !($$1 == "-" && $$2 == "spare_10_4_nor1") { print }' \
	    $(SPARES_CASE) | sed 's/( spare_1_3_ao0 B2 ) //' > $(SPARES_BAD)/spares_bad.def
	@if $(SPARES_CHECK) --def $(SPARES_BAD)/spares_bad.def > $(SPARES_BAD)/bad.log 2>&1; then \
	    echo "FAIL: the spare check passed a layout with a moved cluster, a missing spare and an untied input"; exit 1; \
	elif grep -q "^FAIL  spare cells at most .* um from their grid points in x and y, limit .* um: 10 over, such as spare_7_2_" $(SPARES_BAD)/bad.log && \
	    grep -q "^FAIL  699 spare cells, 700 wanted in 70 clusters of 10" $(SPARES_BAD)/bad.log && \
	    grep -q "^FAIL  every cluster has its 10 cells, .*: 1 missing, such as spare_10_4_nor1 (NOR2x1_ASAP7_75t_L)" $(SPARES_BAD)/bad.log && \
	    grep -q "^FAIL  every spare input on its cluster's TIELO net: 1 not, such as spare_1_3_ao0/B2 on no net" $(SPARES_BAD)/bad.log && \
	    [ "$$(grep -c '^FAIL ' $(SPARES_BAD)/bad.log)" -eq "$$(( $$(grep -c '^FAIL ' $(SPARES_BAD)/good.log) + 4 ))" ]; then \
	    echo "PASS: the spare check caught the moved cluster, the missing spare and the untied input"; \
	else echo "FAIL: the spare check missed a fault"; grep "^FAIL " $(SPARES_BAD)/bad.log; exit 1; fi

# Picture of the placed layout with the spare cells, or of the final one with SPARE_PICTURE_DEF=$(FLOW_DIR)/final.def.
# It draws the DEF as it stands, so that asking for the picture never starts a layout run.
# The metal-only ECO's picture is of its final layout, with the spares that it wired in green.
SPARE_PICTURE_DEF ?= $(if $(filter metal_eco,$(ECO_STAGE)),$(FLOW_DIR)/final.def,$(FLOW_DIR)/7_detail_place.def)
SPARE_PICTURE_USED ?= $(if $(filter metal_eco,$(ECO_STAGE)),$(FLOW_DIR)/used_spares.txt)
SPARE_PICTURE ?= $(basename $(SPARE_PICTURE_DEF))_spares.png
spare_picture: $(SPARE_PICTURE)
$(SPARE_PICTURE): $(SPARE_PICTURE_DEF) $(SPARE_PICTURE_USED) flow/spare_picture.py
	@echo "Drawing the spare cells of $(SPARE_PICTURE_DEF)"
	@SPARE_PICTURE_DEF=$(SPARE_PICTURE_DEF) SPARE_PICTURE=$@ SPARE_PICTURE_USED=$(SPARE_PICTURE_USED) \
	    QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/spare_picture.py \
	    > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
	@grep -h "^Picture: " $(basename $@).log
