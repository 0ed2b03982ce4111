# ======================================================================
# eco.tcl
# Settings of the metal-only ECO and its spare mapping
# ======================================================================

# Farthest distance from a patch's pin to the centre of a spare that it
# uses, short enough that a spare's wires cost little more than a placed
# gate's
set spare_reach 30.0
