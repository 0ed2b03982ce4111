# ======================================================================
# report.tcl
# Slack by clock and the worst paths with their depth
# ======================================================================

# Cells between the launching and the capturing pin
proc path_depth {path_end} {
    set ends {}
    foreach side {startpoint endpoint} {
        set pin [get_property $path_end $side]
        if {![get_property $pin is_port]} {
            lappend ends [get_full_name [get_property $pin instance]]
        }
    }
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_full_name [get_property $pin instance]]
        if {$inst ni $cells && $inst ni $ends} {
            lappend cells $inst
        }
    }
    llength $cells
}

proc path_row {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set launch [get_property $path_end startpoint_clock]
    set capture [get_property $path_end endpoint_clock]
    set launch  [expr {$launch eq "" ? "-" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "-" : [get_name $capture]}]
    format "%9.1f %6d  %-9s %-9s %s -> %s" [get_property $path_end slack] \
        [path_depth $path_end] $launch $capture $start $end
}

# Worst slack, total negative slack and failing ends for each capturing
# clock, then the worst paths of each. Setup by default, hold with min,
# and one corner of several if named.
proc report_clock_slack {file {delay max} {corner ""} {paths_per_clock 10}} {
    set out [open $file w]
    set scope {}
    set label "timing:"
    if {$corner ne ""} {
        set scope [list -corner $corner]
        set label "timing: [dict get {max setup min hold} $delay] $corner"
    }
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint {*}$scope]
    set by_clock {}
    foreach path_end $ends {
        set clock [get_property $path_end endpoint_clock]
        set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        dict lappend by_clock $clock $path_end
    }
    puts $out [format "%-10s %9s %11s %7s %7s" clock worst_ps tns_ps failing ends]
    dict for {clock list} $by_clock {
        set worst 1e9
        set total 0.0
        set failing 0
        foreach path_end $list {
            set slack [get_property $path_end slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts $out [format "%-10s %9.1f %11.1f %7d %7d" $clock $worst $total $failing [llength $list]]
        puts [format "%s %-10s worst %8.1f ps  tns %10.1f ps  failing %d of %d" \
                  $label $clock $worst $total $failing [llength $list]]
    }
    # Failing ends grouped by their registers with indexes taken out,
    # so that each group points at one piece of RTL
    dict for {clock list} $by_clock {
        set groups {}
        foreach path_end $list {
            set slack [get_property $path_end slack]
            if {$slack >= 0} continue
            set start [regsub -all {\\?\[\d+\\?\]} [get_full_name [get_property $path_end startpoint]] {[*]}]
            set end   [regsub -all {\\?\[\d+\\?\]} [get_full_name [get_property $path_end endpoint]] {[*]}]
            set key [list $start $end]
            set depth [path_depth $path_end]
            if {[dict exists $groups $key]} {
                lassign [dict get $groups $key] count worst deepest
                dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {max($deepest, $depth)}]]
            } else {
                dict set groups $key [list 1 $slack $depth]
            }
        }
        if {![dict size $groups]} continue
        puts $out "\nfailing ends to $clock by register group"
        puts $out [format "%9s %6s %6s  %s" worst_ps depth ends "from -> to"]
        set rows {}
        dict for {key value} $groups {
            lappend rows [concat $value $key]
        }
        foreach row [lsort -real -index 1 $rows] {
            lassign $row count worst deepest start end
            puts $out [format "%9.1f %6d %6d  %s -> %s" $worst $deepest $count $start $end]
        }
    }

    # Worst functional paths, without the scan inputs and outputs
    dict for {clock list} $by_clock {
        puts $out "\nworst functional paths to $clock"
        puts $out [format "%9s %6s  %-9s %-9s %s" slack_ps depth launch capture "from -> to"]
        set sorted [lsort -command {apply {{a b} {
            expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
        }}} $list]
        set shown 0
        foreach path_end $sorted {
            set start [get_full_name [get_property $path_end startpoint]]
            set end   [get_full_name [get_property $path_end endpoint]]
            if {[string match */SI $end] || [string match scan_* $start] || [string match scan_* $end]} continue
            puts $out [path_row $path_end]
            if {[incr shown] == $paths_per_clock} break
        }
    }
    close $out
}

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# Latency of each register's clock pin, midway between the early and
# the late arrival, by clock. Clock gates are no sinks and stay out.
# The figures hold for a run with one corner loaded.
proc register_latencies {} {
    set latencies {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} continue
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            dict set pins [get_full_name $pin] [expr {($late + $early) / 2}]
        }
        dict set latencies $name $pins
    }
    return $latencies
}

