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

# Worst setup slack, total negative slack and failing ends for each
# capturing clock, then the worst paths of each.
proc report_clock_slack {file {paths_per_clock 10}} {
    set out [open $file w]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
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
        puts [format "timing: %-10s worst %8.1f ps  tns %10.1f ps  failing %d of %d" \
                  $clock $worst $total $failing [llength $list]]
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
