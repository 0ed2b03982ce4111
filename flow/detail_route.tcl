# ======================================================================
# detail_route.tcl
# Fill and decap, detailed routing and antennas
# ======================================================================

source flow/common.tcl
open_stage 9_groute
read_constraints_on_tree func

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Fill and decap
# ----------------------------------------------------------------------
# Every gap in the rows takes decap or filler ahead of the route, so the
# router sees them and no later cell lands beside a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/route_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
set antennas [check_antennas -report_file $build_dir/reports/route_antenna.txt]
puts "route: $antennas antenna violations"

# A level with a hold ECO is finished by that stage
save_stage [expr {[info exists eco_hold_mode] ? "10_detail" : "10_route"}]
