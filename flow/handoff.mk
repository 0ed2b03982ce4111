# ======================================================================
# handoff.mk
# Hand-off views of the routed lane and top
# ======================================================================

ifndef HANDOFF_MK
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))

HANDOFF      := $(if $(filter 1,$(ECO)),build/eco/handoff,build/handoff)
HANDOFF_WORK := $(HANDOFF)_work

# Routed folder of each level
DIR_$(LANE) := $(LANE_DIR)
DIR_$(TOP)  := $(TOP_DIR)
HANDOFF_STEP  = python3 scripts/handoff_steps.py run --times $(HANDOFF_WORK)/times.txt

# The top's runs read the lane views that it was built with.
HANDOFF_ENV_$(LANE) :=
HANDOFF_ENV_$(TOP)  := BLOCK_LEF=$(LANE_FINAL)/$(LANE).lef BLOCK_VIEWS=$(LANE_FINAL)

HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
LOWER_SS := ss
LOWER_TT := tt
LOWER_FF := ff

HANDOFF_LIBS    := $(foreach level,$(LANE) $(TOP),$(foreach name,slow typical fast,$(HANDOFF)/$(level)_$(name).lib))
HANDOFF_SDCS    := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,\
                       $(HANDOFF)/$(level).$(mode).$(corner).sdc)))
HANDOFF_COPIES  := $(foreach level,$(LANE) $(TOP),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).v \
                       $(HANDOFF)/$(level).ss.spef $(HANDOFF)/$(level).ff.spef) $(HANDOFF)/$(LANE).tt.spef

.PHONY: handoff handoff-views handoff-sdc-bad handoff-pins-bad handoff-context-bad handoff-liberty-probe

# ----------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------
# Every view is written again from the routed databases in build/, which
# must be those of one build: the input check fails on a product of
# another route instead of making it again. The steps run side by side,
# one thread each, up to THREADS at a time. A failed check leaves its
# report in place and fails the target once every view is written.
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_MK) -k -j$(THREADS) \
	    THREADS=1 handoff-views || status=1; \
	python3 scripts/handoff_steps.py manifest --handoff $(HANDOFF) || status=1; \
	echo "handoff: wall time of each step"; sort -k1,1 -s $(HANDOFF_WORK)/times.txt | sed 's/^/    /'; \
	grep -h '^PASS\|^FAIL' $(HANDOFF)/sdc_check.txt $(HANDOFF)/pin_order.txt 2>/dev/null | sed 's/^/    /'; \
	for report in $(CONTEXT_REPORT_SS) $(CONTEXT_REPORT_FF); do \
	    head -1 $$report 2>/dev/null | sed 's/^/    /'; \
	    grep -h '^PASS  model\|^FAIL  model' $$report 2>/dev/null | sed 's/^/    /'; \
	done; \
	grep -h '^crossings:' $(HANDOFF)/$(TOP)_crossings.txt 2>/dev/null | sed 's/^/    /'; \
	if [ $$status -eq 0 ]; then echo "handoff: PASS, views in $(HANDOFF)"; \
	else echo "handoff: FAIL, see above and $(HANDOFF_WORK)/logs"; fi; \
	exit $$status

# The flat top's crossings, SDC reads and chip reading take longest, so
# they start first.
handoff-views: $(HANDOFF_WORK)/crossings.ok $(HANDOFF_WORK)/sdc_check.ok $(HANDOFF_WORK)/context.ok \
               $(HANDOFF_COPIES) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
               $(foreach level,$(LANE) $(TOP),$(HANDOFF)/$(level).lef $(HANDOFF)/$(level).pg.v) \
               $(HANDOFF_WORK)/pin_order.ok $(HANDOFF)/README.txt

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
$(HANDOFF_WORK)/inputs.txt: FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff_steps.py inputs --report $@ --lane-dir $(LANE_DIR) --top-dir $(TOP_DIR) \
	    $(if $(filter 1,$(ECO)),--eco)

# Layout, netlists and the SPEF of the final timing runs
$(HANDOFF)/%.gds: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $(@D)
	cp $(DIR_$*)/final/$*.gds $@

$(HANDOFF)/%.v: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $(@D)
	cp $(DIR_$*)/10_route.v $@

$(HANDOFF)/%.spef: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $(@D)
	cp $(DIR_$(basename $*))/$*.spef $@

