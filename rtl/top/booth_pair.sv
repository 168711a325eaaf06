// Sum of two Booth products and an addend, spread over two cycles
//
// The Booth rows of both products, the addend (weighted by 2^SHIFT) and the
// sign correction are reduced to a sum and a carry row, which are registered
// while advance is high. In the next cycle the rows are added and the low
// SHIFT bits dropped, giving floor((m1*n1 +- m2*n2) / 2^SHIFT) + addend modulo
// 2^(WIDTH-SHIFT), with the second product subtracted while negate is high.
module booth_pair #(
  parameter int MULTIPLICAND_BITS = 20,
  parameter int ADDEND_BITS = 0,
  parameter int WIDTH = 37,
  parameter int SHIFT = 14
) (
  input  logic                         clk,
  input  logic                         advance,
  input  logic [15:0]                  first_multiplier,
  input  logic [MULTIPLICAND_BITS-1:0] first_multiplicand,
  input  logic [15:0]                  second_multiplier,
  input  logic [MULTIPLICAND_BITS-1:0] second_multiplicand,
  input  logic                         negate,
  // A unit without an addend (ADDEND_BITS of 0) leaves this port unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [((ADDEND_BITS > 0) ? ADDEND_BITS : 1)-1:0] addend,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-SHIFT-1:0]       result
);

  localparam int DIGITS = 8;
  localparam int ROW_BITS = MULTIPLICAND_BITS + 1;
  localparam int ROWS = 2 * DIGITS + ((ADDEND_BITS > 0) ? 2 : 1);

  // Every row is kept with its sign bit inverted, which turns its sign
  // extension into a constant. The last row adds the constants.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(2) << (MULTIPLICAND_BITS + 2 * j));
    end
    if (ADDEND_BITS > 0) begin
      total = total - (WIDTH'(1) << (ADDEND_BITS - 1 + SHIFT));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // Booth multiple {0, +-1, +-2}, inverted when negative; flip negates the digit
  function automatic logic [ROW_BITS-1:0] booth_row(input logic [2:0] bits, input logic flip, input logic [MULTIPLICAND_BITS-1:0] value);
    logic single;
    logic double;
    logic [ROW_BITS-1:0] multiple;
    single = bits[1] ^ bits[0];
    double = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    multiple = single ? {value[MULTIPLICAND_BITS-1], value} : (double ? {value, 1'b0} : '0);
    return multiple ^ {ROW_BITS{bits[2] ^ flip}};
  endfunction

  logic [ROWS*WIDTH-1:0] rows;
  logic [2:0]            first_bits [DIGITS];
  logic [2:0]            second_bits [DIGITS];
  logic [1:0]            last_count;

  // Booth rows
  // The negative flag of digit j is added at the foot of row j+1, two bits
  // below its first product bit. The flags of both top digits are counted
  // into the correction row.
  for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
    logic [ROW_BITS-1:0] first_multiple;
    logic [ROW_BITS-1:0] second_multiple;

    if (j == 0) begin : gen_first
      assign first_bits[j] = {first_multiplier[1:0], 1'b0};
      assign second_bits[j] = {second_multiplier[1:0], 1'b0};
    end else begin : gen_next
      assign first_bits[j] = first_multiplier[2*j-1 +: 3];
      assign second_bits[j] = second_multiplier[2*j-1 +: 3];
    end

    assign first_multiple = booth_row(first_bits[j], 1'b0, first_multiplicand);
    assign second_multiple = booth_row(second_bits[j], negate, second_multiplicand);

    if (j == 0) begin : gen_first_rows
      assign rows[0 +: WIDTH] = WIDTH'({!first_multiple[ROW_BITS-1], first_multiple[ROW_BITS-2:0]});
      assign rows[WIDTH +: WIDTH] = WIDTH'({!second_multiple[ROW_BITS-1], second_multiple[ROW_BITS-2:0]});
    end else begin : gen_next_rows
      assign rows[2*j*WIDTH +: WIDTH] = WIDTH'({!first_multiple[ROW_BITS-1], first_multiple[ROW_BITS-2:0], 1'b0, first_bits[j-1][2]}) << (2*j-2);
      assign rows[(2*j+1)*WIDTH +: WIDTH] = WIDTH'({!second_multiple[ROW_BITS-1], second_multiple[ROW_BITS-2:0], 1'b0, second_bits[j-1][2] ^ negate}) << (2*j-2);
    end
  end

  assign last_count = {1'b0, first_bits[DIGITS-1][2]} + {1'b0, second_bits[DIGITS-1][2] ^ negate};

  if (ADDEND_BITS > 0) begin : gen_addend
    assign rows[2*DIGITS*WIDTH +: WIDTH] = WIDTH'({!addend[ADDEND_BITS-1], addend[ADDEND_BITS-2:0]}) << SHIFT;
  end

  assign rows[(ROWS-1)*WIDTH +: WIDTH] = CORRECTION | (WIDTH'(last_count) << (2*DIGITS-2));

  // Reduction
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic             low_carry;

  carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_row <= tree_sum;
      carry_row <= tree_carry;
    end
  end

  // Sum
  // Only the carry of the SHIFT dropped bits reaches the result.
  assign low_carry = 1'(({1'b0, sum_row[SHIFT-1:0]} + {1'b0, carry_row[SHIFT-1:0]}) >> SHIFT);
  assign result = sum_row[WIDTH-1:SHIFT] + carry_row[WIDTH-1:SHIFT] + (WIDTH-SHIFT)'(low_carry);

endmodule
