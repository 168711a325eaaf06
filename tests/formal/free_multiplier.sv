// Free stand-in for projection_multiplier in the leading-zero miter
//
// The sum and carry registers keep their reset and load an unconstrained
// value in every cycle. The scripts turn sum_next and carry_next into $anyseq
// cells, and multiplier_pairs.sv pairs the two copies of each instance, so
// every real multiplier is one of the behaviours allowed here.
module projection_multiplier #(
  parameter int A_BITS      = 16,
  parameter bit A_SIGNED    = 1'b1,
  parameter int B_BITS      = 20,
  parameter bit B_SIGNED    = 1'b1,
  parameter int ADDEND_BITS = 1,
  parameter bit SUBTRACT    = 1'b0,
  parameter int WIDTH       = 37
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [A_BITS-1:0]      a,
  input  logic [B_BITS-1:0]      b,
  input  logic [ADDEND_BITS-1:0] addend,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [WIDTH-1:0] sum_next;
  logic [WIDTH-1:0] carry_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= sum_next;
      carry <= carry_next;
    end
  end

endmodule
