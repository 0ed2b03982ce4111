// ======================================================================
// bwdet_chip.v
// Chip wrapper for the clock context check
// ======================================================================

// Only the block ports below are connected, so that no constant reaches
// its logic. test_mode and scan_en are tied low for function mode.
module bwdet_chip (clk_root);
    input clk_root;

    wire count0_n, count1_n, count1_next, chip_qtr, tie_low;
    wire west_n, west_valid, east_valid, east_n, tag_valid, tag_n;

    // Divide-by-4 counter
    DFFHQNx1_ASAP7_75t_L u_chip_count0      (.CLK(clk_root), .D(count0_n), .QN(count0_n));
    XOR2xp5_ASAP7_75t_L  u_chip_count1_next (.A(count0_n), .B(count1_n), .Y(count1_next));
    DFFHQNx1_ASAP7_75t_L u_chip_count1      (.CLK(clk_root), .D(count1_next), .QN(count1_n));
    INVx4_ASAP7_75t_L    u_chip_qtr_driver  (.A(count1_n), .Y(chip_qtr));

    // Sample launch and captures
    DFFHQNx1_ASAP7_75t_L u_west_launch  (.CLK(chip_qtr), .D(west_n), .QN(west_n));
    INVx2_ASAP7_75t_L    u_west_driver  (.A(west_n), .Y(west_valid));
    DFFHQNx1_ASAP7_75t_L u_east_capture (.CLK(chip_qtr), .D(east_valid), .QN(east_n));
    DFFHQNx1_ASAP7_75t_L u_tag_capture  (.CLK(chip_qtr), .D(tag_valid), .QN(tag_n));

    TIELOx1_ASAP7_75t_L u_tie_low (.L(tie_low));

    bwdet_top u_bwdet (
        .clk_root      (clk_root),
        .test_mode     (tie_low),
        .scan_en       (tie_low),
        .west_l0_valid (west_valid),
        .east_l0_valid (east_valid),
        .tag_valid     (tag_valid)
    );
endmodule
