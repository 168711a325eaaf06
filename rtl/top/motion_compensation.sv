// Motion compensation of radar points into the frame-start vehicle frame
//
// Items arrive at most every other advance and spend two advances in every
// unit, which serves them with one half of its work in each. Ticks count the
// advances from the one in which entry is valid, and phase is low in even
// ticks. Each unit reduces Booth rows and addends to a sum and a carry row in
// one tick and adds and saturates them in the next; the results are held
// until the next unit has used them in both of its ticks. A frame-start item
// loads the frame pose from its own interpolation in ticks 1 and 2.
module motion_compensation (
  input  logic         clk,
  input  logic         advance,
  input  logic         phase,
  input  logic [183:0] entry,
  input  logic [9:0]   fraction,
  input  logic [59:0]  point,
  input  logic         start,
  output logic [59:0]  compensated,
  output logic [109:0] frame_pose
);

  import hermit_pkg::*;

  localparam int INTERPOLATION_BITS = 36;
  localparam int INTERPOLATION_ROWS = 9;

  // Every row is kept with its sign bit inverted, which turns its sign
  // extension into a constant; the correction row adds the constants.
  function automatic logic [INTERPOLATION_BITS-1:0] interpolation_correction();
    logic [INTERPOLATION_BITS-1:0] total;
    total = '0;
    for (int j = 0; j < 6; j++) begin
      total = total - (INTERPOLATION_BITS'(1) << (16 + 2 * j));
    end
    total = total - (INTERPOLATION_BITS'(1) << 33);
    total = total - (INTERPOLATION_BITS'(1) << 35);
    return total;
  endfunction

  localparam logic [INTERPOLATION_BITS-1:0] INTERPOLATION_CORRECTION = interpolation_correction();

  function automatic logic [15:0] saturate16(input logic [26:0] value);
    if (value[26:15] == {12{value[15]}}) begin
      return value[15:0];
    end
    return value[26] ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [19:0] saturate20(input logic [26:0] value);
    if (value[26:19] == {8{value[19]}}) begin
      return value[19:0];
    end
    return value[26] ? 20'h80000 : 20'h7ffff;
  endfunction

  // Booth multiple {0, +-1, +-2} of a 16-bit value, inverted when negative
  function automatic logic [16:0] booth_row(input logic [2:0] bits, input logic [15:0] value);
    logic single;
    logic double;
    logic [16:0] multiple;
    single = bits[1] ^ bits[0];
    double = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    multiple = single ? {value[15], value} : (double ? {value, 1'b0} : 17'd0);
    return multiple ^ {17{bits[2]}};
  endfunction

  logic even;
  logic odd;

  assign even = advance && !phase;
  assign odd = advance && phase;

  // Entry fields
  logic [23:0] odo_x;
  logic [23:0] odo_y;
  logic [23:0] odo_z;
  logic [15:0] odo_cos;
  logic [15:0] odo_sin;
  logic [15:0] odo_dx;
  logic [15:0] odo_dy;
  logic [15:0] odo_dz;
  logic [15:0] odo_dcos;
  logic [15:0] odo_dsin;

  assign odo_x = entry[ODO_X_LSB +: 24];
  assign odo_y = entry[ODO_Y_LSB +: 24];
  assign odo_z = entry[ODO_Z_LSB +: 24];
  assign odo_cos = entry[ODO_COS_LSB +: 16];
  assign odo_sin = entry[ODO_SIN_LSB +: 16];
  assign odo_dx = entry[ODO_DX_LSB +: 16];
  assign odo_dy = entry[ODO_DY_LSB +: 16];
  assign odo_dz = entry[ODO_DZ_LSB +: 16];
  assign odo_dcos = entry[ODO_DCOS_LSB +: 16];
  assign odo_dsin = entry[ODO_DSIN_LSB +: 16];

  // Item capture
  // The fraction and start flag are valid from tick -1, the entry in tick 0
  // only, so x and y and their slopes are kept for tick 1.
  logic [9:0]  weight;
  logic        start_early;
  logic        start_late;
  logic [23:0] held_x;
  logic [23:0] held_y;
  logic [15:0] held_dx;
  logic [15:0] held_dy;
  logic [59:0] point_1;

  always_ff @(posedge clk) begin
    if (odd) begin
      weight <= fraction;
      start_early <= start;
    end
    if (even) begin
      start_late <= start_early;
      held_x <= odo_x;
      held_y <= odo_y;
      held_dx <= odo_dx;
      held_dy <= odo_dy;
      point_1 <= point;
    end
  end

  // Interpolation, ticks 0 and 1
  // Units 0 and 1 take cos and sin in tick 0 and x and y in tick 1, and unit 2
  // takes z in tick 0. A unit adds the Booth rows of slope * fraction to
  // base << 10, less frame << 10 for the position of a point, so the sum >>> 10
  // is the interpolated value or its offset from the frame start.
  logic [25:0] frame_x;
  logic [25:0] frame_y;
  logic [25:0] frame_z;
  logic [15:0] frame_cos;
  logic [15:0] frame_sin;

  logic [2:0]  fraction_bits [6];
  logic [15:0] slope [3];
  logic [23:0] base [3];
  logic [2:0]  frame_enable;
  logic [25:0] frame_term [3];
  logic [26:0] interpolated [3];

  // The fraction is unsigned, so its top digit (bits 11:9) is 0 or +1.
  for (genvar j = 0; j < 6; j++) begin : gen_fraction_digit
    if (j == 0) begin : gen_first
      assign fraction_bits[j] = {weight[1:0], 1'b0};
    end else if (j == 5) begin : gen_last
      assign fraction_bits[j] = {2'b00, weight[9]};
    end else begin : gen_middle
      assign fraction_bits[j] = weight[2*j-1 +: 3];
    end
  end

  assign slope[0] = phase ? held_dx : odo_dcos;
  assign slope[1] = phase ? held_dy : odo_dsin;
  assign slope[2] = odo_dz;
  assign base[0] = phase ? held_x : 24'($signed(odo_cos));
  assign base[1] = phase ? held_y : 24'($signed(odo_sin));
  assign base[2] = odo_z;
  assign frame_enable[0] = phase && !start_early;
  assign frame_enable[1] = phase && !start_early;
  assign frame_enable[2] = !start_early;
  assign frame_term[0] = frame_enable[0] ? ~frame_x : 26'd0;
  assign frame_term[1] = frame_enable[1] ? ~frame_y : 26'd0;
  assign frame_term[2] = frame_enable[2] ? ~frame_z : 26'd0;

  for (genvar u = 0; u < 3; u++) begin : gen_interpolation
    logic [INTERPOLATION_ROWS*INTERPOLATION_BITS-1:0] rows;
    logic [INTERPOLATION_BITS-1:0]                    tree_sum;
    logic [INTERPOLATION_BITS-1:0]                    tree_carry;
    logic [INTERPOLATION_BITS-1:0]                    sum_row;
    logic [INTERPOLATION_BITS-1:0]                    carry_row;
    logic                                             low_carry;

    // Booth rows
    // The negative flag of digit j is added at the foot of row j+1, two bits
    // below its first product bit. The top digit is never negative.
    for (genvar j = 0; j < 6; j++) begin : gen_digit
      logic [16:0] multiple;

      assign multiple = booth_row(fraction_bits[j], slope[u]);

      if (j == 0) begin : gen_first
        assign rows[j*INTERPOLATION_BITS +: INTERPOLATION_BITS] = INTERPOLATION_BITS'({!multiple[16], multiple[15:0]});
      end else begin : gen_next
        assign rows[j*INTERPOLATION_BITS +: INTERPOLATION_BITS] = INTERPOLATION_BITS'({!multiple[16], multiple[15:0], 1'b0, weight[2*j-1]}) << (2*j-2);
      end
    end

    // Base, frame start and correction
    // Subtracting the frame start adds its inverse and a one at bit 10.
    assign rows[6*INTERPOLATION_BITS +: INTERPOLATION_BITS] = INTERPOLATION_BITS'({!base[u][23], base[u][22:0]}) << 10;
    assign rows[7*INTERPOLATION_BITS +: INTERPOLATION_BITS] = INTERPOLATION_BITS'({!frame_term[u][25], frame_term[u][24:0]}) << 10;
    assign rows[8*INTERPOLATION_BITS +: INTERPOLATION_BITS] = INTERPOLATION_CORRECTION | (INTERPOLATION_BITS'(frame_enable[u]) << 10);

    carry_save_tree #(
      .ROWS  (INTERPOLATION_ROWS),
      .WIDTH (INTERPOLATION_BITS)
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
    // Only the carry of the ten fraction bits reaches the result.
    assign low_carry = 1'(({1'b0, sum_row[9:0]} + {1'b0, carry_row[9:0]}) >> 10);
    assign interpolated[u] = 27'($signed(sum_row[INTERPOLATION_BITS-1:10] + carry_row[INTERPOLATION_BITS-1:10] + 26'(low_carry)));
  end

  // Interpolated angles and offsets
  logic [15:0] time_cos;
  logic [15:0] time_sin;
  logic [19:0] offset_x;
  logic [19:0] offset_y;
  logic [19:0] offset_z;

  always_ff @(posedge clk) begin
    if (odd) begin
      time_cos <= saturate16(interpolated[0]);
      time_sin <= saturate16(interpolated[1]);
      offset_z <= saturate20(interpolated[2]);
    end
    if (even) begin
      offset_x <= saturate20(interpolated[0]);
      offset_y <= saturate20(interpolated[1]);
    end
  end

  // Frame-start pose
  always_ff @(posedge clk) begin
    if (odd && start_early) begin
      frame_cos <= saturate16(interpolated[0]);
      frame_sin <= saturate16(interpolated[1]);
      frame_z <= interpolated[2][25:0];
    end
    if (even && start_late) begin
      frame_x <= interpolated[0][25:0];
      frame_y <= interpolated[1][25:0];
    end
  end

  assign frame_pose = {frame_sin, frame_cos, frame_z, frame_y, frame_x};

  // Depth, tick 2, held to tick 9
  logic [20:0] depth_sum;
  logic [19:0] moved_z_3;
  logic [19:0] moved_z_5;
  logic [19:0] moved_z_7;
  logic [19:0] moved_z;

  assign depth_sum = 21'($signed(point_1[POINT_Z_LSB +: 20])) + 21'($signed(offset_z));

  always_ff @(posedge clk) begin
    if (even) begin
      moved_z_3 <= saturate20(27'($signed(depth_sum)));
      moved_z_5 <= moved_z_3;
      moved_z_7 <= moved_z_5;
    end
    if (odd) begin
      moved_z <= moved_z_7;
    end
  end

  // Turn, ticks 2 and 3: cr = c0*ci + s0*si, then sr = c0*si - s0*ci
  logic [18:0] turned;
  logic [15:0] turn_cos_first;
  logic [15:0] turn_cos;
  logic [15:0] turn_sin;

  booth_pair #(
    .MULTIPLICAND_BITS (16),
    .WIDTH             (33),
    .SHIFT             (14)
  ) u_turn (
    .clk                 (clk),
    .advance             (advance),
    .first_multiplier    (frame_cos),
    .first_multiplicand  (phase ? time_sin : time_cos),
    .second_multiplier   (frame_sin),
    .second_multiplicand (phase ? time_cos : time_sin),
    .negate              (phase),
    .addend              (1'b0),
    .result              (turned)
  );

  always_ff @(posedge clk) begin
    if (odd) begin
      turn_cos_first <= saturate16(27'($signed(turned)));
    end
    if (even) begin
      turn_cos <= turn_cos_first;
      turn_sin <= saturate16(27'($signed(turned)));
    end
  end

  // Shift, ticks 3 and 4: tx = c0*dx + s0*dy, then ty = c0*dy - s0*dx
  logic [22:0] shifted;
  logic [19:0] shift_x;
  logic [19:0] shift_y;

  booth_pair #(
    .MULTIPLICAND_BITS (20),
    .WIDTH             (37),
    .SHIFT             (14)
  ) u_shift (
    .clk                 (clk),
    .advance             (advance),
    .first_multiplier    (frame_cos),
    .first_multiplicand  (phase ? offset_x : offset_y),
    .second_multiplier   (frame_sin),
    .second_multiplicand (phase ? offset_y : offset_x),
    .negate              (!phase),
    .addend              (1'b0),
    .result              (shifted)
  );

  always_ff @(posedge clk) begin
    if (even) begin
      shift_x <= saturate20(27'($signed(shifted)));
    end
    if (odd) begin
      shift_y <= saturate20(27'($signed(shifted)));
    end
  end

  // Point held to the rotation
  logic [39:0] point_3;
  logic [39:0] point_5;

  always_ff @(posedge clk) begin
    if (even) begin
      point_3 <= point_1[39:0];
      point_5 <= point_3;
    end
  end

  // Rotation, ticks 5 and 6: qx = cr*px - sr*py + tx, then qy = sr*px + cr*py + ty
  logic [22:0] rotated;
  logic [19:0] moved_x_first;
  logic [19:0] moved_x;
  logic [19:0] moved_y;

  booth_pair #(
    .MULTIPLICAND_BITS (20),
    .ADDEND_BITS       (20),
    .WIDTH             (37),
    .SHIFT             (14)
  ) u_rotation (
    .clk                 (clk),
    .advance             (advance),
    .first_multiplier    (turn_cos),
    .first_multiplicand  (phase ? point_5[POINT_X_LSB +: 20] : point_5[POINT_Y_LSB +: 20]),
    .second_multiplier   (turn_sin),
    .second_multiplicand (phase ? point_5[POINT_Y_LSB +: 20] : point_5[POINT_X_LSB +: 20]),
    .negate              (phase),
    .addend              (phase ? shift_x : shift_y),
    .result              (rotated)
  );

  always_ff @(posedge clk) begin
    if (even) begin
      moved_x_first <= saturate20(27'($signed(rotated)));
    end
    if (odd) begin
      moved_x <= moved_x_first;
      moved_y <= saturate20(27'($signed(rotated)));
    end
  end

  // Moved point, ticks 8 and 9
  assign compensated = {moved_z, moved_y, moved_x};

endmodule
