# ======================================================================
# bwdet_top.tcl
# Layout settings of the top
# ======================================================================

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# The die is 1.6 times as wide as it is high. Its size follows from the
# target utilization of the free area, which is the own cells and SRAMs
# over the core less the lane footprints.
set die_aspect         1.6
set target_utilization 0.52
set core_margin        2.16

# Two columns of four lanes, lane 0 to 3 west and 4 to 7 east, numbered
# from the north. East lanes are mirrored so that their pins face the
# spine too.
set lane_cell      bwdet_lane
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set lane_orient    {west R0 east MY}
set max_channel    12.0

# Strips along the west and east edges for the sample stages, and the
# gap between a strip and its lane column
set strip_width 6.48
set strip_gap   1.08

# Four SRAM columns in the spine, outer-west, middle-west, middle-east and
# outer-east. The middle ones stand back to back, and every SRAM faces a
# logic channel with its pin edge. Subchannel s sits in the row of lane
# s/2, in the west columns for a west lane and the east ones for an east
# lane. The kit SRAM has its pins on its west edge in R0.
set ram_orient   {0 MY 1 R0 2 MY 3 R0}
set ram_gap      2.16
set ram_halo     1.0

# Each pin side gives its edge, layer, stretch as shares of the edge
# from north or west, and the ports in order. Samples of lanes r and r+4
# enter and leave at the height of row r.
set pin_sides {
    left M6 0.01 0.24 {west_l0_* west_l4_*}
    left M6 0.26 0.49 {west_l1_* west_l5_*}
    left M6 0.51 0.74 {west_l2_* west_l6_*}
    left M6 0.76 0.99 {west_l3_* west_l7_*}

    right M6 0.01 0.22 {east_l0_* east_l4_*}
    right M6 0.23 0.44 {east_l1_* east_l5_*}
    right M6 0.45 0.55 {tag_valid tag_data*}
    right M6 0.56 0.77 {east_l2_* east_l6_*}
    right M6 0.78 0.99 {east_l3_* east_l7_*}

    top M5 0.38 0.62 {
        ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hready
        hresetn hclk clk_root div_sync rst_n
        ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp
    }

    bottom M5 0.39 0.61 {test_mode scan_en scan_in* scan_out*}
}

# Regions that hold parts of the logic. The sample stages keep to their
# strips, the register block to the spine's north end, and the divider
# with the clock-crossing cluster to the spine's centre. The boxes follow
# from the floorplan, with the heights given here.
set regions {
    west_strip   {u_west_stage*}
    east_strip   {u_east_stage*}
    spine_north  {u_ahb_registers*}
    spine_centre {u_clock_divider* u_half_mux* u_qtr_mux* u_event_capture* u_reset_control*}
}
set north_height  10.8
set centre_height 16.2

set tap_distance 25.0

# Largest pitch of the spare grid in x and y, and the farthest that a
# register may lie from a spare module, in um
set spare_pitch {32.0 28.0}
set spare_reach 25.0
set macro_halo   1.0

# M4 track pitch, on which the lanes and SRAMs are placed
set macro_track_pitch 0.048

# The M6 supply pins reach the west and east edges, so the M6 signal
# pins there keep clear of them.
set pin_strap_layers M6

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# The top's rows keep the lane's M1/M2 rails and M5 straps, and M6 and
# M7 straps run over everything. The lanes' M5 straps are their supply pins
# and join M6. M5 straps over each SRAM take its M4 supply pins.
set grid_pin_layers {M6 M7}
set rail_width 0.018
set core_straps {
    M5 {width 0.12  spacing 0.072 pitch 5.4  offset 1.35}
    M6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
    M7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.7}
}
# M6 to M7 vias at the default pitch break the V6 spacing rule.
set core_connects {
    M1 M2 {}
    M2 M5 {}
    M5 M6 {}
    M6 M7 {0.34 0.08}
}
set macro_grids {
    lane_grid bwdet_lane {1.0 1.0 1.0 1.0}
        {}
        {M5 M6 {}}
    ram_grid fakeram7_256x32 {1.0 1.0 1.0 1.0}
        {M5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}}
        {M4 M5 {} M5 M6 {}}
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Chains 0 to 47 run through the lanes, and 48 to 54 are the top's own:
# four on clk_root, one each on clk_half, clk_qtr and hclk. Every chain
# keeps to one clock tree, so none needs a lockup latch.
set scan_chains {
    48 clk_root 2000
    49 clk_root 2000
    50 clk_root 2000
    51 clk_root 2000
    52 clk_half 2000
    53 clk_qtr  2000
    54 hclk     2000
}
set scan_spill {}

