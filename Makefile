# ======================================================================
# Makefile
# Synthesis and layout of the lane partition and the top
# ======================================================================

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

LANE := bwdet_lane
TOP  := bwdet_top

SETTINGS := flow/common.tcl flow/settings/common.tcl

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stage depends on the stamp of its inputs, and a stamp is rewritten
# only when the checksums of those inputs change, so a stage reruns on a
# change of content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS)
define layout_stage
build/$(1)/stamps/$(2).sum: $(3) $(SETTINGS) flow/settings/$(1).tcl $(4) FORCE
	$$(stamp)

build/$(1)/$(2).odb: build/$(1)/stamps/$(2).sum
	@mkdir -p build/$(1)/logs build/$(1)/reports
	LEVEL=$(1) BUILD_DIR=build/$(1) $$(LAYOUT_ENV_$(1)) \
	    $$(PNR_RUN) $(3) 2>&1 | tee build/$(1)/logs/$(2).log > /dev/null
	@test -s $$@
endef

# ----------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------
LANE_RTL := rtl/lane.f $(shell cat rtl/lane.f 2>/dev/null)
LANE_SDC := constraints/$(LANE).func.sdc constraints/$(LANE).shift.sdc

build/$(LANE)/stamps/synth.sum: $(LANE_RTL) $(SYNTH_SCRIPT) flow/settings/common.tcl \
                                constraints/$(LANE).func.sdc FORCE
	$(stamp)

build/$(LANE)/synth/$(LANE).v: build/$(LANE)/stamps/synth.sum
	@mkdir -p $(@D) build/$(LANE)/logs
	$(SYNTH_RUN) $(LANE) rtl/lane.f constraints/$(LANE).func.sdc $(@D) $(THREADS) \
	    2>&1 | tee build/$(LANE)/logs/synth.log > /dev/null

$(eval $(call layout_stage,$(LANE),1_floorplan,flow/floorplan.tcl,build/$(LANE)/synth/$(LANE).v $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),2_power,flow/power.tcl,build/$(LANE)/1_floorplan.odb))
$(eval $(call layout_stage,$(LANE),3_scan,flow/scan_swap.tcl,build/$(LANE)/2_power.odb))
$(eval $(call layout_stage,$(LANE),4_global,flow/global_place.tcl,build/$(LANE)/3_scan.odb $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),5_stitch,flow/scan_stitch.tcl,build/$(LANE)/4_global.odb $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),6_place,flow/place.tcl,flow/report.tcl build/$(LANE)/5_stitch.odb $(LANE_SDC)))

.PHONY: lane-synth lane-floorplan lane-power lane-scan lane-global lane-stitch lane-place
lane-synth:     build/$(LANE)/synth/$(LANE).v
lane-floorplan: build/$(LANE)/1_floorplan.odb
lane-power:     build/$(LANE)/2_power.odb
lane-scan:      build/$(LANE)/3_scan.odb
lane-global:    build/$(LANE)/4_global.odb
lane-stitch:    build/$(LANE)/5_stitch.odb
lane-place:     build/$(LANE)/6_place.odb

# ----------------------------------------------------------------------
# Lane routing
# ----------------------------------------------------------------------
$(eval $(call layout_stage,$(LANE),7_cts,flow/clock_tree.tcl,flow/report.tcl build/$(LANE)/6_place.odb $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),8_repair,flow/repair.tcl,flow/report.tcl build/$(LANE)/7_cts.odb $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),9_groute,flow/global_route.tcl,flow/report.tcl build/$(LANE)/8_repair.odb $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),10_route,flow/detail_route.tcl,build/$(LANE)/9_groute.odb $(LANE_SDC)))

.PHONY: lane-cts lane-repair lane-groute lane-route
lane-cts:    build/$(LANE)/7_cts.odb
lane-repair: build/$(LANE)/8_repair.odb
lane-groute: build/$(LANE)/9_groute.odb
lane-route:  build/$(LANE)/10_route.odb

# Timing of the routed lane, functional at SS and FF and shift at FF
LANE_FINAL := build/$(LANE)/final

build/$(LANE)/stamps/final_report.sum: flow/final_report.tcl flow/report.tcl $(SETTINGS) \
                                       flow/settings/$(LANE).tcl build/$(LANE)/10_route.odb $(LANE_SDC) FORCE
	$(stamp)

