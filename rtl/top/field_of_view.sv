// Field-of-view test of a moved point against the four planes of every camera
//
// Eight plane units are shared over two cycles: with phase low they test the
// planes of cameras 0 and 1, with phase high those of cameras 2 and 3. A unit
// forms the Booth rows of its three 8x20 products and reduces them with d to a
// sum and a carry row, which are registered; the sign of the plane follows in
// the next cycle. So visible is complete in the cycle after the second half,
// while point must be held for both halves.
module field_of_view (
  input  logic         clk,
  input  logic         advance,
  input  logic         phase,
  input  logic [59:0]  point,
  input  logic [3:0]   camera_enable,
  input  logic [767:0] planes,
  output logic [3:0]   visible
);

  import hermit_pkg::*;

  localparam int UNITS = 2 * CAMERAS;
  localparam int DIGITS = 4;
  localparam int ROWS = 3 * DIGITS + 2;

  // |a*x + b*y + c*z + d| < 3 * 2^26 + 2^23, so 29 bits hold the plane sum.
  localparam int WIDTH = 29;

  // Every row is kept with its sign bit inverted, which turns its sign
  // extension into a constant; the correction row adds the constants.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (WIDTH'(3) << (COORD_BITS + 2 * j));
    end
    total = total - (WIDTH'(1) << 23);
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // Booth multiple {0, +-1, +-2} of a 20-bit value, inverted when negative
  function automatic logic [20:0] booth_row(input logic [2:0] bits, input logic [19:0] value);
    logic single;
    logic double;
    logic [20:0] multiple;
    single = bits[1] ^ bits[0];
    double = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    multiple = single ? {value[19], value} : (double ? {value, 1'b0} : 21'd0);
    return multiple ^ {21{bits[2]}};
  endfunction

  logic [UNITS-1:0] facing;
  logic [1:0]       first_visible;

  for (genvar u = 0; u < UNITS; u++) begin : gen_unit
    logic [47:0]           plane;
    logic [ROWS*WIDTH-1:0] rows;
    logic [2:0]            last_negative;
    logic [1:0]            last_count;
    logic [WIDTH-1:0]      tree_sum;
    logic [WIDTH-1:0]      tree_carry;
    logic [WIDTH-1:0]      sum_row;
    logic [WIDTH-1:0]      carry_row;
    logic [WIDTH-1:0]      distance;

    assign plane = phase ? planes[48*(u+UNITS) +: 48] : planes[48*u +: 48];

    // Booth rows
    // The negative flag of digit j is added at the foot of row j+1, two bits
    // below its first product bit. The flags of the top digits are counted
    // into the correction row. Rows of equal weight are placed side by side,
    // so the first adders of the tree take aligned rows.
    for (genvar k = 0; k < 3; k++) begin : gen_coordinate
      logic [7:0]  coefficient;
      logic [19:0] coordinate;

      assign coefficient = plane[8*k +: 8];
      assign coordinate = point[COORD_BITS*k +: COORD_BITS];
      assign last_negative[k] = coefficient[7];

      for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
        logic [2:0]  bits;
        logic [20:0] multiple;

        if (j == 0) begin : gen_first
          assign bits = {coefficient[1:0], 1'b0};
          assign multiple = booth_row(bits, coordinate);
          assign rows[(3*j+k)*WIDTH +: WIDTH] = WIDTH'({!multiple[20], multiple[19:0]});
        end else begin : gen_next
          assign bits = coefficient[2*j-1 +: 3];
          assign multiple = booth_row(bits, coordinate);
          assign rows[(3*j+k)*WIDTH +: WIDTH] = WIDTH'({!multiple[20], multiple[19:0], 1'b0, coefficient[2*j-1]}) << (2*j-2);
        end
      end
    end

    // Offset and correction
    assign last_count = {1'b0, last_negative[0]} + {1'b0, last_negative[1]} + {1'b0, last_negative[2]};
    assign rows[3*DIGITS*WIDTH +: WIDTH] = WIDTH'({!plane[47], plane[46:24]});
    assign rows[(3*DIGITS+1)*WIDTH +: WIDTH] = CORRECTION | (WIDTH'(last_count) << (2*DIGITS-2));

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

    // Plane sign
    assign distance = sum_row + carry_row;
    assign facing[u] = !distance[WIDTH-1];
  end

  // Cameras 0 and 1 are held while the units test cameras 2 and 3.
  always_ff @(posedge clk) begin
    if (advance && phase) begin
      first_visible[0] <= &facing[3:0];
      first_visible[1] <= &facing[7:4];
    end
  end

  assign visible = camera_enable & {&facing[7:4], &facing[3:0], first_visible};

endmodule
