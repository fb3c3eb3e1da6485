// ==========================================================================
// slvt_partition.v
// Partition netlist at 40% SLVT, with physical cells
// ==========================================================================

module slvt_partition (a, y);
  input a;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  INVx1_ASAP7_75t_SL u_inv1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_inv5 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_L u_inv6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_L u_buf7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_R u_inv8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u_inv9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R u_buf10 (.A(n9), .Y(y));

  TAPCELL_ASAP7_75t_L u_tap1 ();
  TAPCELL_ASAP7_75t_L u_tap2 ();
  DECAPx1_ASAP7_75t_R u_decap1 ();
endmodule
