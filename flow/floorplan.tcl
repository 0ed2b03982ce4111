# ======================================================================
# floorplan.tcl
# Outline, rows, tracks, pins, macros and taps
# ======================================================================

source flow/common.tcl

read_physical
read_timing SS
read_verilog $build_dir/synth/$level.v
link_design $level
read_constraints func

# ----------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------
# Cell area as it will stand after the scan swap, so that the core holds
# the target utilization once the flops carry their scan mux.
set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavour]
        && [dict exists $scan_twin $base]} {
        set twin [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.1f um2 of cells with scan flops" $cell_area]

set site_width 0.054

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc master_size {name} {
    global db dbu
    set master [$db findMaster $name]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

if {![info exists lane_instances]} {
    # Partition of fixed height, width by utilization
    set core_sites [expr {2 * int(ceil($cell_area / $target_utilization
                                        / ($core_rows * $row_height) / $site_width / 2))}]
    set core_width  [expr {$core_sites * $site_width}]
    set core_height [expr {$core_rows * $row_height}]
    set die_width   [expr {$core_width + 2 * $core_margin}]
    set die_height  [expr {$core_height + 2 * $core_margin}]
    puts [format "floorplan: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
              [expr {100 * $cell_area / ($core_width * $core_height)}]]
} else {
    # The free area (core less lane footprints) holds the own cells and
    # the SRAMs at the target utilization, in a die of the given aspect.
    lassign [master_size $lane_cell] lane_width lane_height
    lassign [master_size $ram_cell] ram_width ram_height
    set rams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $ram_cell} continue
        $inst getName
    }]]
    set ram_area  [expr {[llength $rams] * $ram_width * $ram_height}]
    set lane_area [expr {[llength $lane_instances] * $lane_width * $lane_height}]
    set needed [expr {($cell_area + $ram_area) / $target_utilization + $lane_area}]

    set a $die_aspect
    set m $core_margin
    set b [expr {2 * $m * ($a + 1)}]
    set die_height [expr {($b + sqrt($b * $b - 4 * $a * (4 * $m * $m - $needed))) / (2 * $a)}]

    # Four lane rows with three channels between them
    set channel [expr {($die_height - 2 * $m - 4 * $lane_height) / 3}]
    set channel [expr {min(max([snap $channel $row_height], 2 * $row_height), $max_channel)}]
    set core_height [expr {4 * $lane_height + 3 * $channel}]
    set core_rows   [expr {int(round($core_height / $row_height))}]
    set core_height [expr {$core_rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $m}]
    set die_width   [snap [expr {$a * $die_height}] $site_width]
    set core_width  [expr {$die_width - 2 * $m}]
    set core_sites  [expr {int(round($core_width / $site_width))}]
    set core_width  [expr {$core_sites * $site_width}]
    set die_width   [expr {$core_width + 2 * $m}]

    set free_area [expr {$core_width * $core_height - $lane_area}]
    puts [format "floorplan: die %.3f x %.3f um, lane channel %.2f um, utilization %.1f%%" \
              $die_width $die_height $channel [expr {100 * ($cell_area + $ram_area) / $free_area}]]

    # Lane columns beside the edge strips, rows from the north
    set west_x [snap [expr {$m + $strip_width + $strip_gap}] $site_width]
    set east_x [snap [expr {$die_width - $m - $strip_width - $strip_gap - $lane_width}] $site_width]
    set macro_places {}
    set keep_outs {}
    set row_y {}
    for {set row 0} {$row < 4} {incr row} {
        set rows_below [expr {$core_rows - round(($lane_height + $row * ($lane_height + $channel)) / $row_height)}]
        lappend row_y [expr {$m + $rows_below * $row_height}]
    }
    foreach inst $lane_instances {
        set index [string trimleft [regsub {^\D*} $inst {}] 0]
        set index [expr {$index eq "" ? 0 : $index}]
        set side  [expr {$index < 4 ? "west" : "east"}]
        set x [expr {$side eq "west" ? $west_x : $east_x}]
        lappend macro_places $inst $x [lindex $row_y [expr {$index % 4}]] [dict get $lane_orient $side]
    }

    # Only repeaters of the spine and the strips serve the lanes, so the
    # channels between lane rows stay free of cells.
    foreach x [list $west_x $east_x] {
        for {set row 0} {$row < 3} {incr row} {
            set lane_bottom [lindex $row_y $row]
            lappend keep_outs [list $x [expr {$lane_bottom - $channel}] [expr {$x + $lane_width}] $lane_bottom]
        }
    }

    # SRAM columns in the spine
    set spine_west [expr {$west_x + $lane_width}]
    set spine_east $east_x
    set centre [snap [expr {($spine_west + $spine_east) / 2}] $site_width]
    set column_x [list \
        [snap [expr {$spine_west + $ram_gap}] $site_width] \
        [expr {$centre - $ram_width}] \
        $centre \
        [snap [expr {$spine_east - $ram_gap - $ram_width}] $site_width]]
    puts [format "floorplan: spine %.3f um, logic channels %.3f and %.3f um" \
              [expr {$spine_east - $spine_west}] \
              [expr {[lindex $column_x 1] - [lindex $column_x 0] - $ram_width}] \
              [expr {[lindex $column_x 3] - [lindex $column_x 2] - $ram_width}]]

    # Region boxes
    set core_top [expr {$m + $core_height}]
    set centre_y [expr {$m + $core_height / 2}]
    set region_boxes [dict create \
        west_strip   [list $m $m [expr {$m + $strip_width}] $core_top] \
        east_strip   [list [expr {$die_width - $m - $strip_width}] $m [expr {$die_width - $m}] $core_top] \
        spine_north  [list $spine_west [expr {$core_top - $north_height}] $spine_east $core_top] \
        spine_centre [list $spine_west [expr {$centre_y - $centre_height / 2}] \
                          $spine_east [expr {$centre_y + $centre_height / 2}]]]

    foreach inst $rams {
        if {![regexp {\[(\d+)} $inst -> sub]} {
            error "floorplan: no subchannel in the name $inst"
        }
        set lane [expr {$sub / 2}]
        set column [expr {($lane < 4 ? 0 : 2) + $sub % 2}]
        set y [snap [expr {[lindex $row_y [expr {$lane % 4}]] + ($lane_height - $ram_height) / 2}] $row_height]
        lappend macro_places $inst [lindex $column_x $column] $y [dict get $ram_orient $column]
        set x [lindex $column_x $column]
        lappend keep_outs [list [expr {$x - $ram_halo}] [expr {$y - $ram_halo}] \
                               [expr {$x + $ram_width + $ram_halo}] [expr {$y + $ram_height + $ram_halo}]]
    }
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Ports of one pattern go in ascending bit order.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_full_name $port }]
        if {![llength $found]} {
            error "pin order: $pattern matches no port"
        }
        set found [lsort -dictionary $found]
        foreach name $found {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set placed_pins {}

# On the layers named in pin_strap_layers the supply straps run out to
# the die edge, each pair a strap width and spacing apart, from the core's
# origin plus the offset. A pin on the side edges that would touch a pair
# goes to the nearer side of it, onto the next track.
proc clear_of_straps {layer y} {
    global core_straps core_margin track_pitch track_offset pin_strap_layers
    if {![info exists pin_strap_layers] || $layer ni $pin_strap_layers} {
        return $y
    }
    set strap   [dict get $core_straps $layer]
    set width   [dict get $strap width]
    set spacing [dict get $strap spacing]
    set pitch   [dict get $strap pitch]
    set first   [expr {$core_margin + [dict get $strap offset]}]
    set pair    [expr {round(($y - $first - ($width + $spacing) / 2) / $pitch)}]
    set low     [expr {$first + $pair * $pitch - $width / 2 - 0.1}]
    set high    [expr {$first + $pair * $pitch + 1.5 * $width + $spacing + 0.1}]
    if {$y <= $low || $y >= $high} {
        return $y
    }
    set track  [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    if {$y - $low < $high - $y} {
        return [expr {$offset + floor(($low - $offset) / $track) * $track}]
    }
    return [expr {$offset + ceil(($high - $offset) / $track) * $track}]
}

foreach {edge layer from to patterns} $pin_sides {
    set names  [ordered_ports $patterns]
    set pitch  [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set vertical_edge [expr {$edge in {left right}}]
    set span [expr {$vertical_edge ? $die_height : $die_width}]
    set first [expr {$from * $span}]
    set step  [expr {($to - $from) * $span / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$first + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            left   { set location [list 0 [clear_of_straps $layer [expr {$die_height - $along}]]] }
            right  { set location [list $die_width [clear_of_straps $layer [expr {$die_height - $along}]]] }
            top    { set location [list $along $die_height] }
            bottom { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed_pins $name
        incr index
    }
}

set unplaced [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $placed_pins} continue
    set name
}]
if {[llength $unplaced]} {
    error "pin order: no place for [join $unplaced {, }]"
}

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------
# The router reaches a block's pins only on the tracks of their layer.
# The lane and the SRAM have their M4 pins a whole number of tracks from
# their origin, so each goes down to the next multiple of the pitch.
if {[info exists macro_places]} {
    foreach {instance x y orientation} $macro_places {
        set y [expr {floor($y / $macro_track_pitch + 1e-6) * $macro_track_pitch}]
        place_macro -macro_name $instance -location [list $x $y] -orientation $orientation -exact
        [[ord::get_db_block] findInst $instance] setPlacementStatus FIRM
    }
}

if {[info exists keep_outs]} {
    foreach region $keep_outs {
        lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
    }
}

# Regions take the logic that the floorplan puts in one place.
if {[info exists regions]} {
    set block [ord::get_db_block]
    foreach {name patterns} $regions {
        set region [odb::dbRegion_create $block $name]
        lassign [lmap value [dict get $region_boxes $name] { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
        set members 0
        foreach inst [$block getInsts] {
            set inst_name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $inst_name]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        if {!$members} {
            error "floorplan: region $name takes no cell"
        }
        puts "floorplan: region $name holds $members cells"
    }
}

# Every macro must be placed inside the core and clear of the others.
set core [[ord::get_db_block] getCoreArea]
set boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "floorplan: macro $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro $name leaves the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "floorplan: macros $name and $other overlap"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# Taps that fell into a keep-out go again, since nothing is placed there.
if {[info exists keep_outs]} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        set box [$inst getBBox]
        foreach region $keep_outs {
            lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "floorplan: $removed taps removed from keep-outs"
}

save_stage 1_floorplan
