# ======================================================================
# late_clock.sdc
# Two related clocks for the late capture case
# ======================================================================

set_units -time ps -capacitance fF

create_clock -name clk_root -period 941  [get_ports clk_root]
create_clock -name clk_half -period 1882 [get_ports clk_half]
set_clock_uncertainty -hold 8 [get_clocks {clk_root clk_half}]

set_input_delay  -clock clk_root 100 [get_ports data_in]
set_output_delay -clock clk_half 100 [get_ports data_out]
set_load 5 [get_ports data_out]

set_propagated_clock [all_clocks]
