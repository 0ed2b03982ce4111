# ======================================================================
# handoff_arrivals.tcl
# Clock arrivals behind the port budgets, one corner
# ======================================================================

# The level's own constraints count port budgets from the clock arrival
# at a reference register, which the standalone SDC needs as a number.
# With SDC set, that file is read in place of the own constraints, and
# only the port slack is written, for the comparison.
source flow/common.tcl
set mode   $::env(MODE)
set output $::env(OUTPUT)
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : ""}]

set spef_file $::env(SPEF)
if {![file readable $spef_file] || [file size $spef_file] == 0} {
    error "arrivals: $spef_file is missing or empty"
}
open_stage 10_route $corner
set_wire_values
read_spef $spef_file
set ::clock_tree_built 1

# One clock reaches all three clock pins of a lane in shift mode, which
# its timing model cannot follow (STA-3792).
suppress_message STA 3792
if {$sdc_file eq ""} {
    read_constraints $mode 0
} else {
    utl::teeStringBegin
    read_sdc $sdc_file
    if {[regexp {WARNING|ERROR} [utl::teeStringEnd]]} {
        error "arrivals: $sdc_file reads with warnings"
    }
}

set out [open $output w]
puts $out "# $level $mode $corner, [expr {$sdc_file eq "" ? "constraints/$level.$mode.sdc" : $sdc_file}], ps"

# ----------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------
# The timer counts a generated clock's delay up to its source pin into
# the port delays that name it, so that delay is written as well, and
# zero for a clock of a port.
proc pin_arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "arrivals: no clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

foreach clock [expr {$sdc_file eq "" ? [all_clocks] : {}}] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        error "arrivals: $name has no reference register"
    }
    set pin [lindex $words $index+1]
    lassign [pin_arrivals $pin] early late
    lassign {0.0 0.0} source_early source_late
    if {[get_property $clock is_generated]} {
        lassign [pin_arrivals [lindex [get_property $clock sources] 0]] source_early source_late
    }
    puts $out [format "clock %-9s early %9.3f late %9.3f source_early %9.3f source_late %9.3f reference %s" \
                   $name $early $late $source_early $source_late [get_full_name $pin]]
}

# ----------------------------------------------------------------------
# Worst port slack
# ----------------------------------------------------------------------
# Setup and hold of the paths from the inputs and to the outputs, by the
# clock at their end
foreach {side ports delay check} [list from [all_inputs] max setup to [all_outputs] max setup \
                                      from [all_inputs] min hold  to [all_outputs] min hold] {
    set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst {}
    foreach path_end $ends {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq ""} continue
        set name [get_name $clock]
        set slack [get_property $path_end slack]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    dict for {name slack} $worst {
        puts $out [format "ports %-4s %-9s %-5s %9.1f" $side $name $check $slack]
    }
}
close $out
puts "arrivals: $level $mode $corner written to $output"
