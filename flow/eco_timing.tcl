# ======================================================================
# eco_timing.tcl
# Timing of the metal-only patch at one corner
# ======================================================================

# A metal-only patch adds no cell, so nothing is repaired here. Hold is
# read at FF and setup at SS on the wires extracted at the corner, with
# the slews and loads of the changed nets. A failing path stops the flow
# with its report, and the database passes on unchanged.
source flow/common.tcl
source flow/report.tcl
set stage_in  $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
open_stage $stage_in $corner

suppress_message STA 3792
read_constraints_on_tree func extracted

set corner_name [string tolower $corner]
set check [expr {$corner eq "FF" ? "min" : "max"}]
report_clock_slack $build_dir/reports/eco_${corner_name}.txt $check

set slack [sta::worst_slack -$check]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_${corner_name}_electrical.txt
set electrical [file size $build_dir/reports/eco_${corner_name}_electrical.txt]

set out [open $build_dir/reports/eco_${corner_name}.txt a]
puts $out ""
puts $out [format "corner %s, worst %s slack %.1f ps" $corner [expr {$check eq "min" ? "hold" : "setup"}] \
               $slack]
close $out
puts [format "eco timing %s: worst %s slack %.1f ps" $corner $check $slack]

if {$slack < 0} {
    report_checks -path_delay $check -format full_clock_expanded -fields {slew cap fanout} -digits 3
    error "eco timing: $corner $check slack $slack ps; a metal-only repair needs spare buffers or new wiring"
}
if {$electrical > 0} {
    puts [read [open $build_dir/reports/eco_${corner_name}_electrical.txt]]
    error "eco timing: slew or load violations at $corner"
}

save_stage $stage_out
