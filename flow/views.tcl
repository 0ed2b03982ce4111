# ======================================================================
# views.tcl
# Abstract and timing view of the placed partition
# ======================================================================

# One corner a run, because a run with several corners loaded writes
# the slow clock-to-output into the fast view too.
source flow/common.tcl
open_stage 6_place $corner
set ::writing_views 1
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set views_dir $build_dir/views
file mkdir $views_dir
set name [dict get {SS slow FF fast TT typical} $corner]

write_timing_model -library_name ${level}_$name $views_dir/${level}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
