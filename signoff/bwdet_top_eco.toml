# ----------------------------------------------------------------------
# bwdet_top_eco.toml
# Sign-off of the top's metal-only ECO
# ----------------------------------------------------------------------

include = "signoff/bwdet_top.limits.toml"
name    = "bwdet_top_eco"
design  = "build/eco/src/designs/bwdet_top.json"
patience = 4

# The three radio clocks come from one divider in fixed phase
related_clocks = [["clk_root", "clk_half", "clk_qtr"]]

# ----------------------------------------------------------------------
# Built views
# ----------------------------------------------------------------------
# The patched RTL's synthesis, and the release's routed top after the ECO,
# with the ECO lane's views and GDS
[files]
synth = "build/eco/bwdet_top/synth/bwdet_top.v"
def   = "build/eco/bwdet_top/10_route.def"
gds   = "build/eco/bwdet_top/final/bwdet_top.gds"

# ----------------------------------------------------------------------
# Frozen release
# ----------------------------------------------------------------------
# A metal-only ECO builds its logic from the placed spare cells, so every
# cell of the release keeps its master and place, fill included, and only
# metal and via layers change. Ports, pins, pin order, outline and clock
# tree stay for the chip, which places the release's abstract.
[frozen]
start  = "build/bwdet_top/10_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only ECO reuses the release's base masks, and the chip places the release's abstract of the top"

# Detection of four-antenna PPDUs at the reset values, at least 95% of 32
[[goal]]
figure = "bench_four_antenna_detected"
min    = 31

# Detection of four-antenna PPDUs at 6 dB SNR, the patched model's count
# of the case's 96 PPDUs (release 1.3 finds 89)
[[goal]]
figure = "bench_four_antenna_6db_detected"
min    = 94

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
max    = 100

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
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name   = "bwdet_lane"
lef    = "build/eco/bwdet_lane/final/bwdet_lane.lef"
gds    = "build/eco/bwdet_lane/final/bwdet_lane.gds"
lib    = { slow = "build/eco/bwdet_lane/final/bwdet_lane_slow.lib", typical = "build/eco/bwdet_lane/final/bwdet_lane_typical.lib", fast = "build/eco/bwdet_lane/final/bwdet_lane_fast.lib" }
report = "build/signoff/bwdet_lane_eco/report.json"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, so the RTL ties the top's own scan_out low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register port inserts no wait state and never signals an error, so HREADYOUT is tied high and HRESP low (Detector Interface, section 1.4)"

[[allow]]
what   = "constant_output"
names  = ["tag_data[0]", "tag_data[1]"]
reason = "bits 1:0 of the tag are reserved and always 0 (Detector Interface, section 5)"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every access is a word access selected by HADDR[11:2], HSIZE is not decoded, NONSEQ and SEQ are told apart by HTRANS[1] alone, and no register holds bits 31:24 (Detector Interface, sections 1.4 and 4.1)"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "shift"]
reason = "rst_n is asynchronous and enters only the two synchronizers of the reset control and the clock divider"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_transfer.send_toggle", "u_config_transfer.cfg_ack", "u_config_transfer.bus_reset", "u_config_transfer.cfg_request", "u_status_transfer.snapshot_request", "u_status_transfer.snapshot_ack"]
reason = "single-bit toggles and levels between hclk and the radio clocks, each taken through a two-stage synchronizer (Blind Bandwidth and Primary-Channel Detector Specification, section 4.7)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_transfer.shadow_*"]
reason = "configuration words are held in the hclk shadow registers from one send toggle to its acknowledge, and the clk_qtr side loads them only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_status_transfer.snapshot_*"]
reason = "status words are held in the root snapshot registers from one request to the next, and the hclk side loads them only on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Port budgets set by the project
# ----------------------------------------------------------------------
# Scan ports are timed on clk_root in func mode only to keep every port
# constrained, and at 4 ns in shift mode, where they run at 100 MHz.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.094]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
