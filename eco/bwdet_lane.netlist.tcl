# ======================================================================
# bwdet_lane.netlist.tcl
# Netlist patch of the lane's arm-timer reload
# ======================================================================
# Written against release 1.3's lane netlist (build/bwdet_lane/synth),
# whose gate names the release rebuild reproduces. The metal-only ECO
# stage builds each added cell from spare cells, and the sign-off's
# equivalence check proves the result equal to the patched RTL.
#
# _18902_ to _18918_ drive bits 3 to 7 of the next plateau run, so their
# compare with 24 is registered beside the hit bit. It is accumulated over
# the four chains as the hit is (_15815_ is chain 0, _15819_ holds and
# _15818_ loads the sums, both low in reset), and
# reload = hit | (long run & timer bit 8) replaces the hit in the timer's
# next-state logic. _18295_ is bit 8 of the selected timer, which is set
# from 256 up, and _18340_ the hit. The hit's own accumulation keeps its
# nets.

set eco_remove {}

set eco_add {
    {eco_run_short NOR3x1_ASAP7_75t_L {A {old _18910_ Y} B {old _18915_ Y} C {old _18918_ Y} Y {new eco_run_short}}}
    {eco_run_low NAND2x1_ASAP7_75t_L {A {old _18902_ Y} B {old _18906_ Y} Y {new eco_run_low}}}
    {eco_run_long NAND2x1_ASAP7_75t_L {A {new eco_run_short} B {new eco_run_low} Y {new eco_run_long}}}
    {eco_stf_long DFFHQNx1_ASAP7_75t_L {CLK {port clk_half} D {new eco_run_long} QN {new eco_stf_long_n}}}
    {eco_sum_long DFFHQNx1_ASAP7_75t_L {CLK {port clk_half} D {new eco_sum_long_next} QN {new eco_sum_long_n}}}
    {eco_sum_long_inv INVx1_ASAP7_75t_L {A {new eco_sum_long_n} Y {new eco_sum_long}}}
    {eco_long_or OAI21x1_ASAP7_75t_L {A1 {new eco_sum_long_n} A2 {old _15815_ Y} B {new eco_stf_long_n} Y {new eco_long_or}}}
    {eco_long_hold AO22x1_ASAP7_75t_L {A1 {old _15819_ Y} A2 {new eco_sum_long} B1 {old _15818_ Y} B2 {new eco_long_or} Y {new eco_sum_long_next}}}
    {eco_reload_n AOI21x1_ASAP7_75t_L {A1 {new eco_sum_long} A2 {old _18295_ Y} B {old _18340_ Y} Y {new eco_reload_n}}}
    {eco_reload INVx1_ASAP7_75t_L {A {new eco_reload_n} Y {new eco_reload}}}
}

set eco_reconnect {
    {_18299_ A {new eco_reload_n}}
    {_18301_ A2 {new eco_reload_n}}
    {_18341_ C {new eco_reload}}
    {_18346_ B {new eco_reload}}
}
