# ======================================================================
# bwdet_lane.shift.sdc
# Lane partition constraints, scan shift mode
# ======================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# In scan the top's clock mux feeds clk_root into all three lane clock
# ports, so the three clocks run at the shift rate in phase.
create_clock -name clk_root -period 10000 [get_ports clk_root]
create_clock -name clk_half -period 10000 [get_ports clk_half]
create_clock -name clk_qtr  -period 10000 [get_ports clk_qtr]

set_clock_uncertainty -setup 120 [get_clocks {clk_root clk_half clk_qtr}]
set_clock_uncertainty -hold  8   [get_clocks {clk_root clk_half clk_qtr}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
# The top drives every lane pin from a spine repeater.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Share of the shift period that the top takes outside the lane
set top_share 0.40
set budget [expr {round($top_share * 10000)}]
set outside [at_mean_arrival clk_root]

# ----------------------------------------------------------------------
# Scan interface
# ----------------------------------------------------------------------
# scan_en stays free here, so its paths into the flops and the clock
# gates are timed at the shift rate.
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Functional ports during shift
# ----------------------------------------------------------------------
set functional_inputs  [get_ports {lane_rst_n west_* cfg_*}]
set functional_outputs [get_ports {east_* det_* sram_*}]
set_input_delay  {*}$outside -max $budget $functional_inputs
set_input_delay  {*}$outside -min 0       $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0       $functional_outputs
