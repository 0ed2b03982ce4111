# ======================================================================
# place.tcl
# Port buffers, repair, legalization and placed timing
# ======================================================================

source flow/common.tcl
source flow/report.tcl
open_stage 5_stitch
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
set_max_fanout $max_fanout [current_design]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
estimate_parasitics -placement

report_clock_slack $build_dir/reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 > $build_dir/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build_dir/reports/place_electrical.txt
check_constraints
report_design_area

save_stage 6_place
