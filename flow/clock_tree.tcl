# ======================================================================
# clock_tree.tcl
# Clock trees, matched at the crossing registers
# ======================================================================

source flow/common.tcl
source flow/report.tcl
open_stage 6_place
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Spare flops off the trees
# ----------------------------------------------------------------------
# Each spare flop leaves its clock net while the trees are built and then
# joins the leaf net of the nearest register on that net. Clock gates are
# no such neighbour, since their leaves come early by the gated branch. As sinks of the
# builder they got short branches of their own in the spine, up to 30 ps
# ahead of every register of clk_qtr.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set spare_sinks {}
set registers_on {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[string match $spare_pattern [$inst getName]]} {
        lappend spare_sinks [list $inst [[$clock_pin getNet] getName]]
    } else {
        dict lappend registers_on [[$clock_pin getNet] getName] [concat [centre_of $inst] [list $inst]]
    }
}
set spare_neighbours {}
foreach sink $spare_sinks {
    lassign $sink inst net_name
    if {![dict exists $registers_on $net_name]} {
        error "clock tree: no register shares $net_name with [$inst getName]"
    }
    lassign [centre_of $inst] x y
    set nearest {}
    set nearest_distance 1e18
    foreach register [dict get $registers_on $net_name] {
        lassign $register rx ry register_inst
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $register_inst
            set nearest_distance $distance
        }
    }
    lappend spare_neighbours [list $inst $nearest]
    [$inst findITerm CLK] disconnect
}
puts "clock tree: [llength $spare_neighbours] spare flops off the trees"

# ----------------------------------------------------------------------
# Sinks held off the trees
# ----------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, far
# ahead of the registers, so their clock pins are taken off clk_root and
# hung on the register tree once it stands. The divider's flops are the
# sources of the divided trees and are kept out of the clk_root skew
# group, because balancing them with the root leaves would make every
# divided clock one full root tree late at the lanes.
set held_sinks {}
if {[info exists held_clock_sinks]} {
    set root_net [$block findNet $root_clock]
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        foreach {kind pattern} $held_clock_sinks {
            set name [expr {$kind eq "master" ? [[$inst getMaster] getName] : [$inst getName]}]
            if {[string match $pattern $name]} {
                lappend held_sinks [list $kind $inst [$iterm getMTerm]]
                $iterm disconnect
                break
            }
        }
    }
    puts "clock tree: [llength $held_sinks] sinks held off $root_clock"
}

# ----------------------------------------------------------------------
# Divider cells
# ----------------------------------------------------------------------
# The root tree is delayed at its source until it matches the divided
# trees, which start behind the counter. The counter's flops and the
# inverters between them and the drivers are therefore made strong, since
# every picosecond saved there comes off the root insertion delay.
if {[info exists divider_cells]} {
    set db [ord::get_db]
    foreach driver $divider_drivers {
        set inst [$block findInst $driver]
        set source [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
        set kind [string range [[$source getMaster] getName] 0 2]
        if {$kind in {INV BUF}} {
            $source swapMaster [$db findMaster [dict get $divider_cells $kind]]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match $divider_flops [$inst getName]]} {
            $inst swapMaster [$db findMaster [dict get $divider_cells DFF]]
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $max_fanout \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

detailed_placement
estimate_parasitics -placement

# The divider's flops and the muxes' scan inputs go on the port's own
# net, ahead of the root buffer and of any delay buffer of the root tree.
# The flops share one buffer of their own, so that they too are clocked
# through a tree.
set divider_buffer NULL
proc hang_held_instances {} {
    global held_sinks root_clock divider_buffer divider_clock_buffer block
    set root_net [[$block findBTerm $root_clock] getNet]
    foreach sink $held_sinks {
        lassign $sink kind inst mterm
        if {$kind ne "instance"} continue
        if {![[$inst getMaster] isSequential]} {
            [$inst findITerm [$mterm getName]] connect $root_net
            continue
        }
        if {$divider_buffer eq "NULL"} {
            lassign [$inst getLocation] x y
            set divider_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $divider_clock_buffer] divider_clock_buffer]
            $divider_buffer setLocation $x $y
            $divider_buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block divider_clock]
            $net setSigType CLOCK
            [$divider_buffer findITerm Y] connect $net
        }
        [$inst findITerm [$mterm getName]] connect [[$divider_buffer findITerm Y] getNet]
    }
    if {$divider_buffer ne "NULL"} {
        [$divider_buffer findITerm A] connect $root_net
    }
}

