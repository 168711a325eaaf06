// Point queue. Staging words from the point_ port register wait here, in order, until the map
// and pose table of their frame are complete, and then start in the projection loop. A marker
// waits at the head in the same way. Once taken, it is held until every earlier point has left
// the loop and the gather, then handed to the return queue, and the head stays blocked until the
// frame is released.
module point_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        point_valid,
  input  logic        point_marker,
  input  logic [7:0]  point_frame,
  input  logic [15:0] point_seq,
  input  logic [59:0] point_xyz,
  output logic        point_ready,
  input  logic        frame_loaded,
  output logic        start_valid,
  input  logic        start_ready,
  output logic [59:0] start_point,
  output logic [15:0] start_seq,
  output logic [7:0]  start_frame,
  input  logic        loop_busy,
  input  logic        result_taken,
  input  logic        gather_idle,
  input  logic        return_room,
  output logic        marker_push,
  output logic [7:0]  marker_frame,
  input  logic        release_frame
);

  localparam int DEPTH = 8;

  // Raise point_ready only with room for this many more beats. The registered handshake
  // needs 4, and the spine registers on both sides add one each.
  localparam int ROOM = 6;

  logic [84:0] head;
  logic [3:0]  count;
  logic        head_valid;
  logic        head_marker;
  logic        take_point;
  logic        take_marker;
  logic        closing;
  logic        marker_waiting;
  logic [7:0]  loop_points;
  logic        loop_idle;

  small_fifo #(
    .WIDTH (85),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (point_valid),
    .push_data ({point_marker, point_frame, point_seq, point_xyz}),
    .pop       (take_point || take_marker),
    .head_data (head),
    .count     (count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_ready <= 1'b0;
    end else begin
      point_ready <= (count + 4'(point_valid)) <= 4'(DEPTH - ROOM);
    end
  end

  // Head of the queue
  assign head_valid = (count != '0);
  assign head_marker = head[84];
  assign start_frame = head[83:76];
  assign start_seq = head[75:60];
  assign start_point = head[59:0];
  assign start_valid = head_valid && !head_marker && frame_loaded && !closing;
  assign take_point = start_valid && start_ready;
  assign take_marker = head_valid && head_marker && frame_loaded && !closing;

  // Points inside the projection loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_points <= '0;
    end else if (take_point && !result_taken) begin
      loop_points <= loop_points + 1'b1;
    end else if (result_taken && !take_point) begin
      loop_points <= loop_points - 1'b1;
    end
  end

  assign loop_idle = (loop_points == '0) && !loop_busy;

  // Marker hand-over and frame close
  assign marker_push = marker_waiting && loop_idle && gather_idle && return_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      marker_waiting <= 1'b0;
      marker_frame <= '0;
    end else begin
      if (take_marker) begin
        closing <= 1'b1;
      end else if (release_frame) begin
        closing <= 1'b0;
      end
      if (take_marker) begin
        marker_waiting <= 1'b1;
        marker_frame <= start_frame;
      end else if (marker_push) begin
        marker_waiting <= 1'b0;
      end
    end
  end

endmodule
