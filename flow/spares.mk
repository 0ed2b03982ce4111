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

# PATCH_NETLIST=same checks the ECO's own patch of eco/ on the release's
# routed level, and also reports the spare that each added cell takes.
PATCH_NETLIST ?= earlier
ifeq ($(PATCH_NETLIST),same)
SPARE_PATCH = build/eco/$(1)/patch.tcl
SPARE_LEVEL = build/$(1)
SPARE_ENV_$(LANE) :=
SPARE_ENV_$(TOP)  := BLOCK_LEF=$(LANE_BLOCK_VIEWS)/$(LANE).lef BLOCK_VIEWS=$(LANE_BLOCK_VIEWS)
lane-spare-check: build/eco/$(LANE)/patch.tcl
top-spare-check: build/eco/$(TOP)/patch.tcl
else
SPARE_PATCH = $(SPARE_PATCHES)/$(1).tcl
SPARE_LEVEL = $($(2)_DIR)
SPARE_ENV_$(LANE) := $(FINAL_ENV_$(LANE))
SPARE_ENV_$(TOP)  := $(FINAL_ENV_$(TOP))
endif

lane-spare-check top-spare-check: %-spare-check:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/$($*_LEVEL).txt
	@status=0; LEVEL=$($*_LEVEL) BUILD_DIR=$(call SPARE_LEVEL,$($*_LEVEL),$*) $(SPARE_ENV_$($*_LEVEL)) \
	    PATCH=$(call SPARE_PATCH,$($*_LEVEL)) PATCH_NETLIST=$(PATCH_NETLIST) REPORT=$(SPARE_DIR)/$($*_LEVEL).txt \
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
