# ======================================================================
# spare_map.tcl
# Spare roles, recipes and the mapping of patch cells
# ======================================================================

# ----------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------
# Each line gives a cell type pattern and one way to build a cell of that
# type from spare roles, as gates of role, output and inputs. Inputs follow
# the role cell's pin names in sorted order, and 0 is the module's tie-low
# net. A type takes every line of the first pattern that matches it, tried
# in order. Inverters and buffers above x2 take the large role only.
set recipes {
    INVx[12]   {{inv_small Y A}}
    INVx[12]   {{inv_large Y A}}
    INVx[12]   {{nand2 Y A A}}
    INVx[12]   {{nor2 Y A A}}
    INVx*      {{inv_large Y A}}
    BUFx2      {{buf_small Y A}}
    BUFx2      {{buf_large Y A}}
    BUFx2      {{and2 Y A A}}
    BUFx2      {{or2 Y A A}}
    BUFx*      {{buf_large Y A}}
    TIEHIx*    {{inv_small H 0}}
    TIEHIx*    {{inv_large H 0}}
    TIEHIx*    {{nand2 H 0 0}}

    NAND2x*    {{nand2 Y A B}}
    NAND2x*    {{and2 n1 A B} {inv_small Y n1}}
    NAND2x*    {{aoi21 Y A B 0}}
    NAND3x*    {{and2 n1 A B} {nand2 Y n1 C}}
    NAND3x*    {{and2 n1 A B} {aoi21 Y n1 C 0}}
    NOR2x*     {{nor2 Y A B}}
    NOR2x*     {{or2 n1 A B} {inv_small Y n1}}
    NOR2x*     {{aoi22 Y A A B B}}
    NOR3x*     {{or2 n1 A B} {nor2 Y n1 C}}
    NOR3x*     {{or2 n1 A B} {aoi21 Y C C n1}}
    AND2x*     {{and2 Y A B}}
    AND2x*     {{nand2 n1 A B} {inv_small Y n1}}
    AND2x*     {{ao21 Y A B 0}}
    AND3x*     {{and2 n1 A B} {and2 Y n1 C}}
    AND3x*     {{ao32 Y A B C 0 0}}
    AND3x*     {{and2 n1 A B} {ao21 Y n1 C 0}}
    AND4x*     {{and2 n1 A B} {and2 n2 C D} {and2 Y n1 n2}}
    AND4x*     {{and2 n1 A B} {ao32 Y n1 C D 0 0}}
    AND4x*     {{nand2 n1 A B} {nand2 n2 C D} {nor2 Y n1 n2}}
    AND5x*     {{and2 n1 A B} {and2 n2 C D} {and2 n3 n1 n2} {and2 Y n3 E}}
    AND5x*     {{and2 n1 A B} {and2 n2 C D} {ao32 Y n1 n2 E 0 0}}
    AND5x*     {{ao32 n1 A B C 0 0} {ao32 Y n1 D E 0 0}}
    AND5x*     {{nand2 n1 A B} {nand2 n2 C D} {nor2 n3 n1 n2} {ao21 Y n3 E 0}}
    OR2x*      {{or2 Y A B}}
    OR2x*      {{nor2 n1 A B} {inv_small Y n1}}
    OR2x*      {{ao22 Y A A B B}}
    OR3x*      {{or2 n1 A B} {or2 Y n1 C}}
    OR3x*      {{or2 n1 A B} {ao21 Y C C n1}}
    OR3x*      {{ao22 n1 A A B B} {ao21 Y C C n1}}
    OR3x*      {{nor2 n1 A B} {inv_small n2 C} {nand2 Y n1 n2}}
    OR4x*      {{or2 n1 A B} {or2 n2 C D} {or2 Y n1 n2}}
    OR4x*      {{nor2 n1 A B} {nor2 n2 C D} {nand2 Y n1 n2}}
    OR4x*      {{or2 n1 A B} {ao21 n2 C C n1} {ao21 Y D D n2}}
    OR5x*      {{or2 n1 A B} {or2 n2 C D} {or2 n3 n1 n2} {or2 Y n3 E}}
    OR5x*      {{nor2 n1 A B} {nor2 n2 C D} {nand2 n3 n1 n2} {or2 Y n3 E}}
    OR5x*      {{nor2 n1 A B} {nor2 n2 C D} {nand2 n3 n1 n2} {ao21 Y E E n3}}
    XOR2x*     {{xor2 Y A B}}
    XOR2x*     {{xnor2 n1 A B} {inv_small Y n1}}
    XOR2x*     {{nor2 n1 A B} {aoi21 Y A B n1}}
    XNOR2x*    {{xnor2 Y A B}}
    XNOR2x*    {{xor2 n1 A B} {inv_small Y n1}}
    XNOR2x*    {{nor2 n1 A B} {ao21 Y A B n1}}
    MAJx*      {{or2 n1 A B} {ao22 Y A B C n1}}
    MAJx*      {{and2 n1 A B} {or2 n2 A B} {ao21 Y C n2 n1}}
    FAx*       {{xor2 n1 A B} {xnor2 SN n1 CI} {or2 n2 A B} {aoi22 CON A B CI n2}}
    FAx*       {{xnor2 n1 A B} {xor2 SN n1 CI} {ao21 n2 A B CI} {oai21 CON A B n2}}
    FAx*       {{xor2 n1 A B} {xor2 n2 n1 CI} {inv_small SN n2} {ao21 n3 A B CI} {oai21 CON A B n3}}

    AO21x*     {{ao21 Y A1 A2 B}}
    AO21x*     {{ao22 Y A1 A2 B B}}
    AO21x*     {{aoi21 n1 A1 A2 B} {inv_small Y n1}}
    AO21x*     {{ao32 Y A1 A2 A2 B B}}
    AO22x*     {{ao22 Y A1 A2 B1 B2}}
    AO22x*     {{aoi22 n1 A1 A2 B1 B2} {inv_small Y n1}}
    AO22x*     {{and2 n1 B1 B2} {ao21 Y A1 A2 n1}}
    AO22x*     {{ao32 Y A1 A2 A2 B1 B2}}
    AO31x*     {{ao32 Y A1 A2 A3 B B}}
    AO31x*     {{and2 n1 A1 A2} {ao21 Y n1 A3 B}}
    AO32x*     {{ao32 Y A1 A2 A3 B1 B2}}
    AO32x*     {{and2 n1 A1 A2} {ao22 Y n1 A3 B1 B2}}
    AO32x*     {{and2 n1 A1 A2} {and2 n2 B1 B2} {ao21 Y n1 A3 n2}}
    AO33x*     {{and2 n1 B1 B2} {ao32 Y A1 A2 A3 n1 B3}}
    AO33x*     {{and2 n1 A1 A2} {and2 n2 B1 B2} {ao22 Y n1 A3 n2 B3}}
    AO211x*    {{or2 n1 B C} {ao21 Y A1 A2 n1}}
    AO211x*    {{ao21 n1 A1 A2 B} {or2 Y n1 C}}
    AO211x*    {{ao21 n1 A1 A2 B} {ao21 Y C C n1}}
    AO221x*    {{ao22 n1 A1 A2 B1 B2} {or2 Y n1 C}}
    AO221x*    {{ao21 n1 B1 B2 C} {ao21 Y A1 A2 n1}}
    AO221x*    {{ao22 n1 A1 A2 B1 B2} {ao21 Y C C n1}}
    AO222x*    {{ao22 n1 A1 A2 B1 B2} {ao21 Y C1 C2 n1}}
    AO222x*    {{and2 n1 C1 C2} {ao22 n2 A1 A2 B1 B2} {or2 Y n1 n2}}
    AO322x*    {{ao32 n1 A1 A2 A3 B1 B2} {ao21 Y C1 C2 n1}}
    AO322x*    {{ao22 n1 B1 B2 C1 C2} {ao32 Y A1 A2 A3 n1 n1}}
    AO322x*    {{and2 n1 A1 A2} {ao22 n2 n1 A3 B1 B2} {ao21 Y C1 C2 n2}}
    AO331x*    {{and2 n1 B1 B2} {ao32 n2 A1 A2 A3 n1 B3} {or2 Y n2 C}}
    AO331x*    {{and2 n1 B1 B2} {ao21 n2 n1 B3 C} {ao32 Y A1 A2 A3 n2 n2}}
    AO331x*    {{and2 n1 B1 B2} {ao32 n2 A1 A2 A3 n1 B3} {ao21 Y C C n2}}
    AO332x*    {{and2 n1 B1 B2} {ao32 n2 A1 A2 A3 n1 B3} {ao21 Y C1 C2 n2}}
    AO332x*    {{and2 n1 A1 A2} {and2 n2 B1 B2} {ao22 n3 n1 A3 n2 B3} {ao21 Y C1 C2 n3}}
    AO333x*    {{and2 n1 B1 B2} {ao32 n2 A1 A2 A3 n1 B3} {and2 n3 C1 C2} {ao21 Y n3 C3 n2}}
    AO333x*    {{and2 n1 A1 A2} {and2 n2 B1 B2} {ao22 n3 n1 A3 n2 B3} {and2 n4 C1 C2} {ao21 Y n4 C3 n3}}
    AOI21x*    {{aoi21 Y A1 A2 B}}
    AOI21x*    {{ao21 n1 A1 A2 B} {inv_small Y n1}}
    AOI21x*    {{aoi22 Y A1 A2 B B}}
    AOI22x*    {{aoi22 Y A1 A2 B1 B2}}
    AOI22x*    {{ao22 n1 A1 A2 B1 B2} {inv_small Y n1}}
    AOI22x*    {{and2 n1 B1 B2} {aoi21 Y A1 A2 n1}}
    AOI211x*   {{or2 n1 B C} {aoi21 Y A1 A2 n1}}
    AOI211x*   {{ao21 n1 A1 A2 B} {nor2 Y n1 C}}
    AOI221x*   {{ao22 n1 A1 A2 B1 B2} {nor2 Y n1 C}}
    AOI221x*   {{ao21 n1 B1 B2 C} {aoi21 Y A1 A2 n1}}

    OA21x*     {{oa21 Y A1 A2 B}}
    OA21x*     {{or2 n1 A1 A2} {and2 Y n1 B}}
    OA21x*     {{oai21 n1 A1 A2 B} {inv_small Y n1}}
    OA21x*     {{nor2 n1 A1 A2} {inv_small n2 B} {nor2 Y n1 n2}}
    OA22x*     {{or2 n1 A1 A2} {oa21 Y B1 B2 n1}}
    OA22x*     {{oai22 n1 A1 A2 B1 B2} {inv_small Y n1}}
    OA22x*     {{or2 n1 A1 A2} {or2 n2 B1 B2} {and2 Y n1 n2}}
    OA31x*     {{or2 n1 A1 A2} {oa21 Y n1 A3 B1}}
    OA31x*     {{or2 n1 A1 A2} {or2 n2 n1 A3} {and2 Y n2 B1}}
    OA33x*     {{or2 n1 B1 B2} {or2 n2 n1 B3} {or2 n3 A1 A2} {oa21 Y n3 A3 n2}}
    OA33x*     {{ao22 n1 A1 A1 A2 A2} {ao22 n2 B1 B1 B2 B2} {ao21 n3 B3 B3 n2} {oa21 Y n1 A3 n3}}
    OA211x*    {{and2 n1 B C} {oa21 Y A1 A2 n1}}
    OA211x*    {{oa21 n1 A1 A2 B} {and2 Y n1 C}}
    OA211x*    {{or2 n1 A1 A2} {ao32 Y n1 B C 0 0}}
    OA211x*    {{nor2 n1 A1 A2} {inv_small n2 B} {nor2 n3 n1 n2} {and2 Y n3 C}}
    OA221x*    {{oa21 n1 A1 A2 C} {oa21 Y B1 B2 n1}}
    OA221x*    {{or2 n1 A1 A2} {or2 n2 B1 B2} {ao32 Y n1 n2 C 0 0}}
    OA222x*    {{or2 n1 A1 A2} {oa21 n2 B1 B2 n1} {oa21 Y C1 C2 n2}}
    OA222x*    {{or2 n1 A1 A2} {or2 n2 B1 B2} {or2 n3 C1 C2} {ao32 Y n1 n2 n3 0 0}}
    OA331x*    {{or2 n1 A1 A2} {oa21 n2 n1 A3 C1} {or2 n3 B1 B2} {oa21 Y n3 B3 n2}}
    OA331x*    {{ao22 n1 A1 A1 A2 A2} {oa21 n2 n1 A3 C1} {ao22 n3 B1 B1 B2 B2} {oa21 Y n3 B3 n2}}
    OA331x*    {{or2 n1 A1 A2} {or2 n2 n1 A3} {or2 n3 B1 B2} {or2 n4 n3 B3} {ao32 Y n2 n4 C1 0 0}}
    OA331x*    {{nor2 n1 A1 A2} {inv_small n2 A3} {nand2 n3 n1 n2} {nor2 n4 B1 B2} {inv_small n5 B3} {nand2 n6 n4 n5} {ao32 Y n3 n6 C1 0 0}}
    OA332x*    {{or2 n1 A1 A2} {or2 n2 B1 B2} {or2 n3 C1 C2} {oa21 n4 n1 A3 n3} {oa21 Y n2 B3 n4}}
    OA332x*    {{or2 n1 A1 A2} {or2 n2 n1 A3} {or2 n3 B1 B2} {or2 n4 n3 B3} {or2 n5 C1 C2} {ao32 Y n2 n4 n5 0 0}}
    OA333x*    {{or2 n1 A1 A2} {or2 n2 n1 A3} {or2 n3 B1 B2} {oa21 n4 n3 B3 n2} {or2 n5 C1 C2} {oa21 Y n5 C3 n4}}
    OAI21x*    {{oai21 Y A1 A2 B}}
    OAI21x*    {{oa21 n1 A1 A2 B} {inv_small Y n1}}
    OAI21x*    {{or2 n1 A1 A2} {nand2 Y n1 B}}
    OAI22x*    {{oai22 Y A1 A2 B1 B2}}
    OAI22x*    {{or2 n1 A1 A2} {oai21 Y B1 B2 n1}}
    OAI22x*    {{or2 n1 A1 A2} {or2 n2 B1 B2} {nand2 Y n1 n2}}

    DFFHQNx*   {{flop QN D}}
}

