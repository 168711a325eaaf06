// Radar intake: numbers, moves and field-of-view tests the radar points
//
// Beats enter through a two-entry skid buffer and leave it one item at a time
// into the request stage, which reads the odometry entry of the item's timestamp.
// The pipeline behind it stalls as a whole only when the four-entry output queue
// is full, and a read is issued only while that queue holds at most one word, so
// the pipeline is sure to advance when the entry arrives two cycles later. The
// first beat of a frame is sent alone once the pipeline has drained, to compute
// the frame-start pose, and the frame's points follow once frame_valid is taken.
module radar_intake (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                radar_tvalid,
  output logic                radar_tready,
  input  logic [127:0]        radar_tdata,
  input  logic                radar_tlast,
  input  logic [3:0]          camera_enable,
  input  logic [4*4*48-1:0]   planes,
  output logic                odo_req,
  output logic [5:0]          odo_index,
  input  logic                odo_grant,
  // Entry bits 255:184 are reserved and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        odo_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                frame_valid,
  input  logic                frame_ready,
  output logic [31:0]         frame_time,
  output logic [7:0]          frame_number,
  output logic [109:0]        frame_pose,
  output logic                stage_valid,
  input  logic                stage_ready,
  output logic [127:0]        stage_data,
  output logic [7:0]          intake_frame,
  output logic [31:0]         points_accepted
);

  import hermit_pkg::*;

  localparam int STAGES = 12;
  localparam int ENTRY_STAGE = 1;
  localparam int START_STAGE = 3;
  localparam int LAST_STAGE = STAGES - 1;
  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_BITS = STAGE_MARKER_BIT + 1;

  typedef struct packed {
    logic        marker;
    logic [7:0]  flags;
    logic [11:0] rcs;
    logic [15:0] velocity;
    logic [7:0]  frame;
    logic [15:0] sequence_number;
  } passenger_t;

  // Skid buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         head_pop;
  logic         head_free;
  logic         beat_taken;
  logic         spare_valid_next;

  assign beat_taken = radar_tvalid && radar_tready;
  assign head_free = !head_valid || head_pop;
  assign spare_valid_next = spare_valid ? !head_free : (beat_taken && !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      radar_tready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || beat_taken;
      end
      spare_valid <= spare_valid_next;
      radar_tready <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_data <= spare_data;
      head_last <= spare_last;
    end else if (head_free) begin
      head_data <= radar_tdata;
      head_last <= radar_tlast;
    end
    if (!spare_valid && !head_free) begin
      spare_data <= radar_tdata;
      spare_last <= radar_tlast;
    end
  end

  // Frame state
  logic        frame_open;
  logic        frame_wait;
  logic        point_done;
  logic [15:0] sequence_count;

  // Request stage
  logic        request_valid;
  logic        request_read;
  logic        request_start;
  logic [15:0] request_time;
  logic [59:0] request_point;
  passenger_t  request_passenger;
  logic        request_leave;
  logic        request_free;

  // Pipeline and output queue
  logic             advance;
  logic             credit;
  logic [STAGES-1:0] pipe_valid;
  logic [START_STAGE:0] pipe_start;
  passenger_t       pipe_passenger [STAGES];
  logic [9:0]       pipe_fraction [ENTRY_STAGE+1];
  logic [59:0]      pipe_point [ENTRY_STAGE+1];
  logic [2:0]       queue_count;
  logic             pipe_empty;

  assign advance = !queue_count[2];
  assign credit = queue_count[2:1] == 2'd0;
  assign pipe_empty = !request_valid && !(|pipe_valid);

  // Head beat decisions
  logic head_empty;
  logic drop_beat;
  logic issue_start;
  logic issue_point;
  logic issue_marker;
  logic issue;

  assign head_empty = head_data[RADAR_EMPTY_BIT];
  assign drop_beat = head_valid && head_empty && !head_last;
  assign issue_start = head_valid && !drop_beat && !frame_open && pipe_empty;
  assign issue_point = head_valid && frame_open && !frame_wait && !head_empty && !point_done && request_free;
  assign issue_marker = head_valid && frame_open && !frame_wait && head_last && (head_empty || point_done) && request_free;
  assign issue = issue_start || issue_point || issue_marker;
  assign head_pop = drop_beat || (issue_point && !head_last) || issue_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_wait <= 1'b0;
      point_done <= 1'b0;
      sequence_count <= '0;
      intake_frame <= '0;
      points_accepted <= '0;
    end else begin
      if (issue_start) begin
        frame_open <= 1'b1;
        frame_wait <= 1'b1;
      end else if (frame_valid && frame_ready) begin
        frame_wait <= 1'b0;
      end
      if (issue_point) begin
        sequence_count <= sequence_count + 16'd1;
        points_accepted <= points_accepted + 32'd1;
        point_done <= head_last;
      end
      if (issue_marker) begin
        frame_open <= 1'b0;
        point_done <= 1'b0;
        sequence_count <= '0;
        intake_frame <= intake_frame + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      frame_time <= head_data[RADAR_TIME_LSB +: 32];
    end
  end

  assign frame_number = intake_frame;

  // Request stage
  assign odo_req = request_valid && request_read && credit;
  assign odo_index = request_time[15:10];
  assign request_leave = request_valid && credit && (!request_read || odo_grant);
  assign request_free = !request_valid || request_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_free) begin
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free) begin
      request_read <= !issue_marker;
      request_start <= issue_start;
      request_time <= head_data[RADAR_TIME_LSB +: 16];
      request_point <= head_data[POINT_X_LSB +: 60];
      request_passenger.marker <= issue_marker;
      request_passenger.frame <= intake_frame;
      if (issue_marker) begin
        request_passenger.flags <= '0;
        request_passenger.rcs <= '0;
        request_passenger.velocity <= '0;
        request_passenger.sequence_number <= '0;
      end else begin
        request_passenger.flags <= head_data[RADAR_FLAGS_LSB +: 8];
        request_passenger.rcs <= head_data[RADAR_RCS_LSB +: 12];
        request_passenger.velocity <= head_data[RADAR_VELOCITY_LSB +: 16];
        request_passenger.sequence_number <= sequence_count;
      end
    end
  end

  // Pipeline valid and kind
  // A frame-start item leaves the pipeline once it has loaded the frame pose.
  logic start_write;

  assign start_write = advance && pipe_valid[START_STAGE] && pipe_start[START_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_start <= '0;
    end else if (advance) begin
      pipe_valid[0] <= request_leave;
      pipe_start[0] <= request_start;
      for (int i = 1; i < STAGES; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
      end
      pipe_valid[START_STAGE+1] <= pipe_valid[START_STAGE] && !pipe_start[START_STAGE];
      for (int i = 1; i <= START_STAGE; i++) begin
        pipe_start[i] <= pipe_start[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pipe_passenger[0] <= request_passenger;
      pipe_fraction[0] <= request_time[9:0];
      pipe_point[0] <= request_point;
      for (int i = 1; i < STAGES; i++) begin
        pipe_passenger[i] <= pipe_passenger[i-1];
      end
      for (int i = 1; i <= ENTRY_STAGE; i++) begin
        pipe_fraction[i] <= pipe_fraction[i-1];
        pipe_point[i] <= pipe_point[i-1];
      end
    end
  end

  // Frame-start handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (start_write) begin
      frame_valid <= 1'b1;
    end else if (frame_ready) begin
      frame_valid <= 1'b0;
    end
  end

  // Arithmetic
  logic [59:0] compensated;
  logic [59:0] final_point;
  logic [3:0]  visible;

  motion_compensation u_motion (
    .clk(clk),
    .advance(advance),
    .entry(odo_data[183:0]),
    .fraction(pipe_fraction[ENTRY_STAGE]),
    .point(pipe_point[ENTRY_STAGE]),
    .start_write(start_write),
    .compensated(compensated),
    .frame_pose(frame_pose)
  );

  field_of_view u_view (
    .clk(clk),
    .advance(advance),
    .point(compensated),
    .camera_enable(camera_enable),
    .planes(planes),
    .visible(visible)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      final_point <= compensated;
    end
  end

  // Staging word
  passenger_t           final_passenger;
  logic [WORD_BITS-1:0] word;

  assign final_passenger = pipe_passenger[LAST_STAGE];

  always_comb begin
    word = '0;
    word[STAGE_SEQ_LSB +: 16] = final_passenger.sequence_number;
    word[STAGE_FRAME_LSB +: 8] = final_passenger.frame;
    word[STAGE_VELOCITY_LSB +: 16] = final_passenger.velocity;
    word[STAGE_RCS_LSB +: 12] = final_passenger.rcs;
    word[STAGE_FLAGS_LSB +: 8] = final_passenger.flags;
    word[STAGE_MARKER_BIT] = final_passenger.marker;
    if (final_passenger.marker) begin
      word[STAGE_MASK_LSB +: 4] = 4'b1111;
    end else begin
      word[STAGE_MASK_LSB +: 4] = visible;
      word[POINT_X_LSB +: 60] = final_point;
    end
  end

  // Output queue
  logic [WORD_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]           queue_write;
  logic [1:0]           queue_read;
  logic                 queue_push;
  logic                 queue_pop;

  assign queue_push = advance && pipe_valid[LAST_STAGE];
  assign queue_pop = stage_valid && stage_ready;
  assign stage_valid = queue_count != 3'd0;
  assign stage_data = {{(128 - WORD_BITS){1'b0}}, queue_entry[queue_read]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= word;
    end
  end

endmodule
