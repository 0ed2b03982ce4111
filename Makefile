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

# Folders of the routed levels whose timing, views, GDS and own checks
# are made. ECO=1 selects the functional ECO of eco/ on top of the
# release databases, which stay in build/LEVEL.
ifeq ($(ECO),1)
LANE_DIR := build/eco/$(LANE)
TOP_DIR  := build/eco/$(TOP)
else
LANE_DIR := build/$(LANE)
TOP_DIR  := build/$(TOP)
endif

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
$(eval $(call layout_stage,$(LANE),4_spares,flow/spares.tcl,build/$(LANE)/4_global.odb $(LANE_SDC)))
$(eval $(call layout_stage,$(LANE),5_stitch,flow/scan_stitch.tcl,build/$(LANE)/4_spares.odb $(LANE_SDC)))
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
LANE_FINAL := $(LANE_DIR)/final

$(LANE_DIR)/stamps/final_report.sum: flow/final_report.tcl flow/report.tcl $(SETTINGS) \
                                       flow/settings/$(LANE).tcl $(LANE_DIR)/10_route.odb $(LANE_SDC) FORCE
	$(stamp)

$(LANE_DIR)/reports/final_func_ss_setup.txt: $(LANE_DIR)/stamps/final_report.sum
	LEVEL=$(LANE) BUILD_DIR=$(LANE_DIR) CORNER=SS $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee $(LANE_DIR)/logs/final_func_slow.log > /dev/null
	LEVEL=$(LANE) BUILD_DIR=$(LANE_DIR) CORNER=FF $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee $(LANE_DIR)/logs/final_func_fast.log > /dev/null
	LEVEL=$(LANE) BUILD_DIR=$(LANE_DIR) CORNER=FF MODE=shift $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee $(LANE_DIR)/logs/final_shift_fast.log > /dev/null
	@test -s $@ && test -s $(LANE_DIR)/reports/final_shift_ff_hold.txt

# GDS from the routed DEF, with the kit's cells as instances
$(LANE_DIR)/stamps/gds.sum: flow/stream.py $(LANE_DIR)/10_route.odb FORCE
	$(stamp)

$(LANE_FINAL)/$(LANE).gds: $(LANE_DIR)/stamps/gds.sum
	@mkdir -p $(@D)
	$(STREAM_RUN) flow/stream.py -rd def_file=$(LANE_DIR)/10_route.def -rd gds_file=$@ \
	    2>&1 | tee $(LANE_DIR)/logs/gds.log > /dev/null
	@test -s $@

# Abstract and timing views of the routed lane, a corner a run
$(LANE_DIR)/stamps/final_views.sum: flow/views.tcl $(SETTINGS) flow/settings/$(LANE).tcl \
                                      $(LANE_DIR)/10_route.odb constraints/$(LANE).func.sdc FORCE
	$(stamp)

$(LANE_FINAL)/$(LANE)_slow.lib: $(LANE_DIR)/stamps/final_views.sum
	@mkdir -p $(@D)
	for corner in SS FF TT; do \
	    LEVEL=$(LANE) BUILD_DIR=$(LANE_DIR) STAGE=10_route VIEWS_DIR=$(LANE_FINAL) CORNER=$$corner \
	        $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LANE_DIR)/logs/final_views_$$corner.log > /dev/null; \
	done
	@test -s $(LANE_FINAL)/$(LANE).lef && test -s $(LANE_FINAL)/$(LANE)_fast.lib \
	    && test -s $(LANE_FINAL)/$(LANE)_typical.lib

.PHONY: lane-final lane-gds lane-final-views lane-signoff
lane-final:       $(LANE_DIR)/reports/final_func_ss_setup.txt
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
# The top reads the routed lane's abstract and its timing view of each
# corner. CI, which routes nothing, gives it the placed lane's views
# (LANE_BLOCK_VIEWS=build/bwdet_lane/views) to reach the top's placement.
LANE_BLOCK_VIEWS ?= build/$(LANE)/final
TOP_BLOCK_VIEWS := $(LANE_BLOCK_VIEWS)/$(LANE)_slow.lib $(LANE_BLOCK_VIEWS)/$(LANE)_fast.lib \
                   $(LANE_BLOCK_VIEWS)/$(LANE)_typical.lib $(LANE_BLOCK_VIEWS)/$(LANE).lef

