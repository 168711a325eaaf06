// Pose arithmetic: one exposure-group pose every 11 cycles on a fixed schedule
//
// A pose starts in the cycle its odometry entry arrives and walks a fixed
// 27-cycle schedule held in the one-hot phase register. A 16x11 multiplier
// interpolates the entry, one multiply-accumulate lane forms the relative yaw
// and translation, and two more lanes apply the camera's extrinsics. Starts
// must be at least 11 cycles apart, because each operand register is then read
// before the next pose overwrites it.
module pose_arithmetic (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,
  input  logic [1:0]     start_camera,
  input  logic [6:0]     start_group,
  input  logic [1:0]     start_slot,
  input  logic [9:0]     start_fraction,
  input  logic [183:0]   entry,
  input  logic [4*110-1:0] frames,
  input  logic [4*240-1:0] geometry,
  output logic [3:0]     pose_valid,
  output logic [6:0]     pose_group,
  output logic [191:0]   pose_word
);

  logic [26:1] phase;
  logic [1:0] camera_early;
  logic [6:0] group_early;
  logic [1:0] slot_early;
  logic [1:0] camera_middle;
  logic [6:0] group_middle;
  logic [1:0] camera_late;
  logic [6:0] group_late;

  logic [9:0] fraction;
  logic signed [15:0] delta [5];
  logic signed [23:0] base [5];
  // The low bits below the fraction's scale are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [26:0] step_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [25:0] interpolated;
  logic signed [15:0] cos_t;
  logic signed [15:0] sin_t;
  logic signed [25:0] x_t;
  logic signed [25:0] y_t;
  logic signed [25:0] z_t;

  logic [109:0] frame;
  logic signed [25:0] x_0;
  logic signed [25:0] y_0;
  logic signed [25:0] z_0;
  logic signed [15:0] cos_0;
  logic signed [15:0] sin_0;
  logic signed [19:0] dx;
  logic signed [19:0] dy;
  logic signed [19:0] dz;

  logic signed [15:0] relative_a;
  logic signed [19:0] relative_b;
  logic relative_first;
  logic relative_subtract;
  logic signed [22:0] relative_result;
  logic signed [15:0] cos_r;
  logic signed [15:0] sin_r;
  logic signed [19:0] ux;
  logic signed [19:0] uy;

  logic [239:0] geometry_middle;
  logic [239:0] geometry_late;
  logic signed [15:0] e_middle [3][3];
  logic signed [15:0] t_ext [3];
  logic signed [15:0] lane0_a;
  logic signed [19:0] lane0_b;
  logic lane0_first;
  logic lane0_subtract;
  logic signed [22:0] lane0_result;
  logic signed [15:0] lane1_a;
  logic signed [19:0] lane1_b;
  logic lane1_first;
  logic lane1_subtract;
  logic signed [22:0] lane1_result;
  logic signed [15:0] lane0_extra;
  logic signed [15:0] lane1_extra;
  logic signed [15:0] lane0_value;
  logic signed [15:0] lane1_value;

  function automatic logic signed [15:0] saturate16(input logic signed [39:0] value);
    if (value[39:15] == '0 || value[39:15] == '1) begin
      return value[15:0];
    end
    return value[39] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [39:0] value);
    if (value[39:19] == '0 || value[39:19] == '1) begin
      return value[19:0];
    end
    return value[39] ? 20'sh80000 : 20'sh7ffff;
  endfunction

  function automatic logic [15:0] pick16(input logic enable, input logic [15:0] value);
    return enable ? value : '0;
  endfunction

  function automatic logic [19:0] pick20(input logic enable, input logic [19:0] value);
    return enable ? value : '0;
  endfunction

  // Schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[25:1], start};
    end
  end

  // Pose tags
  // Each copy lives at most 11 cycles, so three copies carry a pose through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      camera_early <= '0;
      group_early <= '0;
      slot_early <= '0;
      camera_middle <= '0;
      group_middle <= '0;
      camera_late <= '0;
      group_late <= '0;
    end else begin
      if (start) begin
        camera_early <= start_camera;
        group_early <= start_group;
        slot_early <= start_slot;
      end
      if (phase[11]) begin
        camera_middle <= camera_early;
        group_middle <= group_early;
      end
      if (phase[21]) begin
        camera_late <= camera_middle;
        group_late <= group_middle;
      end
    end
  end

  // Entry registers
  // The deltas shift by one every cycle and the bases during the additions,
  // so the multiplier and the adder always take element 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= '0;
      for (int i = 0; i < 5; i++) begin
        delta[i] <= '0;
        base[i] <= '0;
      end
    end else begin
      if (start) begin
        fraction <= start_fraction;
        delta[0] <= entry[167:152];
        delta[1] <= entry[183:168];
        delta[2] <= entry[119:104];
        delta[3] <= entry[135:120];
        delta[4] <= entry[151:136];
      end else begin
        for (int i = 0; i < 4; i++) begin
          delta[i] <= delta[i+1];
        end
        delta[4] <= '0;
      end
      if (start) begin
        base[0] <= 24'(signed'(entry[87:72]));
        base[1] <= 24'(signed'(entry[103:88]));
        base[2] <= entry[23:0];
        base[3] <= entry[47:24];
        base[4] <= entry[71:48];
      end else if (phase[4] || phase[5] || phase[6] || phase[7]) begin
        for (int i = 0; i < 4; i++) begin
          base[i] <= base[i+1];
        end
        base[4] <= '0;
      end
    end
  end

  // Interpolation at T
  pose_multiplier #(
    .B_BITS (11)
  ) u_step_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (delta[0]),
    .b       ({1'b0, fraction}),
    .product (step_product)
  );

  assign interpolated = 26'(base[0]) + 26'(signed'(step_product[26:10]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cos_t <= '0;
      sin_t <= '0;
      x_t <= '0;
      y_t <= '0;
      z_t <= '0;
    end else begin
      if (phase[4]) begin
        cos_t <= saturate16(40'(interpolated));
      end
      if (phase[5]) begin
        sin_t <= saturate16(40'(interpolated));
      end
      if (phase[6]) begin
        x_t <= interpolated;
      end
      if (phase[7]) begin
        y_t <= interpolated;
      end
      if (phase[8]) begin
        z_t <= interpolated;
      end
    end
  end

  // Frame-start pose of the frame
  assign frame = frames[110*slot_early +: 110];
  assign x_0 = frame[25:0];
  assign y_0 = frame[51:26];
  assign z_0 = frame[77:52];
  assign cos_0 = frame[93:78];
  assign sin_0 = frame[109:94];

  // Displacement since frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dx <= '0;
      dy <= '0;
      dz <= '0;
    end else begin
      if (phase[7]) begin
        dx <= saturate20(40'(x_0) - 40'(x_t));
      end
      if (phase[8]) begin
        dy <= saturate20(40'(y_0) - 40'(y_t));
      end
      if (phase[9]) begin
        dz <= saturate20(40'(z_0) - 40'(z_t));
      end
    end
  end

  // Relative yaw and translation
  assign relative_a = pick16(phase[5] || phase[8], cos_0)
                    | pick16(phase[6] || phase[7], sin_0)
                    | pick16(phase[9] || phase[11], cos_t)
                    | pick16(phase[10] || phase[12], sin_t);
  assign relative_b = pick20(phase[5] || phase[7], 20'(cos_t))
                    | pick20(phase[6] || phase[8], 20'(sin_t))
                    | pick20(phase[9] || phase[12], dx)
                    | pick20(phase[10] || phase[11], dy);
  assign relative_first = phase[5] || phase[7] || phase[9] || phase[11];
  assign relative_subtract = phase[8] || phase[12];

  pose_mac u_relative (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (relative_a),
    .b        (relative_b),
    .first    (relative_first),
    .subtract (relative_subtract),
    .result   (relative_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cos_r <= '0;
      sin_r <= '0;
      ux <= '0;
      uy <= '0;
    end else begin
      if (phase[10]) begin
        cos_r <= saturate16(40'(relative_result));
      end
      if (phase[12]) begin
        sin_r <= saturate16(40'(relative_result));
      end
      if (phase[14]) begin
        ux <= saturate20(40'(relative_result));
      end
      if (phase[16]) begin
        uy <= saturate20(40'(relative_result));
      end
    end
  end

  // Camera extrinsics
  assign geometry_middle = geometry[240*camera_middle +: 240];
  assign geometry_late = geometry[240*camera_late +: 240];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        e_middle[i][j] = geometry_middle[16*(3*i+j) +: 16];
      end
      t_ext[i] = geometry_late[144 + 16*i +: 16];
    end
  end

  // Lane 0: R00, R01, R10, R11, t0
  assign lane0_a = pick16(phase[12] || phase[15] || phase[21], e_middle[0][0])
                 | pick16(phase[13] || phase[14] || phase[22], e_middle[0][1])
                 | pick16(phase[16] || phase[19], e_middle[1][0])
                 | pick16(phase[17] || phase[18], e_middle[1][1])
                 | pick16(phase[20], e_middle[0][2]);
  assign lane0_b = pick20(phase[12] || phase[14] || phase[16] || phase[18], 20'(cos_r))
                 | pick20(phase[13] || phase[15] || phase[17] || phase[19], 20'(sin_r))
                 | pick20(phase[20], dz)
                 | pick20(phase[21], ux)
                 | pick20(phase[22], uy);
  assign lane0_first = phase[12] || phase[14] || phase[16] || phase[18] || phase[20];
  assign lane0_subtract = phase[15] || phase[19];

  pose_mac u_lane0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (lane0_a),
    .b        (lane0_b),
    .first    (lane0_first),
    .subtract (lane0_subtract),
    .result   (lane0_result)
  );

  // Lane 1: R20, R21, t1, t2
  assign lane1_a = pick16(phase[12] || phase[15] || phase[20], e_middle[2][0])
                 | pick16(phase[13] || phase[14] || phase[21], e_middle[2][1])
                 | pick16(phase[16], e_middle[1][2])
                 | pick16(phase[17], e_middle[1][0])
                 | pick16(phase[18], e_middle[1][1])
                 | pick16(phase[19], e_middle[2][2]);
  assign lane1_b = pick20(phase[12] || phase[14], 20'(cos_r))
                 | pick20(phase[13] || phase[15], 20'(sin_r))
                 | pick20(phase[16] || phase[19], dz)
                 | pick20(phase[17] || phase[20], ux)
                 | pick20(phase[18] || phase[21], uy);
  assign lane1_first = phase[12] || phase[14] || phase[16] || phase[19];
  assign lane1_subtract = phase[15];

  pose_mac u_lane1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (lane1_a),
    .b        (lane1_b),
    .first    (lane1_first),
    .subtract (lane1_subtract),
    .result   (lane1_result)
  );

  // Lane results
  assign lane0_extra = pick16(phase[26], t_ext[0]);
  assign lane1_extra = pick16(phase[22], t_ext[1]) | pick16(phase[25], t_ext[2]);
  assign lane0_value = saturate16(40'(lane0_result) + 40'(lane0_extra));
  assign lane1_value = saturate16(40'(lane1_result) + 40'(lane1_extra));

  // Pose word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_word <= '0;
      pose_valid <= '0;
      pose_group <= '0;
    end else begin
      pose_valid <= '0;
      if (phase[17]) begin
        pose_word[15:0] <= lane0_value;
        pose_word[111:96] <= lane1_value;
      end
      if (phase[19]) begin
        pose_word[31:16] <= lane0_value;
        pose_word[127:112] <= lane1_value;
      end
      if (phase[21]) begin
        pose_word[63:48] <= lane0_value;
      end
      if (phase[22]) begin
        pose_word[175:160] <= lane1_value;
      end
      if (phase[23]) begin
        pose_word[79:64] <= lane0_value;
      end
      if (phase[25]) begin
        pose_word[191:176] <= lane1_value;
      end
      if (phase[26]) begin
        pose_word[159:144] <= lane0_value;
        pose_word[47:32] <= geometry_late[47:32];
        pose_word[95:80] <= geometry_late[95:80];
        pose_word[143:128] <= geometry_late[143:128];
        pose_valid[camera_late] <= 1'b1;
        pose_group <= group_late;
      end
    end
  end

endmodule
