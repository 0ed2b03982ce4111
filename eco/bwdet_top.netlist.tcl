# ======================================================================
# bwdet_top.netlist.tcl
# Netlist patch of the top's status copy and tracker margin
# ======================================================================
# Written against release 1.3's top netlist (build/bwdet_top/synth),
# whose gate names the release rebuild reproduces. The metal-only ECO
# stage builds each added cell from spare cells, and the sign-off's
# equivalence check proves the result equal to the patched RTL.
#
# Status copy: the pins below are every hresetn input of the status
# copy's and its handshake's next-state logic. They move to a buffered
# copy of radio_running, the configuration transfer's synchronized
# request level, which _78169_ drives.
#
# Tracker margin: _46869_ drives the tracker's take, which ends the
# top's worst setup path, so the held margin's muxes take it through a
# spare buffer and inverter of their own. Each margin bit is held in a
# flop loaded on take, whose QN
# replaces the inverted register bit at input B of the full adder that
# forms primary_bound (_49555_ is bit 0 to _49546_ bit 5). The mux
# input is taken at the adder's pin, where the register's QN arrives
# through its buffers. Bits 0, 2, 3 and 5 pass three gates of delay
# first, because their held flops' clk_root leaves are about 60 ps later
# than the register's clk_qtr leaf and the direct paths miss hold at FF
# by up to 16 ps or keep less than 15 ps.
# Bit 2 comes last, because its adder lies nearest to the one spare flop
# on clk_root that is left after the others are mapped.

set eco_remove {}

