// Hand-written netlist with two SLVT cells among five standard cells. slvt_share.py must fail it.
module slvt_heavy (clock, a, b, y);
 input clock;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clock), .D(n3), .QN(n4));
 INVx2_ASAP7_75t_R u_output (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_L u_tap_0 ();
 TAPCELL_ASAP7_75t_L u_tap_1 ();
endmodule
