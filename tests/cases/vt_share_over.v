module vt_share_over (input a, output y);
  wire n1, n2, n3, n4;
  INVx1_ASAP7_75t_SL u_slvt0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_slvt1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_slvt2 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_rvt0 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_lvt0 (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
endmodule
