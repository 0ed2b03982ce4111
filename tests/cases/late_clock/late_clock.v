// ----------------------------------------------------------------------
// late_clock.v
// Crossing whose capture clock arrives late
// ----------------------------------------------------------------------

module late_clock (clk_root, clk_half, data_in, data_out);
  input  clk_root;
  input  clk_half;
  input  data_in;
  output data_out;

  wire launch_q;
  wire half_delayed_0;
  wire half_delayed_1;
  wire half_delayed_2;
  wire half_delayed_3;
  wire half_delayed_4;
  wire half_delayed_5;
  wire half_delayed_6;
  wire half_delayed_7;
  wire half_delayed_8;
  wire half_delayed_9;
  wire half_delayed_10;
  wire half_delayed_11;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_root), .D(data_in), .QN(launch_q));
  BUFx2_ASAP7_75t_R clock_delay_0 (.A(clk_half), .Y(half_delayed_0));
  BUFx2_ASAP7_75t_R clock_delay_1 (.A(half_delayed_0), .Y(half_delayed_1));
  BUFx2_ASAP7_75t_R clock_delay_2 (.A(half_delayed_1), .Y(half_delayed_2));
  BUFx2_ASAP7_75t_R clock_delay_3 (.A(half_delayed_2), .Y(half_delayed_3));
  BUFx2_ASAP7_75t_R clock_delay_4 (.A(half_delayed_3), .Y(half_delayed_4));
  BUFx2_ASAP7_75t_R clock_delay_5 (.A(half_delayed_4), .Y(half_delayed_5));
  BUFx2_ASAP7_75t_R clock_delay_6 (.A(half_delayed_5), .Y(half_delayed_6));
  BUFx2_ASAP7_75t_R clock_delay_7 (.A(half_delayed_6), .Y(half_delayed_7));
  BUFx2_ASAP7_75t_R clock_delay_8 (.A(half_delayed_7), .Y(half_delayed_8));
  BUFx2_ASAP7_75t_R clock_delay_9 (.A(half_delayed_8), .Y(half_delayed_9));
  BUFx2_ASAP7_75t_R clock_delay_10 (.A(half_delayed_9), .Y(half_delayed_10));
  BUFx2_ASAP7_75t_R clock_delay_11 (.A(half_delayed_10), .Y(half_delayed_11));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(half_delayed_11), .D(launch_q), .QN(data_out));

endmodule
