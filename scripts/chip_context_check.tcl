# ======================================================================
# chip_context_check.tcl
# Divided clock ports of the top timed in a chip
# ======================================================================

# The flat reading and the timing model run in separate timer runs,
# because the netlist and the model both define bwdet_top. The model's
# report is written first and copied into the flat one. At SS the check
# reads setup, where each port path must span four root periods; at FF
# it reads hold, where each must be checked at its launch edge (a span
# of 0), as a multicycle of 4 without its hold part would move it three
# root periods later. The flat reading passes only with no exception in
# force. The model reading must give the same spans with the model
# context's exceptions, and gives the spans without them for the record.
# Hold slack is the wrapper's, whose flops are not balanced with the
# block's clocks, and is only reported.
source flow/settings/common.tcl

set reading $::env(READING)
set corner  [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    puts "chip context: CORNER is $corner, not SS or FF"
    exit 1
}
set check      [dict get {SS setup FF hold} $corner]
set path_delay [dict get {SS max FF min} $corner]
set model_name [dict get {SS slow FF fast} $corner]
set spef_name  [string tolower $corner]
set handoff $::env(HANDOFF)
set report  $::env(REPORT)
set chip_dir tests/chip
set root_period 941.0
set ratio 4
set problems {}

set out [open $report w]

proc finish {verdict summary} {
    global out problems
    puts $out "$verdict  $summary"
    foreach problem $problems {
        puts $out "      $problem"
    }
    close $out
    puts "chip context: $verdict, $summary"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need {file} {
    global problems
    if {![file readable $file] || [file size $file] == 0} {
        lappend problems "$file is missing or empty"
        finish FAIL "cannot read the $::reading timing"
    }
    return $file
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
if {$reading eq "flat"} {
    read_liberty $ram_lib
    read_verilog [need $handoff/bwdet_top.v]
    read_verilog [need $handoff/bwdet_lane.v]
} elseif {$reading eq "model"} {
    read_liberty [need $handoff/bwdet_top_$model_name.lib]
} else {
    finish FAIL "READING is $reading, not flat or model"
}
read_verilog [need $chip_dir/bwdet_chip.v]
link_design bwdet_chip

# The block's SPEF names the nets of the ports that the wrapper leaves
# open, which have no net outside the block, so the timer warns on them.
# A warning on any other port or of any other kind fails the check.
set used_ports {clk_root test_mode scan_en west_l0_valid east_l0_valid tag_valid}
if {$reading eq "flat"} {
    set lanes [get_cells -quiet u_bwdet/u_lane*]
    if {[llength $lanes] != 8} {
        lappend problems "[llength $lanes] lane instances under u_bwdet, not 8"
        finish FAIL "cannot read the flat timing"
    }
    sta::redirect_string_begin
    read_spef -path u_bwdet [need $handoff/bwdet_top.$spef_name.spef]
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] [need $handoff/bwdet_lane.$spef_name.spef]
    }
    set messages [sta::redirect_string_end]
    set open_ports 0
    foreach line [split $messages \n] {
        if {$line eq ""} continue
        if {![regexp {^Warning 16(50|55): .*, (net )?([^ \[]+)(\[\d+\])? not (found|connected)} $line \
                  -> - - port]} {
            lappend problems "parasitics: $line"
        } elseif {$port in $used_ports} {
            lappend problems "parasitics of a connected port: $line"
        } else {
            incr open_ports
        }
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
set sdc_files [list [need $chip_dir/bwdet_chip.sdc]]
if {$reading eq "flat"} {
    lappend sdc_files [need $::env(CONTEXT)]
}
foreach file $sdc_files {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} result]
    set messages [sta::redirect_string_end]
    if {$failed} {
        lappend problems "$file: $result"
    }
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning|error} $line]} {
            lappend problems "$file: [string trim $line]"
        }
    }
}
if {[llength $problems]} {
    finish FAIL "constraints read with errors"
}

# Every constraint in force is written out, and none may be an exception.
if {$reading eq "flat"} {
    set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                    set_disable_timing set_data_check set_clock_sense}
    set written $::env(WRITTEN_SDC)
    write_sdc $written
    set channel [open $written]
    set in_force [read $channel]
    close $channel
    if {![regexp -line {^create_clock } $in_force]} {
        lappend problems "write_sdc gave no clock ($written)"
    }
    set in_force_count 0
    foreach command $exceptions {
        if {[regexp -line "^\\s*$command\\M" $in_force]} {
            lappend problems "$command is in force ($written)"
            incr in_force_count
        }
    }
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]

