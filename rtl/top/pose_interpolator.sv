// Pose interpolator: per-camera pose tables from the odometry history
//
// Frame starts wait in a four-entry queue. Each camera walks the queued frames
// in order and, while its pose_ready is high, we issue its groups 0 to 127 one
// at a time, taking turns between the released cameras. For each group the
// front end forms the exposure time, reads its odometry entry and starts the
// pose arithmetic, at most once every 11 cycles. A frame start leaves the queue
// when every camera has written group 127 of it.
module pose_interpolator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_valid,
  output logic             frame_ready,
  input  logic [31:0]      frame_time,
  input  logic [7:0]       frame_number,
  input  logic [109:0]     frame_pose,
  output logic             odo_req,
  output logic [5:0]       odo_index,
  input  logic             odo_grant,
  input  logic [255:0]     odo_data,
  input  logic [4*240-1:0] geometry,
  input  logic [3:0]       pose_ready,
  output logic [3:0]       pose_valid,
  output logic [4*7-1:0]   pose_addr,
  output logic [4*192-1:0] pose_data
);

  typedef enum logic [2:0] {
    SELECT,
    PRODUCTS,
    TIME,
    REQUEST,
    WAIT_DATA,
    START
  } front_state_t;

  // Only the low 16 bits of an exposure time select the entry and the fraction,
  // and the frame number and reserved entry bits are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] frame_time_unused;
  logic [7:0] frame_number_unused;
  logic [71:0] odo_reserved_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic push;
  logic pop;
  logic [15:0] start_time [4];
  logic [109:0] start_pose [4];
  logic [4*110-1:0] frames;

  logic [6:0] next_group [4];
  logic [2:0] issue_pointer [4];
  logic [2:0] written_pointer [4];
  logic [3:0] wait_release;
  logic [3:0] eligible;
  logic [3:0] written;
  logic [1:0] last_camera;
  logic found;
  logic [1:0] chosen;

  front_state_t state;
  logic [1:0] selected_camera;
  logic [6:0] selected_group;
  logic [1:0] selected_slot;
  logic [15:0] selected_offset;
  logic [15:0] selected_period;
  logic [15:0] base_time;
  logic [14:0] part_low;
  logic [7:0] part_high;
  logic [15:0] exposure_time;
  logic [3:0] spacing;

  logic [3:0] arithmetic_valid;
  logic [6:0] arithmetic_group;
  logic [191:0] arithmetic_word;

  assign frame_time_unused = frame_time;
  assign frame_number_unused = frame_number;
  assign odo_reserved_unused = odo_data[255:184];

  // Frame start queue
  // Pointers run modulo 8 over four slots, so a camera that has finished every
  // queued frame is told apart from one that has not started.
  assign push = frame_valid && frame_ready;
  assign head_next = pop ? head + 3'd1 : head;
  assign tail_next = push ? tail + 3'd1 : tail;

  always_comb begin
    pop = head != tail;
    for (int k = 0; k < 4; k++) begin
      if (written_pointer[k] == head) begin
        pop = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      frame_ready <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      frame_ready <= (tail_next - head_next) != 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        start_time[i] <= '0;
        start_pose[i] <= '0;
      end
    end else if (push) begin
      start_time[tail[1:0]] <= frame_time[15:0];
      start_pose[tail[1:0]] <= frame_pose;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      frames[110*i +: 110] = start_pose[i];
    end
  end

  // Camera selection
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      eligible[k] = pose_ready[k] && !wait_release[k] && issue_pointer[k] != tail;
    end
  end

  always_comb begin
    found = 1'b0;
    chosen = last_camera;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!found && eligible[last_camera + 2'(offset)]) begin
        found = 1'b1;
        chosen = last_camera + 2'(offset);
      end
    end
  end

  // Camera progress
  // A camera that has issued group 127 waits for its pose_ready to fall before
  // it may start the next frame, because pose_ready reaches us some cycles
  // after the partition has taken the last write.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      written[k] = arithmetic_valid[k] && arithmetic_group == 7'd127;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_camera <= '0;
      wait_release <= '0;
      for (int k = 0; k < 4; k++) begin
        next_group[k] <= '0;
        issue_pointer[k] <= '0;
        written_pointer[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!pose_ready[k]) begin
          wait_release[k] <= 1'b0;
        end
        if (written[k]) begin
          written_pointer[k] <= written_pointer[k] + 3'd1;
        end
      end
      if (state == SELECT && found) begin
        last_camera <= chosen;
        next_group[chosen] <= next_group[chosen] + 7'd1;
        if (next_group[chosen] == 7'd127) begin
          issue_pointer[chosen] <= issue_pointer[chosen] + 3'd1;
          wait_release[chosen] <= 1'b1;
        end
      end
    end
  end

  // Exposure time of the selected group
  assign selected_offset = geometry[240*selected_camera + 192 +: 16];
  assign selected_period = geometry[240*selected_camera + 224 +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_camera <= '0;
      selected_group <= '0;
      selected_slot <= '0;
      base_time <= '0;
      part_low <= '0;
      part_high <= '0;
      exposure_time <= '0;
    end else begin
      if (state == SELECT && found) begin
        selected_camera <= chosen;
        selected_group <= next_group[chosen];
        selected_slot <= issue_pointer[chosen][1:0];
      end
      if (state == PRODUCTS) begin
        base_time <= start_time[selected_slot] + selected_offset;
        part_low <= selected_group * selected_period[7:0];
        part_high <= 8'(selected_group * selected_period[15:8]);
      end
      if (state == TIME) begin
        exposure_time <= base_time + 16'(part_low) + {part_high, 8'd0};
      end
    end
  end

  // Odometry request
  // Grants are kept 11 cycles apart, the issue interval of the arithmetic.
  assign odo_req = state == REQUEST && spacing == '0;
  assign odo_index = exposure_time[15:10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (odo_req && odo_grant) begin
      spacing <= 4'd10;
    end else if (spacing != '0) begin
      spacing <= spacing - 4'd1;
    end
  end

  // Front end sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT;
    end else begin
      case (state)
        SELECT: begin
          if (found) begin
            state <= PRODUCTS;
          end
        end
        PRODUCTS: begin
          state <= TIME;
        end
        TIME: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (odo_req && odo_grant) begin
            state <= WAIT_DATA;
          end
        end
        WAIT_DATA: begin
          state <= START;
        end
        default: begin
          state <= SELECT;
        end
      endcase
    end
  end

  // Arithmetic
  pose_arithmetic u_arithmetic (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (state == START),
    .start_camera   (selected_camera),
    .start_group    (selected_group),
    .start_slot     (selected_slot),
    .start_fraction (exposure_time[9:0]),
    .entry          (odo_data[183:0]),
    .frames         (frames),
    .geometry       (geometry),
    .pose_valid     (arithmetic_valid),
    .pose_group     (arithmetic_group),
    .pose_word      (arithmetic_word)
  );

  // Pose buses
  // One registered pose word serves all four buses, since one pose is written
  // at a time.
  assign pose_valid = arithmetic_valid;
  assign pose_addr = {4{arithmetic_group}};
  assign pose_data = {4{arithmetic_word}};

endmodule
