module slvt_bad (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire q;

 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_L u5 (.A(n4), .B(b), .Y(n5));
 INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 DFFHQNx1_ASAP7_75t_L u8 (.CLK(clk), .D(n7), .QN(q));
 INVx1_ASAP7_75t_L u9 (.A(q), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
 TAPCELL_ASAP7_75t_L tap2 ();
 TAPCELL_ASAP7_75t_L tap3 ();
 FILLER_ASAP7_75t_L fill1 ();
 FILLERxp5_ASAP7_75t_L fill2 ();
 DECAPx2_ASAP7_75t_L decap1 ();
 fakeram7_64x28 mem (.clk(clk));
endmodule
