# ======================================================================
# eco_repair.tcl
# Timing repair of the patched database, one corner
# ======================================================================

# Hold is repaired at FF and setup at SS, each on the wires extracted at
# its corner. Only new and resized cells may move, and only the nets that
# they touch are routed again. A corner with nothing to repair leaves the
# database as it was.
source flow/common.tcl
source flow/report.tcl
source flow/settings/eco.tcl
set stage_in  $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
open_stage $stage_in $corner

suppress_message STA 3792
read_constraints_on_tree func extracted
set_routing_layers -signal $signal_layers -clock $clock_layers

set corner_name [string tolower $corner]
set check [expr {$corner eq "FF" ? "min" : "max"}]
report_clock_slack $build_dir/reports/eco_${corner_name}_before.txt $check

set block [ord::get_db_block]

proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName / }]]
    }
    return $pins
}

proc cell_masters {} {
    global block
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------
set before_pins    [net_pins]
set before_masters [cell_masters]
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed [$inst getName]
    }
}

global_route -start_incremental
if {$corner eq "FF"} {
    repair_timing -hold -hold_margin $eco_repair_hold_margin -max_buffer_percent $hold_buffer_percent
} else {
    repair_timing -setup -setup_margin $eco_repair_setup_margin
}
detailed_placement
foreach name $fixed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

set changed 0
dict for {net_name pins} [net_pins] {
    if {[dict exists $before_pins $net_name] && [dict get $before_pins $net_name] eq $pins} continue
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
set resized 0
dict for {inst_name master} [cell_masters] {
    if {[dict exists $before_masters $inst_name] && [dict get $before_masters $inst_name] ne $master} {
        incr resized
    }
}
global_route -end_incremental

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
if {$changed || $resized} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/eco_${corner_name}_drc.rpt \
        -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $build_dir/reports/eco_${corner_name}_antenna.txt]

set out [open $build_dir/reports/eco_${corner_name}.txt w]
puts $out "corner             $corner"
puts $out "nets rerouted      $changed"
puts $out "cells resized      $resized"
puts $out "antenna violations $antennas"
close $out
puts "eco repair $corner: $changed nets rerouted, $resized cells resized, $antennas antenna violations"

save_stage $stage_out
