// Motion compensation of radar points into the frame-start vehicle frame
//
// A fixed pipeline of nine registers from the odometry entry to the moved
// point, held as a whole while advance is low. It interpolates the entry at the
// point's timestamp, turns and shifts the point by the difference to the
// frame-start pose, and keeps that pose, which start_write loads from the
// interpolation of the frame's first beat. Every 16x16 and 16x20 product is
// split into 16x8 or 16x10 slices, summed one register later.
module motion_compensation (
  input  logic         clk,
  input  logic         advance,
  input  logic [183:0] entry,
  input  logic [9:0]   fraction,
  input  logic [59:0]  point,
  input  logic         start_write,
  output logic [59:0]  compensated,
  output logic [109:0] frame_pose
);

  import hermit_pkg::*;

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value[31:15] == {17{value[31]}}) begin
      return value[15:0];
    end
    return value[31] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [31:0] value);
    if (value[31:19] == {13{value[31]}}) begin
      return value[19:0];
    end
    return value[31] ? 20'sh80000 : 20'sh7ffff;
  endfunction

  // Entry capture
  logic [183:0] entry_d;
  logic [9:0]   fraction_d;
  logic [59:0]  point_d;

  always_ff @(posedge clk) begin
    if (advance) begin
      entry_d <= entry;
      fraction_d <= fraction;
      point_d <= point;
    end
  end

  logic signed [23:0] odo_x;
  logic signed [23:0] odo_y;
  logic signed [23:0] odo_z;
  logic signed [15:0] odo_cos;
  logic signed [15:0] odo_sin;
  logic signed [15:0] odo_dx;
  logic signed [15:0] odo_dy;
  logic signed [15:0] odo_dz;
  logic signed [15:0] odo_dcos;
  logic signed [15:0] odo_dsin;
  logic signed [10:0] weight;

  assign odo_x = entry_d[ODO_X_LSB +: 24];
  assign odo_y = entry_d[ODO_Y_LSB +: 24];
  assign odo_z = entry_d[ODO_Z_LSB +: 24];
  assign odo_cos = entry_d[ODO_COS_LSB +: 16];
  assign odo_sin = entry_d[ODO_SIN_LSB +: 16];
  assign odo_dx = entry_d[ODO_DX_LSB +: 16];
  assign odo_dy = entry_d[ODO_DY_LSB +: 16];
  assign odo_dz = entry_d[ODO_DZ_LSB +: 16];
  assign odo_dcos = entry_d[ODO_DCOS_LSB +: 16];
  assign odo_dsin = entry_d[ODO_DSIN_LSB +: 16];
  assign weight = $signed({1'b0, fraction_d});

  // Interpolation products
  logic signed [25:0] step_x_i1;
  logic signed [25:0] step_y_i1;
  logic signed [25:0] step_z_i1;
  logic signed [25:0] step_cos_i1;
  logic signed [25:0] step_sin_i1;
  logic signed [23:0] base_x_i1;
  logic signed [23:0] base_y_i1;
  logic signed [23:0] base_z_i1;
  logic signed [15:0] base_cos_i1;
  logic signed [15:0] base_sin_i1;
  logic [59:0]        point_i1;

  always_ff @(posedge clk) begin
    if (advance) begin
      step_x_i1 <= odo_dx * weight;
      step_y_i1 <= odo_dy * weight;
      step_z_i1 <= odo_dz * weight;
      step_cos_i1 <= odo_dcos * weight;
      step_sin_i1 <= odo_dsin * weight;
      base_x_i1 <= odo_x;
      base_y_i1 <= odo_y;
      base_z_i1 <= odo_z;
      base_cos_i1 <= odo_cos;
      base_sin_i1 <= odo_sin;
      point_i1 <= point_d;
    end
  end

  // Interpolated pose and offset from the frame start
  logic signed [25:0] frame_x;
  logic signed [25:0] frame_y;
  logic signed [25:0] frame_z;
  logic signed [15:0] frame_cos;
  logic signed [15:0] frame_sin;

  logic signed [25:0] time_x;
  logic signed [25:0] time_y;
  logic signed [25:0] time_z;
  logic signed [16:0] time_cos_sum;
  logic signed [16:0] time_sin_sum;
  logic signed [15:0] time_cos;
  logic signed [15:0] time_sin;
  logic signed [25:0] offset_x;
  logic signed [25:0] offset_y;
  logic signed [25:0] offset_z;

  // The offsets are written as one three-input sum each, so the interpolation
  // and the subtraction share a single carry chain.
  assign time_x = 26'(base_x_i1) + (step_x_i1 >>> 10);
  assign time_y = 26'(base_y_i1) + (step_y_i1 >>> 10);
  assign time_z = 26'(base_z_i1) + (step_z_i1 >>> 10);
  assign offset_x = 26'(base_x_i1) + (step_x_i1 >>> 10) - frame_x;
  assign offset_y = 26'(base_y_i1) + (step_y_i1 >>> 10) - frame_y;
  assign offset_z = 26'(base_z_i1) + (step_z_i1 >>> 10) - frame_z;
  assign time_cos_sum = 17'(base_cos_i1) + 17'(step_cos_i1 >>> 10);
  assign time_sin_sum = 17'(base_sin_i1) + 17'(step_sin_i1 >>> 10);
  assign time_cos = saturate16(32'(time_cos_sum));
  assign time_sin = saturate16(32'(time_sin_sum));

  always_ff @(posedge clk) begin
    if (start_write) begin
      frame_x <= time_x;
      frame_y <= time_y;
      frame_z <= time_z;
      frame_cos <= time_cos;
      frame_sin <= time_sin;
    end
  end

  assign frame_pose = {frame_sin, frame_cos, frame_z, frame_y, frame_x};

  logic signed [19:0] delta_x_i2;
  logic signed [19:0] delta_y_i2;
  logic signed [19:0] delta_z_i2;
  logic signed [15:0] cos_i2;
  logic signed [15:0] sin_i2;
  logic [59:0]        point_i2;

  always_ff @(posedge clk) begin
    if (advance) begin
      delta_x_i2 <= saturate20(32'(offset_x));
      delta_y_i2 <= saturate20(32'(offset_y));
      delta_z_i2 <= saturate20(32'(offset_z));
      cos_i2 <= time_cos;
      sin_i2 <= time_sin;
      point_i2 <= point_i1;
    end
  end

  // Relative rotation and translation, slices
  logic signed [19:0] point_z_i2;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;
  logic signed [9:0]  delta_x_high;
  logic signed [10:0] delta_x_low;
  logic signed [9:0]  delta_y_high;
  logic signed [10:0] delta_y_low;
  logic signed [20:0] moved_z;

  assign point_z_i2 = point_i2[POINT_Z_LSB +: 20];
  assign cos_high = cos_i2[15:8];
  assign cos_low = $signed({1'b0, cos_i2[7:0]});
  assign sin_high = sin_i2[15:8];
  assign sin_low = $signed({1'b0, sin_i2[7:0]});
  assign delta_x_high = delta_x_i2[19:10];
  assign delta_x_low = $signed({1'b0, delta_x_i2[9:0]});
  assign delta_y_high = delta_y_i2[19:10];
  assign delta_y_low = $signed({1'b0, delta_y_i2[9:0]});
  assign moved_z = point_z_i2 + delta_z_i2;

  // Slice names give the frame term, then the point term (c0*ci is cos_cos).
  logic signed [23:0] cos_cos_high_m1;
  logic signed [23:0] cos_cos_low_m1;
  logic signed [23:0] sin_sin_high_m1;
  logic signed [23:0] sin_sin_low_m1;
  logic signed [23:0] cos_sin_high_m1;
  logic signed [23:0] cos_sin_low_m1;
  logic signed [23:0] sin_cos_high_m1;
  logic signed [23:0] sin_cos_low_m1;
  logic signed [25:0] cos_dx_high_m1;
  logic signed [25:0] cos_dx_low_m1;
  logic signed [25:0] sin_dy_high_m1;
  logic signed [25:0] sin_dy_low_m1;
  logic signed [25:0] cos_dy_high_m1;
  logic signed [25:0] cos_dy_low_m1;
  logic signed [25:0] sin_dx_high_m1;
  logic signed [25:0] sin_dx_low_m1;
  logic signed [19:0] point_z_m1;
  logic [39:0]        point_xy_m1;

  always_ff @(posedge clk) begin
    if (advance) begin
      cos_cos_high_m1 <= frame_cos * cos_high;
      cos_cos_low_m1 <= frame_cos * cos_low;
      sin_sin_high_m1 <= frame_sin * sin_high;
      sin_sin_low_m1 <= frame_sin * sin_low;
      cos_sin_high_m1 <= frame_cos * sin_high;
      cos_sin_low_m1 <= frame_cos * sin_low;
      sin_cos_high_m1 <= frame_sin * cos_high;
      sin_cos_low_m1 <= frame_sin * cos_low;
      cos_dx_high_m1 <= frame_cos * delta_x_high;
      cos_dx_low_m1 <= frame_cos * delta_x_low;
      sin_dy_high_m1 <= frame_sin * delta_y_high;
      sin_dy_low_m1 <= frame_sin * delta_y_low;
      cos_dy_high_m1 <= frame_cos * delta_y_high;
      cos_dy_low_m1 <= frame_cos * delta_y_low;
      sin_dx_high_m1 <= frame_sin * delta_x_high;
      sin_dx_low_m1 <= frame_sin * delta_x_low;
      point_z_m1 <= saturate20(32'(moved_z));
      point_xy_m1 <= point_i2[39:0];
    end
  end

  // Relative rotation and translation, sums
  logic signed [32:0] turn_cos_sum;
  logic signed [32:0] turn_sin_sum;
  logic signed [36:0] shift_x_sum;
  logic signed [36:0] shift_y_sum;

  assign turn_cos_sum = (33'(cos_cos_high_m1) <<< 8) + 33'(cos_cos_low_m1) + (33'(sin_sin_high_m1) <<< 8) + 33'(sin_sin_low_m1);
  assign turn_sin_sum = (33'(cos_sin_high_m1) <<< 8) + 33'(cos_sin_low_m1) - (33'(sin_cos_high_m1) <<< 8) - 33'(sin_cos_low_m1);
  assign shift_x_sum = (37'(cos_dx_high_m1) <<< 10) + 37'(cos_dx_low_m1) + (37'(sin_dy_high_m1) <<< 10) + 37'(sin_dy_low_m1);
  assign shift_y_sum = (37'(cos_dy_high_m1) <<< 10) + 37'(cos_dy_low_m1) - (37'(sin_dx_high_m1) <<< 10) - 37'(sin_dx_low_m1);

  logic signed [18:0] turn_cos_m2;
  logic signed [18:0] turn_sin_m2;
  logic signed [22:0] shift_x_m2;
  logic signed [22:0] shift_y_m2;
  logic signed [19:0] point_z_m2;
  logic [39:0]        point_xy_m2;

  always_ff @(posedge clk) begin
    if (advance) begin
      turn_cos_m2 <= 19'(turn_cos_sum >>> 14);
      turn_sin_m2 <= 19'(turn_sin_sum >>> 14);
      shift_x_m2 <= 23'(shift_x_sum >>> 14);
      shift_y_m2 <= 23'(shift_y_sum >>> 14);
      point_z_m2 <= point_z_m1;
      point_xy_m2 <= point_xy_m1;
    end
  end

  // Saturation
  logic signed [15:0] turn_cos_m3;
  logic signed [15:0] turn_sin_m3;
  logic signed [19:0] shift_x_m3;
  logic signed [19:0] shift_y_m3;
  logic signed [19:0] point_z_m3;
  logic [39:0]        point_xy_m3;

  always_ff @(posedge clk) begin
    if (advance) begin
      turn_cos_m3 <= saturate16(32'(turn_cos_m2));
      turn_sin_m3 <= saturate16(32'(turn_sin_m2));
      shift_x_m3 <= saturate20(32'(shift_x_m2));
      shift_y_m3 <= saturate20(32'(shift_y_m2));
      point_z_m3 <= point_z_m2;
      point_xy_m3 <= point_xy_m2;
    end
  end

  // Point rotation, slices
  logic signed [9:0]  point_x_high;
  logic signed [10:0] point_x_low;
  logic signed [9:0]  point_y_high;
  logic signed [10:0] point_y_low;

  assign point_x_high = point_xy_m3[POINT_X_LSB + 10 +: 10];
  assign point_x_low = $signed({1'b0, point_xy_m3[POINT_X_LSB +: 10]});
  assign point_y_high = point_xy_m3[POINT_Y_LSB + 10 +: 10];
  assign point_y_low = $signed({1'b0, point_xy_m3[POINT_Y_LSB +: 10]});

  logic signed [25:0] cos_px_high_m4;
  logic signed [25:0] cos_px_low_m4;
  logic signed [25:0] sin_py_high_m4;
  logic signed [25:0] sin_py_low_m4;
  logic signed [25:0] sin_px_high_m4;
  logic signed [25:0] sin_px_low_m4;
  logic signed [25:0] cos_py_high_m4;
  logic signed [25:0] cos_py_low_m4;
  logic signed [19:0] shift_x_m4;
  logic signed [19:0] shift_y_m4;
  logic signed [19:0] point_z_m4;

  always_ff @(posedge clk) begin
    if (advance) begin
      cos_px_high_m4 <= turn_cos_m3 * point_x_high;
      cos_px_low_m4 <= turn_cos_m3 * point_x_low;
      sin_py_high_m4 <= turn_sin_m3 * point_y_high;
      sin_py_low_m4 <= turn_sin_m3 * point_y_low;
      sin_px_high_m4 <= turn_sin_m3 * point_x_high;
      sin_px_low_m4 <= turn_sin_m3 * point_x_low;
      cos_py_high_m4 <= turn_cos_m3 * point_y_high;
      cos_py_low_m4 <= turn_cos_m3 * point_y_low;
      shift_x_m4 <= shift_x_m3;
      shift_y_m4 <= shift_y_m3;
      point_z_m4 <= point_z_m3;
    end
  end

  // Point rotation, sums
  logic signed [36:0] rotated_x_sum;
  logic signed [36:0] rotated_y_sum;

  assign rotated_x_sum = (37'(cos_px_high_m4) <<< 10) + 37'(cos_px_low_m4) - (37'(sin_py_high_m4) <<< 10) - 37'(sin_py_low_m4);
  assign rotated_y_sum = (37'(sin_px_high_m4) <<< 10) + 37'(sin_px_low_m4) + (37'(cos_py_high_m4) <<< 10) + 37'(cos_py_low_m4);

  logic signed [22:0] rotated_x_m5;
  logic signed [22:0] rotated_y_m5;
  logic signed [19:0] shift_x_m5;
  logic signed [19:0] shift_y_m5;
  logic signed [19:0] point_z_m5;

  always_ff @(posedge clk) begin
    if (advance) begin
      rotated_x_m5 <= 23'(rotated_x_sum >>> 14);
      rotated_y_m5 <= 23'(rotated_y_sum >>> 14);
      shift_x_m5 <= shift_x_m4;
      shift_y_m5 <= shift_y_m4;
      point_z_m5 <= point_z_m4;
    end
  end

  // Translation and saturation
  logic signed [23:0] moved_x;
  logic signed [23:0] moved_y;

  assign moved_x = 24'(rotated_x_m5) + 24'(shift_x_m5);
  assign moved_y = 24'(rotated_y_m5) + 24'(shift_y_m5);

  logic signed [19:0] point_x_m6;
  logic signed [19:0] point_y_m6;
  logic signed [19:0] point_z_m6;

  always_ff @(posedge clk) begin
    if (advance) begin
      point_x_m6 <= saturate20(32'(moved_x));
      point_y_m6 <= saturate20(32'(moved_y));
      point_z_m6 <= point_z_m5;
    end
  end

  assign compensated = {point_z_m6, point_y_m6, point_x_m6};

endmodule
