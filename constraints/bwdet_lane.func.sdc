# ======================================================================
# bwdet_lane.func.sdc
# Lane partition constraints, functional mode
# ======================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# The three radio clocks come from one PLL output and are timed as
# synchronous. Every clk_qtr rising edge is a clk_half rising edge except
# the one that a div_sync load at count 0 makes (Detector Interface,
# section 3).
create_clock -name clk_root -period 941  [get_ports clk_root]
create_clock -name clk_half -period 1882 [get_ports clk_half]
create_clock -name clk_qtr  -period 3764 [get_ports clk_qtr]

set_clock_uncertainty -setup 28  [get_clocks clk_root]
set_clock_uncertainty -setup 56  [get_clocks clk_half]
set_clock_uncertainty -setup 113 [get_clocks clk_qtr]
set_clock_uncertainty -hold  8   [get_clocks {clk_root clk_half clk_qtr}]

# The top brings the three clocks to the lane's pins within 30 ps of each
# other, and flat timing placed those pins up to 30 ps from where the top
# found them through this view. Every hold check between two of the radio
# clocks therefore carries 60 ps on top of the 8 ps.
foreach launch {clk_root clk_half clk_qtr} {
    foreach capture {clk_root clk_half clk_qtr} {
        if {$launch ne $capture} {
            set_clock_uncertainty -hold 68 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan shift is off, so every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------
# The top drives every lane pin from a spine repeater. The timing views
# are written without these drivers, which would else be counted into
# every arc of the view.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Share of each period that the top takes outside the lane
set top_share 0.40

# ----------------------------------------------------------------------
# clk_qtr interface
# ----------------------------------------------------------------------
set qtr_outside [at_mean_arrival clk_qtr]
set qtr_budget  [expr {round($top_share * 3764)}]
set qtr_inputs  [get_ports {lane_rst_n west_* cfg_*}]
set qtr_outputs [get_ports {east_*}]
set_input_delay  {*}$qtr_outside -max $qtr_budget $qtr_inputs
set_input_delay  {*}$qtr_outside -min 0           $qtr_inputs
set_output_delay {*}$qtr_outside -max $qtr_budget $qtr_outputs
set_output_delay {*}$qtr_outside -min 0           $qtr_outputs

# ----------------------------------------------------------------------
# clk_half interface
# ----------------------------------------------------------------------
set half_outside [at_mean_arrival clk_half]
set half_budget  [expr {round($top_share * 1882)}]
set half_outputs [get_ports {det_*}]
set_output_delay {*}$half_outside -max $half_budget $half_outputs
set_output_delay {*}$half_outside -min 0            $half_outputs

# ----------------------------------------------------------------------
# clk_root interface
# ----------------------------------------------------------------------
set root_outside [at_mean_arrival clk_root]
set root_budget  [expr {round($top_share * 941)}]
set root_inputs  [get_ports {scan_in[*]}]
set root_outputs [get_ports {sram_*}]
set_input_delay  {*}$root_outside -max $root_budget $root_inputs
set_input_delay  {*}$root_outside -min 0            $root_inputs
set_output_delay {*}$root_outside -max $root_budget $root_outputs
set_output_delay {*}$root_outside -min 0            $root_outputs

# ----------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------
# Scan outputs are static in this mode. Each is timed on the clock of its
# chain with the root share of the period, so that none is taken as a
# crossing with the crossings' hold uncertainty.
foreach {bits outside} [list {0 1 2 3} $half_outside {4} $qtr_outside {5} $root_outside] {
    foreach bit $bits {
        set_output_delay {*}$outside -max $root_budget [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$outside -min 0            [get_ports "scan_out\[$bit\]"]
    }
}
