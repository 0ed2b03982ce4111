# ======================================================================
# repair.tcl
# Setup and hold repair behind the clock trees
# ======================================================================

source flow/common.tcl
source flow/report.tcl
open_stage 7_cts $repair_corners
read_constraints_on_tree func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

lassign $repair_corners slow fast
report_clock_slack $build_dir/reports/cts_setup.txt max $slow
report_clock_slack $build_dir/reports/cts_hold.txt min $fast

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement

report_clock_slack $build_dir/reports/repair_setup.txt max $slow
report_clock_slack $build_dir/reports/repair_hold.txt min $fast
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/repair_electrical.txt
check_constraints
report_design_area

save_stage 8_repair