# The top's final timing runs extract SS and FF only, so its TT SPEF is
# extracted here, ahead of every step that reads it.
$(HANDOFF)/$(TOP).tt.spef: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $(@D)
	@$(HANDOFF_STEP) --name "extract $(TOP) TT" --log $(HANDOFF_WORK)/logs/extract_$(TOP)_TT.log -- \
	    env LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) CORNER=TT SPEF=$@ $(HANDOFF_ENV_$(TOP)) \
	    $(PNR_RUN) flow/handoff_extract.tcl
	@test -s $@

# Flat reads of a level at a corner, the top with every lane's SPEF under
# its instance
HANDOFF_SPEFS_$(LANE) = SPEF=$(HANDOFF)/$(LANE).$(1).spef
HANDOFF_SPEFS_$(TOP)  = SPEF=$(HANDOFF)/$(TOP).$(1).spef \
                        BLOCK_SPEFS="$(foreach instance,$(LANE_INSTANCES),$(instance) $(HANDOFF)/$(LANE).$(1).spef)"
NETLISTS_$(LANE) = $(lane_NETLISTS)
NETLISTS_$(TOP)  = $(top_NETLISTS)

# ----------------------------------------------------------------------
# Standalone SDC
# ----------------------------------------------------------------------
# The clock arrivals that the port budgets count from are read with the
# level's own constraints at each corner, and the port slack of both
# constraints at that corner for the comparison in sdc_check.txt. Each
# corner has a standalone SDC of its own.

# $(call handoff_arrivals,LEVEL,MODE,CORNER)
define handoff_arrivals
$(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).txt: $(HANDOFF_WORK)/inputs.txt $(HANDOFF)/$(1).$(LOWER_$(3)).spef
	@mkdir -p $$(@D)
	@$$(HANDOFF_STEP) --name "arrivals $(1) $(2) $(3)" --log $(HANDOFF_WORK)/logs/arrivals_$(1)_$(2)_$(3).log -- \
	    env LEVEL=$(1) BUILD_DIR=$(DIR_$(1)) MODE=$(2) CORNER=$(3) SPEF=$(HANDOFF)/$(1).$(LOWER_$(3)).spef \
	    OUTPUT=$$@ $(HANDOFF_ENV_$(1)) $$(PNR_RUN) flow/handoff_arrivals.tcl
	@test -s $$@

$(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).standalone.txt: $(HANDOFF)/$(1).$(2).$(LOWER_$(3)).sdc
	@$$(HANDOFF_STEP) --name "standalone slack $(1) $(2) $(3)" \
	    --log $(HANDOFF_WORK)/logs/standalone_$(1)_$(2)_$(3).log -- \
	    env LEVEL=$(1) BUILD_DIR=$(DIR_$(1)) MODE=$(2) CORNER=$(3) SPEF=$(HANDOFF)/$(1).$(LOWER_$(3)).spef \
	    SDC=$(HANDOFF)/$(1).$(2).$(LOWER_$(3)).sdc OUTPUT=$$@ $(HANDOFF_ENV_$(1)) $$(PNR_RUN) flow/handoff_arrivals.tcl
	@test -s $$@
endef

# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF)/$(1).$(2).$(LOWER_$(3)).sdc: constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl \
                                        $(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).txt
	@mkdir -p $$(@D)
	tclsh scripts/handoff_sdc.tcl constraints/$(1).$(2).sdc $(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).txt $(3) $$@

$(HANDOFF_WORK)/sdc/$(1).$(2).$(LOWER_$(3)).model.sdc: constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl \
                                                       $(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).txt
	@mkdir -p $$(@D)
	tclsh scripts/handoff_sdc.tcl constraints/$(1).$(2).sdc $(HANDOFF_WORK)/arrivals/$(1).$(2).$(3).txt $(3) $$@ \
	    -no_driving_cell
endef

# Each SDC is read once by the timer at its own corner with the final
# netlist and that corner's SPEF, the top flat with its lanes. A step is
# done once its report is written, pass or fail, and sdc_check.txt then
# gives the verdict.

