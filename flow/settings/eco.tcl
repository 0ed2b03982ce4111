# ======================================================================
# eco.tcl
# Settings of the functional ECO stages
# ======================================================================

# The patched database is repaired only where a path fails, so that the
# release's cells stay as they were. A hold margin just under zero keeps
# the repair from padding endpoints that already meet hold.
set eco_repair_setup_margin 0
set eco_repair_hold_margin  -0.01
