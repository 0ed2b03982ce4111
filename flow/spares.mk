# ======================================================================
# spares.mk
# Sufficiency check of the spare modules
# ======================================================================

SPARE_DIR     := build/spare_check
SPARE_PATCHES := runs/e2_patches

# ----------------------------------------------------------------------
# Release 1.2's patches on the routed levels
# ----------------------------------------------------------------------
# The check reads what the route left in the build folder and builds
# nothing, so a missing database fails it. Release 1.2's patches were
# made against release 1.1's netlists, whose gates this build does not
# share. The top reads the views of the lane that it was routed with.
.PHONY: lane-spare-check top-spare-check spare-check-bad spare-recipes-bad

lane-spare-check top-spare-check: %-spare-check:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/$($*_LEVEL).txt
	@status=0; LEVEL=$($*_LEVEL) BUILD_DIR=$($*_DIR) $(FINAL_ENV_$($*_LEVEL)) \
	    PATCH=$(SPARE_PATCHES)/$($*_LEVEL).tcl PATCH_NETLIST=earlier REPORT=$(SPARE_DIR)/$($*_LEVEL).txt \
	    $(PNR_RUN) flow/spare_check.tcl > $(SPARE_DIR)/$($*_LEVEL).log 2>&1 || status=1; \
	grep -h '^self test:\|^Error' $(SPARE_DIR)/$($*_LEVEL).log; \
	cat $(SPARE_DIR)/$($*_LEVEL).txt 2>/dev/null; \
	exit $$status

# ----------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------
# The lane's patch with every added cell four times must fail on a
# shortfall, not on a check that could not run.
$(SPARE_DIR)/lane_fourfold.tcl: $(SPARE_PATCHES)/$(LANE).tcl
	@mkdir -p $(@D)
	awk '/^set eco_add \{$$/ { adding = 1; print; next } \
	     adding && /^\}$$/ { adding = 0 } \
	     adding { for (copy = 1; copy <= 4; copy++) { line = $$0; sub(/\{eco_/, "{eco_" copy "_", line); print line } next } \
	     { print }' $< > $@

spare-check-bad: $(SPARE_DIR)/lane_fourfold.tcl
	@rm -f $(SPARE_DIR)/lane_fourfold.txt
	@status=0; LEVEL=$(LANE) BUILD_DIR=$(LANE_DIR) PATCH=$< PATCH_NETLIST=earlier \
	    REPORT=$(SPARE_DIR)/lane_fourfold.txt $(PNR_RUN) flow/spare_check.tcl \
	    > $(SPARE_DIR)/lane_fourfold.log 2>&1 || status=$$?; \
	cat $(SPARE_DIR)/lane_fourfold.txt 2>/dev/null; grep -h '^Error' $(SPARE_DIR)/lane_fourfold.log; \
	if [ $$status -eq 1 ] && grep -q '^verdict  FAIL  short by ' $(SPARE_DIR)/lane_fourfold.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

# A recipe for AO32 that reads B1 twice must stop the self test.
spare-recipes-bad:
	@mkdir -p $(SPARE_DIR)
	@echo 'set recipes [linsert $$recipes 0 AO32x* {{and2 n1 A1 A2} {ao22 Y n1 A3 B1 B1}}]' \
	    > $(SPARE_DIR)/wrong_recipe.tcl
	@status=0; LEVEL=$(LANE) BUILD_DIR=$(SPARE_DIR) SELF_TEST=1 RECIPE_EDIT=$(SPARE_DIR)/wrong_recipe.tcl \
	    $(PNR_RUN) flow/spare_check.tcl > $(SPARE_DIR)/wrong_recipe.log 2>&1 || status=$$?; \
	grep -h '^self test:\|^Error' $(SPARE_DIR)/wrong_recipe.log; \
	if [ $$status -eq 1 ] && grep -q '^self test: FAIL recipe 1 of AO32x\*, AO32x1' $(SPARE_DIR)/wrong_recipe.log; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Spare figures of the routed levels
# ----------------------------------------------------------------------
.PHONY: lane-spare-report top-spare-report

lane-spare-report top-spare-report: %-spare-report:
	LEVEL=$($*_LEVEL) BUILD_DIR=$($*_DIR) $(FINAL_ENV_$($*_LEVEL)) \
	    $(PNR_RUN) flow/spare_report.tcl > $($*_DIR)/logs/spare_report.log 2>&1 \
	    || { tail -n 5 $($*_DIR)/logs/spare_report.log; exit 1; }
	@cat $($*_DIR)/reports/spares.txt
