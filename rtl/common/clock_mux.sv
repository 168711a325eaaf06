// Static clock multiplexer, select high gives clk_b
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // Kit cells rather than an assign, so that synthesis keeps one known cell
  // in each clock path for the constraints to find.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y(clk_out)
  );

endmodule
