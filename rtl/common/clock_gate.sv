// Integrated clock gate of the standard-cell kit
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  ICGx2_ASAP7_75t_R u_icg (
    .ENA(enable),
    .SE(test_enable),
    .CLK(clk_in),
    .GCLK(clk_out)
  );

endmodule
