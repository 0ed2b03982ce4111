# ----------------------------------------------------------------------
# bwdet_lane.toml
# Sign-off configuration of the lane partition
# ----------------------------------------------------------------------

include = "signoff/bwdet_lane.limits.toml"
design  = "designs/bwdet_lane.json"

# The three radio clocks come from one PLL output through the top's
# divider and are timed as synchronous, so their crossings are timed paths
related_clocks = [["clk_root", "clk_half", "clk_qtr"]]

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
[files]
synth = "build/bwdet_lane/synth/bwdet_lane.v"
def   = "build/bwdet_lane/10_route.def"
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
