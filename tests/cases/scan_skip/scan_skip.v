// ----------------------------------------------------------------------
// scan_skip.v
// Two scan chains, the second skipping one flop
// ----------------------------------------------------------------------

module scan_skip (clk_root, scan_en, scan_in, scan_out);
  input        clk_root;
  input        scan_en;
  input  [1:0] scan_in;
  output [1:0] scan_out;

  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  wire chain0_q3;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  wire chain1_q3;

  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  SDFHx1_ASAP7_75t_L chain0_flop3 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(chain0_q2), .QN(chain0_q3));
  BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q3), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q2));
  SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk_root), .D(1'b0), .SE(scan_en), .SI(chain1_q2), .QN(chain1_q3));
  BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q3), .Y(scan_out[1]));

endmodule
