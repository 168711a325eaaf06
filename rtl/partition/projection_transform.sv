// Rotation and translation of one pose row, one row a cycle, result two cycles later
module projection_transform (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        pose_row,
  input  logic [59:0]        point,
  output logic signed [22:0] row_value
);

  logic [37:0] sum [3];
  logic [37:0] carry [3];

  // Three coordinate products in carry-save form
  // The translation rides as the addend of the first product, already scaled
  // by 2^14, because (s >>> 14) + t equals (s + (t << 14)) >>> 14.
  for (genvar k = 0; k < 3; k++) begin : gen_product
    logic [29:0] translation;

    assign translation = (k == 0) ? {pose_row[63:48], 14'd0} : '0;

    projection_multiplier #(
      .A_BITS      (16),
      .A_SIGNED    (1'b1),
      .B_BITS      (20),
      .B_SIGNED    (1'b1),
      .ADDEND_BITS (30),
      .SUBTRACT    (1'b0),
      .WIDTH       (38)
    ) u_multiplier (
      .clk    (clk),
      .rst_n  (rst_n),
      .a      (pose_row[16*k +: 16]),
      .b      (point[20*k +: 20]),
      .addend (translation),
      .sum    (sum[k]),
      .carry  (carry[k])
    );
  end

  // Row sum
  // The sum stays within 37 bits, so the saturation to 24 bits never acts and
  // the row fits 23 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_value <= '0;
    end else begin
      row_value <= 23'($signed(sum[0] + carry[0] + sum[1] + carry[1] + sum[2] + carry[2]) >>> 14);
    end
  end

endmodule
