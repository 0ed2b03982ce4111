# ======================================================================
# handoff_sdc.tcl
# Standalone SDC from a level's own constraints
# ======================================================================

# The constraints run in an interpreter of their own, where each SDC
# command is recorded instead of applied and then written back as it ran.

if {[llength $argv] ni {4 5} || ([llength $argv] == 5 && [lindex $argv 4] ne "-no_driving_cell")} {
    puts stderr "usage: handoff_sdc.tcl CONSTRAINTS ARRIVALS CORNER OUTPUT ?-no_driving_cell?"
    exit 2
}
lassign $argv constraints arrivals_file corner output option
set driving_cells [expr {$option ne "-no_driving_cell"}]
if {$corner ni {SS TT FF}} {
    puts stderr "handoff sdc: corner $corner is not SS, TT or FF"
    exit 2
}

proc fail {message} {
    puts stderr "handoff sdc: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------
# {clock {early late source_early source_late}} of the corner in ps, the
# source times being those of a generated clock up to its source pin
proc read_arrivals {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
    set found {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] ne "clock"} continue
        lassign $line - clock - early - late - source_early - source_late
        foreach value [list $early $late $source_early $source_late] {
            if {![string is double -strict $value]} {
                fail "$file: no arrival in '$line'"
            }
        }
        dict set found $clock [list $early $late $source_early $source_late]
    }
    close $channel
    if {![dict size $found]} {
        fail "$file holds no clock"
    }
    return $found
}

set arrivals [read_arrivals $arrivals_file]

# ----------------------------------------------------------------------
# Recording interpreter
# ----------------------------------------------------------------------
# Object queries return a handle, which is written back as the query.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
             all_inputs all_outputs all_clocks all_registers}
set commands {set_units create_clock create_generated_clock set_clock_groups
              set_clock_uncertainty set_clock_latency set_clock_transition
              set_propagated_clock set_timing_derate set_case_analysis
              set_driving_cell set_input_transition set_load set_input_delay
              set_output_delay set_false_path set_max_delay set_min_delay
              set_multicycle_path set_max_transition set_max_capacitance
              set_max_fanout set_disable_timing set_ideal_network}

set records {}
set objects {}
set last_line 0

proc record_query {line command args} {
    global objects
    set handle "@object[dict size $objects]"
    dict set objects $handle [list $command {*}$args]
    return $handle
}

proc record_command {line command args} {
    global records last_line
    if {![string is integer -strict $line]} {
        set line $last_line
    }
    set last_line $line
    lappend records [list $line $command $args]
    return ""
}

set sdc [interp create]
interp alias $sdc record_query {} record_query
interp alias $sdc record_command {} record_command
$sdc eval {
    proc line_of_caller {} {
        set frame [info frame -2]
        expr {[dict exists $frame line] ? [dict get $frame line] : ""}
    }
}
foreach name $queries {
    $sdc eval [list proc $name args "record_query \[line_of_caller\] $name {*}\$args"]
}
foreach name $commands {
    $sdc eval [list proc $name args "record_command \[line_of_caller\] $name {*}\$args"]
}

# The constraints source the mean-arrival procedures (sdc.tcl), which
# also propagate the clocks. That file is left out, its procedure returns
# a marker that the conversion below reads, and the clocks are propagated
# where it was sourced. Any other sourced file fails the run, because the
# result must stand alone.
$sdc eval {
    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin @mean($clock)]
    }
    proc mean_clock_arrival {args} {
        error "mean_clock_arrival has no standalone form"
    }
    rename source tcl_source
    proc source {file} {
        if {[file tail $file] eq "sdc.tcl"} {
            record_command [line_of_caller] propagate_clocks
            return
        }
        error "constraints source $file"
    }
}

if {[catch {$sdc eval [list tcl_source $constraints]} message]} {
    fail "$constraints: $message"
}
interp delete $sdc

# ----------------------------------------------------------------------
# Writing commands back
# ----------------------------------------------------------------------
proc word {text} {
    if {$text ne "" && [regexp {^[-A-Za-z0-9_.*/:]+$} $text]} {
        return $text
    }
    return "{$text}"
}

