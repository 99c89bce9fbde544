// One of four counted cells is SLVT (25%). The SLVT taps, fill and the macro are left out,
// and would push the share to 5 of 9 if they were counted.

module pme (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R g4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_SL tap1 ();
  TAPCELL_ASAP7_75t_SL tap2 ();
  FILLERxp5_ASAP7_75t_SL fill1 ();
  DECAPx1_ASAP7_75t_SL decap1 ();
  fakeram_256x64 \u_macro  (.clk(a));
endmodule
