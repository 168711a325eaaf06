// Row-converging projection loop of a camera partition
//
// Six slots circulate through an 18-cycle pass on a fixed schedule, and one
// slot reaches the decision every 3 cycles. There the pass either re-enters
// with its new group, which always wins its own slot back, or leaves for the
// result queue and frees the slot for the next point. The new group is written
// straight into the pose read registers, so a pass takes exactly 18 cycles
// from its pose read to its next one. A finished point that finds the queue
// full repeats its last pass, which gives the same result, and tries again.
module projection_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [59:0]  start_point,
  input  logic [15:0]  start_seq,
  input  logic [7:0]   start_frame,
  output logic         pose_read,
  output logic [6:0]   pose_group,
  input  logic [191:0] pose_data,
  input  logic [15:0]  fx,
  input  logic [15:0]  fy,
  input  logic [15:0]  cx,
  input  logic [15:0]  cy,
  input  logic [6:0]   guess,
  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_painted,
  output logic [15:0]  result_u,
  output logic [15:0]  result_v,
  output logic [1:0]   result_passes,
  output logic [15:0]  result_seq,
  output logic [7:0]   result_frame,
  output logic         busy
);

  localparam int SLOTS = 6;
  localparam int ENTRY_BITS = 59;

  logic [1:0] phase;
  logic       decide;

  logic        ring_valid [SLOTS];
  logic [59:0] ring_point [SLOTS];
  logic [15:0] ring_seq [SLOTS];
  logic [7:0]  ring_frame [SLOTS];
  logic [1:0]  ring_passes [SLOTS];
  logic [6:0]  ring_group [SLOTS];
  logic        ring_behind [2:5];

  logic        buffer_valid;
  logic [59:0] buffer_point;
  logic [15:0] buffer_seq;
  logic [7:0]  buffer_frame;
  logic        take;
  logic        buffer_next;

  logic [15:0] fx_active;
  logic [15:0] fy_active;
  logic [15:0] cx_active;
  logic [15:0] cy_active;
  logic        settings_changed;
  logic        ring_empty;

  logic        read_delay;
  logic [63:0] pose_row [3];
  logic [59:0] point_operand;
  logic signed [22:0] row_value;
  logic signed [22:0] row_delay [5];

  logic        behind;
  logic [15:0] reciprocal;
  logic [3:0]  leading_zeros;
  logic [15:0] focal;
  logic [15:0] center;
  logic signed [20:0] projected;

  logic        u_inside;
  logic        v_inside;
  logic [6:0]  group_new;
  logic        same_group;
  logic [15:0] coordinate;
  logic [15:0] u_final;
  logic        u_early_inside;
  logic        u_final_inside;
  logic        v_final_inside;
  logic [6:0]  group_final;
  logic        same_final;
  logic        last_pass;
  logic        finish;
  logic        queue_room;
  logic        retry;
  logic        reenter;
  logic [6:0]  next_group;
  logic        admit;
  logic        push;
  logic        pop;
  logic        painted;

  logic [ENTRY_BITS-1:0] queue [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] queue_count;
  logic [ENTRY_BITS-1:0] head;

  // Schedule
  // Cycles of a pass: 1 pose read, 2 pose data, 3 to 5 row products of Z, X
  // and Y, 4 to 6 row sums, 5 normalize Z, 6 seed, 7 and 8 error, 9 and 10 W,
  // 11 to 13 X*W and shift (12 to 14 for Y), 14 and 15 focal u, 15 and 16
  // focal v, 16 u range, 17 v range and new group, 18 decision. The slot
  // moves one ring place at the end of every phase 2 cycle (3, 6 .. 18).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  assign decide = (phase == 2'd2);

  // Start buffer
  // One point waits here, so start_ready comes from a register and not from
  // the decision.
  assign take = start_valid && start_ready;
  assign buffer_next = take || (buffer_valid && !admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      start_ready <= 1'b0;
      buffer_point <= '0;
      buffer_seq <= '0;
      buffer_frame <= '0;
    end else begin
      buffer_valid <= buffer_next;
      start_ready <= !buffer_next;
      if (take) begin
        buffer_point <= start_point;
        buffer_seq <= start_seq;
        buffer_frame <= start_frame;
      end
    end
  end

  // Camera settings
  // A point uses the focal lengths and principal point of its first pass in
  // every later pass. When they change, new points wait until the ring has
  // drained, and then the new values are taken.
  assign ring_empty = !(ring_valid[0] || ring_valid[1] || ring_valid[2] || ring_valid[3] || ring_valid[4] || ring_valid[5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_changed <= 1'b0;
      fx_active <= '0;
      fy_active <= '0;
      cx_active <= '0;
      cy_active <= '0;
    end else begin
      settings_changed <= ({fx, fy, cx, cy} != {fx_active, fy_active, cx_active, cy_active});
      if (settings_changed && ring_empty) begin
        fx_active <= fx;
        fy_active <= fy;
        cx_active <= cx;
        cy_active <= cy;
      end
    end
  end

  // Pose read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_read <= 1'b0;
      pose_group <= '0;
      read_delay <= 1'b0;
    end else begin
      pose_read <= decide && (reenter || admit);
      if (decide) begin
        pose_group <= reenter ? next_group : guess;
      end
      read_delay <= pose_read;
    end
  end

  // Pose rows in the order Z, X, Y
  // Each row is {t, R2, R1, R0}. The rows shift down one a cycle, so the
  // multipliers always take row 0 and need no select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        pose_row[i] <= '0;
      end
      point_operand <= '0;
    end else if (read_delay) begin
      pose_row[0] <= {pose_data[191:176], pose_data[143:96]};
      pose_row[1] <= {pose_data[159:144], pose_data[47:0]};
      pose_row[2] <= {pose_data[175:160], pose_data[95:48]};
      point_operand <= ring_point[0];
    end else begin
      pose_row[0] <= pose_row[1];
      pose_row[1] <= pose_row[2];
    end
  end

  // Transform
  projection_transform u_transform (
    .clk       (clk),
    .rst_n     (rst_n),
    .pose_row  (pose_row[0]),
    .point     (point_operand),
    .row_value (row_value)
  );

  // X and Y wait here for the reciprocal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        row_delay[i] <= '0;
      end
    end else begin
      row_delay[0] <= row_value;
      for (int i = 1; i < 5; i++) begin
        row_delay[i] <= row_delay[i-1];
      end
    end
  end

  // Reciprocal of Z
  projection_reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          ((phase == 2'd1) && ring_valid[1]),
    .depth         (row_value),
    .behind        (behind),
    .reciprocal    (reciprocal),
    .leading_zeros (leading_zeros)
  );

  // Focal scaling, u first and v one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      focal <= '0;
      center <= '0;
    end else begin
      focal <= (phase == 2'd0) ? fx_active : fy_active;
      center <= (phase == 2'd0) ? cx_active : cy_active;
    end
  end

  projection_perspective u_perspective (
    .clk           (clk),
    .rst_n         (rst_n),
    .reciprocal    (reciprocal),
    .leading_zeros (leading_zeros),
    .value         (row_delay[4]),
    .focal         (focal),
    .center        (center),
    .projected     (projected)
  );

  // Image coordinates
  // The saturated coordinate is registered in every cycle, so it holds u in
  // cycle 17 and v in cycle 18. The group is clamp(v >>> 7, 0, 127), taken
  // from the value before saturation, which gives the same group.
  assign u_inside = !projected[20] && (projected[19:0] < 20'd30720);
  assign v_inside = !projected[20] && (projected[19:14] == 6'd0);

  always_comb begin
    if (projected[20]) begin
      group_new = 7'd0;
    end else if (projected[19:14] != 6'd0) begin
      group_new = 7'd127;
    end else begin
      group_new = projected[13:7];
    end
  end

  assign same_group = (group_new == ring_group[5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coordinate <= '0;
      u_final <= '0;
      u_early_inside <= 1'b0;
      u_final_inside <= 1'b0;
      v_final_inside <= 1'b0;
      group_final <= '0;
      same_final <= 1'b0;
    end else begin
      if (projected[20:15] != {6{projected[20]}}) begin
        coordinate <= projected[20] ? 16'h8000 : 16'h7fff;
      end else begin
        coordinate <= projected[15:0];
      end
      u_final <= coordinate;
      u_early_inside <= u_inside;
      u_final_inside <= u_early_inside;
      v_final_inside <= v_inside;
      group_final <= group_new;
      same_final <= same_group;
    end
  end

  // Decision
  // A retry keeps its group and pass count, so it repeats its last pass.
  assign last_pass = (ring_passes[5] == 2'd3);
  assign finish = ring_valid[5] && (same_final || last_pass || ring_behind[5]);
  assign queue_room = (queue_count != 2'd2);
  assign retry = finish && !queue_room;
  assign reenter = ring_valid[5] && !(finish && queue_room);
  assign next_group = retry ? ring_group[5] : group_final;
  assign admit = decide && !reenter && buffer_valid && !settings_changed;
  assign push = decide && finish && queue_room;
  assign pop = result_valid && result_ready;
  assign painted = !ring_behind[5] && u_final_inside && v_final_inside;

  // Ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) begin
        ring_valid[i] <= 1'b0;
        ring_point[i] <= '0;
        ring_seq[i] <= '0;
        ring_frame[i] <= '0;
        ring_passes[i] <= '0;
        ring_group[i] <= '0;
      end
      for (int i = 2; i < SLOTS; i++) begin
        ring_behind[i] <= 1'b0;
      end
    end else if (decide) begin
      for (int i = 1; i < SLOTS; i++) begin
        ring_valid[i] <= ring_valid[i-1];
        ring_point[i] <= ring_point[i-1];
        ring_seq[i] <= ring_seq[i-1];
        ring_frame[i] <= ring_frame[i-1];
        ring_passes[i] <= ring_passes[i-1];
        ring_group[i] <= ring_group[i-1];
      end
      ring_behind[2] <= behind;
      ring_behind[3] <= ring_behind[2];
      ring_behind[4] <= ring_behind[3];
      ring_behind[5] <= ring_behind[4];

      ring_valid[0] <= reenter || admit;
      if (reenter) begin
        ring_point[0] <= ring_point[5];
        ring_seq[0] <= ring_seq[5];
        ring_frame[0] <= ring_frame[5];
        ring_passes[0] <= retry ? ring_passes[5] : ring_passes[5] + 2'd1;
        ring_group[0] <= next_group;
      end else begin
        ring_point[0] <= buffer_point;
        ring_seq[0] <= buffer_seq;
        ring_frame[0] <= buffer_frame;
        ring_passes[0] <= 2'd1;
        ring_group[0] <= guess;
      end
    end
  end

  // Result queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue[0] <= '0;
      queue[1] <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue[write_pointer] <= {ring_frame[5], ring_seq[5], ring_passes[5], coordinate, u_final, painted};
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  assign head = queue[read_pointer];
  assign result_valid = (queue_count != 2'd0);
  assign result_painted = head[0];
  assign result_u = head[16:1];
  assign result_v = head[32:17];
  assign result_passes = head[34:33];
  assign result_seq = head[50:35];
  assign result_frame = head[58:51];

  assign busy = buffer_valid || !ring_empty || result_valid;

endmodule