LAYOUT_ENV_$(TOP) := BLOCK_LEF=$(LANE_BLOCK_VIEWS)/$(LANE).lef BLOCK_VIEWS=$(LANE_BLOCK_VIEWS)

# Timing, views and checks of the routed top read the views of the lane
# that is handed off with it
FINAL_ENV_$(LANE) :=
FINAL_ENV_$(TOP)  := BLOCK_LEF=$(LANE_FINAL)/$(LANE).lef BLOCK_VIEWS=$(LANE_FINAL)

build/$(TOP)/stamps/synth.sum: $(TOP_RTL) $(SYNTH_SCRIPT) flow/settings/common.tcl \
                               constraints/$(TOP).func.sdc $(TOP_BLOCK_VIEWS) FORCE
	$(stamp)

build/$(TOP)/synth/$(TOP).v: build/$(TOP)/stamps/synth.sum
	@mkdir -p $(@D) build/$(TOP)/logs
	$(SYNTH_RUN) $(TOP) $(TOP_LIST) constraints/$(TOP).func.sdc $(@D) $(THREADS) \
	    $(LANE_BLOCK_VIEWS)/$(LANE)_slow.lib 2>&1 | tee build/$(TOP)/logs/synth.log > /dev/null

$(eval $(call layout_stage,$(TOP),1_floorplan,flow/floorplan.tcl,build/$(TOP)/synth/$(TOP).v $(TOP_SDC) $(TOP_BLOCK_VIEWS)))
$(eval $(call layout_stage,$(TOP),2_power,flow/power.tcl,build/$(TOP)/1_floorplan.odb))
$(eval $(call layout_stage,$(TOP),3_scan,flow/scan_swap.tcl,build/$(TOP)/2_power.odb))
$(eval $(call layout_stage,$(TOP),4_global,flow/global_place.tcl,build/$(TOP)/3_scan.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),4_spares,flow/spares.tcl,build/$(TOP)/4_global.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),5_stitch,flow/scan_stitch.tcl,build/$(TOP)/4_spares.odb $(TOP_SDC)))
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
# Top routing
# ----------------------------------------------------------------------
$(eval $(call layout_stage,$(TOP),7_cts,flow/clock_tree.tcl,flow/report.tcl build/$(TOP)/6_place.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),8_repair,flow/repair.tcl,flow/report.tcl build/$(TOP)/7_cts.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),8_shift,flow/shift_hold.tcl,flow/report.tcl build/$(TOP)/8_repair.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),9_groute,flow/global_route.tcl,flow/report.tcl build/$(TOP)/8_shift.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),10_detail,flow/detail_route.tcl,build/$(TOP)/9_groute.odb $(TOP_SDC)))
$(eval $(call layout_stage,$(TOP),10_route,flow/eco_hold.tcl,flow/report.tcl build/$(TOP)/10_detail.odb $(TOP_SDC)))

.PHONY: top-cts top-repair top-shift top-groute top-detail top-route
top-cts:    build/$(TOP)/7_cts.odb
top-repair: build/$(TOP)/8_repair.odb
top-shift:  build/$(TOP)/8_shift.odb
top-groute: build/$(TOP)/9_groute.odb
top-detail: build/$(TOP)/10_detail.odb
top-route:  build/$(TOP)/10_route.odb

# Timing of the routed top, functional at SS and FF and shift at FF
TOP_FINAL := $(TOP_DIR)/final

$(TOP_DIR)/stamps/final_report.sum: flow/final_report.tcl flow/report.tcl $(SETTINGS) \
                                      flow/settings/$(TOP).tcl $(TOP_DIR)/10_route.odb $(TOP_SDC) FORCE
	$(stamp)

$(TOP_DIR)/reports/final_func_ss_setup.txt: $(TOP_DIR)/stamps/final_report.sum
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) CORNER=SS $(FINAL_ENV_$(TOP)) $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee $(TOP_DIR)/logs/final_func_slow.log > /dev/null
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) CORNER=FF $(FINAL_ENV_$(TOP)) $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee $(TOP_DIR)/logs/final_func_fast.log > /dev/null
	LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) CORNER=FF MODE=shift $(FINAL_ENV_$(TOP)) $(PNR_RUN) flow/final_report.tcl \
	    2>&1 | tee $(TOP_DIR)/logs/final_shift_fast.log > /dev/null
	@test -s $@ && test -s $(TOP_DIR)/reports/final_shift_ff_hold.txt

