# ======================================================================
# power.tcl
# Supply nets and power grid
# ======================================================================

source flow/common.tcl
open_stage 1_floorplan

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

foreach {layer strap} $core_straps {
    add_pdn_stripe -grid core -layer $layer -extend_to_boundary \
        -width   [dict get $strap width] \
        -spacing [dict get $strap spacing] \
        -pitch   [dict get $strap pitch] \
        -offset  [dict get $strap offset]
}

foreach {lower upper cut_pitch} $core_connects {
    if {$cut_pitch eq ""} {
        add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
        add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
}

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------
if {[info exists macro_grids]} {
    foreach {name cells halo straps connects} $macro_grids {
        define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
        foreach {layer strap} $straps {
            add_pdn_stripe -grid $name -layer $layer \
                -width   [dict get $strap width] \
                -spacing [dict get $strap spacing] \
                -pitch   [dict get $strap pitch] \
                -offset  [dict get $strap offset]
        }
        foreach {lower upper cut_pitch} $connects {
            if {$cut_pitch eq ""} {
                add_pdn_connect -grid $name -layers [list $lower $upper]
            } else {
                add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
            }
        }
    }
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
