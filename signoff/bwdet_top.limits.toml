# ----------------------------------------------------------------------
# bwdet_top.limits.toml
# Top-level limits from the specification
# ----------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Twice the 41,100 cells of the top's own logic at its first full synthesis
cells = 82200

# The 3% static drop is shared as 1% lane and 2% top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 3.0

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

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

# Scan shift at 100 MHz; the divided clocks are replaced by clk_root
[[timing.clock]]
name           = "clk_root"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk_half"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]
optional       = true

[[timing.clock]]
name           = "clk_qtr"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.120]
optional       = true

# West sample ports
[[timing.port]]
name     = ["west_*"]
modes    = ["func"]
input_ns = [0.0, 1.7]

# East pass-through and tag ports
[[timing.port]]
name      = ["east_*", "tag_*"]
modes     = ["func"]
output_ns = [0.0, 1.5]

# AHB-Lite register port and its bus reset
[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Divider sync strobe
[[timing.port]]
name     = ["div_sync"]
modes    = ["func"]
input_ns = [0.0, 0.42]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Search time, fixed latencies
[[goal]]
figure = "bench_max_search_cycles"
max    = 2600

[[goal]]
figure = "bench_max_passthrough_qtr_cycles"
max    = 5

[[goal]]
figure = "passthrough_latency_spread"
value  = "bench_max_passthrough_qtr_cycles - bench_min_passthrough_qtr_cycles"
max    = 0

[[goal]]
figure = "bench_max_tag_latency_ns"
max    = 5000

# Outline fixed at RTL freeze: 354.240 x 221.400 um, 1.6:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 78428.0
max    = 78429.5
