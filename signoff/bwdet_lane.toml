# ----------------------------------------------------------------------
# bwdet_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------

include = "signoff/bwdet_lane.limits.toml"
design  = "designs/bwdet_lane.json"

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
[files]
synth = "build/bwdet_lane/synth/bwdet_lane.v"
def   = "build/bwdet_lane/final/bwdet_lane.def"
gds   = "build/bwdet_lane/final/bwdet_lane.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bwdet_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwdet_lane.shift.sdc"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the RTL ties scan_out low"
