# ----------------------------------------------------------------------
# bwdet_lane.limits.toml
# Lane partition limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the 14,700 cells of one lane at its first full synthesis
cells = 29400

# The 3% static drop is shared as 1% lane and 2% top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# Functional mode
[[timing.clock]]
name           = "clk_root"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_half"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name           = "clk_qtr"
modes          = ["func"]
period_ns      = 3.764
uncertainty_ns = [0.008, 0.113]

# Scan shift at 100 MHz, every clock taken from clk_root
[[timing.clock]]
name           = "clk_root"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk_half"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk_qtr"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

# Outline fixed at RTL freeze: 122.364 x 53.460 um at 58% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 6541.0
max    = 6542.0