# Test cases change the table through RECIPE_EDIT
if {[info exists ::env(RECIPE_EDIT)]} {
    source $::env(RECIPE_EDIT)
}

set role_masters {}
foreach {role master count} $spare_cells {
    dict set role_masters $role $master
}

# A role short in reach may take the spares of its substitutes that their
# own demand leaves over: a larger drive, or a gate with its inputs joined.
set substitutes {
    inv_small  {inv_large nand2 nor2}
    buf_small  {buf_large}
}

proc cell_type {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "" type
    return $type
}

# Every recipe of the first pattern that matches
proc pattern_of {type} {
    global recipes
    foreach {pattern gates} $recipes {
        if {[string match $pattern $type]} {
            return $pattern
        }
    }
    return ""
}

proc recipes_of {type} {
    global recipes
    set chosen [pattern_of $type]
    set found {}
    foreach {pattern gates} $recipes {
        if {$pattern eq $chosen} {
            lappend found $gates
        }
    }
    return $found
}

proc recipe_roles {gates} {
    set roles {}
    foreach gate $gates {
        dict incr roles [lindex $gate 0]
    }
    return $roles
}

proc recipe_text {gates} {
    set words {}
    dict for {role count} [recipe_roles $gates] {
        lappend words [expr {$count > 1 ? "$role x$count" : $role}]
    }
    join $words " + "
}

