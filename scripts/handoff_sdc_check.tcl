# ======================================================================
# handoff_sdc_check.tcl
# Standalone SDC read with the final netlist and SPEF
# ======================================================================

# The level is read flat, as in the own checks, and then the SDC. Every
# warning while the SDC is read fails the check, because that is how an
# object that matches nothing shows.
set report $::env(REPORT)
set out [open $report w]

if {[catch {source scripts/flat_timing_read.tcl} message]} {
    set problems {}
    if {[info exists messages]} {
        foreach line [split $messages \n] {
            if {[regexp -nocase {warning|error} $line]} {
                lappend problems [string trim $line]
            }
        }
    }
    puts $out [format "FAIL  %s %s: %d problems" [file tail $::env(SDC)] $::env(CORNER) [llength $problems]]
    if {![llength $problems]} {
        puts $out "      $message"
    }
    foreach line $problems {
        puts $out "      $line"
    }
    close $out
    puts "sdc check: FAIL [file tail $::env(SDC)], $message"
    exit 1
}

# ----------------------------------------------------------------------
# Clocks and port setup
# ----------------------------------------------------------------------
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set worst {}
foreach {side ports} [list from [all_inputs] to [all_outputs]] {
    set ends [find_timing_paths -$side $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq ""} continue
        set key "$side [get_name $clock]"
        set slack [get_property $path_end slack]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
    }
}
if {![llength $clocks] || ![dict size $worst]} {
    puts $out "FAIL  [file tail $sdc_file] $corner: no clock or no timed port"
    close $out
    puts "sdc check: FAIL [file tail $sdc_file], nothing timed"
    exit 1
}

puts $out [format "PASS  %s %s: every object matched, %d instances, clocks %s" \
               [file tail $sdc_file] $corner $instance_count [join $clocks {, }]]
dict for {key slack} $worst {
    lassign $key side clock
    puts $out [format "      ports %-4s %-9s setup %9.1f ps" $side $clock $slack]
}
close $out
puts "sdc check: PASS [file tail $sdc_file]"
