# ======================================================================
# bwdet_top.model_context.sdc
# Exceptions for a chip that times bwdet_top by its timing models
# ======================================================================

# The timing models relate the ports of the block's clk_qtr (west_*
# inputs, east_* and tag_* outputs) to clk_root and carry no divide
# ratio, so a chip that reads them times these ports over one clk_root
# period. Inside the block they are launched and captured on clk_qtr,
# every fourth clk_root edge, in the phase that div_sync sets (Detector
# Interface, section 3). A chip that reads the models sets
# bwdet_instance to the instance path of bwdet_top and sources this file
# after its own clocks, which gives each of these ports four clk_root
# periods for setup and checks hold at the launch edge.
#
# The input multipliers count periods of the capture clock, the model's
# clk_root (-end), and the output multipliers those of the launch clock,
# again the model's clk_root (-start). Each -hold line moves the hold
# check back to the launch edge; without it the hold check would stand
# three clk_root periods after the launch edge. A chip that reads the
# netlists flat uses bwdet_top.context.sdc instead and needs no
# exception.
#
# The inputs are named with -to and the outputs with -through. With
# -through on both, the timer of this flow merged the two setup
# multicycles of 4 into one exception with the first one's -end or
# -start, which timed one side over 13 clk_root periods.

if {![info exists ::bwdet_instance]} {
    error "bwdet_instance must name the instance of bwdet_top"
}
set bwdet_qtr_inputs  [get_pins $::bwdet_instance/west_*]
set bwdet_qtr_outputs [get_pins [list $::bwdet_instance/east_* $::bwdet_instance/tag_*]]

set_multicycle_path 4 -setup -end   -to      $bwdet_qtr_inputs
set_multicycle_path 3 -hold  -end   -to      $bwdet_qtr_inputs
set_multicycle_path 4 -setup -start -through $bwdet_qtr_outputs
set_multicycle_path 3 -hold  -start -through $bwdet_qtr_outputs
