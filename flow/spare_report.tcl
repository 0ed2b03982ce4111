# ======================================================================
# spare_report.tcl
# Spare cells of a routed level by type and reach
# ======================================================================

source flow/common.tcl
source flow/spare_map.tcl
open_stage 10_route
read_constraints func

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc centre_um {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# Taps, fill and decaps are left out of the cell count, and so are the
# lanes and SRAMs.
set spare_count 0
set spare_area 0.0
set logic_count 0
set logic_area 0.0
set macro_area 0.0
set by_master {}
set modules {}
set registers {}
set spare_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
        continue
    }
    incr logic_count
    set logic_area [expr {$logic_area + $area}]
    if {[string match $spare_pattern $name]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        dict incr by_master [$master getName]
        regexp {^(spare_\d+)_} $name -> module
        dict lappend modules $module [centre_um $inst]
        if {[$master isSequential]} {
            set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] { get_name $clock }]
            dict incr spare_clocks [join [lsort -unique $clocks] ,]
        }
    } elseif {[$master isSequential]} {
        lappend registers [centre_um $inst]
    }
}
if {!$spare_count} {
    error "spare report: no spare cell in the database"
}

# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------
# A module stands at the centre of its cells, and its spread is the
# farthest of its cells from that centre.
set centres {}
set spread 0.0
set spread_module ""
dict for {module points} $modules {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cx [expr {$sum_x / [llength $points]}]
    set cy [expr {$sum_y / [llength $points]}]
    lappend centres [list $cx $cy]
    foreach point $points {
        lassign $point x y
        if {hypot($x - $cx, $y - $cy) > $spread} {
            set spread [expr {hypot($x - $cx, $y - $cy)}]
            set spread_module [format "%s at (%.1f, %.1f)" $module $cx $cy]
        }
    }
}
set farthest 0.0
foreach register $registers {
    lassign $register x y
    set nearest 1e9
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}

# Spares that a metal-only ECO used, by role
set role_use {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_(.+)_[0-9]+$} [$inst getName] -> role] || $role eq "tie"} continue
    dict lappend role_use $role [expr {[unused $inst] ? "left" : "used"}]
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set report [open $build_dir/reports/spares.txt w]
puts $report [format "modules                 %d" [dict size $modules]]
puts $report [format "spare cells             %d of %d (%.2f%%)" $spare_count $logic_count \
                  [expr {100.0 * $spare_count / $logic_count}]]
puts $report [format "spare area              %.2f of %.2f um2 (%.2f%%)" $spare_area $logic_area \
                  [expr {100.0 * $spare_area / $logic_area}]]
puts $report [format "utilization             %.2f%% with spares, %.2f%% without" \
                  [expr {100.0 * $logic_area / $free_area}] [expr {100.0 * ($logic_area - $spare_area) / $free_area}]]
puts $report [format "registers               %d, farthest %.2f um from a module centre" \
                  [llength $registers] $farthest]
puts $report [format "module spread           %.2f um, widest %s" $spread $spread_module]
dict for {clock count} $spare_clocks {
    puts $report [format "spare flops on %-8s %d" $clock $count]
}
foreach master [lsort [dict keys $by_master]] {
    puts $report [format "  %-26s %5d" $master [dict get $by_master $master]]
}
puts $report ""
puts $report [format "  %-12s %5s %5s" role used left]
set used_total 0
set left_total 0
foreach {role master count} $spare_cells {
    set states [expr {[dict exists $role_use $role] ? [dict get $role_use $role] : {}}]
    set used [llength [lsearch -all $states used]]
    set left [llength [lsearch -all $states left]]
    incr used_total $used
    incr left_total $left
    puts $report [format "  %-12s %5d %5d" $role $used $left]
}
puts $report [format "  %-12s %5d %5d" total $used_total $left_total]
close $report
puts "spare report: $build_dir/reports/spares.txt"
