# ----------------------------------------------------------------------
# bwdet_lane_eco.toml
# Sign-off of the lane's metal-only ECO
# ----------------------------------------------------------------------

include = "signoff/bwdet_lane.limits.toml"
name    = "bwdet_lane_eco"
design  = "build/eco/src/designs/bwdet_lane.json"

# The three radio clocks come from one PLL output through the top's
# divider and are timed as synchronous, so their crossings are timed paths
related_clocks = [["clk_root", "clk_half", "clk_qtr"]]

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
# The patched RTL's synthesis, and the release's routed lane after the ECO
[files]
synth = "build/eco/bwdet_lane/synth/bwdet_lane.v"
def   = "build/eco/bwdet_lane/10_route.def"
gds   = "build/eco/bwdet_lane/final/bwdet_lane.gds"

# ----------------------------------------------------------------------
# Frozen release
# ----------------------------------------------------------------------
# A metal-only ECO builds its logic from the placed spare cells, so every
# cell of the release keeps its master and place, fill included, and only
# metal and via layers change. Ports, pins, pin order, outline and clock
# tree stay for the top and the chip, which place the release's abstract.
[frozen]
start  = "build/bwdet_lane/10_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only ECO reuses the release's base masks, and the top and the chip place the release's abstract of the lane"

# Size of the patch on the routed database
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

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

# ----------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------
# The top takes 40% of each period outside the lane, for its launching or
# capturing register and up to 150 um of spine wiring with repeaters.
[[timing.port]]
name      = ["lane_rst_n", "west_*", "cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 1.506]

[[timing.port]]
name      = ["east_*"]
modes     = ["func"]
output_ns = [0.0, 1.506]

[[timing.port]]
name      = ["det_*"]
modes     = ["func"]
output_ns = [0.0, 0.753]

[[timing.port]]
name      = ["sram_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
