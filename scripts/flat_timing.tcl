# ======================================================================
# flat_timing.tcl
# Flat setup or hold across the hierarchy
# ======================================================================

# Setup is read at the slow corner and hold at the fast one. The slack
# report takes at most 100,000 ends a clock, the worst first, so on the
# flat top the TNS of clk_half covers those.
source scripts/flat_timing_read.tcl

set report $::env(REPORT)
set delay [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $delay]

report_clock_slack $report $delay

# ----------------------------------------------------------------------
# Verdict by clock
# ----------------------------------------------------------------------
set table [open $report]
gets $table
set clocks 0
set failing_clocks {}
while {[gets $table line] > 0} {
    lassign $line clock worst total failing ends
    incr clocks
    if {$failing > 0 || $clock eq "unclocked"} {
        lappend failing_clocks $clock
    }
}
close $table

if {$clocks == 0} {
    puts "flat timing: FAIL no timed end in $top_module"
    exit 1
}
if {[llength $failing_clocks]} {
    puts "flat timing: FAIL $check $mode $corner on $failing_clocks"
    exit 1
}
puts "flat timing: PASS $check $mode $corner, $clocks clocks"
