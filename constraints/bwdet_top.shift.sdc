# ======================================================================
# bwdet_top.shift.sdc
# Top-level constraints, scan shift mode
# ======================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# The clock muxes replace both divided clocks by clk_root, so no divided
# clock is defined in this mode.
create_clock -name clk_root -period 10000 [get_ports clk_root]
create_clock -name hclk     -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 120 [get_clocks {clk_root hclk}]
set_clock_uncertainty -hold  8   [get_clocks {clk_root hclk}]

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
# In the scan configuration the clock muxes pass clk_root. scan_en stays
# free, so its paths into the flops and the clock gates are timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports take the same share of the shift period as the scan ports do of
# the root period.
set budget [expr {round(0.40 * 10000)}]

# ----------------------------------------------------------------------
# clk_root interface
# ----------------------------------------------------------------------
# Chain 54 holds the hclk flops, so its ports are timed on hclk.
set root_outside [at_mean_arrival clk_root]
set root_inputs  [get_ports {scan_en div_sync west_*}]
set root_outputs [get_ports {east_* tag_*}]
for {set bit 0} {$bit < 54} {incr bit} {
    lappend root_inputs  [get_ports "scan_in\[$bit\]"]
    lappend root_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$root_outside -max $budget $root_inputs
set_input_delay  {*}$root_outside -min 0       $root_inputs
set_output_delay {*}$root_outside -max $budget $root_outputs
set_output_delay {*}$root_outside -min 0       $root_outputs

# ----------------------------------------------------------------------
# hclk interface
# ----------------------------------------------------------------------
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[54]}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[54]}]
set_input_delay  {*}$ahb_outside -max $budget $ahb_inputs
set_input_delay  {*}$ahb_outside -min 0       $ahb_inputs
set_output_delay {*}$ahb_outside -max $budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0       $ahb_outputs

# ----------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------
# rst_n enters only the two-stage synchronizers of the reset control and
# the divider. It is launched on clk_root so that it counts as constrained.
set_input_delay {*}$root_outside 0 [get_ports rst_n]
# Its path to the synchronizers is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the synchronizer clock.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# hclk crossings
# ----------------------------------------------------------------------
# hclk stays asynchronous to clk_root during shift. Each crossing is a
# toggle through a two-stage synchronizer, or data held stable until that
# toggle has arrived, so each is bounded by one shift period and has no
# hold check.

# Configuration set, its toggle and the status request into the radio side
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_root]
# No hold relation across the asynchronous boundary
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_root]

# Status snapshot and the toggles back to the register file
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_root] -to [get_clocks hclk]
# No hold relation across the asynchronous boundary
set_false_path -hold -from [get_clocks clk_root] -to [get_clocks hclk]