# The divider's two counter flops stay out of scan. They are clocked from
# the clk_root port ahead of the root tree, so a chain through them would
# put the whole root insertion delay (about 300 ps at FF) into the hold of
# the next flop's scan input. In the scan configuration the divided clocks
# are replaced by clk_root, so the counter drives no clock there.
set scan_excluded {u_clock_divider.count*}

set scan_enable   scan_en
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_fanout   24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# First stages of the two-stage synchronizers
set sync_first_stages {*sync_stage1*}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density 0.62
set max_fanout    24
set setup_margin  0

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# Skew bound of each tree, slew aim at the registers at SS, and the most
# that the three radio clocks may differ by at a lane's pins or across a
# crossing, all in ps
set clock_wire_layer  M5
set clock_max_skew    40
set clock_max_slew    50
set crossing_skew     30

# After routing, the divided clocks reached the crossing registers 16 ps
# later than clk_root at SS, where the placement estimate had them equal,
# so clk_root is aimed that much later.
set crossing_route_shift {clk_root 16.0}
set clock_delay_limit 24

# hclk is asynchronous to the radio clocks, so its crossings are left
# out of the matching.
set root_clock      clk_root
set related_clocks  {clk_root clk_half clk_qtr}
set lane_clock_pins {clk_root clk_half clk_qtr}

# The quarter tree reaches the edge strips over the lanes, where it can
# place no buffer, and its own skew alone can pass the crossing limit. A
# miss is reported and the stage goes on, so that the routed timing shows
# what it costs.
set crossing_check report

# The SRAMs, the divider's counter flops and the scan inputs of the clock
# muxes stay off the root tree while it is built, each given as a master
# or instance name pattern. The divider's reset synchronizer, strobe
# flops and counter copy are ordinary root leaves.
set held_clock_sinks {
    master   fakeram7_256x32
    instance u_clock_divider.count*
    instance u_half_mux.*
    instance u_qtr_mux.*
}

# Clock buffer of the divider's counter flops, and the strong cells that
# replace the counter's flops and the inverters ahead of its drivers
set divider_clock_buffer BUFx12_ASAP7_75t_L
set divider_flops        u_clock_divider.count*
set divider_drivers      {u_clock_divider.u_half_driver u_clock_divider.u_qtr_driver}
set divider_cells {
    DFF DFFHQNx3_ASAP7_75t_L
    INV INVx4_ASAP7_75t_L
    BUF BUFx4_ASAP7_75t_L
}

# Sinks in the edge strips that get a clock buffer of their own in the
# strip when their leaf buffer stands farther away than the distance in um
set strip_sinks           {u_west_stage* u_east_stage*}
set strip_buffer_distance 20.0
set strip_clock_buffer    BUFx8_ASAP7_75t_L

# Input of the clock muxes that takes the divided clock
set clock_mux_function_pin A1

# SRAM clock pins sit this far ahead of the root leaves, each behind a
# buffer on a tree net whose driver lies within the tap window around
# that advance and the buffer's delay
set ram_clock_advance 70
set ram_clock_buffer  BUFx4_ASAP7_75t_L
set ram_buffer_delay  80
set clock_tap_window  40
set clock_tap_buffer  BUFx4_ASAP7_75t_L

# Delay of a buffer put in front of a lane pin, as the first guess of the
# step by which the pin is matched
set lane_buffer_delay 30

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------
# Hold is padded to 15 ps, because sign-off's extraction at the fast
# corner read up to 15 ps less hold than the flow's own.
set repair_corners      {SS FF}
set hold_margin         15
set hold_buffer_percent 40

# Shift paths are repaired with the shift constraints before routing,
# with margin for the loss seen from placement to extracted routes, and
# more on the root scan inputs, which lost up to 38 ps
set shift_hold_margin     25
set scan_input_hold_margin 45

# What hold the routes still miss in shift mode is repaired on the routed
# database, on the extracted wires at FF. Sign-off's extraction reads the
# west sample ports' shift hold about 6 ps below the flow's, so the aim
# stands that far above the 10 ps of release 1.2.
set eco_hold_mode   shift
set eco_hold_margin 16
set scan_hclk_chain       54

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
set route_adjustment 0.25

# On the first routes the top is repaired by sizing alone, and only hold
# gets new buffers. Buffering there took 13,000 cells, most of them on
# nets over the lanes that broke no limit, and the spine then overflowed
# by 930 tracks.
set route_repair_buffering 0

# The repair on the first routes aims at this setup slack in ps. With the
# placement's margin of zero it left the multiplier paths of the pair
# units at +9.7 ps, below release 1.2's +17.0 ps at sign-off.
set route_setup_margin 25
