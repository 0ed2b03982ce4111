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

proc read_timing {corner} {
    global ram_lib level dont_use_cells
    foreach lib [kit_libs $corner] {
        read_liberty $lib
    }
    if {$level eq "bwdet_top"} {
        read_liberty $ram_lib
        read_liberty $::env(BLOCK_LIB)
    }
    set_dont_use $dont_use_cells
}

# A constraint that matches nothing only warns, so any warning while the
# file is read stops the stage.
proc read_constraints {mode} {
    global level platform_dir
    utl::teeStringBegin
    read_sdc constraints/$level.$mode.sdc
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints: $level.$mode.sdc reads with warnings"
    }
    source $platform_dir/setRC.tcl
}

# Unconstrained endpoints, ports without delays, unclocked registers and
# loops stop the stage. Before stitching, the scan inputs of the flops
# are open and left out.
proc check_constraints {{scan_open 0}} {
    utl::teeStringBegin
    check_setup -verbose
    set messages [utl::teeStringEnd]
    set gaps {}
    set header ""
    foreach line [split $messages \n] {
        if {[string trim $line] eq ""} continue
        if {![string match " *" $line]} {
            set header $line
            continue
        }
        if {$scan_open && [string match "*unconstrained endpoints*" $header]
            && [string match */SI [string trim $line]]} continue
        lappend gaps "$header [string trim $line]"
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
proc open_stage {name {corner SS}} {
    global build_dir
    read_db $build_dir/$name.odb
    read_timing $corner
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
