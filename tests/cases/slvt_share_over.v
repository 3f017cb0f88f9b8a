// ============================================================================
// slvt_share_over.v
// Netlist with 3 of 8 cells SLVT, over the cap
// ============================================================================

module slvt_share_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(b), .Y(n2));
  NAND2x1_ASAP7_75t_L u3 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL u6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_SL u7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_SL u8 (.A(n7), .Y(y));
endmodule