# $(call handoff_sdc_check,LEVEL,MODE,CORNER)
define handoff_sdc_check
$(HANDOFF_WORK)/sdc_check/$(1).$(2).$(LOWER_$(3)).done: $(HANDOFF)/$(1).$(2).$(LOWER_$(3)).sdc \
                                                        $(HANDOFF)/$(1).$(LOWER_$(3)).spef $(HANDOFF)/$(LANE).$(LOWER_$(3)).spef
	@mkdir -p $$(@D)
	@rm -f $(HANDOFF_WORK)/sdc_check/$(1).$(2).$(LOWER_$(3)).txt
	@$$(HANDOFF_STEP) --name "sdc check $(1) $(2) $(3)" --log $(HANDOFF_WORK)/logs/sdc_check_$(1)_$(2)_$(3).log -- \
	    env LEVEL=$(1) BUILD_DIR=$(DIR_$(1)) CORNER=$(3) MODE=$(2) NETLISTS="$$(NETLISTS_$(1))" \
	    $$(call HANDOFF_SPEFS_$(1),$(LOWER_$(3))) SDC=$(HANDOFF)/$(1).$(2).$(LOWER_$(3)).sdc \
	    REPORT=$(HANDOFF_WORK)/sdc_check/$(1).$(2).$(LOWER_$(3)).txt \
	    $$(TIMER_RUN) scripts/handoff_sdc_check.tcl || true
	@grep -q '^PASS\|^FAIL' $(HANDOFF_WORK)/sdc_check/$(1).$(2).$(LOWER_$(3)).txt
	@touch $$@
endef

$(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_arrivals,$(level),$(mode),$(corner)))\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner)))\
    $(eval $(call handoff_sdc_check,$(level),$(mode),$(corner))))))

HANDOFF_SDC_CHECKS := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,\
                          $(HANDOFF_WORK)/sdc_check/$(level).$(mode).$(corner).done)))
HANDOFF_SLACKS     := $(foreach level,$(LANE) $(TOP),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                          $(HANDOFF_WORK)/arrivals/$(level).$(mode).$(corner).standalone.txt)))

$(HANDOFF_WORK)/sdc_check.ok: $(HANDOFF_SDC_CHECKS) $(HANDOFF_SLACKS)
	python3 scripts/handoff_steps.py sdc --checks $(HANDOFF_WORK)/sdc_check --arrivals $(HANDOFF_WORK)/arrivals \
	    --output $(HANDOFF)/sdc_check.txt
	@touch $@

# ----------------------------------------------------------------------
# Timing models, abstracts and netlists with supplies
# ----------------------------------------------------------------------
# One corner a run, from the functional constraints of that corner
# without driving cells. The SS run also writes the abstract, the netlist
# with supplies and the lane's pin list.

# $(call handoff_views,LEVEL,CORNER,NAME)
define handoff_views
$(HANDOFF)/$(1)_$(3).lib: $(HANDOFF_WORK)/sdc/$(1).func.$(LOWER_$(2)).model.sdc $(HANDOFF)/$(1).$(LOWER_$(2)).spef
	@mkdir -p $$(@D)
	@$$(HANDOFF_STEP) --name "views $(1) $(2)" --log $(HANDOFF_WORK)/logs/views_$(1)_$(2).log -- \
	    env LEVEL=$(1) BUILD_DIR=$(DIR_$(1)) CORNER=$(2) VIEWS_DIR=$(HANDOFF) SPEF=$(HANDOFF)/$(1).$(LOWER_$(2)).spef \
	    SDC=$(HANDOFF_WORK)/sdc/$(1).func.$(LOWER_$(2)).model.sdc $(HANDOFF_ENV_$(1)) $$(PNR_RUN) flow/handoff_views.tcl
	@test -s $$@
endef

$(foreach level,$(LANE) $(TOP),\
    $(eval $(call handoff_views,$(level),SS,slow))\
    $(eval $(call handoff_views,$(level),TT,typical))\
    $(eval $(call handoff_views,$(level),FF,fast)))

$(foreach level,$(LANE) $(TOP),$(eval $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).pg.v: $(HANDOFF)/$(level)_slow.lib ; @test -s $$@))

$(HANDOFF)/$(LANE).pins.txt: $(HANDOFF)/$(LANE)_slow.lib
	@test -s $@

# The lane's pins against the table of the implementation document
$(HANDOFF_WORK)/pin_order.ok: $(HANDOFF)/$(LANE).pins.txt scripts/handoff_pin_order.py doc/implementation.rst
	python3 scripts/handoff_pin_order.py $< > $(HANDOFF)/pin_order.txt || { cat $(HANDOFF)/pin_order.txt; exit 1; }
	@touch $@

$(HANDOFF)/README.txt: $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/$(TOP).context.sdc \
                       $(HANDOFF)/$(TOP).model_context.sdc scripts/handoff_steps.py
	python3 scripts/handoff_steps.py readme --handoff $(HANDOFF) --output $@

