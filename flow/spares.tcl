# ======================================================================
# spares.tcl
# Spare modules on a grid over the standard-cell area
# ======================================================================

source flow/common.tcl
open_stage 4_global
read_constraints func

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------
# Registers and blocked area
# ----------------------------------------------------------------------
# A macro's box with its halo and every placement blockage hold no spare.
set registers {}
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                             [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    } elseif {[$master isSequential]} {
        set box [$inst getBBox]
        lappend registers [list [expr {[um [$box xMin]] + [um [$box getDX]] / 2}] \
                                [expr {[um [$box yMin]] + [um [$box getDY]] / 2}] $inst]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts [format "spares: %d registers, %d blocked boxes" [llength $registers] [llength $blocked]]

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

proc is_free {x y} {
    global blocked core_x0 core_y0 core_x1 core_y1
    if {$x < $core_x0 + 1.0 || $x > $core_x1 - 1.0 || $y < $core_y0 + 1.0 || $y > $core_y1 - 1.0} {
        return 0
    }
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# Nearest free point: the point itself, or just outside an edge of the
# box that holds it
proc free_point {x y} {
    global blocked
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set best {}
    set best_distance 1e9
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
        foreach candidate [list [list [expr {$x0 - 1.5}] $y] [list [expr {$x1 + 1.5}] $y] \
                               [list $x [expr {$y0 - 1.5}]] [list $x [expr {$y1 + 1.5}]]] {
            lassign $candidate cx cy
            set distance [expr {hypot($cx - $x, $cy - $y)}]
            if {$distance < $best_distance && [is_free $cx $cy]} {
                set best $candidate
                set best_distance $distance
            }
        }
    }

    # Boxes that overlap can hide every edge, so rings around the point
    # are tried next.
    for {set radius 2.0} {![llength $best] && $radius <= 30.0} {set radius [expr {$radius + 2.0}]} {
        for {set step 0} {$step < 24} {incr step} {
            set angle [expr {$step * 3.14159265 / 12}]
            set cx [expr {$x + $radius * cos($angle)}]
            set cy [expr {$y + $radius * sin($angle)}]
            if {[is_free $cx $cy]} {
                return [list $cx $cy]
            }
        }
    }
    return $best
}

proc nearest_distance {x y points} {
    set best 1e9
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
    return $best
}

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------
# Points of a regular grid move to the nearest free spot when a macro
# covers them, by half a pitch at most, and are kept where a register
# lies within reach.
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch_x))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $pitch_y))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set offset_x [expr {$pitch_x / 2}]
set offset_y [expr {$pitch_y / 2}]
set half_pitch [expr {max($pitch_x, $pitch_y) / 2}]

set modules {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + $offset_x + $column * $pitch_x}]
        set y [expr {$core_y0 + $offset_y + $row * $pitch_y}]
        set point [free_point $x $y]
        if {![llength $point]} continue
        lassign $point fx fy
        if {hypot($fx - $x, $fy - $y) > $half_pitch} continue
        if {$fx != $x || $fy != $y} {
            incr moved
        }
        set near 0
        foreach register $registers {
            lassign $register rx ry
            if {hypot($rx - $fx, $ry - $fy) <= $spare_reach} {
                set near 1
                break
            }
        }
        if {$near} {
            lappend modules [list $fx $fy]
        }
    }
}
set grid_modules [llength $modules]

# A register out of reach of every grid module gets a module of its own
# at the free spot nearest to it.
foreach register $registers {
    lassign $register rx ry inst
    if {[nearest_distance $rx $ry $modules] <= $spare_reach} continue
    set point [free_point $rx $ry]
    if {![llength $point]} {
        error "spares: no free spot near [$inst getName]"
    }
    lappend modules $point
}
puts [format "spares: grid %d x %d at %.1f x %.1f um, %d modules on the grid (%d moved off a macro), %d added for reach" \
          $columns $rows $pitch_x $pitch_y $grid_modules $moved [expr {[llength $modules] - $grid_modules}]]

set worst 0.0
foreach register $registers {
    lassign $register rx ry
    set worst [expr {max($worst, [nearest_distance $rx $ry $modules])}]
}
puts [format "spares: farthest register %.2f um from a module (limit %.1f)" $worst $spare_reach]
if {$worst > $spare_reach} {
    error "spares: a register lies beyond $spare_reach um of every module"
}

# ----------------------------------------------------------------------
# Clock of each module's flops
# ----------------------------------------------------------------------
# Spare flops join the clock net that most registers within reach use,
# and a second domain where it holds a fair share of those registers, so
# that the tree builder balances them with their neighbours. A few
# registers of another clock are no neighbourhood, and a spare flop on
# their tree would stand apart from its other sinks.
# A gated register counts for the net ahead of its clock gate, so that a
# spare flop runs on the free clock of its domain.
proc free_clock_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "GCLK"} {
            return $net
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return $net
        }
        set net [$input getNet]
    }
}

