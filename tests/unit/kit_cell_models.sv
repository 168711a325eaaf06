// Behavioural stand-ins for the kit cells, for simulation only
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic latched;
  always_latch begin
    if (!CLK) latched = ENA | SE;
  end
  assign GCLK = CLK & latched;
endmodule
module INVx1_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_R (output logic Y, input logic A1, input logic A2, input logic B1, input logic B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
