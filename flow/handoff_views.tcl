# ======================================================================
# handoff_views.tcl
# Hand-off views of a routed level, one corner
# ======================================================================

# Each corner's timing model is written in a run of its own, because a
# run with several corners loaded writes the slow clock-to-output into
# the fast model too. The constraints leave out the driving cells, which
# would else be counted into every arc.
source flow/common.tcl
set views_dir $::env(VIEWS_DIR)
set sdc_file  $::env(SDC)
set spef_file $::env(SPEF)
set name [dict get {SS slow FF fast TT typical} $corner]

open_stage 10_route $corner
set_wire_values
if {![file readable $spef_file] || [file size $spef_file] == 0} {
    error "views: $spef_file is missing or empty"
}
read_spef $spef_file

# In shift mode one clock reaches all three clock pins of a lane, which
# its timing model cannot follow (STA-3792).
suppress_message STA 3792
utl::teeStringBegin
read_sdc $sdc_file
if {[regexp {WARNING|ERROR} [utl::teeStringEnd]]} {
    error "views: $sdc_file reads with warnings"
}

file mkdir $views_dir
write_timing_model -library_name ${level}_$name $views_dir/${level}_$name.lib

# ----------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    write_verilog -include_pwr_gnd $views_dir/$level.pg.v
}

# ----------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------
# Signal pins in their order along each edge, from north on the east and
# west edges and from west on the others. The clock is the one that the
# port's delay names, found from its worst path.
proc port_clock {port direction} {
    if {[get_property $port is_clock]} {
        return "-"
    }
    set side [expr {$direction eq "INPUT" ? "-from" : "-to"}]
    set ends [find_timing_paths $side $port -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        return "-"
    }
    set clock [get_property [lindex $ends 0] [expr {$direction eq "INPUT" ? "startpoint_clock" : "endpoint_clock"}]]
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

proc write_pins {file} {
    global build_dir level
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_left die_bottom die_right die_top

    set rows {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            error "views: [$bterm getName] has [llength $pins] pin shapes"
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list east [expr {$die_right - [$box xMax]}] west [expr {[$box xMin] - $die_left}] \
                      north [expr {$die_top - [$box yMax]}] south [expr {[$box yMin] - $die_bottom}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        set offset [expr {$edge in {east west} ? $die_top - $y : $x - $die_left}]
        set direction [$bterm getIoType]
        set port [get_ports [$bterm getName]]
        lappend rows [list [$bterm getName] [string tolower $direction] $layer $edge \
                          [expr {double($offset) / $dbu}] [port_clock $port $direction]]
    }

    set out [open $file w]
    puts $out "# Signal pins of $level, read from $build_dir/10_route.odb"
    puts $out "# Offset in um from the north end of the east and west edges, and from"
    puts $out "# the west end of the north and south edges, to the pin centre"
    puts $out [format "%-24s %-9s %-5s %-5s %9s  %s" pin direction layer edge offset clock]
    foreach edge {north east south west} {
        foreach row [lsort -real -index 4 [lsearch -all -inline -exact -index 3 $rows $edge]] {
            puts $out [format "%-24s %-9s %-5s %-5s %9.3f  %s" {*}$row]
        }
    }
    close $out
    puts "views: [llength $rows] pins written"
}

if {$corner eq "SS" && ![info exists lane_instances]} {
    write_pins $views_dir/$level.pins.txt
}