if {[llength $held_sinks]} {
    hang_held_instances
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Strip buffers
# ----------------------------------------------------------------------
# Leaf nets that reach the edge strips cross a lane, where no buffer can
# stand, and their flops in the strips saw up to 150 ps of slew at TT.
# The strip sinks of each such net get a buffer of their own at their
# centre in the strip, so that the long wire drives a single input.
set strip_buffers {}
if {[info exists strip_sinks]} {
    set clock_nets {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL"} {
            lappend clock_nets $net
        }
    }
    foreach net $clock_nets {
        lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
        set groups {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name [[$iterm getInst] getName]
            foreach pattern $strip_sinks {
                if {[string match $pattern $name]} {
                    lassign [$iterm getAvgXY] found x y
                    dict lappend groups [expr {$x < $driver_x ? "west" : "east"}] [list $x $y $iterm]
                    break
                }
            }
        }
        dict for {side sinks} $groups {
            set xs [lmap sink $sinks { lindex $sink 0 }]
            set ys [lmap sink $sinks { lindex $sink 1 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
            if {abs($x - $driver_x) < $strip_buffer_distance * $dbu} continue
            set pins [lmap sink $sinks { get_pins [[lindex $sink 2] getName /] }]
            lappend strip_buffers [insert_buffer -load_pins $pins -buffer_cell $strip_clock_buffer \
                -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name strip_clock -net_name strip_clock]
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock tree: [llength $strip_buffers] strip buffers"
}

# ----------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own on the nearest root tree
# net whose driver is ahead of the mean root leaf by ram_clock_advance and
# the buffer's delay, which covers the SRAM's hold. The buffer stands at
# the tap, so the tree sees neither the pin's 25 fF nor the wire to it.
set ram_buffers {}
if {[llength $held_sinks]} {
    set leaves [dict values [dict get [register_latencies] $root_clock]]
    set target [expr {[mean $leaves] - $ram_clock_advance - $ram_buffer_delay}]
    # The tree's levels are quantized by its buffers, so the window widens
    # by its own width until a net is found, at most three times.
    set window $clock_tap_window
    set taps [tree_taps $target $window]
    while {![llength $taps] && $window < 3 * $clock_tap_window} {
        set window [expr {$window + $clock_tap_window}]
        set taps [tree_taps $target $window]
    }
    if {![llength $taps]} {
        error [format "clock tree: no root tree net within %.0f ps of %.1f ps" [expr {$window / 2}] $target]
    }
    puts [format "clock tree: SRAM taps within %.0f ps of %.1f ps" [expr {$window / 2}] $target]
    foreach sink $held_sinks {
        lassign $sink kind inst mterm
        if {$kind ne "master"} continue
        set iterm [$inst findITerm [$mterm getName]]
        lassign [nearest_tap $taps $iterm] distance net tap_x tap_y
        $iterm connect $net
        lappend ram_buffers [insert_buffer -load_pins [get_pins [$iterm getName /]] -buffer_cell $ram_clock_buffer \
            -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
            -buffer_name ram_clock -net_name ram_clock]
    }
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Matching at the crossings
# ----------------------------------------------------------------------
# The trees differ in size, so the smaller ones come out earlier. Each
# gets buffers between its source and its root until its mean latency at
# the crossing registers is within half a buffer of the latest tree's.
# The buffers are kept from repair, which would take them out again.
set pairs [crossing_pairs]
set means [crossing_means [register_latencies] $pairs]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
puts "clock tree: matching to $latest"

# A clock may be aimed later than the latest by the amount that the
# routed trees were seen to shift from this estimate.
set crossing_offsets [dict map {clock mean} $means { expr 0.0 }]
if {[info exists crossing_route_shift]} {
    set crossing_offsets [dict merge $crossing_offsets $crossing_route_shift]
}

set delay_buffers {}
foreach clock [dict keys $means] {
    if {$clock eq $latest} continue
    lassign [clock_source $clock] net x y
    set location [list [expr {$x - 2.0}] $y]
    set step 0.0
    set count 0
    while 1 {
        set means [crossing_means [register_latencies] $pairs]
        set gap [expr {[dict get $means $latest] + [dict get $crossing_offsets $clock] - [dict get $means $clock]}]
        if {$gap < $step / 2 || $count >= $clock_delay_limit} break
        lappend delay_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_delay_buffer \
                                   -location $location -buffer_name ${clock}_delay]
        incr count
        if {[llength $held_sinks] && $clock eq $root_clock} {
            hang_held_instances
        }
        detailed_placement
        estimate_parasitics -placement
        set after [dict get [crossing_means [register_latencies] $pairs] $clock]
        set step [expr {$after - [dict get $means $clock]}]
    }
    puts [format "clock tree: %s %.1f ps behind %s after %d buffers" $clock $gap $latest $count]
}

# ----------------------------------------------------------------------
# Scan clock taps
# ----------------------------------------------------------------------
# In shift mode the clock muxes pass clk_root from their scan input. Left
# on the port, that input would run the divided trees well ahead of the
# root leaves and fail hold along the chains, so it moves to the root tree
# net nearest the mux whose driver is about as late as the divided clock
# at the mux's functional input. A buffer at the tap's driver takes the
# wire to the mux, because that net can be a trunk of the root tree, and
# the wire's load on it once delayed every root leaf below by over 100 ps
# after the trees had been matched.
set tap_buffers {}
foreach sink $held_sinks {
    lassign $sink kind inst mterm
    if {$kind ne "instance" || [[$inst getMaster] isSequential]} continue
    set target [pin_latency [get_pins [$inst getName]/$clock_mux_function_pin]]
    set window $clock_tap_window
    while {![llength [set taps [tree_taps $target $window]]]} {
        set window [expr {2 * $window}]
        if {$window > 8 * $clock_tap_window} {
            error [format "clock tree: no root tree net near %.1f ps for %s" $target [$inst getName]]
        }
    }
    set iterm [$inst findITerm [$mterm getName]]
    lassign [nearest_tap $taps $iterm] distance tap_net tap_x tap_y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tap_buffer] [$inst getName]_scan_tap]
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    set net [odb::dbNet_create $block [$inst getName]_scan_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend tap_buffers [get_cells [$buffer getName]]
    puts [format "clock tree: %s scan clock tapped at %.1f ps, %.1f um from the mux" \
              [$inst getName] $target [expr {$distance / double($dbu)}]]
}
if {[llength $tap_buffers]} {
    global_connect
    detailed_placement
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Matching at the lane pins
# ----------------------------------------------------------------------
# The builder clocks a lane pin early by the lane's own tree, but it
# misjudges the root tree's leaves, so the three clocks reach the lanes
# apart even where the top's registers agree. At each lane, the pins of
# the early clocks get delay buffers of their own until each is within
# half a buffer of that lane's latest pin.
set lane_buffers {}
if {[info exists lane_instances]} {
    foreach lane $lane_instances {
        set counts {}
        for {set round 0} {$round < $clock_delay_limit} {incr round} {
            set latencies [lane_pin_latencies]
            set arrivals [lmap clock $lane_clock_pins { dict get $latencies $clock $lane }]
            set latest [tcl::mathfunc::max {*}$arrivals]
            set moved 0
            foreach clock $lane_clock_pins arrival $arrivals {
                if {$latest - $arrival < $lane_buffer_delay / 2.0} continue
                set pin [get_pins $lane/$clock]
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                lappend lane_buffers [insert_buffer -load_pins $pin -buffer_cell $clock_delay_buffer \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name ${clock}_lane_delay -net_name ${clock}_lane_delay]
                dict incr counts $clock
                set moved 1
            }
            if {!$moved} break
            detailed_placement
            estimate_parasitics -placement
        }
        set arrivals [lmap clock $lane_clock_pins { dict get [lane_pin_latencies] $clock $lane }]
        puts [format "clock tree: %s pins within %.1f ps after buffers %s" $lane \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $counts]
    }
}

foreach buffer [concat $ram_buffers $delay_buffers $lane_buffers $strip_buffers $tap_buffers] {
    set_dont_touch $buffer
}
if {$divider_buffer ne "NULL"} {
    set_dont_touch [get_cells [$divider_buffer getName]]
}
puts "clock tree: [llength $delay_buffers] delay buffers at the sources, [llength $lane_buffers] at lane pins"

# Spare flops on the leaf nets of their neighbours
foreach pair $spare_neighbours {
    lassign $pair inst register
    [$inst findITerm CLK] connect [[$register findITerm CLK] getNet]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set crossing [report_clock_trees $build_dir/reports/cts_trees.txt]
report_clock_skew > $build_dir/reports/cts_skew.txt
if {[info exists lane_instances]} {
    set lanes [report_lane_clocks $build_dir/reports/cts_lane_clocks.txt]
    puts [format "clock tree: lane pins within %.1f ps" $lanes]
    set crossing [expr {max($crossing, $lanes)}]
}
if {$crossing > $crossing_skew} {
    set message [format "clock tree: crossings differ by %.1f ps, over %.1f" $crossing $crossing_skew]
    if {[info exists crossing_check] && $crossing_check eq "report"} {
        puts $message
    } else {
        error $message
    }
}

global_connect
# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------
# The spare flops are held from here on like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "clock tree: $spare_flops spare flops held"

save_stage 7_cts
