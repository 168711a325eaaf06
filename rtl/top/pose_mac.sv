// Multiply-accumulate lane of the pose arithmetic, result four cycles after the last operands
module pose_mac (
  input  logic                clk,
  input  logic                rst_n,
  input  logic signed [15:0]  a,
  input  logic signed [19:0]  b,
  input  logic                first,
  input  logic                subtract,
  output logic signed [22:0]  result
);

  logic signed [35:0] product;
  logic [2:0] first_delay;
  logic [2:0] subtract_delay;
  logic signed [36:0] sum;
  logic signed [36:0] base;
  logic signed [36:0] term;

  pose_multiplier #(
    .B_BITS (20)
  ) u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (a),
    .b       (b),
    .product (product)
  );

  // Controls aligned with the product
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      subtract_delay <= '0;
    end else begin
      first_delay <= {first_delay[1:0], first};
      subtract_delay <= {subtract_delay[1:0], subtract};
    end
  end

  // Accumulator
  // A subtraction adds the inverted product with a carry in, to keep a single
  // adder in the loop.
  assign base = first_delay[2] ? '0 : sum;
  assign term = 37'(product) ^ {37{subtract_delay[2]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= base + term + 37'(subtract_delay[2]);
    end
  end

  assign result = sum[36:14];

endmodule
