# ======================================================================
# clock_targets.tcl
# Skew, insertion delay and SLVT share of a routed level
# ======================================================================

# The routed database is read with the SPEF that the final timing wrote
# for the same corner, one corner a run.
source flow/common.tcl
source flow/report.tcl

set report $::env(REPORT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_route"}]
set spef_file $build_dir/$level.[string tolower $corner].spef
if {$stage eq "10_route" && (![file readable $spef_file] || [file size $spef_file] == 0)} {
    error "clock targets: $spef_file is missing or empty"
}

open_stage $stage $corner

# Test cases change the database in memory through EDIT
if {[info exists ::env(EDIT)]} {
    source $::env(EDIT)
}

# A placed stage, read only by the failing case, has no tree and estimated
# wires.
set_wire_values
if {$stage eq "10_route"} {
    read_spef $spef_file
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints func 0

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# Insertion delay is bounded per clock. hclk has no bound of its own and
# is held to the root's.
set skew_limit 100.0
set delay_limits {clk_root 595.0 clk_half 714.0 clk_qtr 714.0 hclk 595.0}
set slvt_limit 35.0

set out [open $report w]
set failures 0
puts $out "Clock targets of $level at the $corner corner, stage $stage\n"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# Only the kit's flops count as sinks. The SRAM clock pins are placed
# ahead of the root leaves on purpose, blocks carry their own trees, and
# the sinks held off the root tree (the divider's flops) stay out too.
set held_instances {}
if {[info exists held_clock_sinks]} {
    foreach {kind pattern} $held_clock_sinks {
        if {$kind eq "instance"} {
            lappend held_instances $pattern
        }
    }
}
puts $out [format "%-10s %7s %9s %9s %9s %9s %9s  %s" clock sinks min_ps max_ps skew_ps skew_max delay_max result]
set latencies [register_latencies]

# The master clock is also found at the registers of its generated clocks,
# so each of those registers is counted under the generated clock alone.
set generated_pins {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set generated_pins [concat $generated_pins [dict keys [dict get $latencies [get_name $clock]]]]
    }
}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} continue
    set name [get_name $clock]
    set pins [dict get $latencies $name]
    foreach pin $generated_pins {
        dict unset pins $pin
    }
    dict set latencies $name $pins
}
set sink_total 0
dict for {clock pins} $latencies {
    set values {}
    dict for {pin latency} $pins {
        set inst [file dirname $pin]
        if {![string match *_ASAP7_75t_* [get_property [get_cells $inst] ref_name]]} continue
        set held 0
        foreach pattern $held_instances {
            if {[string match $pattern $inst]} {
                set held 1
            }
        }
        if {!$held} {
            lappend values $latency
        }
    }
    if {![llength $values]} continue
    incr sink_total [llength $values]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set delay_limit [dict get $delay_limits $clock]
    set result PASS
    if {$skew > $skew_limit || $high > $delay_limit} {
        set result FAIL
        incr failures
    }
    puts $out [format "%-10s %7d %9.1f %9.1f %9.1f %9.0f %9.0f  %s" \
                   $clock [llength $values] $low $high $skew $skew_limit $delay_limit $result]
    puts [format "clock targets: %s %-10s latency %6.1f to %6.1f ps, skew %5.1f ps" \
              $result $clock $low $high $skew]
}
if {$sink_total == 0} {
    puts $out "FAIL  no register clock pin was found"
    incr failures
}

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------
# Kit cells with a function are counted. Fill, decap and taps stay out,
# as do macros and blocks.
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
set result [expr {$cells > 0 && $slvt_share <= $slvt_limit ? "PASS" : "FAIL"}]
if {$result eq "FAIL"} {
    incr failures
}
puts $out [format "\n%-10s %7s %7s %7s %7s %9s  %s" cells total LVT RVT SLVT slvt_max result]
puts $out [format "%-10s %7d %6.1f%% %6.1f%% %6.1f%% %8.0f%%  %s" $level $cells \
               [expr {100.0 * [dict get $counts L] / max(1, $cells)}] \
               [expr {100.0 * [dict get $counts R] / max(1, $cells)}] \
               $slvt_share $slvt_limit $result]
puts [format "clock targets: %s SLVT %.1f%% of %d cells" $result $slvt_share $cells]

puts $out [format "\n%s  %d misses" [expr {$failures ? "FAIL" : "PASS"}] $failures]
close $out
exit [expr {$failures ? 1 : 0}]
