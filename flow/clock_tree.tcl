# ======================================================================
# clock_tree.tcl
# Clock trees, matched at the crossing registers
# ======================================================================

source flow/common.tcl
source flow/report.tcl
open_stage 6_place
read_constraints func

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $max_fanout \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Matching at the crossings
# ----------------------------------------------------------------------
# The trees differ in size, so the smaller ones come out earlier. Each
# gets buffers between its port and its root until its mean latency at
# the crossing registers is within half a buffer of the latest tree's.
# The buffers are kept from repair, which would take them out again.
set pairs [crossing_pairs]
set means [crossing_means [register_latencies] $pairs]
set latest [lindex [lsort -real -stride 2 -index 1 -decreasing $means] 0]
puts "clock tree: matching to $latest"

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set delay_buffers {}
foreach clock [dict keys $means] {
    if {$clock eq $latest} continue
    set port [$block findBTerm $clock]
    lassign [$port getFirstPinLocation] found x y
    set location [list [expr {double($x) / $dbu - 2.0}] [expr {double($y) / $dbu}]]
    set step 0.0
    while 1 {
        set means [crossing_means [register_latencies] $pairs]
        set gap [expr {[dict get $means $latest] - [dict get $means $clock]}]
        if {$gap < $step / 2 || [llength $delay_buffers] >= $clock_delay_limit} break
        set buffer [insert_buffer -net [get_nets $clock] -buffer_cell $clock_delay_buffer \
                        -location $location -buffer_name ${clock}_delay]
        lappend delay_buffers $buffer
        detailed_placement
        estimate_parasitics -placement
        set after [dict get [crossing_means [register_latencies] $pairs] $clock]
        set step [expr {$after - [dict get $means $clock]}]
    }
    puts [format "clock tree: %s %.1f ps behind %s" $clock $gap $latest]
}
foreach buffer $delay_buffers {
    set_dont_touch $buffer
}
puts "clock tree: [llength $delay_buffers] delay buffers"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------
set crossing [report_clock_trees $build_dir/reports/cts_trees.txt]
report_clock_skew > $build_dir/reports/cts_skew.txt
if {$crossing > $crossing_skew} {
    error [format "clock tree: crossings differ by %.1f ps, over %.1f" $crossing $crossing_skew]
}

save_stage 7_cts
