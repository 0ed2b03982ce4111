# ======================================================================
# views.tcl
# Abstract and timing view of the placed or routed partition
# ======================================================================

# One corner a run, because a run with several corners loaded writes
# the slow clock-to-output into the fast view too. The views leave out
# the driving cells of the inputs, which would else be counted into
# every arc.
source flow/common.tcl
set stage     [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_place"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
open_stage $stage $corner
set ::writing_views 1

if {$stage eq "6_place"} {
    read_constraints func
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} else {
    read_constraints_on_tree func extracted
}

file mkdir $views_dir
set name [dict get {SS slow FF fast TT typical} $corner]

write_timing_model -library_name ${level}_$name $views_dir/${level}_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
