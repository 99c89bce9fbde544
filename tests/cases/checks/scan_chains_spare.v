// The two scan chains of scan_chains.v beside a spare flop, tied low and on no chain

module scan_pair (clk, hclk, scan_en, d, scan_in, scan_out, q);
  input clk;
  input hclk;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output q;
  wire hclk_leaf, clk_mid, clk_leaf;
  wire link0, q00, link1, link1_held, q01;
  wire q10, link2, q11, q12;
  wire spare_g01_low;

  BUFx2_ASAP7_75t_R hclk_buffer (.A(hclk), .Y(hclk_leaf));
  CKINVDCx5p33_ASAP7_75t_R clk_inverter0 (.A(clk), .Y(clk_mid));
  CKINVDCx5p33_ASAP7_75t_R clk_inverter1 (.A(clk_mid), .Y(clk_leaf));

  BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]), .Y(link0));
  SDFHx1_ASAP7_75t_R \fabric.state[0]  (.CLK(hclk_leaf), .D(d), .SE(scan_en), .SI(link0), .QN(q00));
  INVx1_ASAP7_75t_R link_inverter (.A(q00), .Y(link1));
  HB1xp67_ASAP7_75t_R hold_buffer (.A(link1), .Y(link1_held));
  SDFHx1_ASAP7_75t_R \fabric.state[1]  (.CLK(hclk_leaf), .D(q00), .SE(scan_en), .SI(link1_held), .QN(q01));
  BUFx2_ASAP7_75t_R output0 (.A(q01), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R \core.state[0]  (.CLK(clk_leaf), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
  BUFx2_ASAP7_75t_R link_buffer (.A(q10), .Y(link2));
  SDFHx1_ASAP7_75t_R \core.state[1]  (.CLK(clk_leaf), .D(link2), .SE(scan_en), .SI(link2), .QN(q11));
  SDFHx1_ASAP7_75t_R \core.state[2]  (.CLK(clk_leaf), .D(d), .SE(scan_en), .SI(q11), .QN(q12));
  NAND2xp33_ASAP7_75t_R logic (.A(q11), .B(d), .Y(q));
  BUFx2_ASAP7_75t_R output1 (.A(q12), .Y(scan_out[1]));

  TIELOx1_ASAP7_75t_R spare_g01_tielo_1 (.L(spare_g01_low));
  SDFHx1_ASAP7_75t_R spare_g01_sdfh_1 (.CLK(spare_g01_low), .D(spare_g01_low), .SE(spare_g01_low),
    .SI(spare_g01_low));
endmodule
