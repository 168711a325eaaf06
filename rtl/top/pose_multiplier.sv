// Signed 16 by B_BITS multiplier, operands registered, product three cycles later
//
// The first stage forms one partial product per 7-bit slice of b, so no stage
// holds more than a 16x7 array or a three-input sum.
module pose_multiplier #(
  parameter int B_BITS = 20
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [15:0]       a,
  input  logic signed [B_BITS-1:0] b,
  output logic signed [B_BITS+15:0] product
);

  localparam int SLICE_BITS = 7;
  localparam int SLICES = (B_BITS + SLICE_BITS - 1) / SLICE_BITS;
  localparam int TOP_BITS = B_BITS - SLICE_BITS * (SLICES - 1);
  localparam int PARTIAL_BITS = 16 + SLICE_BITS + 1;

  logic signed [15:0] a_operand;
  logic signed [B_BITS-1:0] b_operand;
  logic signed [PARTIAL_BITS-1:0] partial [SLICES];
  logic signed [B_BITS+15:0] sum;

  // Operands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_operand <= '0;
      b_operand <= '0;
    end else begin
      a_operand <= a;
      b_operand <= b;
    end
  end

  // Partial products
  // Every slice but the top one is unsigned, so it gets a zero sign bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLICES; i++) begin
        partial[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLICES - 1; i++) begin
        partial[i] <= a_operand * $signed({1'b0, b_operand[SLICE_BITS*i +: SLICE_BITS]});
      end
      partial[SLICES-1] <= a_operand * $signed(b_operand[B_BITS-1 -: TOP_BITS]);
    end
  end

  // Sum of the slices
  always_comb begin
    sum = '0;
    for (int i = 0; i < SLICES; i++) begin
      sum = sum + ((B_BITS+16)'(partial[i]) <<< (SLICE_BITS * i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= sum;
    end
  end

endmodule
