# ======================================================================
# global_route.tcl
# Global routing, repair on the routes and congestion
# ======================================================================

source flow/common.tcl
source flow/report.tcl
# A level with a shift hold stage is routed from that stage
open_stage [expr {[info exists shift_hold_margin] ? "8_shift" : "8_repair"}] $repair_corners
read_constraints_on_tree func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
lassign $repair_corners slow fast

# ----------------------------------------------------------------------
# Routes and repair
# ----------------------------------------------------------------------
# The first routes time the repair. The nets are then routed again from
# the start, so that the overflow and congestion reported are those of
# the final netlist.
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route
estimate_parasitics -global_routing
report_clock_slack $build_dir/reports/groute_setup.txt max $slow
report_clock_slack $build_dir/reports/groute_hold.txt min $fast

set buffering [expr {[info exists route_repair_buffering] ? $route_repair_buffering : 1}]
set margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
if {$buffering} {
    repair_design
    repair_timing -setup -setup_margin $margin
} else {
    repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

global_route -congestion_report_file $build_dir/reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
report_clock_slack $build_dir/reports/groute_repaired_setup.txt max $slow
report_clock_slack $build_dir/reports/groute_repaired_hold.txt min $fast
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/groute_electrical.txt
check_placement -verbose
report_design_area

save_stage 9_groute
