// Clamp of a signed map coordinate to 0..LIMIT
module map_clamp #(
  parameter int LIMIT = 59,
  parameter int BITS = 6
) (
  input  logic signed [7:0] value,
  output logic [BITS-1:0]   clamped
);

  always_comb begin
    if (value < 8'sd0) begin
      clamped = '0;
    end else if (value > $signed(8'(LIMIT))) begin
      clamped = BITS'(LIMIT);
    end else begin
      clamped = value[BITS-1:0];
    end
  end

endmodule
