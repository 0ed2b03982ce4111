# ======================================================================
# scan_stitch.tcl
# Scan chains by clock and location, and the scan enable tree
# ======================================================================

source flow/common.tcl
open_stage 4_spares
read_constraints func

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {object} {
    lassign [$object getLocation] x y
    set master [$object getMaster]
    list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

proc new_cell {master name x y} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------
set flops_of {}
set clock_of {}
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    set si [$inst findITerm SI]
    if {$se eq "NULL" || $si eq "NULL"} continue
    set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {
        get_name $clock
    }]]
    if {[llength $clocks] != 1} {
        error "scan stitch: [$inst getName] is clocked by {$clocks}"
    }
    dict lappend flops_of [lindex $clocks 0] $inst
    dict set clock_of [$inst getName] [lindex $clocks 0]
}
dict for {clock flops} $flops_of {
    puts "scan stitch: $clock has [llength $flops] flops"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# A clock with several chains is cut into bands across its longer side,
# one band a chain. Inside a band the chain runs row by row, turning at
# the end of each row.
proc chain_order {flops {first_turn 0}} {
    global dbu row_height
    set rows {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / ($row_height * $dbu))}]
        dict lappend rows $row [list $x $inst]
    }
    set ordered {}
    set turn $first_turn
    foreach row [lsort -integer [dict keys $rows]] {
        set cells [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn} {
            set cells [lreverse $cells]
        }
        foreach cell $cells {
            lappend ordered [lindex $cell 1]
        }
        set turn [expr {!$turn}]
    }
    return $ordered
}

proc is_first_sync_stage {inst} {
    global sync_first_stages
    foreach pattern $sync_first_stages {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set die [$block getDieArea]
set across_x [expr {[$die dx] >= [$die dy]}]

proc by_position {flops} {
    global across_x
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend keyed [list [expr {$across_x ? $x : $y}] $inst]
    }
    lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }
}

# A clock's flops are split evenly among its own chains and the chains
# that take its overflow (scan_spill), once those hold their own flops.
# Bands across the longer side keep each share together.
set limit_of {}
set own_chains {}
set members {}
foreach {index clock limit} $scan_chains {
    dict set limit_of $index $limit
    dict lappend own_chains $clock $index
    dict set members $index {}
}
if {![info exists scan_spill]} {
    set scan_spill {}
}

dict for {clock chains} $own_chains {
    if {![dict exists $flops_of $clock]} {
        error "scan stitch: no scan flop on $clock"
    }
}
dict for {clock flops} $flops_of {
    if {![dict exists $own_chains $clock]} {
        error "scan stitch: no chain for the [llength $flops] flops on $clock"
    }
}

# Clocks without overflow first, so the spill chains know their own load
set clocks [lsort -command {apply {{a b} {
    expr {[dict exists $::scan_spill $a] - [dict exists $::scan_spill $b]}
}}} [dict keys $own_chains]]

foreach clock $clocks {
    set flops  [by_position [dict get $flops_of $clock]]
    set chains [dict get $own_chains $clock]
    set spill  [expr {[dict exists $scan_spill $clock] ? [dict get $scan_spill $clock] : {}}]
    set held 0
    foreach index $spill {
        incr held [llength [dict get $members $index]]
    }
    set share [expr {int(ceil(double([llength $flops] + $held) / ([llength $chains] + [llength $spill])))}]
    set start 0
    foreach index [concat $chains $spill] {
        set count [expr {$share - [llength [dict get $members $index]]}]
        set count [expr {max(0, min($count, [dict get $limit_of $index] - [llength [dict get $members $index]]))}]
        if {$index eq [lindex [concat $chains $spill] end]} {
            set count [expr {[llength $flops] - $start}]
        }
        dict set members $index [concat [dict get $members $index] \
                                     [lrange $flops $start [expr {$start + $count - 1}]]]
        incr start $count
    }
}

