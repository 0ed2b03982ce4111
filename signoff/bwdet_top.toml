# ----------------------------------------------------------------------
# bwdet_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include = "signoff/bwdet_top.limits.toml"
design  = "designs/bwdet_top.json"
patience = 4

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
[files]
synth = "build/bwdet_top/synth/bwdet_top.v"
def   = "build/bwdet_top/10_route.def"
gds   = "build/bwdet_top/final/bwdet_top.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bwdet_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bwdet_top.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "bwdet_lane"
lef  = "build/bwdet_lane/final/bwdet_lane.lef"
gds  = "build/bwdet_lane/final/bwdet_lane.gds"
lib  = { slow = "build/bwdet_lane/final/bwdet_lane_slow.lib", typical = "build/bwdet_lane/final/bwdet_lane_typical.lib", fast = "build/bwdet_lane/final/bwdet_lane_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the RTL ties the top's own scan_out low"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters only the two synchronizers of the reset control and the clock divider"

# ----------------------------------------------------------------------
# Port budgets set by the project
# ----------------------------------------------------------------------
# Scan ports are timed on clk_root in func mode only to keep every port
# constrained, and at 4 ns in shift mode, where they run at 100 MHz.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
