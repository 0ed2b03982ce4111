# ======================================================================
# bwdet_lane.tcl
# Layout settings of the lane partition
# ======================================================================

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------
# 194 rows, and as many sites as the target utilization asks. The row
# count shapes the lane so that four of them and a spine wide enough for
# the top's logic fill the top at its aspect and utilization. Two rows of
# margin let the outer rails keep their vias.
set core_rows   194
set core_margin 0.54
set target_utilization 0.58

# Every pin on the east edge, which faces the spine in the west column
# (R0) and in the east column (MY). Each side lists its edge, layer, the
# stretch of the edge as shares from north (or west), and the ports in
# order, as names or patterns.
set pin_sides {
    right M4 0.02 0.98 {
        lane_rst_n cfg_enable cfg_stf_ratio* cfg_stf_min_len*
        cfg_stf_energy_min* cfg_ltf_thresh*
        west_valid west_stream* west_iq*
        east_valid east_stream* east_iq*
        clk_qtr clk_half clk_root
        det_seq det_sub det_index* det_now*
        sram_seq0 sram_addr0* sram_data0*
        sram_seq1 sram_addr1* sram_data1*
        scan_en scan_in* scan_out*
    }
}

set tap_distance 25.0

# Largest pitch of the spare grid in x and y, and the farthest that a
# register may lie from a spare module, in um
set spare_pitch {30.0 27.0}
set spare_reach 25.0
set macro_halo   2.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# M1 and M2 rails under M4 and M5 straps. The M5 straps are the supply
# pins that the top joins from M6.
set grid_pin_layers M5
set rail_width 0.018
set core_straps {
    M4 {width 0.024 spacing 0.246 pitch 5.4  offset 2.79}
    M5 {width 0.12  spacing 0.072 pitch 5.4  offset 1.35}
}
set core_connects {
    M1 M2 {}
    M2 M5 {}
    M4 M5 {}
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
set signal_layers M2-M5
set clock_layers  M4-M5

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Chain number, clock port and maximum length
set scan_chains {
    0 clk_half 2000
    1 clk_half 2000
    2 clk_half 2000
    3 clk_half 2000
    4 clk_qtr  2000
    5 clk_root 2000
}
set scan_enable scan_en
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_fanout   24
set scan_enable_buffer BUFx4_ASAP7_75t_L

# The lane holds no synchronizer
set sync_first_stages {}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
set place_density 0.66
set max_fanout    24
set setup_margin  0

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------
# Skew bound of each tree, slew aim at the registers at SS, and the most
# that the three trees may differ by across a crossing, all in ps. The
# sign-off limit on clock slew is 60 ps at TT.
set clock_wire_layer  M5
set clock_max_skew    40
set clock_max_slew    50
set crossing_skew     30
set clock_delay_limit 24

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------
# Hold is padded to 10 ps at FF, because the routed wires took up to 8 ps
# of the placement estimate's hold. Most of the ends that this pads are
# scan inputs, joined straight to the flop ahead, so the repair may add
# hold buffers up to 40% of the cells. Its own limit of 20% stops it
# before the port inputs that miss hold outright.
set repair_corners      {SS FF}
set hold_margin         10
set hold_buffer_percent 40

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Share of each layer's tracks that global routing holds back for the
# detailed router, as the platform does
set route_adjustment 0.25
