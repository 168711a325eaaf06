// Scan-input test design: a block whose two scan flops take their scan data from its input si
module scan_block (clk, se, si, d, q);
  input clk;
  input se;
  input si;
  input d;
  output q;
  wire a;
  wire s;
  BUFx2_ASAP7_75t_R u_si (.A(si), .Y(s));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(d), .SE(se), .SI(s), .QN(a));
  SDFHx1_ASAP7_75t_R u_second (.CLK(clk), .D(a), .SE(se), .SI(a), .QN(q));
endmodule
