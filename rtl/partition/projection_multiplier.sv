// Carry-save multiply-add of the projection loop, sum + carry = addend +/- a*b modulo 2^WIDTH
//
// Every partial-product bit of negative weight (the sign rows and columns of
// signed operands, or all of them in a subtraction) is inverted, and the
// weights this removes are folded into one constant row. The rows, the
// constant and the addend are reduced by a tree of 3:2 counters into two
// registered rows, so the carry-propagate add is left to the next stage.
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

  localparam int ROWS = A_BITS + 2;

  function automatic bit negative(int i, int j);
    bit a_sign = A_SIGNED && (i == A_BITS - 1);
    bit b_sign = B_SIGNED && (j == B_BITS - 1);
    return a_sign ^ b_sign ^ SUBTRACT;
  endfunction

  function automatic logic [WIDTH-1:0] negative_mask(int i);
    logic [WIDTH-1:0] mask = '0;
    for (int j = 0; j < B_BITS; j++) begin
      if (negative(i, j) && (i + j < WIDTH)) begin
        mask[i+j] = 1'b1;
      end
    end
    return mask;
  endfunction

  // An inverted bit p of weight -2^k is (1 - p) * 2^k - 2^k
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total = '0;
    for (int i = 0; i < A_BITS; i++) begin
      total = total - negative_mask(i);
    end
    return total;
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + (count % 3);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_levels();

  // Partial products, constant and addend, then 3:2 levels
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : gen_rows
      for (genvar i = 0; i < A_BITS; i++) begin : gen_partial
        logic [WIDTH-1:0] shifted;

        assign shifted = WIDTH'(b) << i;
        assign row[i] = (a[i] ? shifted : '0) ^ negative_mask(i);
      end
      assign row[A_BITS] = correction();
      assign row[A_BITS+1] = WIDTH'($signed(addend));
    end else begin : gen_counters
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-2:0] majority;

        assign x = gen_level[level-1].row[3*g];
        assign y = gen_level[level-1].row[3*g+1];
        assign z = gen_level[level-1].row[3*g+2];
        assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS - 3 * GROUPS; r++) begin : gen_pass
        assign row[2*GROUPS+r] = gen_level[level-1].row[3*GROUPS+r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      carry <= '0;
    end else begin
      sum <= gen_level[LEVELS].row[0];
      carry <= gen_level[LEVELS].row[1];
    end
  end

endmodule