# GDS of the routed top, with the lane as an instance of its own GDS. The
# kit ships the SRAM as an abstract only, so it stays an empty cell.
TOP_MACRO_LEFS := $(LANE_FINAL)/$(LANE).lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
TOP_MACRO_GDS  := $(LANE_FINAL)/$(LANE).gds

$(TOP_DIR)/stamps/gds.sum: flow/stream.py $(TOP_DIR)/10_route.odb $(TOP_MACRO_LEFS) $(TOP_MACRO_GDS) FORCE
	$(stamp)

$(TOP_FINAL)/$(TOP).gds: $(TOP_DIR)/stamps/gds.sum
	@mkdir -p $(@D)
	$(STREAM_RUN) flow/stream.py -rd def_file=$(TOP_DIR)/10_route.def -rd gds_file=$@ \
	    -rd macro_lefs="$(TOP_MACRO_LEFS)" -rd macro_gds="$(TOP_MACRO_GDS)" \
	    2>&1 | tee $(TOP_DIR)/logs/gds.log > /dev/null
	@test -s $@

.PHONY: top-final top-gds top-signoff
top-final: $(TOP_DIR)/reports/final_func_ss_setup.txt
top-gds:   $(TOP_FINAL)/$(TOP).gds

# The whole sign-off of the routed top takes over two hours on 4 threads,
# most of it in the design rule check of 166 windows.
top-signoff: top-final top-gds
	signoff run signoff/$(TOP).toml -j $(THREADS) --out build/signoff/$(TOP)

# ----------------------------------------------------------------------
# Functional ECO
# ----------------------------------------------------------------------
include flow/eco.mk

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
.PHONY: lane-floorplan-check top-floorplan-check floorplan-check-bad lane-equivalence
.PHONY: lane-early top-early

# The release's placement, or with ECO=1 the patched routed database
ifeq ($(ECO),1)
lane-floorplan-check: $(LANE_DIR)/10_route.odb
	python3 scripts/check_floorplan.py $(LANE) $(LANE_DIR)/10_route.def \
	    --start-def build/$(LANE)/3_scan.def

top-floorplan-check: $(TOP_DIR)/10_route.odb
	python3 scripts/check_floorplan.py $(TOP) $(TOP_DIR)/10_route.def \
	    --start-def build/$(TOP)/3_scan.def --lane-lef $(LANE_FINAL)/$(LANE).lef
else
lane-floorplan-check: build/$(LANE)/6_place.odb
	python3 scripts/check_floorplan.py $(LANE) build/$(LANE)/6_place.def

top-floorplan-check: build/$(TOP)/6_place.odb
	python3 scripts/check_floorplan.py $(TOP) build/$(TOP)/6_place.def \
	    --lane-lef $(LANE_BLOCK_VIEWS)/$(LANE).lef
endif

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
pictures: doc/images/$(LANE)_place.png doc/images/$(TOP)_place.png \
          doc/images/$(LANE)_route.png doc/images/$(TOP)_route.png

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
$(eval $(call picture,$(TOP),BLOCK_LEF=$(LANE_FINAL)/$(LANE).lef))

# $(call routed_picture,LEVEL,EXTRA_ENVIRONMENT)
define routed_picture
build/$(1)/stamps/routed_picture.sum: build/$(1)/10_route.odb flow/pictures.tcl flow/settings/common.tcl FORCE
	$$(stamp)

doc/images/$(1)_route.png: build/$(1)/stamps/routed_picture.sum
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF_FILE=build/$(1)/10_route.def IMAGE=$$@ ROUTED=1 $(2) \
	    $$(VIEWER_RUN) flow/pictures.tcl 2>&1 | tee build/$(1)/logs/routed_picture.log > /dev/null
	@test -s $$@
endef

$(eval $(call routed_picture,$(LANE),))
$(eval $(call routed_picture,$(TOP),BLOCK_LEF=$(LANE_FINAL)/$(LANE).lef))

# ----------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------
# Rebuilds both levels to GDS, signs off the lane and then the top, and
# runs the own scripts. RELEASE=1 applies the release bars, RECORD=1
# writes the figures to runs/signoff.csv and KEEP_GOING=1 runs every step
# after a failure.
# The sign-off command refuses to record in a release run.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
ifeq ($(RELEASE)$(RECORD),11)
$(error RELEASE=1 and RECORD=1 cannot be combined: record in a run of its own)
endif

