// Both levels for the layout targets' cases: no SLVT in the partition, one cell in four at the top
module wcb_partition (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module wcb_top (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_back (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_out (.A(n3), .Y(y));
endmodule
