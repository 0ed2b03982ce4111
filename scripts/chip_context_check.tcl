# ======================================================================
# chip_context_check.tcl
# Divided clock ports of the top timed in a chip
# ======================================================================

# The flat reading and the timing model run in separate timer runs,
# because the netlist and the model both define bwdet_top. The model's
# report is written first and copied into the flat one.
source flow/settings/common.tcl

set reading $::env(READING)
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
foreach lib [kit_libs SS] {
    read_liberty $lib
}
if {$reading eq "flat"} {
    read_liberty $ram_lib
    read_verilog [need $handoff/bwdet_top.v]
    read_verilog [need $handoff/bwdet_lane.v]
} elseif {$reading eq "model"} {
    read_liberty [need $handoff/bwdet_top_slow.lib]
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
    read_spef -path u_bwdet [need $handoff/bwdet_top.ss.spef]
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] [need $handoff/bwdet_lane.ss.spef]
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
# Worst setup path through each port, with its launch and capture edges
# read from the timer's own report
set paths {
    west_l0_valid {-from u_west_launch/CLK -through u_bwdet/west_l0_valid}
    east_l0_valid {-through u_bwdet/east_l0_valid -to u_east_capture/D}
    tag_valid     {-through u_bwdet/tag_valid -to u_tag_capture/D}
}
set rows {}
set texts {}
set spanning 0
dict for {port options} $paths {
    sta::redirect_string_begin
    report_checks {*}$options -path_delay max -format full -digits 3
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
    if {$reading eq "model"} continue
    if {abs($span - $ratio * $root_period) > 0.0005} {
        lappend problems [format "%s: capture edge minus launch edge is %.3f ps, not %.3f ps" \
                              $port $span [expr {$ratio * $root_period}]]
    } else {
        incr spanning
    }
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

if {$reading eq "model"} {
    puts $out "Timing model"
    puts $out ""
    puts $out "The same paths with bwdet_top_slow.lib in place of the netlists, timed"
    puts $out "with the chip's clocks alone, for the record. The model relates these"
    puts $out "ports to clk_root and holds no divide ratio."
    puts $out ""
    puts $out [path_table $rows]
    foreach problem $problems {
        puts $out "      $problem"
    }
    close $out
    puts "chip context: model read, [llength $rows] paths"
    exit [expr {[llength $rows] == [dict size $paths] ? 0 : 1}]
}

set model_file [need $::env(MODEL_REPORT)]
set channel [open $model_file]
set model_text [string trimright [read $channel]]
close $channel
set model_rows 0
dict for {port options} $paths {
    incr model_rows [regexp -line "^\\s+$port\\s+\\S+\\s+-?\[\\d.\]+\\s" $model_text]
}
if {$model_rows != [dict size $paths]} {
    lappend problems "timing model: $model_rows of [dict size $paths] paths read ($model_file)"
}

set verdict [expr {[llength $problems] || $spanning != [dict size $paths] ? "FAIL" : "PASS"}]
set summary [format "flat SS reading, %d of %d port paths span %d root periods, %s, clocks %s" \
                 $spanning [dict size $paths] $ratio \
                 [expr {$in_force_count ? "exceptions in force" : "no exception"}] [join $clocks {, }]]
puts $out "$verdict  $summary"
foreach problem $problems {
    puts $out "      $problem"
}
puts $out [path_table $rows]
puts $out "      $open_ports parasitic warnings on block ports left open in the wrapper"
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