proc clock_counts_near {x y} {
    global registers spare_reach
    set counts {}
    foreach register $registers {
        lassign $register rx ry inst
        if {hypot($rx - $x, $ry - $y) > $spare_reach} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict incr counts [[free_clock_net [$clock getNet]] getName]
    }
    lsort -stride 2 -index 1 -integer -decreasing $counts
}

set flops_per_module 0
foreach {role master count} $spare_cells {
    if {[[$db findMaster $master] isSequential]} {
        incr flops_per_module $count
    }
}

set flop_nets {}
set near_counts {}
set all_nets {}
foreach module $modules {
    lassign $module x y
    set counts [clock_counts_near $x $y]
    if {![llength $counts]} {
        error "spares: the module at ($x, $y) sees no clocked register"
    }
    set total 0
    foreach {name count} $counts {
        incr total $count
    }
    set ranked {}
    foreach {name count} $counts {
        if {![llength $ranked] || $count >= $spare_flop_share * $total} {
            lappend ranked $name
        }
    }
    set nets {}
    for {set flop 0} {$flop < $flops_per_module} {incr flop} {
        lappend nets [lindex $ranked [expr {$flop < [llength $ranked] ? $flop : 0}]]
    }
    lappend flop_nets $nets
    lappend near_counts $counts
    set all_nets [concat $all_nets [dict keys $counts]]
}

# A clock net that no module took gets the last flop of the module with
# the most of its registers within reach.
foreach net [lsort -unique $all_nets] {
    if {[lsearch [concat {*}$flop_nets] $net] >= 0} continue
    set best -1
    set best_count 0
    for {set i 0} {$i < [llength $modules]} {incr i} {
        set counts [lindex $near_counts $i]
        if {[dict exists $counts $net] && [dict get $counts $net] > $best_count} {
            set best $i
            set best_count [dict get $counts $net]
        }
    }
    lset flop_nets $best end $net
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------
# A module inside a region joins the region's group, because the
# legalizer keeps other cells out of a region and would carry the module
# off to the nearest free spot outside, across a lane.
proc region_group {x y} {
    global block dbu
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

proc place_near {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# A spare flop is a scan flop on the scan enable, and stitching puts it
# in a chain like any other register. The enable net is held for the
# stitch stage, so it is freed while the flops join it.
set enable_net [[$block findBTerm $scan_enable] getNet]
$enable_net setDoNotTouch 0

set created {}
set index 0
foreach module $modules {
    lassign $module x y
    set prefix [format "spare_%03d" $index]
    set clock_nets [lindex $flop_nets $index]
    set group [region_group $x $y]
    set first_cell [llength $created]

    # Inputs tied low, a few pins to a tie cell
    set inputs {}
    set flop 0
    set slot 0
    foreach {role master count} $spare_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set name ${prefix}_${role}_$copy
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} {
                error "spares: cannot create $name of $master"
            }
            place_near $inst [expr {$x + ($slot % 6) * 1.0 - 2.5}] [expr {$y + ($slot / 6) * $row_height}]
            incr slot
            lappend created $inst
            if {[[$inst getMaster] isSequential]} {
                set net_name [lindex $clock_nets $flop]
                [$inst findITerm CLK] connect [$block findNet $net_name]
                [$inst findITerm SE] connect $enable_net
                lappend inputs [$inst findITerm D]
                incr flop
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
    }

    lassign $tie_low tie_master tie_pin
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie_index [expr {$first / $spare_tie_fanout}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie_$tie_index]
        place_near $tie [expr {$x + ($slot % 6) * 1.0 - 2.5}] [expr {$y + ($slot / 6) * $row_height}]
        incr slot
        lappend created $tie
        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
    }
    if {$group ne "NULL"} {
        foreach inst [lrange $created $first_cell end] {
            $group addInst $inst
        }
        puts "spares: $prefix joins region [[$group getRegion] getName]"
    }
    incr index
}

$enable_net setDoNotTouch 1
global_connect

# Gates and ties are held through every repair. Flops stay free until the
# trees stand, because the tree builder stops at a held sink.
set held 0
foreach inst $created {
    if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr held
    }
}

set counts {}
foreach inst $created {
    dict incr counts [[$inst getMaster] getName]
}
puts "spares: [llength $modules] modules, [llength $created] cells, $held held"
dict for {master count} $counts {
    puts [format "spares: %-28s %5d" $master $count]
}

save_stage 4_spares