# ----------------------------------------------------------------------
# Unused spares
# ----------------------------------------------------------------------
# A spare is unused while its inputs sit on a spare tie net and its
# output drives nothing. A flop counts by its D alone, and its output may
# feed the scan chain, also through the hold buffers that repair added.
proc on_tie {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}
}

proc repeater_output {inst} {
    if {[[$inst getMaster] isSequential]} {
        return NULL
    }
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getNet]
        }
    }
    expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}
}

proc chain_only {net depth} {
    if {$depth > 8} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "SI"} continue
        set output [repeater_output $inst]
        if {$output eq "NULL" || ![chain_only $output [expr {$depth + 1}]]} {
            return 0
        }
    }
    return 1
}

proc unused {inst} {
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {$sequential && [[$iterm getMTerm] getName] ne "D"} continue
            if {![on_tie $iterm]} {
                return 0
            }
        } elseif {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {$sequential} {
                if {![chain_only $net 0]} {
                    return 0
                }
            } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return 0
            }
        }
    }
    return 1
}

# ----------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------
proc centre {box} {
    global dbu
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The database escapes brackets in names
proc plain {name} {
    string map {\\ ""} $name
}

proc pin_point {iterm} {
    global dbu
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    centre [[$iterm getInst] getBBox]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# ----------------------------------------------------------------------
# Mapping of patch cells onto spares
# ----------------------------------------------------------------------
# Both the sufficiency check and the metal-only ECO stage call
# map_patch_cells, so the check reports the mapping that the ECO builds.

# Clock port behind a flop's clock pin, through the buffers, inverters
# and clock gates of the tree
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set inputs {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    lappend inputs $other
                }
            }
            if {[llength $inputs] != 1} break
            set input [lindex $inputs 0]
        }
        set net [$input getNet]
    }
    return ""
}