# ----------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------
# Worst setup (SS) or hold (FF) path through each port, with its launch
# and capture edges read from the timer's own report
set paths {
    west_l0_valid {-from u_west_launch/CLK -through u_bwdet/west_l0_valid}
    east_l0_valid {-through u_bwdet/east_l0_valid -to u_east_capture/D}
    tag_valid     {-through u_bwdet/tag_valid -to u_tag_capture/D}
}
# Each call times the ports with the constraints in force and returns
# the rows, the reports and the number of paths whose span is the one
# that the check expects.
proc time_ports {} {
    global paths path_delay check ratio root_period problems
    set rows {}
    set texts {}
    set spanning 0
    set expected [expr {$check eq "setup" ? $ratio * $root_period : 0.0}]
    dict for {port options} $paths {
        sta::redirect_string_begin
        report_checks {*}$options -path_delay $path_delay -format full -digits 3
        set text [sta::redirect_string_end]
        lappend texts $text
        set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $text]
        set slack_found [regexp -line {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
        if {[string match "*No paths found*" $text]} {
            lappend problems "$port: no path found"
            continue
        }
        if {[llength $edges] != 8 || !$slack_found} {
            lappend problems "$port: report not parsed"
            continue
        }
        lassign $edges - launch launch_clock - - capture capture_clock -
        set span [expr {$capture - $launch}]
        lappend rows [list $port $launch_clock $launch $capture_clock $capture $span $slack]
        if {abs($span - $expected) > 0.0005} {
            lappend problems [format "%s: %s capture edge minus launch edge is %.3f ps, not %.3f ps" \
                                  $port $check $span $expected]
        } else {
            incr spanning
        }
    }
    list $rows $texts $spanning
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
proc path_table {rows} {
    set lines [list [format "      %-14s %-15s %9s %-15s %9s %9s %9s" port "launch clock" "edge ps" \
                         "capture clock" "edge ps" "span ps" "slack ps"]]
    foreach row $rows {
        lappend lines [format "      %-14s %-15s %9.3f %-15s %9.3f %9.3f %9.3f" {*}$row]
    }
    join $lines \n
}

proc span_words {} {
    global check ratio
    expr {$check eq "setup" ? "span $ratio root periods" : "held at their launch edge"}
}

# The model is timed twice: with the chip's clocks alone, for the record,
# and with the exceptions that the integration notes give for a chip that
# times the block by its models, which must give each port path the span
# of the flat reading.
if {$reading eq "model"} {
    lassign [time_ports] record_rows - -
    set problems {}
    set exceptions_file [need $::env(MODEL_CONTEXT)]
    sta::redirect_string_begin
    set failed [catch {read_sdc $exceptions_file} result]
    set messages [sta::redirect_string_end]
    if {$failed} {
        lappend problems "$exceptions_file: $result"
    }
    foreach line [split $messages \n] {
        if {[regexp -nocase {warning|error} $line]} {
            lappend problems "$exceptions_file: [string trim $line]"
        }
    }
    lassign [time_ports] rows - spanning
    set verdict [expr {[llength $problems] || $spanning != [dict size $paths] ? "FAIL" : "PASS"}]
    set file_name [file tail $exceptions_file]
    puts $out [format "%s  model %s %s reading with %s, %d of %d port paths %s" $verdict $corner $check \
                   $file_name $spanning [dict size $paths] [span_words]]
    foreach problem $problems {
        puts $out "      $problem"
    }
    puts $out [path_table $rows]
    puts $out ""
    puts $out "Timing model"
    puts $out ""
    puts $out "The same $check paths with bwdet_top_$model_name.lib in place of the netlists."
    puts $out "The model relates these ports to clk_root and holds no divide ratio,"
    puts $out "so with the chip's clocks alone they are timed as follows, for the"
    puts $out "record. With $file_name they are timed as in the first table."
    puts $out ""
    puts $out [path_table $record_rows]
    close $out
    puts "chip context: model $verdict"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

lassign [time_ports] rows texts spanning

set model_file [need $::env(MODEL_REPORT)]
set channel [open $model_file]
set model_text [string trimright [read $channel]]
close $channel
set model_rows 0
dict for {port options} $paths {
    incr model_rows [regexp -all -line "^\\s+$port\\s+\\S+\\s+-?\[\\d.\]+\\s" $model_text]
}
if {$model_rows != 2 * [dict size $paths]} {
    lappend problems "timing model: $model_rows of [expr {2 * [dict size $paths]}] path rows read ($model_file)"
}
if {![regexp {^PASS  model } $model_text]} {
    lappend problems "timing model: [lindex [split $model_text \n] 0]"
}

set verdict [expr {[llength $problems] || $spanning != [dict size $paths] ? "FAIL" : "PASS"}]
set summary [format "flat %s %s reading, %d of %d port paths %s, %s, clocks %s" \
                 $corner $check $spanning [dict size $paths] \
                 [span_words] \
                 [expr {$in_force_count ? "exceptions in force" : "no exception"}] [join $clocks {, }]]
puts $out "$verdict  $summary"
foreach problem $problems {
    puts $out "      $problem"
}
puts $out [path_table $rows]
puts $out "      $open_ports parasitic warnings on block ports left open in the wrapper"
if {$check eq "hold"} {
    puts $out "      hold slack is the wrapper's, whose flops are not balanced with the block's clocks"
}
puts $out ""
puts $out $model_text
puts $out ""
puts $out "Flat reading"
puts $out ""
foreach text $texts {
    puts $out [string trimright $text]
    puts $out ""
}
close $out
puts "chip context: $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