# A handle, or a list of handles of one query, as one query
proc object_text {value} {
    global objects
    if {[llength $value] == 0} {
        return ""
    }
    set merged {}
    set head ""
    foreach item $value {
        if {![dict exists $objects $item]} {
            return ""
        }
        set query [dict get $objects $item]
        set options {}
        set patterns {}
        foreach part [lrange $query 1 end] {
            if {[string match -* $part]} {
                lappend options $part
            } else {
                lappend patterns {*}$part
            }
        }
        set this [concat [lindex $query 0] $options]
        if {$head ne "" && $this ne $head} {
            return ""
        }
        set head $this
        lappend merged {*}$patterns
    }
    if {![llength $merged]} {
        return "\[$head\]"
    }
    if {[llength $merged] == 1} {
        return "\[$head [word [lindex $merged 0]]\]"
    }
    return "\[$head {[join $merged { }]}\]"
}

proc argument_text {value} {
    set text [object_text $value]
    if {$text ne ""} {
        return $text
    }
    if {[string match @object* $value]} {
        fail "cannot write back '$value'"
    }
    return [word $value]
}

# Long lines are folded at the spaces inside braces, where a backslash
# and newline read as one space.
proc command_text {command arguments} {
    set words [list $command]
    foreach argument $arguments {
        lappend words [argument_text $argument]
    }
    set line [join $words " "]
    if {[string length $line] <= 110} {
        return $line
    }
    set folded ""
    set width 0
    set depth 0
    foreach char [split $line ""] {
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
        }
        if {$char eq " " && $depth > 0 && $width > 90} {
            append folded " \\\n    "
            set width 4
            continue
        }
        append folded $char
        incr width
    }
    return $folded
}

# ----------------------------------------------------------------------
# Port delays as numbers
# ----------------------------------------------------------------------
# A budget against the mean arrival becomes a delay against the clock:
# the arrival is added to an input delay and taken off an output delay.
# Every delay takes the arrival of the one corner that the file is for,
# the late arrival where the port launches and the early one where it
# captures, so that setup and hold are exact at that corner. A generated
# clock's delay up to its source pin is counted by the timer, so it is
# left out of the arrival.
proc port_delays {command arguments} {
    global arrivals
    set index [lsearch -exact $arguments -reference_pin]
    if {$index < 0} {
        return [list [list $command $arguments]]
    }
    set marker [lindex $arguments $index+1]
    if {![regexp {^@mean\((.+)\)$} $marker -> clock]} {
        fail "$command names a reference pin of its own: $marker"
    }
    if {![dict exists $arrivals $clock]} {
        fail "no arrival of $clock"
    }
    set arguments [lreplace $arguments $index $index+1]
    set sides {}
    foreach side {-max -min} {
        if {[lsearch -exact $arguments $side] >= 0} {
            lappend sides $side
        }
    }
    set plain [lsearch -all -inline -not -regexp $arguments {^-(max|min)$}]
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set value_index -1
    for {set position 0} {$position < [llength $plain]} {incr position} {
        set item [lindex $plain $position]
        if {$item eq "-clock"} {
            incr position
            continue
        }
        if {[string is double -strict $item]} {
            set value_index $position
            break
        }
    }
    if {$value_index < 0} {
        fail "$command has no delay value: $arguments"
    }
    set budget [lindex $plain $value_index]
    set result {}
    foreach side $sides {
        lassign [dict get $arrivals $clock] early late source_early source_late
        set setup_early [expr {$early - $source_early}]
        set setup_late  [expr {$late - $source_late}]
        # On hold the timer also credits an input the spread of the path up
        # to the source, which the launching side does not share, so the
        # late source time comes off the early arrival there.
        set hold_early [expr {$early - $source_late}]
        set hold_late  [expr {$late - $source_late}]
        if {$command eq "set_input_delay"} {
            set delay [expr {$side eq "-max" ? $budget + $setup_late : $budget + $hold_early}]
        } else {
            set delay [expr {$side eq "-max" ? $budget - $setup_early : $budget - $hold_late}]
        }
        set delay [format %.1f $delay]
        set new [lreplace $plain $value_index $value_index $delay]
        set new [linsert $new [expr {[lsearch -exact $new -clock] + 2}] $side]
        lappend result [list $command $new]
    }
    return $result
}

# ----------------------------------------------------------------------
# Comments of the constraints
# ----------------------------------------------------------------------
# Each comment block goes with the code from the line below it up to the
# next block, and is written before the first command that this code
# runs. A ruled section title is written before the first command of its
# section. The file's own banner is replaced.
set channel [open $constraints]
set lines [split [read $channel] \n]
close $channel

