# ======================================================================
# pictures.tcl
# Picture of a placed level from its DEF
# ======================================================================

source flow/settings/common.tcl

set level    $::env(LEVEL)
set def_file $::env(DEF_FILE)
set image    $::env(IMAGE)

read_lef $tech_lef
foreach lef [kit_lefs] {
    read_lef $lef
}
if {$level eq "bwdet_top"} {
    read_lef $ram_lef
    read_lef $::env(BLOCK_LEF)
}
read_def $def_file

# About 1,500 pixels wide. A placed level shows cells and macros only, a
# routed one its signal wires too, without the supply grid.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / [[[ord::get_db] getTech] getDbUnitsPerMicron] / 1500.0}]
set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Misc/Instances/names false}
}
if {![info exists ::env(ROUTED)]} {
    foreach layer {M5 M6 M7} {
        lappend options -display_option [list Layers/$layer false]
    }
}
save_image -resolution $resolution {*}$options $image