build/$(LANE)/reports/final_func_ss_setup.txt: build/$(LANE)/stamps/final_report.sum
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=SS $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee build/$(LANE)/logs/final_func_slow.log > /dev/null
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=FF $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee build/$(LANE)/logs/final_func_fast.log > /dev/null
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=FF MODE=shift $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee build/$(LANE)/logs/final_shift_fast.log > /dev/null
	@test -s $@ && test -s build/$(LANE)/reports/final_shift_ff_hold.txt

# GDS from the routed DEF, with the kit's cells as instances
build/$(LANE)/stamps/gds.sum: flow/stream.py build/$(LANE)/10_route.odb FORCE
	$(stamp)

$(LANE_FINAL)/$(LANE).gds: build/$(LANE)/stamps/gds.sum
	@mkdir -p $(@D)
	$(STREAM_RUN) flow/stream.py -rd def_file=build/$(LANE)/10_route.def -rd gds_file=$@ \
	    2>&1 | tee build/$(LANE)/logs/gds.log > /dev/null
	@test -s $@

# Abstract and timing views of the routed lane, a corner a run
build/$(LANE)/stamps/final_views.sum: flow/views.tcl $(SETTINGS) flow/settings/$(LANE).tcl \
                                      build/$(LANE)/10_route.odb constraints/$(LANE).func.sdc FORCE
	$(stamp)

$(LANE_FINAL)/$(LANE)_slow.lib: build/$(LANE)/stamps/final_views.sum
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	    LEVEL=$(LANE) BUILD_DIR=build/$(LANE) STAGE=10_route VIEWS_DIR=$(LANE_FINAL) CORNER=$$corner \
	        $(PNR_RUN) flow/views.tcl 2>&1 | tee build/$(LANE)/logs/final_views_$$corner.log > /dev/null; \
	done
	@test -s $(LANE_FINAL)/$(LANE).lef && test -s $(LANE_FINAL)/$(LANE)_fast.lib \
	    && test -s $(LANE_FINAL)/$(LANE)_typical.lib

.PHONY: lane-final lane-gds lane-final-views lane-signoff
lane-final:       build/$(LANE)/reports/final_func_ss_setup.txt
lane-gds:         $(LANE_FINAL)/$(LANE).gds
lane-final-views: $(LANE_FINAL)/$(LANE)_slow.lib

# The whole sign-off of the routed lane takes several minutes.
lane-signoff: lane-final lane-gds lane-final-views
	signoff run signoff/$(LANE).toml -j $(THREADS) --out build/signoff/$(LANE)

# ----------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------
LANE_VIEWS := build/$(LANE)/views

build/$(LANE)/stamps/views.sum: flow/views.tcl $(SETTINGS) flow/settings/$(LANE).tcl \
                                build/$(LANE)/6_place.odb constraints/$(LANE).func.sdc FORCE
	$(stamp)

$(LANE_VIEWS)/$(LANE)_slow.lib: build/$(LANE)/stamps/views.sum
	@mkdir -p $(@D)
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=SS $(PNR_RUN) flow/views.tcl \
	    2>&1 | tee build/$(LANE)/logs/views_slow.log > /dev/null
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=FF $(PNR_RUN) flow/views.tcl \
	    2>&1 | tee build/$(LANE)/logs/views_fast.log > /dev/null
	LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=TT $(PNR_RUN) flow/views.tcl \
	    2>&1 | tee build/$(LANE)/logs/views_typical.log > /dev/null
	@test -s $(LANE_VIEWS)/$(LANE).lef && test -s $(LANE_VIEWS)/$(LANE)_fast.lib \
	    && test -s $(LANE_VIEWS)/$(LANE)_typical.lib

.PHONY: lane-views
lane-views: $(LANE_VIEWS)/$(LANE)_slow.lib

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
TOP_LIST ?= rtl/top.f
TOP_RTL  := $(TOP_LIST) $(shell cat $(TOP_LIST) 2>/dev/null)
TOP_SDC  := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
TOP_BLOCK_VIEWS := $(LANE_VIEWS)/$(LANE)_slow.lib $(LANE_VIEWS)/$(LANE).lef

LAYOUT_ENV_$(TOP) := BLOCK_LEF=$(LANE_VIEWS)/$(LANE).lef BLOCK_LIB=$(LANE_VIEWS)/$(LANE)_slow.lib

build/$(TOP)/stamps/synth.sum: $(TOP_RTL) $(SYNTH_SCRIPT) flow/settings/common.tcl \
                               constraints/$(TOP).func.sdc $(TOP_BLOCK_VIEWS) FORCE
	$(stamp)

