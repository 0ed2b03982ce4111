# ======================================================================
# final_report.tcl
# Timing of the routed level, one corner and mode a run
# ======================================================================

# Parasitics are extracted from the routes. One corner a run, as the
# extraction is read once for the corner that is loaded.
source flow/common.tcl
source flow/report.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
open_stage 10_route $corner

# In shift mode one clock reaches all three clock pins of a lane, which
# its timing model cannot follow (STA-3792). The paths between those pins
# lie inside the lane and are timed at its own level.
suppress_message STA 3792
read_constraints_on_tree $mode extracted

set name ${mode}_[string tolower $corner]
set reports $build_dir/reports

report_clock_slack $reports/final_${name}_setup.txt max
report_clock_slack $reports/final_${name}_hold.txt min
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/final_${name}_electrical.txt
report_clock_skew > $reports/final_${name}_skew.txt
if {$mode eq "func"} {
    report_clock_trees $reports/final_${name}_trees.txt
    if {[info exists lane_instances]} {
        report_lane_clocks $reports/final_${name}_lane_clocks.txt
    }
}
report_tns
report_design_area