# ----------------------------------------------------------------------
# Crossings of the flat top
# ----------------------------------------------------------------------
# $(call handoff_crossings,CORNER,SPEF_CORNER)
define handoff_crossings
$(HANDOFF_WORK)/crossings/$(1).done: $(HANDOFF_WORK)/inputs.txt
	@mkdir -p $$(@D)
	@rm -f $(HANDOFF_WORK)/crossings/$(1).txt
	@$$(HANDOFF_STEP) --name "crossings $(TOP) $(1)" --log $(HANDOFF_WORK)/logs/crossings_$(1).log -- \
	    env LEVEL=$(TOP) BUILD_DIR=$(TOP_DIR) CORNER=$(1) NETLISTS="$$(top_NETLISTS)" \
	    $$(call top_SPEFS,$(2)) REPORT=$(HANDOFF_WORK)/crossings/$(1).txt \
	    $$(TIMER_RUN) scripts/crossing_report.tcl || true
	@grep -q '^PASS  \|^FAIL  ' $(HANDOFF_WORK)/crossings/$(1).txt
	@touch $$@
endef

$(eval $(call handoff_crossings,SS,ss))
$(eval $(call handoff_crossings,FF,ff))

$(HANDOFF_WORK)/crossings.ok: $(HANDOFF_WORK)/crossings/SS.done $(HANDOFF_WORK)/crossings/FF.done
	@for corner in SS FF; do \
	    grep -h '^crossings:' $(HANDOFF_WORK)/logs/crossings_$$corner.log; \
	done > $(HANDOFF)/$(TOP)_crossings.txt
	@for corner in SS FF; do \
	    echo; cat $(HANDOFF_WORK)/crossings/$$corner.txt; \
	done >> $(HANDOFF)/$(TOP)_crossings.txt
	@grep '^crossings:' $(HANDOFF)/$(TOP)_crossings.txt
	@! grep -q '^FAIL' $(HANDOFF_WORK)/crossings/SS.txt $(HANDOFF_WORK)/crossings/FF.txt
	@touch $@

# ----------------------------------------------------------------------
# Clock context of the top and its chip reading
# ----------------------------------------------------------------------
# The context gives a chip that times the block flat its divided clocks.
# The check reads the handed-off netlists and parasitics in a chip
# wrapper with the chip's own clocks and the context: setup at SS, where
# each port path must span four root periods, and hold at FF, where each
# must be checked at its launch edge. It reads the same paths through
# that corner's timing model with the exceptions that the integration
# notes give for a chip that times the block by its models, which must
# give the same spans, and with the chip's clocks alone for the record.
CHIP_CONTEXT_CHECK := scripts/chip_context_check.tcl tests/chip/bwdet_chip.v tests/chip/bwdet_chip.sdc
CONTEXT_CORNERS    := SS FF
CONTEXT_MODEL_SS   := slow
CONTEXT_MODEL_FF   := fast
CONTEXT_REPORT_SS  := $(HANDOFF)/$(TOP)_context_check.txt
CONTEXT_REPORT_FF  := $(HANDOFF)/$(TOP)_context_hold.txt
CHIP_CONTEXT_FLAT   = $(HANDOFF)/$(TOP).v $(HANDOFF)/$(LANE).v $(HANDOFF)/$(TOP).$(1).spef $(HANDOFF)/$(LANE).$(1).spef

$(HANDOFF)/$(TOP).model_context.sdc: constraints/$(TOP).model_context.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).context.sdc: constraints/$(TOP).func.sdc scripts/handoff_context.tcl $(HANDOFF)/$(TOP).v
	tclsh scripts/handoff_context.tcl constraints/$(TOP).func.sdc $(HANDOFF)/$(TOP).v $@

# $(call handoff_context,CORNER)
define handoff_context
$(HANDOFF_WORK)/context/model.$(1).txt: $(HANDOFF)/$(TOP)_$(CONTEXT_MODEL_$(1)).lib \
                                         $(HANDOFF)/$(TOP).model_context.sdc $(CHIP_CONTEXT_CHECK)
	@mkdir -p $$(@D)
	@$$(HANDOFF_STEP) --name "chip context model $(1)" --log $(HANDOFF_WORK)/logs/chip_context_model_$(1).log -- \
	    env READING=model CORNER=$(1) HANDOFF=$(HANDOFF) MODEL_CONTEXT=$(HANDOFF)/$(TOP).model_context.sdc \
	    REPORT=$$@ $$(TIMER_RUN) scripts/chip_context_check.tcl || true
	@grep -q '^PASS  model \|^FAIL  model ' $$@

