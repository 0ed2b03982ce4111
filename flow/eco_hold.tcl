# ======================================================================
# eco_hold.tcl
# Hold repair on the routed database, one mode
# ======================================================================

# The hold left over after routing is repaired on the extracted wires of
# the fast corner, in the mode that the level names. Only new and resized
# cells may move, and only the nets that they touch are routed again.
source flow/common.tcl
source flow/report.tcl
set corner FF
open_stage 10_detail FF

suppress_message STA 3792
read_constraints_on_tree $eco_hold_mode extracted
set_routing_layers -signal $signal_layers -clock $clock_layers
report_clock_slack $build_dir/reports/eco_hold_before.txt min

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName / }]]
    }
    return $pins
}

remove_fillers
set before [net_pins]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}

set changed 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/eco_drc.rpt \
    -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $build_dir/reports/eco_antenna.txt]
puts "eco: $antennas antenna violations"

save_stage 10_route
