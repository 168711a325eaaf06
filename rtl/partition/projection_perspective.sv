// Perspective division and focal scaling of one image coordinate a cycle, result five cycles later
module projection_perspective (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [15:0]        reciprocal,
  input  logic [3:0]         leading_zeros,
  input  logic signed [22:0] value,
  input  logic [15:0]        focal,
  input  logic [15:0]        center,
  output logic signed [20:0] projected
);

  logic [39:0] divide_sum;
  logic [39:0] divide_carry;
  logic signed [38:0] product;
  logic [3:0] zeros_delay [2];
  logic signed [32:0] quotient;
  logic quotient_overflow;
  logic signed [19:0] scaled;
  logic [37:0] focal_sum;
  logic [37:0] focal_carry;

  // Value times reciprocal
  projection_multiplier #(
    .A_BITS      (16),
    .A_SIGNED    (1'b0),
    .B_BITS      (23),
    .B_SIGNED    (1'b1),
    .ADDEND_BITS (1),
    .SUBTRACT    (1'b0),
    .WIDTH       (40)
  ) u_divide (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (reciprocal),
    .b      (value),
    .addend (1'b0),
    .sum    (divide_sum),
    .carry  (divide_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
      zeros_delay[0] <= '0;
      zeros_delay[1] <= '0;
    end else begin
      product <= 39'(divide_sum + divide_carry);
      zeros_delay[0] <= leading_zeros;
      zeros_delay[1] <= zeros_delay[0];
    end
  end

  // Shift by n and saturate to 20 bits
  // With n = 21 - leading_zeros, product >>> n is taken as
  // (product << leading_zeros) >>> 21, which needs no subtraction.
  assign quotient = 33'((54'(product) <<< zeros_delay[1]) >>> 21);
  assign quotient_overflow = (quotient[32:19] != {14{quotient[32]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled <= '0;
    end else if (quotient_overflow) begin
      scaled <= quotient[32] ? 20'sh80000 : 20'sh7ffff;
    end else begin
      scaled <= quotient[19:0];
    end
  end

  // Focal length and principal point
  projection_multiplier #(
    .A_BITS      (16),
    .A_SIGNED    (1'b0),
    .B_BITS      (20),
    .B_SIGNED    (1'b1),
    .ADDEND_BITS (32),
    .SUBTRACT    (1'b0),
    .WIDTH       (38)
  ) u_focal (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (focal),
    .b      (scaled),
    .addend ({center, 16'd0}),
    .sum    (focal_sum),
    .carry  (focal_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projected <= '0;
    end else begin
      projected <= 21'($signed(focal_sum + focal_carry) >>> 16);
    end
  end

endmodule
