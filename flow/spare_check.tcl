# ======================================================================
# spare_check.tcl
# Unused spare cells within reach of a functional patch
# ======================================================================

source flow/common.tcl
source flow/settings/eco.tcl
source flow/spare_map.tcl

# ----------------------------------------------------------------------
# Self test
# ----------------------------------------------------------------------
# Every recipe is evaluated against the Liberty function of each LVT kit
# cell of its pattern on all input values. Flops are compared by pins,
# because their Liberty output is an internal state.
proc liberty_expr {function} {
    if {![regexp {^[A-Za-z0-9_()*+!^ ]+$} $function]} {
        error "spare check: cannot read the Liberty function '$function'"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} code
    string map {* && + ||} $code
}

proc cell_pins {lib_cell direction} {
    set pins {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $pin direction] eq $direction} {
            lappend pins [get_property $pin name]
        }
    }
    lsort -dictionary $pins
}

proc lib_cell {name} {
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        error "spare check: no Liberty view of $name"
    }
    lindex $cells 0
}

proc output_function {lib_cell pin} {
    get_property [get_lib_pins -of_objects $lib_cell -filter "name == $pin"] function
}

# Role cells as sorted inputs, output and expression
proc role_views {} {
    global role_masters
    set views {}
    dict for {role master} $role_masters {
        set cell [lib_cell $master]
        set outputs [cell_pins $cell output]
        dict set views $role [list [cell_pins $cell input] [lindex $outputs 0] \
                                  [liberty_expr [output_function $cell [lindex $outputs 0]]]]
    }
    return $views
}

# Values of the recipe's nets for one set of input values
proc run_recipe {gates views values} {
    set nets [dict merge {0 0} $values]
    foreach gate $gates {
        set inputs [lassign $gate role output]
        if {![dict exists $views $role]} {
            error "unknown role $role"
        }
        lassign [dict get $views $role] pins pin code
        if {[llength $inputs] != [llength $pins]} {
            error "$role takes [llength $pins] inputs, not [llength $inputs]"
        }
        array unset v
        foreach name $pins net $inputs {
            if {![dict exists $nets $net]} {
                error "$net is read before it is driven"
            }
            set v($name) [dict get $nets $net]
        }
        dict set nets $output [expr $code]
    }
    return $nets
}

# Empty when the recipe computes the cell, else the first difference
proc check_recipe {name gates views} {
    set cell [lib_cell $name]
    set inputs [cell_pins $cell input]
    set outputs [cell_pins $cell output]
    set functions {}
    set sequential 0
    foreach output $outputs {
        set function [output_function $cell $output]
        dict set functions $output [liberty_expr $function]
        foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
            if {$word ni $inputs} {
                set sequential 1
            }
        }
    }

    if {$sequential} {
        lassign [lindex $gates 0] role output input
        if {[llength $gates] == 1 && [llength [lindex $gates 0]] == 3 && $role eq "flop"
            && $output in $outputs && $input eq "D" && "D" in $inputs} {
            return ""
        }
        return "$name: a flop takes one flop from D to its output"
    }

    foreach gate $gates {
        set output [lindex $gate 1]
        if {$output ni $outputs && ![regexp {^n[0-9]+$} $output]} {
            return "$name: gate output $output is neither an output pin nor an inner net"
        }
    }

    set width [llength $inputs]
    for {set word 0} {$word < (1 << $width)} {incr word} {
        set values {}
        set bit 0
        foreach pin $inputs {
            dict set values $pin [expr {($word >> $bit) & 1}]
            incr bit
        }
        if {[catch {run_recipe $gates $views $values} nets]} {
            return "$name: $nets"
        }
        array unset v
        array set v $values
        dict for {output code} $functions {
            set expected [expr $code]
            if {![dict exists $nets $output]} {
                return "$name: no gate drives $output"
            }
            if {[dict get $nets $output] != $expected} {
                set shown [join [lmap {pin value} $values { string cat $pin=$value }]]
                return "$name: $output is [dict get $nets $output], not $expected, at $shown"
            }
        }
    }
    return ""
}

