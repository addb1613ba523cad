// Netlist with four SLVT cells in six, which the SLVT share check must reject.
module slvt_heavy (input a, output y);
  wire n1, n2, n3, n4, n5;
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_L u6 (.A(n5), .Y(y));
endmodule
