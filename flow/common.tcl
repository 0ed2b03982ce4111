# ======================================================================
# common.tcl
# Level, libraries and saving of stages
# ======================================================================

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

source flow/settings/common.tcl
source flow/settings/$level.tcl

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
proc read_physical {} {
    global tech_lef ram_lef level
    read_lef $tech_lef
    foreach lef [kit_lefs] {
        read_lef $lef
    }
    if {$level eq "bwdet_top"} {
        read_lef $ram_lef
        read_lef $::env(BLOCK_LEF)
    }
}

# With several corners, each is read as a corner of its own. The fast
# RVT XOR and XNOR views carry an arc that the slow ones lack, which the
# timer names once as it builds the graph. The graph is built here, so
# that only the constraints' own warnings stop a stage. The SRAM has a
# typical view only, which serves every corner.
proc read_timing {corners} {
    global ram_lib level dont_use_cells
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs [kit_libs $corner]
        if {$level eq "bwdet_top"} {
            lappend libs $ram_lib [block_lib $corner]
        }
        foreach lib $libs {
            if {$several} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    set_dont_use $dont_use_cells
    if {$several} {
        report_worst_slack -max
    }
}

# Timing view of the lane for a corner
proc block_lib {corner} {
    global lane_cell
    set name [dict get {SS slow FF fast TT typical} $corner]
    return $::env(BLOCK_VIEWS)/${lane_cell}_$name.lib
}

# A constraint that matches nothing only warns, so any warning while the
# file is read stops the stage.
proc read_constraints {mode {wire_values 1}} {
    global level platform_dir
    utl::teeStringBegin
    read_sdc constraints/$level.$mode.sdc
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints: $level.$mode.sdc reads with warnings"
    }
    if {$wire_values} {
        set_wire_values
    }
}

# The platform's clock wire values are those of a thin layer, about
# twice the resistance of the layer that the trees are routed on.
proc set_wire_values {} {
    global platform_dir clock_wire_layer
    source $platform_dir/setRC.tcl
    if {[info exists clock_wire_layer]} {
        set_wire_rc -clock -layer $clock_wire_layer
    }
}

# Behind the tree the constraints count port budgets from the mean clock
# arrival at the registers, so the wires are estimated or extracted
# before the constraints are read. New wire values would drop those
# parasitics, so they are set once, ahead of them. An extraction reaches
# the timer through its SPEF, which is written and read back.
proc read_constraints_on_tree {mode {parasitics placement}} {
    global platform_dir build_dir level corner
    set ::clock_tree_built 1
    set_wire_values
    if {$parasitics eq "extracted"} {
        set spef $build_dir/$level.[string tolower $corner].spef
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -$parasitics
    }
    read_constraints $mode 0
}

# Unconstrained endpoints, ports without delays, unclocked registers and
# loops stop the stage. Before stitching, the scan inputs of the flops
# are open and left out. Behind the tree the timer also names the input
# ports that drive nothing (unused AHB address and data bits), which are
# left out too.
proc check_constraints {{scan_open 0}} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    set block [ord::get_db_block]
    set gaps {}
    set header ""
    foreach line [split $messages \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set header $line
            continue
        }
        set item [string trim $line]
        if {$scan_open && [string match "*unconstrained endpoints*" $header]
            && [string match */SI $item]} continue
        set port [$block findBTerm $item]
        if {[string match "*unconstrained endpoints*" $header] && $port ne "NULL"
            && [$port getIoType] eq "INPUT" && ![llength [[$port getNet] getITerms]]} continue
        lappend gaps "$header $item"
    }
    if {[llength $gaps]} {
        error "constraints: check_setup finds [llength $gaps] gaps, first: [lindex $gaps 0]"
    }
}

# Every supply pin must sit on its net.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "power: [llength $open] supply pins are open, such as [lindex $open 0]"
    }
}

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
proc open_stage {name {corners SS}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_timing $corners
}

proc save_stage {name} {
    global build_dir level
    if {[[ord::get_db_block] findNet VDD] ne "NULL"} {
        check_supply_pins
    }
    write_db  $build_dir/$name.odb
    write_def $build_dir/$name.def
    write_verilog -remove_cells [list $::tap_cell] $build_dir/$name.v
    puts "saved $build_dir/$name.odb"
}
