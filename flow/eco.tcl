# ======================================================================
# eco.tcl
# Functional patch on the routed database
# ======================================================================

# The patch lists new cells, register inputs to reconnect and the old
# cells that the new netlist no longer reads. Every cell of the release
# stays where it is. New cells go to free sites beside the pins that they
# join, logic that drives nothing any more is removed, and only the nets
# whose pins changed are routed again.
source flow/common.tcl
source flow/report.tcl
source flow/settings/eco.tcl
read_db $::env(RELEASE_DIR)/10_route.odb
read_timing SS
source $::env(PATCH)

set block [ord::get_db_block]
set db    [ord::get_db]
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

remove_fillers
set before [net_pins]
set release_cells [llength [$block getInsts]]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed [$inst getName]
    }
}
global_route -start_incremental

# ----------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------
set tie_count 0
set added {}

proc patch_net {spec} {
    global block db tie_high tie_low tie_count added
    set kind [lindex $spec 0]
    switch -- $kind {
        old {
            lassign $spec kind name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: instance $name of the release is missing"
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
            set net [$block findNet [lindex $spec 1]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $spec 1]]
            }
            return $net
        }
        tie0 - tie1 {
            set cell [expr {$kind eq "tie1" ? $tie_high : $tie_low}]
            lassign $cell master_name pin
            set name eco_tie_[incr tie_count]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
            lappend added $inst
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $pin] connect $net
            return $net
        }
    }
    error "eco: unknown net kind $kind"
}

# ----------------------------------------------------------------------
# New cells and register inputs
# ----------------------------------------------------------------------
foreach cell $eco_add {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    foreach {pin spec} $pins {
        [$inst findITerm $pin] connect [patch_net $spec]
    }
}

foreach item $eco_reconnect {
    lassign $item name pin spec
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: register $name is missing"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $spec]
}

# ----------------------------------------------------------------------
# Logic that drives nothing
# ----------------------------------------------------------------------
# Cells whose every output net has no other pin, from the reconnected
# registers back. Cells without an output (taps, decap) are kept.
proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            return 0
        }
    }
    expr {$outputs > 0}
}

set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isPad]} continue
        if {![dead $inst]} continue
        lappend removed [$inst getName]
        set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0
                && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set changed 1
    }
}

# Every cell that the patch names as dropped must be gone
set kept {}
foreach name $eco_remove {
    if {[$block findInst $name] ne "NULL"} {
        lappend kept $name
    }
}
if {[llength $kept]} {
    error "eco: [llength $kept] cells that the new netlist drops still drive logic, such as [lindex $kept 0]"
}

# ----------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------
# Each new cell starts at the centre of the pins it joins and is then
# legalized into a free site while every release cell stays locked.
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$other_inst getLocation] other_x other_y
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] joins no placed cell"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach name $fixed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
set rerouted 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build_dir/reports/eco_patch_drc.rpt \
    -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

set antennas [check_antennas -report_file $build_dir/reports/eco_patch_antenna.txt]

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------
set out [open $build_dir/reports/eco_patch.txt w]
puts $out "release cells      $release_cells"
puts $out "cells added        [llength $added]"
puts $out "cells removed      [llength $removed]"
puts $out "register inputs    [llength $eco_reconnect]"
puts $out "nets rerouted      $rerouted"
puts $out "antenna violations $antennas"
foreach inst $added {
    puts $out "added    [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $out "removed  $name"
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed, $rerouted nets rerouted, $antennas antenna violations"

save_stage 11_patch