proc self_test {} {
    global recipes substitutes
    set views [role_views]
    set kit_cells {}
    foreach cell [get_lib_cells */*_ASAP7_75t_L] {
        lappend kit_cells [get_property $cell name]
    }

    set patterns {}
    foreach {pattern gates} $recipes {
        if {$pattern ni $patterns} {
            lappend patterns $pattern
        }
    }

    set cell_count 0
    set recipe_count 0
    set failures {}
    foreach pattern $patterns {
        set cells {}
        foreach name $kit_cells {
            if {[pattern_of [cell_type $name]] eq $pattern} {
                lappend cells $name
            }
        }
        if {![llength $cells]} {
            lappend failures "$pattern is the first match of no kit cell"
            continue
        }
        incr cell_count [llength $cells]
        set number 0
        foreach gates [recipes_of [cell_type [lindex $cells 0]]] {
            incr number
            incr recipe_count
            foreach name $cells {
                set problem [check_recipe $name $gates $views]
                if {$problem ne ""} {
                    lappend failures "recipe $number of $pattern, $problem"
                    break
                }
            }
        }
    }

    dict for {role others} $substitutes {
        lassign [dict get $views $role] pins pin code
        foreach other $others {
            incr recipe_count
            set gate [list $other $pin]
            foreach input [lindex [dict get $views $other] 0] {
                lappend gate [lindex $pins 0]
            }
            foreach value {0 1} {
                array unset v
                set v([lindex $pins 0]) $value
                set nets [run_recipe [list $gate] $views [list [lindex $pins 0] $value]]
                if {[dict get $nets $pin] != [expr $code]} {
                    lappend failures "$other with its inputs joined is no $role"
                    break
                }
            }
        }
    }

    foreach failure $failures {
        puts "self test: FAIL $failure"
    }
    if {[llength $failures]} {
        error "spare check: self test fails, [llength $failures] of $recipe_count recipes"
    }
    puts "self test: PASS, $recipe_count recipes of [llength $patterns] cell types on $cell_count kit cells"
}

if {[info exists ::env(SELF_TEST)]} {
    foreach lib [kit_libs $corner L] {
        read_liberty $lib
    }
    self_test
    exit 0
}

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------
# The patch is read line by line, so that any line outside the expected
# form stops the check instead of being skipped.
proc check_net {spec where} {
    set lengths {old 3 port 2 new 2 tie0 1 tie1 1}
    set kind [lindex $spec 0]
    if {![dict exists $lengths $kind] || [llength $spec] != [dict get $lengths $kind]} {
        error "spare check: $where: net '$spec' is not understood"
    }
}

set patch_file [expr {[info exists ::env(PATCH)] ? $::env(PATCH) : ""}]
if {$patch_file eq "" || ![file readable $patch_file]} {
    error "spare check: patch $patch_file is missing"
}
set channel [open $patch_file]
set patch_lines [split [read $channel] \n]
close $channel

set removed {}
set added {}
set reconnected {}
set section ""
set number 0
foreach line $patch_lines {
    incr number
    set text [string trim $line]
    set where "$patch_file line $number"
    if {$text eq "" || [string index $text 0] eq "#"} continue
    if {$section eq ""} {
        if {[regexp {^set eco_(remove|add|reconnect) \{\}$} $text]} continue
        if {![regexp {^set eco_(remove|add|reconnect) \{$} $text -> section]} {
            error "spare check: $where is not understood: $text"
        }
        continue
    }
    if {$text eq "\}"} {
        set section ""
        continue
    }
    if {![info complete $text] || [catch {llength $text} words] || $words != 1} {
        error "spare check: $where is not understood: $text"
    }
    set item [lindex $text 0]
    switch $section {
        remove {
            if {[llength $item] != 1} {
                error "spare check: $where is not understood: $text"
            }
            lappend removed $item
        }
        add {
            if {[llength $item] != 3 || [llength [lindex $item 2]] % 2} {
                error "spare check: $where is not understood: $text"
            }
            foreach {pin spec} [lindex $item 2] {
                check_net $spec $where
            }
            lappend added $item
        }
        reconnect {
            if {[llength $item] != 3} {
                error "spare check: $where is not understood: $text"
            }
            check_net [lindex $item 2] $where
            lappend reconnected $item
        }
    }
}
if {$section ne ""} {
    error "spare check: $patch_file ends inside eco_$section"
}
if {![llength $added]} {
    error "spare check: $patch_file adds no cell"
}

# A tie-high net of the patch takes an inverter on a spare tie-low net.
# A tie-low net takes the spare net itself.
set demand_cells {}
set old_pins {}
set ports {}
foreach item $added {
    lassign $item name master pins
    lappend demand_cells [cell_type $master]
    foreach {pin spec} $pins {
        switch [lindex $spec 0] {
            old  { dict set old_pins [lrange $spec 1 2] 1 }
            port { dict set ports [lindex $spec 1] 1 }
            tie1 { lappend demand_cells TIEHIx1 }
        }
    }
}
foreach item $reconnected {
    if {[lindex $item 2 0] eq "tie1"} {
        lappend demand_cells TIEHIx1
    }
}
set old_pins [dict keys $old_pins]
set ports [dict keys $ports]

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_route"}]
set database $build_dir/$stage.odb
if {![file readable $database]} {
    error "spare check: database $database is missing"
}

# A patch against the netlist of an earlier release shares only register
# and port names with this database, because synthesis numbers its gates
# anew.
set patch_netlist [expr {[info exists ::env(PATCH_NETLIST)] ? $::env(PATCH_NETLIST) : ""}]
if {$patch_netlist ni {earlier same}} {
    error "spare check: PATCH_NETLIST must be earlier or same, not '$patch_netlist'"
}

open_stage $stage
self_test

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc count_of {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------
set roles [dict keys $role_masters]
set spares {}
set modules {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+)_(.+)_([0-9]+)$} $name -> module role copy]} continue
    if {$role eq "tie"} continue
    if {$role ni $roles} {
        error "spare check: $name has a role that the spare table lacks"
    }
    dict set modules $module 1
    lappend spares [list $role {*}[centre [$inst getBBox]] [unused $inst]]
}
if {![llength $spares]} {
    error "spare check: $database holds no spare cell"
}

# ----------------------------------------------------------------------
# Anchor pins
# ----------------------------------------------------------------------
# Register names lose the mapping suffix after '$', which may change from
# one synthesis to the next.
proc register_base {name} {
    regsub {\$_[A-Za-z0-9_]+$} $name "" base
    return $base
}

set registers {}
set instances {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {$patch_netlist eq "same"} {
        dict set instances $name $inst
    }
    if {[[$inst getMaster] isSequential]} {
        dict lappend registers [register_base $name] $inst
    }
}
set port_terms {}
foreach bterm [$block getBTerms] {
    dict set port_terms [plain [$bterm getName]] $bterm
}

set anchors {}
set asked {}
set found {}
foreach item $old_pins {
    lassign $item name pin
    set name [plain $name]
    set kind gates
    if {[regexp {\$_[A-Za-z0-9_]+$} $name] || [dict exists $registers $name]} {
        set kind registers
    }
    dict incr asked $kind
    set inst NULL
    if {[dict exists $instances $name]} {
        set inst [dict get $instances $name]
    } elseif {$kind eq "registers" && [dict exists $registers [register_base $name]]} {
        set inst [lindex [dict get $registers [register_base $name]] 0]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
    dict incr found $kind
    lappend anchors [pin_point [$inst findITerm $pin]]
}
foreach port $ports {
    dict incr asked ports
    if {![dict exists $port_terms [plain $port]]} continue
    dict incr found ports
    lappend anchors [centre [[dict get $port_terms [plain $port]] getBBox]]
}

# ----------------------------------------------------------------------
# Spares in reach
# ----------------------------------------------------------------------
set reach $spare_reach
set level_unused {}
set in_reach {}
foreach spare $spares {
    lassign $spare role x y free
    if {!$free} continue
    dict incr level_unused $role
    foreach point $anchors {
        lassign $point anchor_x anchor_y
        if {hypot($anchor_x - $x, $anchor_y - $y) <= $reach} {
            dict incr in_reach $role
            break
        }
    }
}

# ----------------------------------------------------------------------
# Demand
# ----------------------------------------------------------------------
proc settle {demand} {
    global in_reach substitutes
    set moves {}
    dict for {role others} $substitutes {
        foreach other $others {
            set excess [expr {[count_of $demand $role] - [count_of $in_reach $role]}]
            set left   [expr {[count_of $in_reach $other] - [count_of $demand $other]}]
            set moved  [expr {min($excess, $left)}]
            if {$moved > 0} {
                dict incr demand $role -$moved
                dict incr demand $other $moved
                lappend moves [list $role $moved $other]
            }
        }
    }
    list $demand $moves
}

proc shortfall {demand} {
    global in_reach
    set total 0
    dict for {role count} [lindex [settle $demand] 0] {
        incr total [expr {max(0, $count - [count_of $in_reach $role])}]
    }
    return $total
}

proc add_roles {demand gates sign} {
    dict for {role count} [recipe_roles $gates] {
        dict incr demand $role [expr {$sign * $count}]
    }
    return $demand
}

# Each cell takes the recipe that adds least to the shortfall, and among
# those the one whose roles weigh least. A role left short weighs more in
# the next round, so that cells with another recipe move off it, and the
# round with the smallest shortfall is kept.
proc assign {types weights} {
    set demand {}
    set choices {}
    foreach type $types {
        set best 0
        set best_cost -1
        set index 0
        foreach gates [recipes_of $type] {
            set cost [expr {([shortfall [add_roles $demand $gates 1]] - [shortfall $demand]) * 1000000}]
            dict for {role count} [recipe_roles $gates] {
                incr cost [expr {$count * [dict get $weights $role]}]
            }
            if {$best_cost < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set demand [add_roles $demand [lindex [recipes_of $type] $best] 1]
        lappend choices [list $type $best]
    }
    list $demand $choices
}

set unmapped {}
set types {}
foreach entry [lsort -integer -index 1 [lmap type $demand_cells { list $type [llength [recipes_of $type]] }]] {
    lassign $entry type count
    if {$count} {
        lappend types $type
    } else {
        dict incr unmapped $type
    }
}

set weights {}
foreach role $roles {
    dict set weights $role 1
}
set best_shortfall -1
for {set round 0} {$round < 40} {incr round} {
    lassign [assign $types $weights] round_demand round_choices
    set round_shortfall [shortfall $round_demand]
    if {$best_shortfall < 0 || $round_shortfall < $best_shortfall} {
        set demand $round_demand
        set choices $round_choices
        set best_shortfall $round_shortfall
    }
    if {$round_shortfall == 0} break
    dict for {role count} [lindex [settle $round_demand] 0] {
        dict incr weights $role [expr {max(0, $count - [count_of $in_reach $role])}]
    }
}

# Single cells then move to another recipe for as long as that lowers
# the shortfall.
set moved 1
while {$moved && [shortfall $demand]} {
    set moved 0
    for {set cell 0} {$cell < [llength $choices]} {incr cell} {
        lassign [lindex $choices $cell] type current
        set alternatives [recipes_of $type]
        set base [add_roles $demand [lindex $alternatives $current] -1]
        set index 0
        foreach gates $alternatives {
            if {[shortfall [add_roles $base $gates 1]] < [shortfall $demand]} {
                set demand [add_roles $base $gates 1]
                lset choices $cell 1 $index
                set moved 1
                break
            }
            incr index
        }
    }
}

lassign [settle $demand] demand moves

set built {}
foreach choice $choices {
    lassign $choice type index
    dict incr built [list $type [recipe_text [lindex [recipes_of $type] $index]]]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/spare_check.txt"}]
set lines {}
set free_count [llength [lsearch -all -index 3 $spares 1]]
set netlist_text [dict get {
    earlier "of an earlier release, so only registers and ports anchor"
    same    "of this database"
} $patch_netlist]
lappend lines "Spare check of $level at $database" ""
lappend lines [format "  %-10s %s, %d cells added, %d removed, %d pins moved" patch $patch_file \
                   [llength $added] [llength $removed] [llength $reconnected]]
lappend lines [format "  %-10s %s" netlist $netlist_text]
lappend lines [format "  %-10s %.1f um from an anchor pin to a spare's centre" reach $reach]
lappend lines [format "  %-10s %d cells in %d modules, %d unused" spares [llength $spares] [dict size $modules] $free_count]
lappend lines "" "Added cells"
lappend lines [format "  %-12s %6s  %s" type cells "built as"]
foreach key [lsort -dictionary -index 0 [dict keys $built]] {
    lassign $key type text
    lappend lines [format "  %-12s %6d  %s" $type [dict get $built $key] $text]
}
dict for {type count} $unmapped {
    lappend lines [format "  %-12s %6d  %s" $type $count "no recipe"]
}
lappend lines [format "  %-12s %6d" total [llength $demand_cells]]

lappend lines "" "Anchor pins"
lappend lines [format "  %-12s %6s %6s" kind found asked]
foreach kind {registers gates ports} {
    lappend lines [format "  %-12s %6d %6d" $kind [count_of $found $kind] [count_of $asked $kind]]
}
lappend lines [format "  %-12s %6d %6d" total [llength $anchors] [expr {[llength $old_pins] + [llength $ports]}]]

lappend lines "" "Spare roles"
lappend lines [format "  %-12s %6s %9s %7s %6s" role unused "in reach" demand short]
set short {}
foreach role $roles {
    set lack [expr {max(0, [count_of $demand $role] - [count_of $in_reach $role])}]
    if {$lack} {
        lappend short "$role $lack"
    }
    lappend lines [format "  %-12s %6d %9d %7d %6d" $role [count_of $level_unused $role] \
                       [count_of $in_reach $role] [count_of $demand $role] $lack]
}
lappend lines [format "  %-12s %6d %9d %7d" total $free_count \
                   [tcl::mathop::+ 0 {*}[dict values $in_reach]] [tcl::mathop::+ 0 {*}[dict values $demand]]]
foreach move $moves {
    lassign $move role count other
    lappend lines [format "  %-12s %6d served by %s" $role $count $other]
}

set reasons {}
if {![llength $anchors]} {
    lappend reasons "no anchor pin found"
}
if {[dict size $unmapped]} {
    lappend reasons "no recipe for [join [dict keys $unmapped] {, }]"
}
if {[llength $short]} {
    lappend reasons "short by [join $short {, }]"
}
# A patch of this database is also mapped onto spare instances, as the
# metal-only ECO maps it
if {$patch_netlist eq "same"} {
    set mapping [map_patch_cells $block $added $reach]
    lappend lines "" "Spare of each added cell"
    lappend lines [format "  %-34s %13s  %7s  %s" cell anchor farthest spares]
    lappend lines {*}[mapping_lines $mapping]
    set unmapped_cells [llength [lsearch -all -integer -index 2 $mapping -1]]
    if {$unmapped_cells} {
        lappend reasons "$unmapped_cells cells find no spares"
    }
}
set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
lappend lines "" [string trimright "verdict  $verdict  [join $reasons {; }]"]

file mkdir [file dirname $report]
set out [open $report w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
puts "spare check: $verdict, report in $report"
if {$verdict ne "PASS"} {
    exit 1
}
