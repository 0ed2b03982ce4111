# ======================================================================
# bwdet_top.func.sdc
# Top-level constraints, functional mode
# ======================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk_root -period 941  [get_ports clk_root]
create_clock -name hclk     -period 4000 [get_ports hclk]

# The divider's drivers carry the divided clocks. Every clk_qtr rising
# edge is a clk_half rising edge except the one that a div_sync load at
# count 0 makes during reset entry (Detector Interface, section 3). The
# clocks sit on the driver cells because one on the counter's own output
# stops the clock tree builder.

# clk_half is the inverse of count bit 0, after the inverter u_half_driver
create_generated_clock -name clk_half -source [get_ports clk_root] -divide_by 2 \
    [get_pins -hierarchical *u_half_driver/Y]
# clk_qtr is count bit 1, after the buffer u_qtr_driver
create_generated_clock -name clk_qtr -source [get_ports clk_root] -divide_by 4 \
    [get_pins -hierarchical *u_qtr_driver/Y]

set_clock_uncertainty -setup 28  [get_clocks clk_root]
set_clock_uncertainty -setup 56  [get_clocks clk_half]
set_clock_uncertainty -setup 113 [get_clocks clk_qtr]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks {clk_root clk_half clk_qtr hclk}]

# On-chip variation, doubled on the memory, whose view is typical only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# The clock muxes pass the divided clocks.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk_qtr interface, samples and tags
# ----------------------------------------------------------------------
set qtr_outside [at_mean_arrival clk_qtr]
set_input_delay  {*}$qtr_outside -max 1700 [get_ports west_*]
set_input_delay  {*}$qtr_outside -min 0    [get_ports west_*]
set_output_delay {*}$qtr_outside -max 1500 [get_ports {east_* tag_*}]
set_output_delay {*}$qtr_outside -min 0    [get_ports {east_* tag_*}]

# ----------------------------------------------------------------------
# hclk interface, AHB-Lite port and its reset
# ----------------------------------------------------------------------
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0    $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0    $ahb_outputs

# ----------------------------------------------------------------------
# clk_root interface, divider strobe and scan
# ----------------------------------------------------------------------
# Scan outputs take the lanes' share of the root period. Scan inputs are
# static in this mode and take a tenth of it, because a lane's scan input
# may feed a clk_qtr chain whose pin arrival lies 280 ps ahead of the
# mean root leaf, and the same wire carries the hold padding of shift
# mode. Chain 54 holds the hclk flops, so its ports are timed on hclk.
set root_outside [at_mean_arrival clk_root]
set scan_budget    [expr {round(0.40 * 941)}]
set scan_in_budget [expr {round(0.10 * 941)}]
set root_scan_in  {}
set root_scan_out {}
for {set bit 0} {$bit < 54} {incr bit} {
    lappend root_scan_in  [get_ports "scan_in\[$bit\]"]
    lappend root_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$root_outside -max 420          [get_ports div_sync]
set_input_delay  {*}$root_outside -min 0            [get_ports div_sync]
set_input_delay  {*}$root_outside -max $scan_in_budget $root_scan_in
set_input_delay  {*}$root_outside -min 0            $root_scan_in
set_output_delay {*}$root_outside -max $scan_budget $root_scan_out
set_output_delay {*}$root_outside -min 0            $root_scan_out

set ahb_scan_budget [expr {round(0.40 * 4000)}]
set_input_delay  {*}$ahb_outside -max $ahb_scan_budget [get_ports {scan_in[54]}]
set_input_delay  {*}$ahb_outside -min 0                [get_ports {scan_in[54]}]
set_output_delay {*}$ahb_outside -max $ahb_scan_budget [get_ports {scan_out[54]}]
set_output_delay {*}$ahb_outside -min 0                [get_ports {scan_out[54]}]

# ----------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------
# rst_n enters only the two-stage synchronizers of the reset control and
# the divider. It is launched on clk_root so that it counts as constrained.
set_input_delay {*}$root_outside 0 [get_ports rst_n]
# Its path to the synchronizers is bounded by one root period.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the synchronizer clock.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# hclk crossings
# ----------------------------------------------------------------------
# hclk is asynchronous to the radio clocks. Each crossing is a toggle
# through a two-stage synchronizer, or data held stable until that toggle
# has arrived, so each is bounded by one period of the faster clock and
# has no hold check.

# Configuration set and its toggle into the radio side
set_max_delay 3764 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_qtr]
# No hold relation across the asynchronous boundary
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_qtr]

# Acknowledge and request toggles back to the register file
set_max_delay 3764 -ignore_clock_latency -from [get_clocks clk_qtr] -to [get_clocks hclk]
# No hold relation across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_qtr] -to [get_clocks hclk]

# Status request toggle into the radio side
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_root]
# No hold relation across the asynchronous boundary
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_root]

# Status snapshot and its acknowledge back to the register file
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_root] -to [get_clocks hclk]
# No hold relation across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_root] -to [get_clocks hclk]
