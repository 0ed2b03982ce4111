# ======================================================================
# crossing_report.tcl
# Clock arrival difference of every radio clock crossing
# ======================================================================

source scripts/flat_timing_read.tcl

set limit   80.0
set report  $::env(REPORT)
set radio_clocks {clk_root clk_half clk_qtr}
set worst_listed 10

# ----------------------------------------------------------------------
# Pairs and their arrival difference
# ----------------------------------------------------------------------
# Pairs are found from the fan-in of every register's data inputs,
# because path enumeration stops at a count of paths per end and missed
# some of the lane's pairs. Scan inputs are left out, as the chains
# shift on one clock. The latency of a register is midway between its
# early and late clock arrival, as in the tree reports of the flow.
set latencies [register_latencies]
set clock_of {}
set clock_pin_of {}
foreach clock $radio_clocks {
    if {![dict exists $latencies $clock]} continue
    foreach pin [dict keys [dict get $latencies $clock]] {
        set inst [file dirname $pin]
        dict set clock_of $inst $clock
        dict set clock_pin_of $inst $pin
    }
}

set rows {}
dict for {inst capture} $clock_of {
    set data_pins [get_pins -of_objects [get_cells $inst] \
                       -filter "direction == input && name != CLK && name != SI && name != SE"]
    if {![llength $data_pins]} continue
    set starts {}
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        if {[sta::object_type $start] ne "Pin"} continue
        set launch_inst [get_full_name [get_cells -of_objects $start]]
        if {![dict exists $clock_of $launch_inst] || [dict exists $starts $launch_inst]} continue
        dict set starts $launch_inst 1
        set launch [dict get $clock_of $launch_inst]
        if {$launch eq $capture} continue
        set start_pin [dict get $clock_pin_of $launch_inst]
        set end_pin   [dict get $clock_pin_of $inst]
        set difference [expr {[dict get $latencies $capture $end_pin] - [dict get $latencies $launch $start_pin]}]
        lappend rows [list $launch $capture $difference $start_pin $end_pin]
    }
}

set out [open $report w]
puts $out "Crossings of $top_module, $mode mode, $corner corner, extracted parasitics"
puts $out "Difference is the capture less the launch register's clock latency, limit $limit ps.\n"

if {![llength $rows]} {
    puts $out "FAIL  no crossing register pair was found"
    close $out
    puts "crossings: no crossing register pair in $top_module"
    exit 1
}

# ----------------------------------------------------------------------
# Table by direction
# ----------------------------------------------------------------------
puts $out [format "%-10s %-10s %7s %9s %9s %9s %7s" launch capture pairs min_ps max_ps worst_ps over]
set by_direction {}
foreach row $rows {
    dict lappend by_direction [lrange $row 0 1] [lindex $row 2]
}
set worst 0.0
set over_total 0
foreach launch $radio_clocks {
    foreach capture $radio_clocks {
        if {![dict exists $by_direction [list $launch $capture]]} continue
        set differences [dict get $by_direction [list $launch $capture]]
        set low  [tcl::mathfunc::min {*}$differences]
        set high [tcl::mathfunc::max {*}$differences]
        set far  [expr {max(abs($low), abs($high))}]
        set over 0
        foreach value $differences {
            if {abs($value) > $limit} {
                incr over
            }
        }
        incr over_total $over
        set worst [expr {max($worst, $far)}]
        puts $out [format "%-10s %-10s %7d %9.1f %9.1f %9.1f %7d" \
                       $launch $capture [llength $differences] $low $high $far $over]
    }
}

# ----------------------------------------------------------------------
# Worst pairs
# ----------------------------------------------------------------------
set sorted [lsort -decreasing -command {apply {{a b} {
    set left [expr {abs([lindex $a 2])}]
    set right [expr {abs([lindex $b 2])}]
    expr {$left < $right ? -1 : $left > $right ? 1 : 0}
}}} $rows]
puts $out "\nworst pairs"
puts $out [format "%9s  %-9s %-9s %s" diff_ps launch capture "launch register -> capture register"]
foreach row [lrange $sorted 0 [expr {$worst_listed - 1}]] {
    lassign $row launch capture difference start end
    puts $out [format "%9.1f  %-9s %-9s %s -> %s" $difference $launch $capture \
                   [file dirname $start] [file dirname $end]]
}

# ----------------------------------------------------------------------
# Worst pair by clock pair and by lane
# ----------------------------------------------------------------------
# A pair belongs to the lane instance that holds both its registers, to
# the level's own logic, or to the boundary between the two.
proc pair_group {start end} {
    global top_module
    set groups [lmap pin [list $start $end] {
        expr {[regexp {^(u_lane\d+)/} $pin -> lane] ? $lane : $top_module}
    }]
    expr {[lindex $groups 0] eq [lindex $groups 1] ? [lindex $groups 0] : [join $groups " -> "]}
}

proc worst_table {title key_name rows key_of} {
    global out limit
    set by_key {}
    foreach row $rows {
        dict lappend by_key [{*}$key_of $row] $row
    }
    puts $out "\nworst pair by $title"
    puts $out [format "%-24s %7s %7s %9s  %s" $key_name pairs over diff_ps "launch register -> capture register"]
    foreach key [lsort -dictionary [dict keys $by_key]] {
        set group [dict get $by_key $key]
        set worst_row [lindex $group 0]
        set over 0
        foreach row $group {
            if {abs([lindex $row 2]) > abs([lindex $worst_row 2])} {
                set worst_row $row
            }
            if {abs([lindex $row 2]) > $limit} {
                incr over
            }
        }
        lassign $worst_row launch capture difference start end
        puts $out [format "%-24s %7d %7d %9.1f  %s -> %s" $key [llength $group] $over $difference \
                       [file dirname $start] [file dirname $end]]
    }
}

worst_table "clock pair" "launch -> capture" $rows {apply {{row} { join [lrange $row 0 1] " -> " }}}
worst_table lane lane $rows {apply {{row} { pair_group [lindex $row 3] [lindex $row 4] }}}

set verdict [expr {$over_total ? "FAIL" : "PASS"}]
puts $out [format "\n%s  %d pairs, worst %.1f ps, %d over %.0f ps" $verdict [llength $rows] $worst $over_total $limit]
close $out
puts [format "crossings: %s %s, %d pairs, worst %.1f ps, %d over %.0f ps" \
          $verdict $corner [llength $rows] $worst $over_total $limit]
exit [expr {$over_total ? 1 : 0}]
