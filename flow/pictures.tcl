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

# Cells and macros only, about 1,500 pixels wide
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / [[[ord::get_db] getTech] getDbUnitsPerMicron] / 1500.0}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    -display_option {Misc/Instances/names false} \
    $image
