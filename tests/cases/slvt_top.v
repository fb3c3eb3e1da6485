// ==========================================================================
// slvt_top.v
// Top netlist at 10% SLVT placing four partitions
// ==========================================================================

// The block holds 50 standard cells, 17 of them SLVT (34%). The top alone,
// the top with one partition, or any count that takes in the taps stays
// under 32%.

module slvt_top (a, y);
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
  wire p1;
  wire p2;
  wire p3;
  wire \p[4] ;

  BUFx2_ASAP7_75t_SL u_buf1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u_inv2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u_inv5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R u_buf6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R u_buf7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_R u_inv9 (.A(n8), .Y(n9));
  INVx1_ASAP7_75t_R u_inv10 (.A(n9), .Y(p1));

  slvt_partition u_part0 (.a(p1), .y(p2));
  slvt_partition u_part1 (.a(p2), .y(p3));
  slvt_partition u_part2 (.a(p3), .y(\p[4] ));
  slvt_partition u_part3 (.a(\p[4] ), .y(y));

  TAPCELL_ASAP7_75t_L u_tap1 ();
  TAPCELL_ASAP7_75t_L u_tap2 ();
  TAPCELL_ASAP7_75t_L u_tap3 ();
  TAPCELL_ASAP7_75t_L u_tap4 ();
  TAPCELL_ASAP7_75t_L u_tap5 ();
  TAPCELL_ASAP7_75t_L u_tap6 ();
endmodule
