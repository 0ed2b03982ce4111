# ======================================================================
# eco_spare.tcl
# Metal-only patch built from the placed spare cells
# ======================================================================

# Every cell of the release keeps its master and place, fill included.
# Each added cell of the patch is built from unused spares by the mapping
# that the sufficiency check reports, register inputs and gate pins move
# to the patch's nets, and cells that the patch drops are left in place
# with their inputs on a spare tie-low net. Only the nets whose pins
# changed are routed again.
source flow/common.tcl
source flow/settings/eco.tcl
read_db $::env(RELEASE_DIR)/10_route.odb
read_timing SS
source $::env(PATCH)
source flow/spare_map.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [concat \
            [lmap iterm [$net getITerms] { $iterm getName / }] \
            [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return $pins
}

proc cell_places {} {
    global block
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# A level whose patch is empty passes on its release database unrouted
set before_pins   [net_pins]
set before_places [cell_places]
set empty [expr {![llength $eco_add] && ![llength $eco_reconnect] && ![llength $eco_remove]}]
if {!$empty} {
    global_route -start_incremental
}

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------
set mapping [map_patch_cells $block $eco_add $spare_reach]
foreach entry $mapping {
    if {[lindex $entry 2] < 0} {
        error "eco: [lindex $entry 0] finds no spares: [lindex $entry 3]"
    }
}

# ----------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------
proc patch_net {spec} {
    global block patch_nets
    switch -- [lindex $spec 0] {
        old {
            lassign $spec kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "eco: pin $name/$pin of the release is missing"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin of the release has no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $spec 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: port [lindex $spec 1] has no net"
            }
            # Logic joins an input behind its port buffer, as the release's does
            set net [$bterm getNet]
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            return [$output getNet]
                        }
                    }
                }
            }
            return $net
        }
        new {
            set name [lindex $spec 1]
            if {![dict exists $patch_nets $name]} {
                if {[$block findNet $name] ne "NULL"} {
                    error "eco: patch net $name exists in the release"
                }
                dict set patch_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $patch_nets $name]
        }
    }
    error "eco: net '$spec' cannot be built from spares"
}

proc input_terms {inst} {
    set terms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend terms [list [[$iterm getMTerm] getName] $iterm]
        }
    }
    lmap pair [lsort -dictionary -index 0 $terms] { lindex $pair 1 }
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

# Spares and their tie nets are kept from the repairs by a do-not-touch
# mark, which is lifted for the move alone.
proc move_term {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        if {![$old isSpecial] && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        } else {
            $old setDoNotTouch $old_kept
        }
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------
# Flop outputs
# ----------------------------------------------------------------------
# A patch net on a spare flop's output is the flop's own output net,
# which keeps the scan chain's pin.
set patch_nets {}
foreach entry $mapping item $eco_add {
    lassign $entry name anchor index spares
    lassign $item name master pins
    set gates [lindex [recipes_of [cell_type $master]] $index]
    foreach gate $gates spare $spares {
        if {[lindex $gate 0] ne "flop"} continue
        set output [lindex $gate 1]
        set spec [dict get $pins $output]
        set inst [$block findInst $spare]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $spec 1]]
            move_term [$inst findITerm QN] $net
        }
        dict set patch_nets [lindex $spec 1] $net
    }
}