build/$(TOP)/synth/$(TOP).v: build/$(TOP)/stamps/synth.sum
	@mkdir -p $(@D) build/$(TOP)/logs
	$(SYNTH_RUN) $(TOP) $(TOP_LIST) constraints/$(TOP).func.sdc $(@D) $(THREADS) \
	    $(LANE_VIEWS)/$(LANE)_slow.lib 2>&1 | tee build/$(TOP)/logs/synth.log > /dev/null

$(eval $(call layout_stage,$(TOP),1_floorplan,flow/floorplan.tcl,build/$(TOP)/synth/$(TOP).v $(TOP_SDC) $(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,$(TOP),2_power,flow/power.tcl,build/$(TOP)/1_floorplan.odb))
$(eval $(call layout_stage,$(TOP),3_scan,flow/scan_swap.tcl,build/$(TOP)/2_power.odb))
$(eval $(call layout_stage,$(TOP),4_global,flow/global_place.tcl,build/$(TOP)/3_scan.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),5_stitch,flow/scan_stitch.tcl,build/$(TOP)/4_global.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),6_place,flow/place.tcl,flow/report.tcl build/$(TOP)/5_stitch.odb $(TOP_SDC)))

.PHONY: top-synth top-floorplan top-power top-scan top-global top-stitch top-place
top-synth:     build/$(TOP)/synth/$(TOP).v
top-floorplan: build/$(TOP)/1_floorplan.odb
top-power:     build/$(TOP)/2_power.odb
top-scan:      build/$(TOP)/3_scan.odb
top-global:    build/$(TOP)/4_global.odb
top-stitch:    build/$(TOP)/5_stitch.odb
top-place:     build/$(TOP)/6_place.odb

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
.PHONY: lane-floorplan-check top-floorplan-check floorplan-check-bad lane-equivalence
.PHONY: lane-early top-early

lane-floorplan-check: build/$(LANE)/6_place.odb
	python3 scripts/check_floorplan.py $(LANE) build/$(LANE)/6_place.def

top-floorplan-check: build/$(TOP)/6_place.odb
	python3 scripts/check_floorplan.py $(TOP) build/$(TOP)/6_place.def

# The bad case must be caught as a miss of the pin sides (exit 1), not as
# a check that could not run (exit 2).
floorplan-check-bad: build/$(LANE)/6_place.odb
	@status=0; python3 scripts/check_floorplan.py $(LANE) build/$(LANE)/6_place.def \
	    --settings tests/cases/floorplan_bad/$(LANE).tcl > build/$(LANE)/reports/check_bad.txt || status=$$?; \
	cat build/$(LANE)/reports/check_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  pin sides' build/$(LANE)/reports/check_bad.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

# The placed netlist carries scan, port buffers and repairs. Its scan
# outputs are cut, because the RTL ties them low.
lane-equivalence: build/$(LANE)/6_place.odb
	bash $(EQUIV_SCRIPT) $(LANE) rtl/lane.f build/$(LANE)/6_place.v build/$(LANE)/synth/stages \
	    build/$(LANE)/equiv $(THREADS) scan_out

lane-early: build/$(LANE)/6_place.odb
	signoff run signoff/$(LANE).toml --early build/$(LANE)/6_place.def

top-early: build/$(TOP)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth/$(TOP).v

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
.PHONY: pictures
pictures: doc/images/$(LANE)_place.png doc/images/$(TOP)_place.png

# $(call picture,LEVEL,EXTRA_ENVIRONMENT)
define picture
build/$(1)/stamps/pictures.sum: build/$(1)/6_place.odb flow/pictures.tcl flow/settings/common.tcl FORCE
	$$(stamp)

doc/images/$(1)_place.png: build/$(1)/stamps/pictures.sum
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF_FILE=build/$(1)/6_place.def IMAGE=$$@ $(2) \
	    $$(VIEWER_RUN) flow/pictures.tcl 2>&1 | tee build/$(1)/logs/pictures.log > /dev/null
	@test -s $$@
endef

$(eval $(call picture,$(LANE),))
$(eval $(call picture,$(TOP),BLOCK_LEF=$(LANE_VIEWS)/$(LANE).lef))

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
.PHONY: ci clean
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/$(LANE) build/$(TOP)

.PHONY: model-test cases xcheck
model-test:
	python3 -m pytest -q model

cases:
	python3 -m model.generate --all

XCHECK_MODELS := tb/models/fakeram7_256x32.sv tb/models/asap7_icg.sv tb/models/asap7_cells.sv

xcheck:
	$(XCHECK_RUN) -f rtl/top.f $(XCHECK_MODELS) tb/xcheck_tb.sv
