# ======================================================================
# global_place.tcl
# First global placement, ahead of scan stitching
# ======================================================================

source flow/common.tcl
open_stage 3_scan
read_constraints func
check_constraints 1

set_routing_layers -signal $signal_layers -clock $clock_layers

# The scan enable gets its own tree after stitching, so placement leaves
# its net alone.
set enable_net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
$enable_net setDoNotTouch 1

global_placement -timing_driven -density $place_density

save_stage 4_global
