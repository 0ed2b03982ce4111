# ======================================================================
# synth.tcl
# Synthesis of one level for the layout flow
# ======================================================================

lassign $argv level file_list sdc_file out_dir threads
set block_libs [lrange $argv 5 end]

source flow/settings/common.tcl
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
# Slow corner, LVT first so that it sets the units and the flops
foreach lib [kit_libs SS {L SL}] {
    read_liberty $lib
}
set_dont_use $dont_use_cells

# Hardened partitions, then the memory, whose view is typical only
foreach lib $block_libs {
    read_liberty $lib
}
if {$level eq "bwdet_top"} {
    read_liberty $ram_lib
}

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------
# Keep every register of the text, equal or constant ones too, so that
# the sign-off RTL check can pair them. Registers keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -high $tie_high -low $tie_low -per_port

# LVT is the main flavour
set_layout_estimate -figures {leak_price 0}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list

if {$level eq "bwdet_top"} {
    read_rtl -top $level -blackbox bwdet_lane {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
link_design $level

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$level.v

report_results
report_cell_usage -flat
report_checks -path_count 20