# Register pairs that a path joins across two clocks, as
# {launch_clock capture_clock launch_pin capture_pin}
proc crossing_pairs {} {
    set pairs {}
    set clocks [all_clocks]
    if {[info exists ::related_clocks]} {
        set clocks [get_clocks $::related_clocks]
    }
    foreach launch $clocks {
        foreach capture $clocks {
            if {$launch eq $capture} continue
            set ends [find_timing_paths -from $launch -to $capture -path_delay max \
                          -group_path_count 1000000 -endpoint_path_count 100 -unique_paths_to_endpoint]
            foreach path_end $ends {
                set start [get_property $path_end startpoint]
                set end   [get_property $path_end endpoint]
                if {[get_property $start is_port] || [get_property $end is_port]} continue
                if {[string match ICG* [get_property [get_property $end instance] ref_name]]} continue
                set start_clock_pin [get_full_name [get_pins -of_objects [get_property $start instance] -filter "name == CLK"]]
                set end_clock_pin   [get_full_name [get_pins -of_objects [get_property $end instance] -filter "name == CLK"]]
                dict set pairs [list [get_name $launch] [get_name $capture] $start_clock_pin $end_clock_pin] 1
            }
        }
    }
    dict keys $pairs
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Mean latency of each clock at the registers of its crossings
proc crossing_means {latencies pairs} {
    set found {}
    foreach pair $pairs {
        lassign $pair launch capture start end
        dict set found $launch $start [dict get $latencies $launch $start]
        dict set found $capture $end [dict get $latencies $capture $end]
    }
    dict map {clock pins} $found { mean [dict values $pins] }
}

# Latency and skew of each tree, then the arrival difference of the
# trees across every crossing
proc report_clock_trees {file} {
    set latencies [register_latencies]
    set pairs [crossing_pairs]
    set out [open $file w]

    puts $out [format "%-10s %7s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps]
    dict for {clock pins} $latencies {
        set values [dict values $pins]
        if {![llength $values]} continue
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $out [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $values] \
                       $low [mean $values] $high [expr {$high - $low}]]
        puts [format "clock tree: %-10s latency %6.1f to %6.1f ps, skew %5.1f ps" \
                  $clock $low $high [expr {$high - $low}]]
    }

    # Capture less launch latency, worst of each direction
    set by_direction {}
    foreach pair $pairs {
        lassign $pair launch capture start end
        set difference [expr {[dict get $latencies $capture $end] - [dict get $latencies $launch $start]}]
        dict lappend by_direction "$launch $capture" $difference
    }
    puts $out "\ncrossings, capture less launch latency"
    puts $out [format "%-10s %-10s %7s %9s %9s %9s" launch capture pairs min_ps max_ps worst_ps]
    set worst 0.0
    dict for {direction differences} $by_direction {
        set low  [tcl::mathfunc::min {*}$differences]
        set high [tcl::mathfunc::max {*}$differences]
        set far  [expr {max(abs($low), abs($high))}]
        set worst [expr {max($worst, $far)}]
        puts $out [format "%-10s %-10s %7d %9.1f %9.1f %9.1f" {*}$direction [llength $differences] $low $high $far]
    }
    puts [format "clock tree: crossings within %.1f ps" $worst]

    puts $out "\nmean latency at the crossing registers"
    dict for {clock value} [crossing_means $latencies $pairs] {
        puts $out [format "%-10s %9.1f" $clock $value]
    }
    close $out
    return $worst
}

# Net of a clock's source and its place in um, the port for a clock of
# the port and the driver's output for a generated clock
proc clock_source {name} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set source [lindex [get_property [get_clocks $name] sources] 0]
    if {[get_property $source is_port]} {
        set bterm [$block findBTerm [get_full_name $source]]
        lassign [$bterm getFirstPinLocation] found x y
        set net [$bterm getNet]
    } else {
        set iterm [sta::sta_to_db_pin $source]
        lassign [$iterm getAvgXY] found x y
        set net [$iterm getNet]
    }
    list $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Nets of a tree, found from its root net through the tree's buffers
proc tree_nets {root} {
    global clock_buffers clock_root_buffer clock_delay_buffer
    set cells [concat $clock_buffers $clock_root_buffer $clock_delay_buffer]
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ni $cells} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

# Root tree nets whose driver lies within the window around a latency,
# with the driver's place in database units
proc tree_taps {target window} {
    global root_clock
    set taps {}
    foreach net [tree_nets [[[ord::get_db_block] findBTerm $root_clock] getNet]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {abs([pin_latency [get_pins [$driver getName /]]] - $target) > $window / 2} continue
        lassign [$driver getAvgXY] found x y
        lappend taps [list $net $x $y]
    }
    return $taps
}

# Tap of a list nearest to a pin, as {distance net x y}
proc nearest_tap {taps iterm} {
    lassign [$iterm getAvgXY] found x y
    lindex [lsort -real -index 0 [lmap tap $taps {
        lassign $tap net tap_x tap_y
        list [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $net $tap_x $tap_y
    }]] 0
}

proc pin_latency {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

# Latency of each lane clock pin, by clock
proc lane_pin_latencies {} {
    global lane_instances lane_clock_pins
    set latencies {}
    foreach clock $lane_clock_pins {
        foreach lane $lane_instances {
            dict set latencies $clock $lane [pin_latency [get_pins $lane/$clock]]
        }
    }
    return $latencies
}

# Clock arrival at each lane's pins and the spread among its clocks, then
# the SRAM clock pins against the mean root leaf. Returns the widest
# spread at a lane.
proc report_lane_clocks {file} {
    global lane_instances lane_clock_pins ram_cell root_clock
    set latencies [lane_pin_latencies]
    set out [open $file w]
    puts $out [format "%-8s %s %9s" lane [join [lmap clock $lane_clock_pins {format %9s $clock}]] spread_ps]
    set widest 0.0
    foreach lane $lane_instances {
        set values [lmap clock $lane_clock_pins { dict get $latencies $clock $lane }]
        set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
        set widest [expr {max($widest, $spread)}]
        puts $out [format "%-8s %s %9.1f" $lane [join [lmap value $values {format %9.1f $value}]] $spread]
    }
    puts $out [format "\nwidest spread at a lane %.1f ps" $widest]

    set leaves [mean [dict values [dict get [register_latencies] $root_clock]]]
    set rams {}
    foreach pin [get_pins -hierarchical */clk] {
        if {[get_property [get_property $pin instance] ref_name] ne $ram_cell} continue
        lappend rams [expr {$leaves - [pin_latency $pin]}]
    }
    if {[llength $rams]} {
        puts $out [format "\nSRAM clock pins ahead of the mean %s leaf (%.1f ps): %.1f to %.1f ps, mean %.1f ps" \
                       $root_clock $leaves [tcl::mathfunc::min {*}$rams] [tcl::mathfunc::max {*}$rams] [mean $rams]]
        puts [format "clock tree: SRAM clocks %.1f to %.1f ps ahead of the %s leaves" \
                  [tcl::mathfunc::min {*}$rams] [tcl::mathfunc::max {*}$rams] $root_clock]
    }
    close $out
    return $widest
}
