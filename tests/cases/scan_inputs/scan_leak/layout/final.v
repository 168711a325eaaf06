// Scan-input test design: scan_in[0] reaches a top scan flop's SI pin, scan_in[1] the block's SI pin and, through a gate, a plain flop's D pin
module scan_block (clk, se, si, d, q);
  input clk;
  input se;
  input si;
  input d;
  output q;
endmodule

module scan_top (clk, scan_en, scan_in, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input d;
  output q;
  wire a;
  wire b;
  wire e;
  wire f;
  BUFx2_ASAP7_75t_R u_en (.A(scan_en), .Y(e));
  SDFHx1_ASAP7_75t_R u_top (.CLK(clk), .D(d), .SE(e), .SI(scan_in[0]), .QN(a));
  scan_block u_block (.clk(clk), .se(e), .si(scan_in[1]), .d(a), .q(b));
  AND2x2_ASAP7_75t_R u_leak (.A(scan_in[1]), .B(b), .Y(f));
  DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk), .D(f), .QN(q));
endmodule