$(HANDOFF_WORK)/context.$(1).ok: $(HANDOFF)/$(TOP).context.sdc $(HANDOFF_WORK)/context/model.$(1).txt \
                                 $(call CHIP_CONTEXT_FLAT,$(LOWER_$(1))) $(CHIP_CONTEXT_CHECK)
	@rm -f $(CONTEXT_REPORT_$(1))
	@$$(HANDOFF_STEP) --name "chip context flat $(1)" --log $(HANDOFF_WORK)/logs/chip_context_flat_$(1).log -- \
	    env READING=flat CORNER=$(1) HANDOFF=$(HANDOFF) CONTEXT=$$< MODEL_REPORT=$(HANDOFF_WORK)/context/model.$(1).txt \
	    WRITTEN_SDC=$(HANDOFF_WORK)/context/written.$(1).sdc REPORT=$(CONTEXT_REPORT_$(1)) \
	    $$(TIMER_RUN) scripts/chip_context_check.tcl || true
	@head -1 $(CONTEXT_REPORT_$(1))
	@head -1 $(CONTEXT_REPORT_$(1)) | grep -q '^PASS  flat '
	@touch $$@
endef

$(foreach corner,$(CONTEXT_CORNERS),$(eval $(call handoff_context,$(corner))))

$(HANDOFF_WORK)/context.ok: $(foreach corner,$(CONTEXT_CORNERS),$(HANDOFF_WORK)/context.$(corner).ok)
	@touch $@

# A one-cell Liberty model with a generated_clock group shows whether the
# timer takes a divide ratio from a model, which the notes rely on.
handoff-liberty-probe:
	@mkdir -p $(HANDOFF_WORK)/probe
	@status=0; WORK_DIR=$(HANDOFF_WORK)/probe $(TIMER_RUN) scripts/liberty_clock_probe.tcl \
	    > $(HANDOFF_WORK)/probe/probe.log 2>&1 || status=$$?; \
	grep '^liberty probe' $(HANDOFF_WORK)/probe/probe.log; exit $$status

# ----------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------
# Each must fail as a miss, with the miss in its report. The SDC case
# misspells the lane's configuration ports, the pin case swaps clk_qtr
# and clk_root, and the context case leaves out the divided clocks at SS
# and FF, then reads the models with the model context's hold lines left
# out at FF, its setup lines left out at SS, and its inputs named with
# -through as its outputs are, which the timer merges, at SS.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

handoff-sdc-bad: $(HANDOFF_WORK)/arrivals/$(LANE).func.SS.txt
	@mkdir -p $(HANDOFF_BAD) && rm -f $(HANDOFF_BAD)/sdc*
	@sed 's/west_\* cfg_\*/west_* config_*/' constraints/$(LANE).func.sdc > $(HANDOFF_BAD)/sdc_input.sdc
	@grep -q 'config_\*' $(HANDOFF_BAD)/sdc_input.sdc
	@tclsh scripts/handoff_sdc.tcl $(HANDOFF_BAD)/sdc_input.sdc $< SS $(HANDOFF_BAD)/sdc_$(LANE).func.ss.sdc
	@status=0; LEVEL=$(LANE) BUILD_DIR=$(LANE_DIR) CORNER=SS MODE=func NETLISTS="$(lane_NETLISTS)" \
	    $(call HANDOFF_SPEFS_$(LANE),ss) SDC=$(HANDOFF_BAD)/sdc_$(LANE).func.ss.sdc \
	    REPORT=$(HANDOFF_BAD)/sdc_check.txt \
	    $(TIMER_RUN) scripts/handoff_sdc_check.tcl > $(HANDOFF_BAD)/sdc_check.log 2>&1 || status=$$?; \
	cat $(HANDOFF_BAD)/sdc_check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(HANDOFF_BAD)/sdc_check.txt \
	    && grep -q "port 'config_\*' not found" $(HANDOFF_BAD)/sdc_check.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

