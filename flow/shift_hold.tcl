# ======================================================================
# shift_hold.tcl
# Hold repair of the scan shift paths
# ======================================================================

# In shift mode the divided clocks are replaced by clk_root behind the
# clock muxes, so a register pair that crosses clocks in function mode is
# one clock in shift and has its own hold. The scan inputs of the lanes
# take the port straight from the pin. Repair runs once here with the
# shift constraints, ahead of the routes; setup in shift has the 100 MHz
# period and needs no repair.
source flow/common.tcl
source flow/report.tcl
lassign $repair_corners slow fast
open_stage 8_repair $repair_corners

suppress_message STA 3792
read_constraints_on_tree shift

# The scan inputs run far to the lanes' pins, and their hold fell by up to
# 38 ps from the placement estimate to the extracted routes. Here alone
# their minimum input delay is lowered by that loss, so that repair pads
# them and no other path.
set scan_inputs {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[$scan_hclk_chain\]"} {
        lappend scan_inputs $port
    }
}
set_input_delay {*}[at_mean_arrival clk_root] -min [expr {-$scan_input_hold_margin}] $scan_inputs

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_clock_slack $build_dir/reports/shift_hold_before.txt min $fast

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack $build_dir/reports/shift_hold_after.txt min $fast
report_clock_slack $build_dir/reports/shift_setup_after.txt max $slow
report_design_area

save_stage 8_shift