set blocks {}
set start 0
for {set number 1} {$number <= [llength $lines]} {incr number} {
    set text [string trim [lindex $lines $number-1]]
    set comment [string match #* $text]
    if {$comment && !$start} {
        set start $number
    }
    if {!$comment && $start} {
        set body [lrange $lines $start-1 $number-2]
        set ruled [expr {[lsearch -regexp $body {^#\s*[-=]{10,}}] >= 0}]
        lappend blocks [list $start [expr {$number - 1}] $ruled $body]
        set start 0
    }
}
set banner [lindex $blocks 0]
if {[lindex $banner 2] && [lindex $banner 0] == 1} {
    set blocks [lrange $blocks 1 end]
}

# Lines of the code that each block goes with, from the first code line
# below it up to the next block after that
set block_ends {}
foreach block $blocks {
    set code [lindex $block 1]
    while {[incr code] <= [llength $lines]} {
        set text [string trim [lindex $lines $code-1]]
        if {$text ne "" && ![string match #* $text]} break
    }
    set end [llength $lines]
    foreach other $blocks {
        if {[lindex $other 0] > $code} {
            set end [expr {[lindex $other 0] - 1}]
            break
        }
    }
    lappend block_ends $end
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
set name [file tail $output]
set rule [string repeat - 70]
set out [open $output w]
puts $out "# [string repeat = 70]"
puts $out "# $name"
puts $out "# Standalone [expr {$driving_cells ? {} : {model }}]constraints from [file tail $constraints] at $corner"
puts $out "# [string repeat = 70]"
puts $out "# Generated by scripts/handoff_sdc.tcl from $constraints"

# Every exception must keep a comment of its own.
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                set_disable_timing}
foreach record $records {
    lassign $record line command
    if {$command ni $exceptions} continue
    set covered 0
    foreach block $blocks end $block_ends {
        if {![lindex $block 2] && [lindex $block 0] < $line && $line <= $end} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$constraints line $line: $command has no comment"
    }
}

set mark 0
set written {}
foreach record $records {
    lassign $record line command arguments
    if {$command eq "set_driving_cell" && !$driving_cells} continue

    if {$line > $mark} {
        set index 0
        foreach block $blocks end $block_ends {
            lassign $block first last ruled body
            if {$first > $mark && $first < $line && $index ni $written} {
                if {$ruled} {
                    set later [lsearch -exact -index 2 [lrange $blocks $index+1 end] 1]
                    set next_ruled [expr {$later < 0 ? 1e9 : [lindex $blocks [expr {$index + 1 + $later}] 0]}]
                    set use [expr {$next_ruled > $line}]
                } else {
                    set use [expr {$line <= $end}]
                }
                if {$use} {
                    puts $out ""
                    puts $out [join $body \n]
                    lappend written $index
                }
            }
            incr index
        }
        set mark $line
    }

    if {$command eq "propagate_clocks"} {
        puts $out ""
        puts $out "# The clocks are propagated through the routed trees. Port budgets count"
        puts $out "# from the mean arrival of their clock at the port registers, which is"
        puts $out "# added to each budget below as the routed layout's arrival at $corner:"
        puts $out "# the late arrival to maximum input and minimum output delays, and the"
        puts $out "# early arrival to minimum input and maximum output delays. The numbers"
        puts $out "# therefore hold at $corner only. The timer counts a divided clock's delay"
        puts $out "# up to the divider output itself, so that part (source, early and"
        puts $out "# late) is left out."
        puts $out "#"
        puts $out [format "# %-10s %8s %8s %13s" clock "early" "late" "source"]
        dict for {clock times} $arrivals {
            lassign $times early late source_early source_late
            puts $out [format "# %-10s %8.1f %8.1f %13s" $clock $early $late \
                           [format %.1f/%.1f $source_early $source_late]]
        }
        puts $out "set_propagated_clock \[all_clocks\]"
        continue
    }

    foreach converted [port_delays $command $arguments] {
        puts $out [command_text {*}$converted]
    }
}
close $out

foreach record $records {
    if {[lindex $record 1] eq "propagate_clocks"} {
        puts "handoff sdc: wrote $output"
        exit 0
    }
}
fail "$constraints never propagates its clocks"
