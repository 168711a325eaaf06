// Camera partition. Every input is registered next to its pin and every output leaves a
// register. A frame is painted once its map and pose table are complete. Its points run through
// the point queue, the projection loop and the bilinear gather into the return queue, and the
// end-of-frame marker follows the last of them and releases the map and the pose table.
module camera_partition #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  // Scan controls are used by scan insertion only
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [hermit_pkg::SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [hermit_pkg::SCAN_CHAINS-1:0] scan_out,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic         feat_last,
  input  logic [63:0]  feat_data,
  input  logic         point_valid,
  output logic         point_ready,
  // Mask, velocity, RCS and flags of the staging word are not used in the partition
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] point_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [127:0] ret_data,
  input  logic         pose_valid,
  input  logic [6:0]   pose_addr,
  input  logic [191:0] pose_data,
  output logic         pose_ready,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  // No partition register is wider than 16 bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic         mbist_enable,
  input  logic [16:0]  mbist_command,
  output logic [15:0]  mbist_status
);

  import hermit_pkg::*;

  // Reset, registered next to its pin before it fans out to every register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int RETURN_DEPTH = 4;

  assign scan_out = '0;

  // Port registers
  logic         feat_valid_q;
  logic         feat_last_q;
  logic [63:0]  feat_data_q;
  logic         point_valid_q;
  logic         point_marker_q;
  logic [7:0]   point_frame_q;
  logic [15:0]  point_seq_q;
  logic [59:0]  point_xyz_q;
  logic         ret_ready_q;
  logic         pose_valid_q;
  logic [6:0]   pose_addr_q;
  logic [191:0] pose_data_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [7:0]   cfg_addr_q;
  logic [15:0]  cfg_wdata_q;
  logic         mbist_enable_q;
  logic [16:0]  mbist_command_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feat_valid_q <= 1'b0;
      feat_last_q <= 1'b0;
      feat_data_q <= '0;
      point_valid_q <= 1'b0;
      point_marker_q <= 1'b0;
      point_frame_q <= '0;
      point_seq_q <= '0;
      point_xyz_q <= '0;
      ret_ready_q <= 1'b0;
      pose_valid_q <= 1'b0;
      pose_addr_q <= '0;
      pose_data_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      mbist_enable_q <= 1'b0;
      mbist_command_q <= '0;
    end else begin
      feat_valid_q <= feat_valid;
      if (feat_valid) begin
        feat_last_q <= feat_last;
        feat_data_q <= feat_data;
      end
      point_valid_q <= point_valid;
      if (point_valid) begin
        point_marker_q <= point_data[STAGE_MARKER_BIT];
        point_frame_q <= point_data[STAGE_FRAME_LSB +: 8];
        point_seq_q <= point_data[STAGE_SEQ_LSB +: 16];
        point_xyz_q <= point_data[59:0];
      end
      ret_ready_q <= ret_ready;
      pose_valid_q <= pose_valid;
      if (pose_valid) begin
        pose_addr_q <= pose_addr;
        pose_data_q <= pose_data;
      end
      cfg_valid_q <= cfg_valid;
      if (cfg_valid) begin
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata[15:0];
      end
      mbist_enable_q <= mbist_enable;
      mbist_command_q <= mbist_command;
    end
  end

  // Frame state
  logic map_complete;
  logic table_complete;
  logic length_error;
  logic release_frame;

  // Feature map
  logic        bank_write;
  logic [1:0]  bank_select;
  logic [8:0]  bank_write_address;
  logic [63:0] bank_write_data;
  logic [3:0]  bank_read;
  logic [35:0] bank_read_address;
  logic [255:0] bank_read_data;
  logic [95:0] bank_mbist_result;

  feature_intake u_feature_intake (
    .clk          (clk),
    .rst_n          (reset_n),
    .beat_valid   (feat_valid_q),
    .beat_last    (feat_last_q),
    .beat_data    (feat_data_q),
    .feat_ready   (feat_ready),
    .release_map  (release_frame),
    .map_complete (map_complete),
    .length_error (length_error),
    .bank_write   (bank_write),
    .bank_select  (bank_select),
    .bank_address (bank_write_address),
    .bank_data    (bank_write_data)
  );

  feature_banks u_feature_banks (
    .clk           (clk),
    .rst_n           (reset_n),
    .write_enable  (bank_write),
    .write_bank    (bank_select),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data),
    .mbist_enable  (mbist_enable_q),
    .mbist_command (mbist_command_q),
    .mbist_result  (bank_mbist_result)
  );

  // Pose table
  logic         pose_read;
  logic [6:0]   pose_group;
  logic [191:0] pose_read_data;
  logic [35:0]  pose_mbist_result;

  pose_table u_pose_table (
    .clk            (clk),
    .rst_n            (reset_n),
    .write_valid    (pose_valid_q),
    .write_group    (pose_addr_q),
    .write_data     (pose_data_q),
    .pose_ready     (pose_ready),
    .release_table  (release_frame),
    .table_complete (table_complete),
    .read_enable    (pose_read),
    .read_group     (pose_group),
    .read_data      (pose_read_data),
    .mbist_enable   (mbist_enable_q),
    .mbist_command  (mbist_command_q),
    .mbist_result   (pose_mbist_result)
  );

  // Point queue
  logic        start_valid;
  logic        start_ready;
  logic [59:0] start_point;
  logic [15:0] start_seq;
  logic [7:0]  start_frame;
  logic        loop_busy;
  logic        result_valid;
  logic        result_ready;
  logic        gather_idle;
  logic        return_room;
  logic        marker_push;
  logic [7:0]  marker_frame;

  point_queue u_point_queue (
    .clk           (clk),
    .rst_n           (reset_n),
    .point_valid   (point_valid_q),
    .point_marker  (point_marker_q),
    .point_frame   (point_frame_q),
    .point_seq     (point_seq_q),
    .point_xyz     (point_xyz_q),
    .point_ready   (point_ready),
    .frame_loaded  (map_complete && table_complete),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_point   (start_point),
    .start_seq     (start_seq),
    .start_frame   (start_frame),
    .loop_busy     (loop_busy),
    .result_taken  (result_valid && result_ready),
    .gather_idle   (gather_idle),
    .return_room   (return_room),
    .marker_push   (marker_push),
    .marker_frame  (marker_frame),
    .release_frame (release_frame)
  );

  // Projection loop
  logic [15:0] fx;
  logic [15:0] fy;
  logic [15:0] cx;
  logic [15:0] cy;
  logic [6:0]  guess;
  logic        result_painted;
  logic [15:0] result_u;
  logic [15:0] result_v;
  logic [1:0]  result_passes;
  logic [15:0] result_seq;
  logic [7:0]  result_frame;

  projection_loop u_projection_loop (
    .clk            (clk),
    .rst_n            (reset_n),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_point    (start_point),
    .start_seq      (start_seq),
    .start_frame    (start_frame),
    .pose_read      (pose_read),
    .pose_group     (pose_group),
    .pose_data      (pose_read_data),
    .fx             (fx),
    .fy             (fy),
    .cx             (cx),
    .cy             (cy),
    .guess          (guess),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_painted (result_painted),
    .result_u       (result_u),
    .result_v       (result_v),
    .result_passes  (result_passes),
    .result_seq     (result_seq),
    .result_frame   (result_frame),
    .busy           (loop_busy)
  );

  // Bilinear gather
  logic         point_reserved;
  logic         point_dropped;
  logic         record_valid;
  logic [113:0] record;

  bilinear_gather #(
    .LANES (LANES)
  ) u_bilinear_gather (
    .clk            (clk),
    .rst_n            (reset_n),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_painted (result_painted),
    .result_u       (result_u),
    .result_v       (result_v),
    .result_passes  (result_passes),
    .result_seq     (result_seq),
    .result_frame   (result_frame),
    .return_room    (return_room),
    .point_reserved (point_reserved),
    .point_dropped  (point_dropped),
    .bank_read      (bank_read),
    .bank_address   (bank_read_address),
    .bank_data      (bank_read_data),
    .record_valid   (record_valid),
    .record         (record),
    .gather_idle    (gather_idle)
  );

  // Return queue
  logic record_sent;

  return_queue #(
    .DEPTH (RETURN_DEPTH)
  ) u_return_queue (
    .clk              (clk),
    .rst_n              (reset_n),
    .reserve          (point_reserved),
    .record_valid     (record_valid),
    .record           (record),
    .marker_push      (marker_push),
    .marker_frame     (marker_frame),
    .return_room      (return_room),
    .downstream_ready (ret_ready_q),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .record_sent      (record_sent),
    .marker_sent      (release_frame)
  );

  // Registers
  partition_registers u_registers (
    .clk             (clk),
    .rst_n             (reset_n),
    .request_valid   (cfg_valid_q),
    .request_write   (cfg_write_q),
    .request_address (cfg_addr_q),
    .request_data    (cfg_wdata_q),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .fx              (fx),
    .fy              (fy),
    .cx              (cx),
    .cy              (cy),
    .guess           (guess),
    .record_sent     (record_sent),
    .point_dropped   (point_dropped),
    .map_complete    (map_complete),
    .table_complete  (table_complete),
    .length_error    (length_error)
  );

  // BIST status of the lowest failing memory: banks 0 to 7, then pose table 0 to 2
  logic [11*12-1:0] memory_result;
  logic [15:0]      status_next;

  assign memory_result = {pose_mbist_result, bank_mbist_result};

  always_comb begin
    status_next = '0;
    for (int memory = 10; memory >= 0; memory--) begin
      if (memory_result[12*memory]) begin
        status_next = {4'(memory), memory_result[12*memory +: 12]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_status <= '0;
    end else begin
      mbist_status <= status_next;
    end
  end

endmodule
