# ======================================================================
# eco.mk
# Functional ECO on the routed databases
# ======================================================================

# The release's RTL, constraints and flow stay as they are and rebuild
# the release databases in build/LEVEL. The patches in eco/ are applied
# in name order to a copy in build/eco/src, which is synthesized for the
# patch and for the proofs, and each level's ECO starts from its routed
# release database. With ECO=1 the level folders are build/eco/LEVEL,
# whose 10_route.odb comes from the rules below. With no patch in eco/
# the copy equals the release and the patch is empty.

ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(shell find rtl model tb tests designs doc -type f -not -path '*/__pycache__/*' -not -path 'doc/images/*' 2>/dev/null | sort)

# Cell views that the patch reads for pin directions and functions
KIT_LEFS    := $(shell printf 'source flow/settings/common.tcl\nputs [join [kit_lefs] " "]\n' | tclsh)
KIT_SS_LIBS := $(shell printf 'source flow/settings/common.tcl\nputs [join [kit_libs SS {L SL R}] " "]\n' | tclsh)

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------
build/eco/stamps/src.sum: scripts/eco_source.py $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(stamp)

$(ECO_SRC)/sources.sum: build/eco/stamps/src.sum
	@mkdir -p build/eco/logs
	python3 scripts/eco_source.py $(ECO_SRC) $(ECO_PATCHES) 2>&1 | tee build/eco/logs/source.log
	cp $< $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/sources.sum

# ----------------------------------------------------------------------
# Synthesis of the patched RTL and the patch of each level
# ----------------------------------------------------------------------
# The top is synthesized against the release lane's slow view, as the
# release was, so that its patch does not wait for the lane's ECO.

# $(call eco_level,LEVEL,LIST,BLOCK_LIBS,PATCH_VIEWS)
define eco_level
build/eco/$(1)/stamps/synth.sum: $(ECO_SRC)/sources.sum $(SYNTH_SCRIPT) flow/settings/common.tcl \
                                 constraints/$(1).func.sdc $(3) FORCE
	$$(stamp)

build/eco/$(1)/synth/$(1).v: build/eco/$(1)/stamps/synth.sum
	@mkdir -p $$(@D) build/eco/$(1)/logs
	$$(SYNTH_RUN) $(1) $(ECO_SRC)/$(2) constraints/$(1).func.sdc $$(@D) $$(THREADS) $(3) \
	    2>&1 | tee build/eco/$(1)/logs/synth.log > /dev/null
	@test -s $$@

# A level with a netlist patch in eco/ takes it as written, else the
# patch is found from the two syntheses.
build/eco/$(1)/stamps/patch.sum: flow/eco_patch.py build/$(1)/synth/$(1).v build/eco/$(1)/synth/$(1).v $(4) \
                                 $(wildcard eco/$(1).netlist.tcl) FORCE
	$$(stamp)

build/eco/$(1)/patch.tcl: build/eco/$(1)/stamps/patch.sum
	@mkdir -p build/eco/$(1)/logs
	if [ -f eco/$(1).netlist.tcl ]; then \
	    cp eco/$(1).netlist.tcl $$@ && echo "eco patch: eco/$(1).netlist.tcl" | tee build/eco/$(1)/logs/patch.log; \
	else \
	    python3 flow/eco_patch.py build/$(1)/synth/$(1).v build/eco/$(1)/synth/$(1).v \
	        --lef $(KIT_LEFS) $(4) --lib $(KIT_SS_LIBS) --out $$@ 2>&1 | tee build/eco/$(1)/logs/patch.log; \
	fi
	@test -s $$@
endef

ECO_TOP_PATCH_VIEWS := build/$(LANE)/final/$(LANE).lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

$(eval $(call eco_level,$(LANE),lane.f,,))
$(eval $(call eco_level,$(TOP),top.f,$(LANE_BLOCK_VIEWS)/$(LANE)_slow.lib,$(ECO_TOP_PATCH_VIEWS)))

# ----------------------------------------------------------------------
# Metal-only patch and timing on the routed databases
# ----------------------------------------------------------------------
# The patch is built from the release's spare cells, so no cell is added,
# removed, moved or resized, and the timing stages only read FF hold and
# SS setup. The top's stages read the ECO lane's views, so that its timing
# sees the lane that is handed off with it.
ECO_LANE_VIEWS := build/eco/$(LANE)/final/$(LANE)_slow.lib build/eco/$(LANE)/final/$(LANE)_fast.lib \
                  build/eco/$(LANE)/final/$(LANE)_typical.lib build/eco/$(LANE)/final/$(LANE).lef