# Unused spares as {name role x y clock}
proc free_spares {block} {
    global role_masters
    set free {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} [$inst getName] -> module role copy]} continue
        if {$role eq "tie" || ![dict exists $role_masters $role] || ![unused $inst]} continue
        set clock ""
        if {[[$inst getMaster] isSequential]} {
            set clock [clock_root [$inst findITerm CLK]]
        }
        lappend free [list [$inst getName] $role {*}[centre [$inst getBBox]] $clock]
    }
    lsort -index 0 $free
}

# Place of a patch net that exists in the database, or empty
proc spec_point {block spec} {
    switch -- [lindex $spec 0] {
        old {
            set inst [$block findInst [lindex $spec 1]]
            if {$inst ne "NULL" && [$inst findITerm [lindex $spec 2]] ne "NULL"} {
                return [pin_point [$inst findITerm [lindex $spec 2]]]
            }
        }
        port {
            set bterm [$block findBTerm [lindex $spec 1]]
            if {$bterm ne "NULL"} {
                return [centre [$bterm getBBox]]
            }
        }
    }
    return ""
}

proc may_serve {spare_role role} {
    global substitutes
    expr {$spare_role eq $role
          || ([dict exists $substitutes $role] && $spare_role in [dict get $substitutes $role])}
}

# Each added cell is anchored at the mean place of the database pins
# that it joins, and a cell on patch nets alone at the mean anchor of
# its neighbours. In patch order, a cell takes the first of its recipes
# for which every gate finds an unused spare within reach of the anchor,
# the nearest of its own role first and of a substitute role next. A flop
# takes only a spare flop on the clock of its CLK pin. The result holds
# {cell anchor recipe {spares} farthest} for each cell, with recipe -1
# and the reason in place of the spares when nothing fits.
proc map_patch_cells {block added reach} {
    set anchors {}
    set users {}
    foreach item $added {
        lassign $item name master pins
        set points {}
        foreach {pin spec} $pins {
            set point [expr {$pin eq "CLK" ? "" : [spec_point $block $spec]}]
            if {$point ne ""} {
                lappend points $point
            }
            if {[lindex $spec 0] eq "new"} {
                dict lappend users [lindex $spec 1] $name
            }
        }
        if {[llength $points]} {
            dict set anchors $name [mean_point $points]
        }
    }
    for {set round 0} {$round < 32} {incr round} {
        set settled 1
        foreach item $added {
            lassign $item name master pins
            if {[dict exists $anchors $name]} continue
            set points {}
            foreach {pin spec} $pins {
                if {[lindex $spec 0] ne "new"} continue
                foreach other [dict get $users [lindex $spec 1]] {
                    if {$other ne $name && [dict exists $anchors $other]} {
                        lappend points [dict get $anchors $other]
                    }
                }
            }
            if {[llength $points]} {
                dict set anchors $name [mean_point $points]
            } else {
                set settled 0
            }
        }
        if {$settled} break
    }

    set free [free_spares $block]
    set taken {}
    set result {}
    foreach item $added {
        lassign $item name master pins
        if {![dict exists $anchors $name]} {
            lappend result [list $name {} -1 "no anchor pin" 0]
            continue
        }
        lassign [dict get $anchors $name] anchor_x anchor_y
        set clock ""
        foreach {pin spec} $pins {
            if {$pin eq "CLK" && [lindex $spec 0] eq "port"} {
                set clock [lindex $spec 1]
            }
        }
        set recipes [recipes_of [cell_type $master]]
        if {![llength $recipes]} {
            lappend result [list $name [dict get $anchors $name] -1 "no recipe for [cell_type $master]" 0]
            continue
        }
        set mapped 0
        set index 0
        foreach gates $recipes {
            set chosen {}
            set farthest 0.0
            foreach gate $gates {
                set role [lindex $gate 0]
                set best ""
                set best_distance 0.0
                foreach exact {1 0} {
                    foreach spare $free {
                        lassign $spare spare_name spare_role x y spare_clock
                        if {[dict exists $taken $spare_name] || $spare_name in $chosen} continue
                        if {$exact ? $spare_role ne $role : ![may_serve $spare_role $role]} continue
                        if {$role eq "flop" && $spare_clock ne $clock} continue
                        set distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
                        if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
                            set best $spare_name
                            set best_distance $distance
                        }
                    }
                    if {$best ne ""} break
                }
                if {$best eq ""} break
                lappend chosen $best
                set farthest [expr {max($farthest, $best_distance)}]
            }
            if {[llength $chosen] == [llength $gates]} {
                foreach spare_name $chosen {
                    dict set taken $spare_name 1
                }
                lappend result [list $name [dict get $anchors $name] $index $chosen $farthest]
                set mapped 1
                break
            }
            incr index
        }
        if {!$mapped} {
            set roles [join [dict keys [recipe_roles [lindex $recipes 0]]] ", "]
            lappend result [list $name [dict get $anchors $name] -1 "no recipe finds its spares ($roles) in reach" 0]
        }
    }
    return $result
}

# Report lines of a mapping
proc mapping_lines {mapping} {
    global role_masters
    set lines {}
    foreach entry $mapping {
        lassign $entry name anchor index spares farthest
        set place [expr {[llength $anchor] ? [format "%6.1f %6.1f" {*}$anchor] : [format "%13s" -]}]
        if {$index < 0} {
            lappend lines [format "  %-34s %s  unmapped: %s" $name $place $spares]
        } else {
            lappend lines [format "  %-34s %s  %4.1f um  %s" $name $place $farthest [join $spares " "]]
        }
    }
    return $lines
}