set eco_add {
    {eco_radio_running BUFx4_ASAP7_75t_L {A {old _78169_ Y} Y {new eco_radio_running}}}
    {eco_take BUFx2_ASAP7_75t_L {A {old _46869_ Y} Y {new eco_take}}}
    {eco_take_n INVx1_ASAP7_75t_L {A {new eco_take} Y {new eco_take_n}}}
    {eco_margin_delay_0a AND2x2_ASAP7_75t_L {A {old _49555_ B} B {old _49555_ B} Y {new eco_margin_delay_0a}}}
    {eco_margin_delay_0b OR2x2_ASAP7_75t_L {A {new eco_margin_delay_0a} B {new eco_margin_delay_0a} Y {new eco_margin_delay_0b}}}
    {eco_margin_delay_0c AND2x2_ASAP7_75t_L {A {new eco_margin_delay_0b} B {new eco_margin_delay_0b} Y {new eco_margin_source_0}}}
    {eco_margin_mux_0 AOI22x1_ASAP7_75t_L {A1 {new eco_take} A2 {new eco_margin_source_0} B1 {new eco_take_n} B2 {new eco_margin_n_0} Y {new eco_margin_next_0}}}
    {eco_margin_0 DFFHQNx1_ASAP7_75t_L {CLK {port clk_root} D {new eco_margin_next_0} QN {new eco_margin_n_0}}}
    {eco_margin_mux_1 AOI22x1_ASAP7_75t_L {A1 {new eco_take} A2 {old _49553_ B} B1 {new eco_take_n} B2 {new eco_margin_n_1} Y {new eco_margin_next_1}}}
    {eco_margin_1 DFFHQNx1_ASAP7_75t_L {CLK {port clk_root} D {new eco_margin_next_1} QN {new eco_margin_n_1}}}
    {eco_margin_delay_3a AND2x2_ASAP7_75t_L {A {old _49550_ B} B {old _49550_ B} Y {new eco_margin_delay_3a}}}
    {eco_margin_delay_3b OR2x2_ASAP7_75t_L {A {new eco_margin_delay_3a} B {new eco_margin_delay_3a} Y {new eco_margin_delay_3b}}}
    {eco_margin_delay_3c AND2x2_ASAP7_75t_L {A {new eco_margin_delay_3b} B {new eco_margin_delay_3b} Y {new eco_margin_source_3}}}
    {eco_margin_mux_3 AOI22x1_ASAP7_75t_L {A1 {new eco_take} A2 {new eco_margin_source_3} B1 {new eco_take_n} B2 {new eco_margin_n_3} Y {new eco_margin_next_3}}}
    {eco_margin_3 DFFHQNx1_ASAP7_75t_L {CLK {port clk_root} D {new eco_margin_next_3} QN {new eco_margin_n_3}}}
    {eco_margin_mux_4 AOI22x1_ASAP7_75t_L {A1 {new eco_take} A2 {old _49549_ B} B1 {new eco_take_n} B2 {new eco_margin_n_4} Y {new eco_margin_next_4}}}
    {eco_margin_4 DFFHQNx1_ASAP7_75t_L {CLK {port clk_root} D {new eco_margin_next_4} QN {new eco_margin_n_4}}}
    {eco_margin_delay_5a AND2x2_ASAP7_75t_L {A {old _49546_ B} B {old _49546_ B} Y {new eco_margin_delay_5a}}}
    {eco_margin_delay_5b OR2x2_ASAP7_75t_L {A {new eco_margin_delay_5a} B {new eco_margin_delay_5a} Y {new eco_margin_delay_5b}}}
    {eco_margin_delay_5c AND2x2_ASAP7_75t_L {A {new eco_margin_delay_5b} B {new eco_margin_delay_5b} Y {new eco_margin_source_5}}}
    {eco_margin_mux_5 AOI22x1_ASAP7_75t_L {A1 {new eco_take} A2 {new eco_margin_source_5} B1 {new eco_take_n} B2 {new eco_margin_n_5} Y {new eco_margin_next_5}}}
    {eco_margin_5 DFFHQNx1_ASAP7_75t_L {CLK {port clk_root} D {new eco_margin_next_5} QN {new eco_margin_n_5}}}
    {eco_margin_delay_2a AND2x2_ASAP7_75t_L {A {old _49552_ B} B {old _49552_ B} Y {new eco_margin_delay_2a}}}
    {eco_margin_delay_2b OR2x2_ASAP7_75t_L {A {new eco_margin_delay_2a} B {new eco_margin_delay_2a} Y {new eco_margin_delay_2b}}}
    {eco_margin_delay_2c AND2x2_ASAP7_75t_L {A {new eco_margin_delay_2b} B {new eco_margin_delay_2b} Y {new eco_margin_source_2}}}
    {eco_margin_mux_2 AOI22x1_ASAP7_75t_L {A1 {new eco_take} A2 {new eco_margin_source_2} B1 {new eco_take_n} B2 {new eco_margin_n_2} Y {new eco_margin_next_2}}}
    {eco_margin_2 DFFHQNx1_ASAP7_75t_L {CLK {port clk_root} D {new eco_margin_next_2} QN {new eco_margin_n_2}}}
}

set eco_reconnect {
    {_48677_ B {new eco_radio_running}}
    {_48678_ A2 {new eco_radio_running}}
    {_48681_ A2 {new eco_radio_running}}
    {_48683_ B {new eco_radio_running}}
    {_48688_ A2 {new eco_radio_running}}
    {_48703_ A2 {new eco_radio_running}}
    {_48712_ A1 {new eco_radio_running}}
    {_48718_ A1 {new eco_radio_running}}
    {_78178_ A1 {new eco_radio_running}}
    {_78178_ B1 {new eco_radio_running}}
    {_78182_ B1 {new eco_radio_running}}
    {_78186_ A1 {new eco_radio_running}}
    {_78186_ B1 {new eco_radio_running}}
    {_78190_ A1 {new eco_radio_running}}
    {_78191_ B {new eco_radio_running}}
    {_78746_ B {new eco_radio_running}}
    {_49555_ B {new eco_margin_n_0}}
    {_49553_ B {new eco_margin_n_1}}
    {_49552_ B {new eco_margin_n_2}}
    {_49550_ B {new eco_margin_n_3}}
    {_49549_ B {new eco_margin_n_4}}
    {_49546_ B {new eco_margin_n_5}}
}
