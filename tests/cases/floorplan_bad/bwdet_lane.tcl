# ======================================================================
# bwdet_lane.tcl
# Lane settings with the pins on the wrong edge
# ======================================================================

# The placed lane has its pins on the east edge, so the floorplan check
# must report every pin against this west edge.
source flow/settings/bwdet_lane.tcl
set pin_sides [lreplace $pin_sides 0 0 left]