set chain_report {}
foreach {index clock limit} $scan_chains {
    set chain [dict get $members $index]
    if {[llength $chain] > $limit} {
        error "scan stitch: chain $index holds [llength $chain] flops, over $limit"
    }

    # Of the two snakes through the band, the one that ends nearer the
    # scan output pin is taken, because the last flop drives that pin.
    set out_pin [$block findBTerm $scan_out_port\[$index\]]
    set order [chain_order $chain 0]
    set other [chain_order $chain 1]
    if {[llength $order] > 1} {
        lassign [centre [lindex $order end]] x0 y0
        lassign [centre [lindex $other end]] x1 y1
        set pin_x [expr {([[$out_pin getBBox] xMin] + [[$out_pin getBBox] xMax]) / 2}]
        set pin_y [expr {([[$out_pin getBBox] yMin] + [[$out_pin getBBox] yMax]) / 2}]
        if {abs($x1 - $pin_x) + abs($y1 - $pin_y) < abs($x0 - $pin_x) + abs($y0 - $pin_y)} {
            set order $other
        }
    }

    # No chain may end on the first stage of a synchronizer.
    while {[llength $order] > 1 && [is_first_sync_stage [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    set previous [port_net $scan_in_port\[$index\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # The tie cell that held the output low gives way to the chain.
    # The port buffer comes with the other ports' in placement.
    set out_net [port_net $scan_out_port\[$index\]]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan stitch: $scan_out_port\[$index\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    set bterm [$block findBTerm $scan_out_port\[$index\]]
    $bterm connect $previous
    odb::dbNet_destroy $out_net

    set census {}
    foreach inst $order {
        dict incr census [dict get $clock_of [$inst getName]]
    }
    lappend chain_report [list $index [llength $order] $census]
    puts "scan stitch: chain $index, [llength $order] flops, $census"
}

set report [open $build_dir/reports/scan_chains.txt w]
puts $report "chain\tflops\tclocks"
foreach row [lsort -integer -index 0 $chain_report] {
    puts $report [join $row \t]
}
close $report

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------
# Sinks are halved across their wider spread until each group is small
# enough for one buffer, placed at the group's centre. The buffers then
# form the sinks of the next level up, until one buffer remains at the
# port.
proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

# Buffers and inverter pairs that earlier steps put on the enable net are
# taken out first. Every sink must see the enable in its true polarity.
proc enable_sinks {net {inverted 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set kind [string range [$master getName] 0 2]
        if {![$master isBlock] && $kind in {BUF INV}} {
            set out_net [[$inst findITerm Y] getNet]
            $iterm disconnect
            if {$out_net ne "NULL"} {
                set sinks [concat $sinks [enable_sinks $out_net [expr {$inverted ^ ($kind eq "INV")}]]]
                odb::dbNet_destroy $out_net
            }
            odb::dbInst_destroy $inst
            continue
        }
        if {$inverted} {
            error "scan stitch: [$inst getName] reads the scan enable inverted"
        }
        lappend sinks $iterm
    }
    return $sinks
}

set enable_net [port_net $scan_enable]
$enable_net setDoNotTouch 0
set sinks {}
foreach iterm [enable_sinks $enable_net] {
    if {[$iterm getNet] ne $enable_net} {
        $iterm disconnect
        $iterm connect $enable_net
    }
    lassign [centre [$iterm getInst]] x y
    lappend sinks [list $x $y $iterm]
}
puts "scan stitch: [llength $sinks] scan enable sinks"

# Sinks in the edge strips lie beyond a lane, where no buffer can stand,
# so the first level groups them apart from the rest and their buffers
# stand in the strips. A sink belongs to a strip by its name, or by the
# region group that it joined, as the spare modules in a strip do: in
# run s8 the strips' spare flops were grouped with the spine and their
# enable pins saw 0.36 ns of slew at SS.
proc strip_pattern {inst} {
    global strip_sinks regions
    foreach pattern $strip_sinks {
        if {[string match $pattern [$inst getName]]} {
            return $pattern
        }
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $regions [$group getName]]} {
        foreach pattern [dict get $regions [$group getName]] {
            if {$pattern in $strip_sinks} {
                return $pattern
            }
        }
    }
    return *
}

# The buffers of a strip join the strip's region group, since the
# legalizer would else carry them out of the strip and back over the lane.
proc strip_group {pattern} {
    global block regions
    dict for {name patterns} $regions {
        if {$pattern in $patterns} {
            return [$block findGroup $name]
        }
    }
    return NULL
}

set parts [list $sinks]
set part_groups [list NULL]
if {[info exists strip_sinks]} {
    set parts {}
    set part_groups {}
    set by_pattern {}
    foreach sink $sinks {
        dict lappend by_pattern [strip_pattern [[lindex $sink 2] getInst]] $sink
    }
    foreach pattern [concat $strip_sinks *] {
        set part [expr {[dict exists $by_pattern $pattern] ? [dict get $by_pattern $pattern] : {}}]
        if {[llength $part]} {
            lappend parts $part
            lappend part_groups [strip_group $pattern]
        }
    }
}

set level_index 0
set buffers 0
while {[llength [join $parts]] > 1} {
    set next {}
    set group_index 0
    set groups {}
    set region_groups {}
    foreach part $parts region_group $part_groups {
        foreach group [split_groups $part $scan_fanout] {
            lappend groups $group
            lappend region_groups $region_group
        }
    }
    set parts {}
    set part_groups [list NULL]
    foreach group $groups region_group $region_groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set name scan_enable_buffer_${level_index}_$group_index
        set buffer [new_cell $scan_enable_buffer $name $x $y]
        if {$region_group ne "NULL"} {
            $region_group addInst $buffer
        }
        set net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $enable_net
        lappend next [list [expr {int($x)}] [expr {int($y)}] [$buffer findITerm A]]
        incr group_index
        incr buffers
    }
    set parts [list $next]
    incr level_index
}
puts "scan stitch: scan enable tree of $buffers buffers in $level_index levels"

global_connect
check_constraints
save_stage 5_stitch