# ----------------------------------------------------------------------
# Spares take the added cells
# ----------------------------------------------------------------------
set used {}
foreach entry $mapping item $eco_add {
    lassign $entry name anchor index spares
    lassign $item name master pins
    set gates [lindex [recipes_of [cell_type $master]] $index]
    set inner {}
    foreach gate $gates spare $spares {
        set inputs [lassign $gate role output]
        set inst [$block findInst $spare]
        lappend used [list $spare $name $role]

        # Gate nets: a pin of the added cell, an inner net or the tie
        set nets {}
        foreach wire [concat [list $output] $inputs] {
            if {$wire eq "0"} {
                lappend nets 0
            } elseif {[regexp {^n[0-9]+$} $wire]} {
                if {![dict exists $inner $wire]} {
                    dict set inner $wire [patch_net [list new ${name}_$wire]]
                }
                lappend nets [dict get $inner $wire]
            } else {
                lappend nets [patch_net [dict get $pins $wire]]
            }
        }
        set inputs [lassign $nets output_net]

        if {$role eq "flop"} {
            move_term [$inst findITerm D] [lindex $inputs 0]
            continue
        }
        set terms [input_terms $inst]
        if {[llength $inputs] == 1 && [llength $terms] > 1} {
            # A substitute gate serves with its inputs joined
            set inputs [lrepeat [llength $terms] [lindex $inputs 0]]
        }
        if {[llength $inputs] != [llength $terms]} {
            error "eco: $spare takes [llength $terms] inputs, the recipe gives [llength $inputs]"
        }
        foreach iterm $terms net $inputs {
            if {$net ne "0"} {
                move_term $iterm $net
            }
        }
        move_term [output_term $inst] $output_net
    }
}

# ----------------------------------------------------------------------
# Moved pins
# ----------------------------------------------------------------------
foreach item $eco_reconnect {
    lassign $item name pin spec
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: pin $name/$pin of the release is missing"
    }
    move_term [$inst findITerm $pin] [patch_net $spec]
}

# ----------------------------------------------------------------------
# Dropped logic
# ----------------------------------------------------------------------
# A dropped cell stays placed as a spare would: its inputs go to the
# nearest spare module's tie-low net and its outputs drive nothing.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend tie_nets [list $net {*}[pin_point $iterm]]
            }
        }
    }
}
foreach name $eco_remove {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: dropped cell $name is missing"
    }
    lassign [centre [$inst getBBox]] x y
    set nearest [lindex [lsort -real -index 1 [lmap tie $tie_nets {
        list [lindex $tie 0] [expr {hypot([lindex $tie 1] - $x, [lindex $tie 2] - $y)}]
    }]] 0 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            move_term $iterm $nearest
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Every pin that an added cell or a moved pin reads must have a driver
foreach {name net} $patch_nets {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        error "eco: patch net $name has $drivers drivers"
    }
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
set rerouted 0
dict for {name pins} [net_pins] {
    if {[dict exists $before_pins $name] && [dict get $before_pins $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
if {!$empty} {
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $build_dir/reports/eco_patch_drc.rpt \
        -verbose 1
}
set antennas [check_antennas -report_file $build_dir/reports/eco_patch_antenna.txt]

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
# The base layers must be untouched: same cells, masters, places and
# orientations as the release.
set after_places [cell_places]
set changed_cells 0
dict for {name place} $before_places {
    if {![dict exists $after_places $name] || [dict get $after_places $name] ne $place} {
        incr changed_cells
    }
}
if {$changed_cells || [dict size $after_places] != [dict size $before_places]} {
    error "eco: $changed_cells release cells changed and [dict size $after_places] cells stand for [dict size $before_places]"
}

set out [open $build_dir/reports/eco_patch.txt w]
puts $out "release cells      [dict size $before_places]"
puts $out "cells added        0"
puts $out "cells removed      0"
puts $out "spares used        [llength $used]"
puts $out "patch cells        [llength $eco_add]"
puts $out "pins moved         [llength $eco_reconnect]"
puts $out "cells left dropped [llength $eco_remove]"
puts $out "nets rerouted      $rerouted"
puts $out "antenna violations $antennas"
puts $out ""
puts $out "Spare of each added cell"
puts $out [format "  %-34s %13s  %7s  %s" cell anchor farthest spares]
puts $out [join [mapping_lines $mapping] \n]
puts $out ""
puts $out "Spares used"
foreach entry $used {
    lassign $entry spare name role
    puts $out [format "  %-24s %-10s %s" $spare $role $name]
}
close $out
puts "eco: [llength $eco_add] patch cells on [llength $used] spares, [llength $eco_reconnect] pins moved, $rerouted nets rerouted, $antennas antenna violations"

save_stage 11_patch