ECO_ENV_$(LANE) :=
ECO_ENV_$(TOP)  := BLOCK_LEF=build/eco/$(LANE)/final/$(LANE).lef BLOCK_VIEWS=build/eco/$(LANE)/final

# $(call eco_stages,LEVEL,VIEWS)
define eco_stages
build/eco/$(1)/stamps/11_patch.sum: flow/eco_spare.tcl flow/spare_map.tcl flow/settings/eco.tcl $(SETTINGS) \
                                    flow/settings/$(1).tcl build/$(1)/10_route.odb build/eco/$(1)/patch.tcl $(2) FORCE
	$$(stamp)

build/eco/$(1)/11_patch.odb: build/eco/$(1)/stamps/11_patch.sum
	@mkdir -p build/eco/$(1)/logs build/eco/$(1)/reports
	LEVEL=$(1) BUILD_DIR=build/eco/$(1) RELEASE_DIR=build/$(1) PATCH=build/eco/$(1)/patch.tcl \
	    $(ECO_ENV_$(1)) $$(PNR_RUN) flow/eco_spare.tcl 2>&1 | tee build/eco/$(1)/logs/11_patch.log > /dev/null
	cp build/$(1)/reports/scan_chains.txt build/eco/$(1)/reports/scan_chains.txt
	@test -s $$@

build/eco/$(1)/stamps/12_hold.sum: flow/eco_timing.tcl flow/report.tcl $(SETTINGS) flow/settings/$(1).tcl \
                                   build/eco/$(1)/11_patch.odb $($(1)_ECO_SDC) FORCE
	$$(stamp)

build/eco/$(1)/12_hold.odb: build/eco/$(1)/stamps/12_hold.sum
	LEVEL=$(1) BUILD_DIR=build/eco/$(1) CORNER=FF STAGE_IN=11_patch STAGE_OUT=12_hold \
	    $(ECO_ENV_$(1)) $$(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee build/eco/$(1)/logs/12_hold.log > /dev/null
	@test -s $$@

build/eco/$(1)/stamps/10_route.sum: flow/eco_timing.tcl flow/report.tcl $(SETTINGS) flow/settings/$(1).tcl \
                                    build/eco/$(1)/12_hold.odb $($(1)_ECO_SDC) FORCE
	$$(stamp)

build/eco/$(1)/10_route.odb: build/eco/$(1)/stamps/10_route.sum
	LEVEL=$(1) BUILD_DIR=build/eco/$(1) CORNER=SS STAGE_IN=12_hold STAGE_OUT=10_route \
	    $(ECO_ENV_$(1)) $$(PNR_RUN) flow/eco_timing.tcl 2>&1 | tee build/eco/$(1)/logs/10_route.log > /dev/null
	@test -s $$@
endef

$(LANE)_ECO_SDC := $(LANE_SDC)
$(TOP)_ECO_SDC  := $(TOP_SDC)
$(eval $(call eco_stages,$(LANE),))
$(eval $(call eco_stages,$(TOP),$(ECO_LANE_VIEWS)))

.PHONY: eco-lane eco-top
eco-lane: build/eco/$(LANE)/10_route.odb
eco-top:  build/eco/$(TOP)/10_route.odb

# The lane's views of one run come with its slow view
ifeq ($(ECO),1)
$(LANE_FINAL)/$(LANE)_fast.lib $(LANE_FINAL)/$(LANE)_typical.lib $(LANE_FINAL)/$(LANE).lef: $(LANE_FINAL)/$(LANE)_slow.lib
	@test -s $@
endif

# ----------------------------------------------------------------------
# Masks against the release
# ----------------------------------------------------------------------
# Each level's ECO GDS is compared with the release's layer by layer. A
# metal-only ECO may change metal and via layers alone, M1 and V0 up.
MASK_PYTHON := $(or $(PYTHON_EXE),python3)
MASK_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_ALLOW  := (M[1-9]|V[0-9]) .*

.PHONY: lane-mask-compare top-mask-compare
lane-mask-compare: build/$(LANE)/final/$(LANE).gds build/eco/$(LANE)/final/$(LANE).gds
top-mask-compare: build/$(TOP)/final/$(TOP).gds build/eco/$(TOP)/final/$(TOP).gds

lane-mask-compare top-mask-compare: %-mask-compare:
	@mkdir -p build/eco/$($*_LEVEL)/reports
	$(MASK_PYTHON) scripts/mask_compare.py build/$($*_LEVEL)/final/$($*_LEVEL).gds \
	    build/eco/$($*_LEVEL)/final/$($*_LEVEL).gds --layers $(MASK_LAYERS) \
	    --allow '$(MASK_ALLOW)' --report build/eco/$($*_LEVEL)/reports/masks.txt
