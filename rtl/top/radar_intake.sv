// Radar intake: numbers, moves and field-of-view tests the radar points
//
// The arithmetic takes an item every other cycle and shares its units between
// the two cycles of an item, so everything behind the input register moves in
// pairs of cycles marked by phase. An item leaves the input register with
// phase low, a point or frame start together with its odometry read, and only
// if the output queue keeps a free entry after this cycle's push, so the
// arithmetic is sure to advance when the entry arrives two cycles later. The
// first beat of a frame goes alone once the arithmetic has drained, to compute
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

  // Ticks count advances from the one in which the odometry entry is valid.
  // An item leaves the input register in tick -2, and slot s holds it in ticks
  // 2s-1 and 2s. The frame pose is complete in tick 2, the moved point is
  // written into the queue in tick 9 and the camera mask in tick 10.
  localparam int SLOTS = 6;
  localparam int START_SLOT = 1;
  localparam int LAST_SLOT = SLOTS - 1;
  localparam int QUEUE_DEPTH = 3;

  typedef struct packed {
    logic        marker;
    logic [7:0]  flags;
    logic [11:0] rcs;
    logic [15:0] velocity;
  } passenger_t;

  // Input register
  // A single register at the pins is enough, because items leave it at most
  // every other cycle.
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_pop;
  logic         beat_taken;
  logic         head_valid_next;

  assign beat_taken = radar_tvalid && radar_tready;
  assign head_valid_next = (head_valid && !head_pop) || beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      radar_tready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      radar_tready <= !head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_taken) begin
      head_data <= radar_tdata;
      head_last <= radar_tlast;
    end
  end

  // Pacing
  logic             advance;
  logic             phase;
  logic             even;
  logic             odd;
  logic             credit;
  logic [2:0]       queue_count;
  logic [SLOTS-1:0] slot_valid;

  assign advance = queue_count != 3'(QUEUE_DEPTH);
  assign even = advance && !phase;
  assign odd = advance && phase;
  assign credit = !phase && (queue_count + {2'd0, slot_valid[LAST_SLOT]} <= 3'(QUEUE_DEPTH - 1));

  // The motion compensation and the field-of-view test get their own copies
  // of phase, because its operand selects are several hundred loads.
  logic motion_phase;
  logic view_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      motion_phase <= 1'b0;
      view_phase <= 1'b0;
    end else if (advance) begin
      phase <= !phase;
      motion_phase <= !motion_phase;
      view_phase <= !view_phase;
    end
  end

  // Head beat decisions
  logic frame_open;
  logic frame_wait;
  logic point_done;
  logic head_empty;
  logic drop_beat;
  logic want_start;
  logic want_point;
  logic want_marker;
  logic issue_start;
  logic issue_point;
  logic issue_marker;
  logic issue;

  assign head_empty = head_data[RADAR_EMPTY_BIT];
  assign drop_beat = head_valid && head_empty && !head_last;
  assign want_start = head_valid && !drop_beat && !frame_open && !(|slot_valid);
  assign want_point = head_valid && frame_open && !frame_wait && !head_empty && !point_done;
  assign want_marker = head_valid && frame_open && !frame_wait && head_last && (head_empty || point_done);

  assign odo_req = (want_start || want_point) && credit;
  assign odo_index = head_data[RADAR_TIME_LSB + 10 +: 6];
  assign issue_start = want_start && credit && odo_grant;
  assign issue_point = want_point && credit && odo_grant;
  assign issue_marker = want_marker && credit;
  assign issue = issue_start || issue_point || issue_marker;
  assign head_pop = drop_beat || (issue_point && !head_last) || issue_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_wait <= 1'b0;
      point_done <= 1'b0;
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
        points_accepted <= points_accepted + 32'd1;
        point_done <= head_last;
      end
      if (issue_marker) begin
        frame_open <= 1'b0;
        point_done <= 1'b0;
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

  // Slots
  // A frame-start item leaves the slots once it has loaded the frame pose.
  logic [START_SLOT:0] slot_start;
  passenger_t          slot_passenger [SLOTS];
  logic [9:0]          slot_fraction;
  logic [59:0]         slot_point;
  logic                start_write;

  assign start_write = even && slot_valid[START_SLOT] && slot_start[START_SLOT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_start <= '0;
    end else if (even) begin
      slot_valid[0] <= issue;
      slot_start[0] <= issue_start;
      for (int i = 1; i < SLOTS; i++) begin
        slot_valid[i] <= slot_valid[i-1];
      end
      slot_valid[START_SLOT+1] <= slot_valid[START_SLOT] && !slot_start[START_SLOT];
      for (int i = 1; i <= START_SLOT; i++) begin
        slot_start[i] <= slot_start[i-1];
      end
    end
  end

  // A marker carries only its frame number, so its other fields are cleared.
  passenger_t head_passenger;

  always_comb begin
    head_passenger = '0;
    head_passenger.marker = issue_marker;
    if (!issue_marker) begin
      head_passenger.flags = head_data[RADAR_FLAGS_LSB +: 8];
      head_passenger.rcs = head_data[RADAR_RCS_LSB +: 12];
      head_passenger.velocity = head_data[RADAR_VELOCITY_LSB +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (even) begin
      slot_fraction <= head_data[RADAR_TIME_LSB +: 10];
      slot_point <= head_data[POINT_X_LSB +: 60];
      slot_passenger[0] <= head_passenger;
      for (int i = 1; i < SLOTS; i++) begin
        slot_passenger[i] <= slot_passenger[i-1];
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
  logic [3:0]  visible;

  motion_compensation u_motion (
    .clk         (clk),
    .advance     (advance),
    .phase       (motion_phase),
    .entry       (odo_data[183:0]),
    .fraction    (slot_fraction),
    .point       (slot_point),
    .start       (slot_start[0]),
    .compensated (compensated),
    .frame_pose  (frame_pose)
  );

  field_of_view u_view (
    .clk           (clk),
    .advance       (advance),
    .phase         (view_phase),
    .point         (compensated),
    .camera_enable (camera_enable),
    .planes        (planes),
    .visible       (visible)
  );

  // Staging word
  // The moved point is valid in ticks 8 and 9 only, so it is written one
  // cycle ahead of the rest of its word. The queue cannot fill in between,
  // because nothing is pushed in an odd tick.
  passenger_t  final_passenger;
  logic        point_write;
  logic        queue_push;
  logic [59:0] word_point;
  logic [40:0] word_tail;

  assign final_passenger = slot_passenger[LAST_SLOT];
  assign point_write = odd && slot_valid[LAST_SLOT];
  assign queue_push = even && slot_valid[LAST_SLOT];
  assign word_point = final_passenger.marker ? 60'd0 : compensated;
  assign word_tail = {final_passenger, final_passenger.marker ? 4'b1111 : visible};

  // Output queue
  // An entry holds the point, the camera mask and the passenger fields. The
  // sequence and frame numbers are counted as words leave, which gives the
  // numbering of the input because words leave in issue order.
  localparam int ENTRY_BITS = 60 + 4 + $bits(passenger_t);

  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;
  logic [1:0]            queue_write;
  logic [1:0]            queue_read;
  logic                  queue_pop;
  logic                  leaving_marker;
  logic [15:0]           sequence_count;
  logic [7:0]            frame_count;

  assign queue_pop = stage_valid && stage_ready;
  assign stage_valid = queue_count != 3'd0;
  assign head_entry = queue_entry[queue_read];
  assign leaving_marker = head_entry[ENTRY_BITS-1];

  always_comb begin
    stage_data = '0;
    stage_data[POINT_X_LSB +: 60] = head_entry[59:0];
    stage_data[STAGE_MASK_LSB +: 4] = head_entry[63:60];
    stage_data[STAGE_VELOCITY_LSB +: 16] = head_entry[79:64];
    stage_data[STAGE_RCS_LSB +: 12] = head_entry[91:80];
    stage_data[STAGE_FLAGS_LSB +: 8] = head_entry[99:92];
    stage_data[STAGE_MARKER_BIT] = leaving_marker;
    stage_data[STAGE_FRAME_LSB +: 8] = frame_count;
    stage_data[STAGE_SEQ_LSB +: 16] = leaving_marker ? 16'd0 : sequence_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      sequence_count <= '0;
      frame_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
        sequence_count <= leaving_marker ? 16'd0 : sequence_count + 16'd1;
        frame_count <= frame_count + {7'd0, leaving_marker};
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (point_write) begin
      queue_entry[queue_write][59:0] <= word_point;
    end
    if (queue_push) begin
      queue_entry[queue_write][ENTRY_BITS-1:60] <= word_tail;
    end
  end

endmodule