.PHONY: signoff signoff-eco
signoff:
	THREADS=$(THREADS) SIGNOFF_FLAGS="$(strip $(SIGNOFF_FLAGS))" KEEP_GOING=$(KEEP_GOING) ECO=$(ECO) \
	    bash scripts/signoff_all.sh

# The release rebuilt, the ECO of eco/ applied, and both levels signed off
# on the ECO's configurations
signoff-eco:
	$(MAKE) --no-print-directory signoff ECO=1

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

# With ECO=1 the patched RTL
ifeq ($(ECO),1)
xcheck: $(ECO_SRC)/sources.sum
	$(XCHECK_RUN) -f $(ECO_SRC)/top.f $(addprefix $(ECO_SRC)/,$(XCHECK_MODELS)) $(ECO_SRC)/tb/xcheck_tb.sv
else
xcheck:
	$(XCHECK_RUN) -f rtl/top.f $(XCHECK_MODELS) tb/xcheck_tb.sv
endif

# ----------------------------------------------------------------------
# Long overload run of the top
# ----------------------------------------------------------------------
# The case drops_long drops 600 triggers in about 37,000 instants, far
# beyond the time budget of the sign-off runs, so it runs on its own and
# is generated into the build folder. With ECO=1 the patched copy's
# model, RTL and testbench run it.
ifeq ($(ECO),1)
DROPS_DIR     := build/drops/eco
DROPS_SRC     := $(ECO_SRC)
DROPS_SOURCES := $(ECO_SRC)/sources.sum
else
DROPS_DIR     := build/drops
DROPS_SRC     := .
DROPS_SOURCES := $(wildcard model/*.py)
endif

TOP_BENCH_FILES := tb/models/asap7_icg.sv tb/models/asap7_cells.sv tb/models/fakeram7_256x32.sv \
                   tb/bwdet_top_tb.sv
DROPS_BENCH     := $(abspath $(addprefix $(DROPS_SRC)/,$(TOP_BENCH_FILES)))
DROPS_CASE      := $(DROPS_DIR)/cases/top/drops_long/meta.hex
DROPS_EDIT      := drop_count <= (drop_count + 16'd1) \& ~16'h0200;

$(DROPS_DIR)/stamps/cases.sum: $(DROPS_SOURCES) FORCE
	$(stamp)

$(DROPS_CASE): $(DROPS_DIR)/stamps/cases.sum
	@start=$$SECONDS; cd $(DROPS_SRC) && python3 -m model.generate --case drops_long \
	    --out $(abspath $(DROPS_DIR)/cases) > $(abspath $(DROPS_DIR))/generate.log 2>&1; \
	status=$$?; echo "drops_long generated in $$((SECONDS - start)) s (exit $$status)"; exit $$status
	@test -s $@

# The testbench reads its cases from tests/cases of the folder that it
# runs in, because release 1.1's testbench takes no cases folder. Each run
# therefore starts in a folder of its own, whose rtl is the RTL under test
# and whose tests/cases is the generated folder.
# $(call drops_folder,FOLDER)
define drops_folder
	@rm -rf $(1) && mkdir -p $(1)/tests
	@ln -s $(abspath $(DROPS_DIR)/cases) $(1)/tests/cases
endef

# $(call drops_bench,FOLDER,LOG)
define drops_bench
	start=$$SECONDS; status=0; \
	(cd $(1) && $(LONG_BENCH_RUN) -f rtl/top.f $(DROPS_BENCH) +test=drops_long) > $(2) 2>&1 || status=$$?; \
	seconds=$$((SECONDS - start)); \
	grep '^ERROR\|^FIGURE\|^BENCH' $(2); \
	drops=$$(sed -n 's/^FIGURE drops \([0-9][0-9]*\)$$/\1/p' $(2)); \
	last=$$(tail -n 1 $(2))
endef

.PHONY: top-drops top-drops-bad
top-drops: $(DROPS_CASE)
	$(call drops_folder,$(DROPS_DIR)/run)
	@ln -s $(abspath $(DROPS_SRC)/rtl) $(DROPS_DIR)/run/rtl
	@$(call drops_bench,$(DROPS_DIR)/run,$(DROPS_DIR)/top_drops.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$${drops:-0}" -ge 512 ]; then \
	    echo "top-drops: PASS, DROPS $$drops, bench run $$seconds s"; \
	else \
	    echo "top-drops: FAIL (exit $$status, DROPS $${drops:-not printed}, log $(DROPS_DIR)/top_drops.log)"; \
	    exit 1; \
	fi

# The copy holds bit 9 of the drop counter at 0, and the DROPS read at the
# end must be the run's only error
top-drops-bad: $(DROPS_CASE)
	$(call drops_folder,$(DROPS_DIR)/bad)
	@cp -r $(DROPS_SRC)/rtl $(DROPS_DIR)/bad/rtl
	@sed -i "s/drop_count <= drop_count + 16'd1;/$(DROPS_EDIT)/" $(DROPS_DIR)/bad/rtl/top/search_control.sv
	@grep -qF "$(subst \&,&,$(DROPS_EDIT))" $(DROPS_DIR)/bad/rtl/top/search_control.sv \
	    || { echo "top-drops-bad: the edit of drop_count did not apply"; exit 1; }
	@$(call drops_bench,$(DROPS_DIR)/bad,$(DROPS_DIR)/top_drops_bad.log); \
	errors=$$(grep -c '^ERROR' $(DROPS_DIR)/top_drops_bad.log); \
	misses=$$(grep -c '^ERROR .*: read of 024 at instant' $(DROPS_DIR)/top_drops_bad.log); \
	if [ "$$last" = "BENCH FAIL" ] && [ $$misses -ge 1 ] && [ $$errors -eq $$misses ]; then \
	    echo "bad case caught, DROPS $$drops, bench run $$seconds s"; \
	else \
	    echo "bad case not caught (exit $$status, $$errors errors, $$misses on DROPS)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Ratio copy of the pair units
# ----------------------------------------------------------------------
# The copy holds its first value instead of following the ratio, and the
# assertion on the ratio of every threshold must stop the link_ratio_at run.
RATIO_BAD_DIR  := build/link_ratio_bad
RATIO_BAD_EDIT := link_ratio_copy <= link_ratio_copy;

.PHONY: link-ratio-bad
link-ratio-bad:
	@rm -rf $(RATIO_BAD_DIR) && mkdir -p $(RATIO_BAD_DIR)/tests
	@ln -s $(abspath tests/cases) $(RATIO_BAD_DIR)/tests/cases
	@cp -r rtl $(RATIO_BAD_DIR)/rtl
	@sed -i 's/link_ratio_copy <= link_ratio;/$(RATIO_BAD_EDIT)/' $(RATIO_BAD_DIR)/rtl/top/pair_unit.sv
	@grep -qF "$(RATIO_BAD_EDIT)" $(RATIO_BAD_DIR)/rtl/top/pair_unit.sv \
	    || { echo "link-ratio-bad: the edit of the copy did not apply"; exit 1; }
	@status=0; (cd $(RATIO_BAD_DIR) && $(LONG_BENCH_RUN) -f rtl/top.f $(abspath $(TOP_BENCH_FILES)) \
	    +test=link_ratio_at) > $(RATIO_BAD_DIR)/bench.log 2>&1 || status=$$?; \
	failures=$$(grep -c 'pair_unit.sv.*$(SIM_ASSERTION_FAILED)' $(RATIO_BAD_DIR)/bench.log); \
	if [ $$status -ne 0 ] && [ $$failures -ge 1 ]; then \
	    echo "bad case caught, $$failures assertion failures in the pair units"; \
	else \
	    echo "bad case not caught (exit $$status, $$failures assertion failures)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Own checks of the routed levels
# ----------------------------------------------------------------------
# These read what lane-final (or the top's final timing) left in the
# build folder and build nothing, so a missing file fails the check.
# Crossings and flat timing link a level's final netlist with those of
# its blocks and read each block's SPEF under its instance.
LANE_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_lane$(index))
CELL_LIBERTY   := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*

lane_LEVEL    := $(LANE)
lane_DIR      := $(LANE_DIR)
lane_NETLISTS := $(LANE_DIR)/10_route.v
lane_SPEFS     = SPEF=$(LANE_DIR)/$(LANE).$(1).spef
lane_SCAN     := --netlist $(LANE_DIR)/10_route.v --chains $(LANE_DIR)/reports/scan_chains.txt \
                 --clock clk_root --clock clk_half --clock clk_qtr --hold scan_en=1

top_LEVEL     := $(TOP)
top_DIR       := $(TOP_DIR)
top_NETLISTS  := $(TOP_DIR)/10_route.v $(LANE_DIR)/10_route.v
top_SPEFS      = SPEF=$(TOP_DIR)/$(TOP).$(1).spef \
                 BLOCK_SPEFS="$(foreach instance,$(LANE_INSTANCES),$(instance) $(LANE_DIR)/$(LANE).$(1).spef)"
top_SCAN      := --netlist $(TOP_DIR)/10_route.v --netlist $(LANE_DIR)/10_route.v \
                 --model tb/models/fakeram7_256x32.sv \
                 --chains $(TOP_DIR)/reports/scan_chains.txt --block-chains $(LANE_DIR)/reports/scan_chains.txt \
                 --clock clk_root --clock hclk --hold test_mode=1 --hold scan_en=1

.PHONY: lane-crossings lane-flat-timing lane-clock-targets lane-scan-shift lane-own-checks
.PHONY: top-crossings top-flat-timing top-clock-targets top-scan-shift top-own-checks

# Crossing report at SS and FF, handed off from final/
lane-crossings top-crossings: %-crossings:
	@mkdir -p $($*_DIR)/reports $($*_DIR)/logs $($*_DIR)/final
	@status=0; \
	for corner in ss ff; do \
	    rm -f $($*_DIR)/reports/crossings_$$corner.txt; \
	    LEVEL=$($*_LEVEL) BUILD_DIR=$($*_DIR) CORNER=$${corner^^} NETLISTS="$($*_NETLISTS)" \
	        $(call $*_SPEFS,$$corner) REPORT=$($*_DIR)/reports/crossings_$$corner.txt \
	        $(TIMER_RUN) scripts/crossing_report.tcl > $($*_DIR)/logs/crossings_$$corner.log 2>&1 \
	        || status=1; \
	    grep -h '^crossings:\|^Error' $($*_DIR)/logs/crossings_$$corner.log; \
	    cat $($*_DIR)/reports/crossings_$$corner.txt 2>/dev/null; echo; \
	done > $($*_DIR)/final/$($*_LEVEL)_crossings.txt; \
	grep -h '^crossings:\|^Error' $($*_DIR)/logs/crossings_*.log; \
	exit $$status

# Setup at SS and hold at FF, in both modes
lane-flat-timing top-flat-timing: %-flat-timing:
	@mkdir -p $($*_DIR)/reports $($*_DIR)/logs
	@status=0; \
	for mode in func shift; do \
	    for corner in ss ff; do \
	        rm -f $($*_DIR)/reports/flat_$${mode}_$$corner.txt; \
	        LEVEL=$($*_LEVEL) BUILD_DIR=$($*_DIR) CORNER=$${corner^^} MODE=$$mode \
	            NETLISTS="$($*_NETLISTS)" $(call $*_SPEFS,$$corner) \
	            REPORT=$($*_DIR)/reports/flat_$${mode}_$$corner.txt \
	            $(TIMER_RUN) scripts/flat_timing.tcl > $($*_DIR)/logs/flat_$${mode}_$$corner.log 2>&1 \
	            || status=1; \
	        grep -h '^timing:\|^flat timing:\|^Error' $($*_DIR)/logs/flat_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$status

# Skew, insertion delay and SLVT share from the routed database
lane-clock-targets top-clock-targets: %-clock-targets:
	@mkdir -p $($*_DIR)/reports $($*_DIR)/logs
	@status=0; \
	for corner in SS FF; do \
	    rm -f $($*_DIR)/reports/clock_targets_$${corner,,}.txt; \
	    LEVEL=$($*_LEVEL) BUILD_DIR=$($*_DIR) CORNER=$$corner $(FINAL_ENV_$($*_LEVEL)) \
	        REPORT=$($*_DIR)/reports/clock_targets_$${corner,,}.txt \
	        $(PNR_RUN) scripts/clock_targets.tcl > $($*_DIR)/logs/clock_targets_$${corner,,}.log 2>&1 \
	        || status=1; \
	    grep -h '^clock targets:\|^Error' $($*_DIR)/logs/clock_targets_$${corner,,}.log; \
	done; \
	exit $$status

# Shift through every chain of the final netlist
lane-scan-shift top-scan-shift: %-scan-shift:
	@mkdir -p $($*_DIR)/reports
	@rm -f $($*_DIR)/reports/scan_shift.txt
	python3 scripts/scan_shift_sim.py $($*_LEVEL) $($*_SCAN) --libraries "$(CELL_LIBERTY)" \
	    --simulator "$(SCAN_SIM_RUN)" --work $($*_DIR)/scan_shift \
	    --report $($*_DIR)/reports/scan_shift.txt

lane-own-checks top-own-checks: %-own-checks:
	@status=0; \
	for check in crossings flat-timing clock-targets scan-shift; do \
	    $(MAKE) --no-print-directory $*-$$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# Bad cases of the own checks
# ----------------------------------------------------------------------
# Each case must fail as a miss (exit 1 with the miss in the report),
# not as a check that could not run.
LATE_CLOCK := LEVEL=$(LANE) BUILD_DIR=build/$(LANE) TOP_MODULE=late_clock \
              NETLISTS=tests/cases/late_clock/late_clock.v SPEF=tests/cases/late_clock/late_clock.spef \
              SDC=tests/cases/late_clock/late_clock.sdc
BAD_DIR    := build/own_checks_bad

.PHONY: own-checks-bad crossings-bad flat-timing-bad clock-targets-bad scan-shift-bad
own-checks-bad: crossings-bad flat-timing-bad clock-targets-bad scan-shift-bad

crossings-bad:
	@mkdir -p $(BAD_DIR) && rm -rf $(BAD_DIR)/crossings*
	@status=0; $(LATE_CLOCK) CORNER=SS REPORT=$(BAD_DIR)/crossings.txt \
	    $(TIMER_RUN) scripts/crossing_report.tcl > $(BAD_DIR)/crossings.log 2>&1 || status=$$?; \
	cat $(BAD_DIR)/crossings.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  1 pairs' $(BAD_DIR)/crossings.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

flat-timing-bad:
	@mkdir -p $(BAD_DIR) && rm -rf $(BAD_DIR)/flat_timing*
	@status=0; $(LATE_CLOCK) CORNER=FF REPORT=$(BAD_DIR)/flat_timing.txt \
	    $(TIMER_RUN) scripts/flat_timing.tcl > $(BAD_DIR)/flat_timing.log 2>&1 || status=$$?; \
	grep '^timing:\|^flat timing:\|^Error' $(BAD_DIR)/flat_timing.log; \
	if [ $$status -eq 1 ] && grep -q '^flat timing: FAIL hold func FF on clk_half' $(BAD_DIR)/flat_timing.log; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

clock-targets-bad: build/$(LANE)/6_place.odb
	@mkdir -p $(BAD_DIR) && rm -rf $(BAD_DIR)/clock_targets*
	@status=0; LEVEL=$(LANE) BUILD_DIR=build/$(LANE) CORNER=SS STAGE=6_place \
	    EDIT=tests/cases/slvt_heavy/flavour_swap.tcl \
	    REPORT=$(BAD_DIR)/clock_targets.txt $(PNR_RUN) scripts/clock_targets.tcl \
	    > $(BAD_DIR)/clock_targets.log 2>&1 || status=$$?; \
	cat $(BAD_DIR)/clock_targets.txt; \
	if [ $$status -eq 1 ] && grep -q '^$(LANE) .*FAIL$$' $(BAD_DIR)/clock_targets.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

scan-shift-bad:
	@mkdir -p $(BAD_DIR) && rm -rf $(BAD_DIR)/scan_shift*
	@status=0; python3 scripts/scan_shift_sim.py scan_skip --netlist tests/cases/scan_skip/scan_skip.v \
	    --chains tests/cases/scan_skip/scan_chains.txt --clock clk_root --hold scan_en=1 \
	    --libraries "$(CELL_LIBERTY)" --simulator "$(SCAN_SIM_RUN)" --work $(BAD_DIR)/scan_shift \
	    --report $(BAD_DIR)/scan_shift.txt || status=$$?; \
	cat $(BAD_DIR)/scan_shift.txt; \
	if [ $$status -eq 1 ] && grep -q '^ *1 .*FAIL$$' $(BAD_DIR)/scan_shift.txt \
	    && grep -q '^ *0 .*PASS$$' $(BAD_DIR)/scan_shift.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
include flow/spares.mk
include flow/handoff.mk
