# ======================================================================
# flat_timing_read.tcl
# Final netlists and parasitics read as one flat design
# ======================================================================

# The level's netlist and those of its blocks are linked as one design,
# so the blocks' own registers and wires are timed. NETLISTS lists the
# Verilog files, SPEF the level's parasitics, and BLOCK_SPEFS pairs of
# instance and SPEF file. CORNER and MODE choose one corner and mode a
# run, SDC another constraints file.
source flow/common.tcl
source flow/report.tcl

# The standalone timer joins a block's port nets to the level's wires,
# which the layout tool leaves out of a SPEF read with -path. It has no
# instance property on pins, which the flow's report procedures read,
# so that property is added here.
if {[info commands ::sta::object_type] ne "" && [info commands ::ord::get_db_block] eq ""} {
    rename get_property timer_get_property
    proc get_property {object property} {
        if {$property eq "instance" && [sta::object_type $object] eq "Pin"} {
            return [get_cells -of_objects $object]
        }
        timer_get_property $object $property
    }
}

set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.$mode.sdc"}]
set netlists  $::env(NETLISTS)
set spef_file $::env(SPEF)
set block_spefs [expr {[info exists ::env(BLOCK_SPEFS)] ? $::env(BLOCK_SPEFS) : {}}]
set top_module  [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : $level}]

foreach file [concat $netlists $spef_file [dict values $block_spefs] $sdc_file] {
    if {![file readable $file] || [file size $file] == 0} {
        error "flat read: $file is missing or empty"
    }
}

# ----------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------
# The blocks come from their netlists, so their abstracts and timing
# views stay unread. Fill and decap have no timing view and are linked
# as empty cells.
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
if {$level eq "bwdet_top"} {
    read_liberty $ram_lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $top_module

set instance_count [llength [get_cells -hierarchical *]]
if {$instance_count == 0} {
    error "flat read: $top_module has no instance"
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
read_spef $spef_file
dict for {instance file} $block_spefs {
    if {[llength [get_cells $instance]] != 1} {
        error "flat read: no instance $instance for $file"
    }
    read_spef -path $instance $file
}

# A driver without parasitics counts as unread unless its net has no
# load, as on the unused carry outputs of full adders.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unread {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![string match " *" $line] || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set others 1
    } else {
        set net [get_nets -quiet $name]
        set others 0
    }
    if {$net eq ""} continue
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] - $others}]
    if {[catch {get_ports -quiet -of_objects $net} ports] == 0} {
        incr loads [llength $ports]
    }
    if {$loads > 0} {
        lappend unread $name
    }
}
if {[llength $unread]} {
    error "flat read: [llength $unread] loaded drivers have no parasitics, such as [join [lrange $unread 0 4] {, }]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which needs the
# trees built and the parasitics read first.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
    error "flat read: $sdc_file: $result"
}
if {[regexp -nocase {warning|error} $messages]} {
    error "flat read: $sdc_file reads with warnings"
}
puts [format "flat read: %s at %s, %d instances, %s" $top_module $corner $instance_count $mode]
