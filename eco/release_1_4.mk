# ======================================================================
# release_1_4.mk
# Release 1.4's check of the unpatched top layout
# ======================================================================
# Release 1.4 patched the lane alone, so its top's routed DEF had to be
# release 1.3's byte for byte. The sign-off command refused a frozen start
# equal to the final layout, so that release froze the top's netlist and
# clock tree from release 1.3's netlist, and this check covered placement
# and wires. The Makefile does not include this file: the check runs at
# commit 33a6414 with "make ECO=1 top-eco-layout". The bad case compares
# the release's DEF with the one before its routed hold repair.

.PHONY: top-eco-layout top-eco-layout-bad
LAYOUT_SAME = if cmp -s $(1) $(2); then echo "top-eco-layout: PASS, $(2) equals $(1)"; \
              else echo "top-eco-layout: FAIL, $(2) differs from $(1)"; exit 1; fi

top-eco-layout: build/eco/$(TOP)/10_route.odb
	@$(call LAYOUT_SAME,build/$(TOP)/10_route.def,build/eco/$(TOP)/10_route.def)

top-eco-layout-bad: build/$(TOP)/10_route.odb
	@status=0; ( $(call LAYOUT_SAME,build/$(TOP)/10_route.def,build/$(TOP)/10_detail.def) ) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad case caught"; else echo "bad case not caught (exit $$status)"; exit 1; fi