handoff-pins-bad: $(HANDOFF)/$(LANE).pins.txt
	@mkdir -p $(HANDOFF_BAD) && rm -f $(HANDOFF_BAD)/pins*
	@awk '$$1 == "clk_qtr" {qtr = $$5} $$1 == "clk_root" {root = $$5} {line[NR] = $$0; name[NR] = $$1} \
	    END {for (n = 1; n <= NR; n++) { \
	        if (name[n] == "clk_qtr") sub(qtr, root, line[n]); \
	        else if (name[n] == "clk_root") sub(root, qtr, line[n]); \
	        print line[n] }}' $< > $(HANDOFF_BAD)/pins.txt
	@status=0; python3 scripts/handoff_pin_order.py $(HANDOFF_BAD)/pins.txt > $(HANDOFF_BAD)/pins_check.txt \
	    || status=$$?; \
	cat $(HANDOFF_BAD)/pins_check.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  pin order' $(HANDOFF_BAD)/pins_check.txt; then \
	    echo "bad case caught"; \
	else \
	    echo "bad case not caught (exit $$status)"; exit 1; \
	fi

handoff-context-bad: $(HANDOFF)/$(TOP).context.sdc \
                     $(foreach corner,$(CONTEXT_CORNERS),$(HANDOFF_WORK)/context/model.$(corner).txt \
                         $(call CHIP_CONTEXT_FLAT,$(LOWER_$(corner))))
	@mkdir -p $(HANDOFF_BAD) && rm -f $(HANDOFF_BAD)/context*
	@sed '/^create_generated_clock/,/[^\\]$$/d; /^set_propagated_clock/d' $< > $(HANDOFF_BAD)/context.sdc
	@! grep -q 'create_generated_clock\|set_propagated_clock' $(HANDOFF_BAD)/context.sdc
	@for corner in $(CONTEXT_CORNERS); do \
	    status=0; READING=flat CORNER=$$corner HANDOFF=$(HANDOFF) CONTEXT=$(HANDOFF_BAD)/context.sdc \
	        MODEL_REPORT=$(HANDOFF_WORK)/context/model.$$corner.txt \
	        WRITTEN_SDC=$(HANDOFF_BAD)/context_written.$$corner.sdc \
	        REPORT=$(HANDOFF_BAD)/context_check.$$corner.txt $(TIMER_RUN) scripts/chip_context_check.tcl \
	        > $(HANDOFF_BAD)/context_check.$$corner.log 2>&1 || status=$$?; \
	    sed -n '1,/^$$/p' $(HANDOFF_BAD)/context_check.$$corner.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL' $(HANDOFF_BAD)/context_check.$$corner.txt \
	        && grep -q 'no path found' $(HANDOFF_BAD)/context_check.$$corner.txt; then \
	        echo "bad case caught at $$corner"; \
	    else \
	        echo "bad case not caught at $$corner (exit $$status)"; exit 1; \
	    fi; \
	done
	@sed '/-hold/d' $(HANDOFF)/$(TOP).model_context.sdc > $(HANDOFF_BAD)/context_model_ff.sdc
	@sed '/-setup/d' $(HANDOFF)/$(TOP).model_context.sdc > $(HANDOFF_BAD)/context_model_ss.sdc
	@sed 's/-to  *\$$bwdet_qtr_inputs/-through $$bwdet_qtr_inputs/' $(HANDOFF)/$(TOP).model_context.sdc \
	    > $(HANDOFF_BAD)/context_model_merged.sdc
	@grep -q 'through $$bwdet_qtr_inputs' $(HANDOFF_BAD)/context_model_merged.sdc
	@for case in SS:ss FF:ff SS:merged; do \
	    corner=$${case%%:*}; lower=$${case#*:}; \
	    status=0; READING=model CORNER=$$corner HANDOFF=$(HANDOFF) \
	        MODEL_CONTEXT=$(HANDOFF_BAD)/context_model_$$lower.sdc REPORT=$(HANDOFF_BAD)/context_model.$$lower.txt \
	        $(TIMER_RUN) scripts/chip_context_check.tcl > $(HANDOFF_BAD)/context_model.$$lower.log 2>&1 \
	        || status=$$?; \
	    sed -n '1,/^$$/p' $(HANDOFF_BAD)/context_model.$$lower.txt; \
	    if [ $$status -eq 1 ] && grep -q '^FAIL  model' $(HANDOFF_BAD)/context_model.$$lower.txt \
	        && grep -q 'capture edge minus launch edge' $(HANDOFF_BAD)/context_model.$$lower.txt; then \
	        echo "bad model exceptions ($$lower) caught at $$corner"; \
	    else \
	        echo "bad model exceptions ($$lower) not caught at $$corner (exit $$status)"; exit 1; \
	    fi; \
	done

endif
