# ======================================================================
# scan_swap.tcl
# Swaps every plain flop for its scan twin
# ======================================================================

source flow/common.tcl
open_stage 2_power

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_net [[$block findBTerm $scan_enable] getNet]
if {$enable_net eq "NULL"} {
    error "scan swap: port $scan_enable has no net"
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------
# The scan flop has the plain flop's pins plus SE and SI, so each flop is
# made anew under its own name and group and joined to the same nets. SE goes to
# the scan enable now, and SI stays open until the chains are stitched.
# Flops named in scan_excluded stay plain flops, each with its reason in
# the level's settings.
if {![info exists scan_excluded]} {
    set scan_excluded {}
}
set swapped 0
set excluded 0
set matched {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} continue
    set skip 0
    foreach pattern $scan_excluded {
        if {[string match $pattern [$inst getName]]} {
            dict incr matched $pattern
            set skip 1
            break
        }
    }
    if {$skip} {
        puts "scan swap: [$inst getName] stays out of scan"
        incr excluded
        continue
    }
    if {![dict exists $scan_twin $base]} {
        if {[string match DFF* $base] || [string match SDF* $base]} {
            lappend kept $master_name
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no scan twin for $master_name"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    incr swapped
}

if {[llength $kept]} {
    error "scan swap: flops without a scan twin: [lsort -unique $kept]"
}
puts "scan swap: $swapped flops, $excluded left out"
foreach pattern $scan_excluded {
    if {![dict exists $matched $pattern]} {
        error "scan swap: no flop matches $pattern"
    }
}

global_connect
save_stage 3_scan
