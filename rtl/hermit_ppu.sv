// Hermit-PPU top: the spine units, four camera partitions and the registers between them
//
// Every top-level register runs on phase clock 0, and camera k on phase clock k. Signals that
// leave a partition are registered once in the spine here. Signals that enter a partition already
// leave a register of the spine unit that drives them (dispatcher, pose interpolator, packer,
// register port, feature skid), except the BIST command, which gets a spine stage of its own. So
// every partition bus is registered once on each side, and no handshake loop gets more than the
// one spine register.
module hermit_ppu
  import hermit_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         radar_tvalid,
  output logic         radar_tready,
  input  logic         radar_tlast,
  input  logic [127:0] radar_tdata,

  input  logic         feat0_valid,
  input  logic         feat1_valid,
  input  logic         feat2_valid,
  input  logic         feat3_valid,
  output logic         feat0_ready,
  output logic         feat1_ready,
  output logic         feat2_ready,
  output logic         feat3_ready,
  input  logic [63:0]  feat0_data,
  input  logic [63:0]  feat1_data,
  input  logic [63:0]  feat2_data,
  input  logic [63:0]  feat3_data,
  input  logic         feat0_last,
  input  logic         feat1_last,
  input  logic         feat2_last,
  input  logic         feat3_last,

  output logic         paint_tvalid,
  input  logic         paint_tready,
  output logic         paint_tlast,
  output logic [255:0] paint_tdata,

  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4*hermit_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [4*hermit_pkg::SCAN_CHAINS-1:0] scan_out,
  output logic         scan_phase
);

  localparam int CHAINS = SCAN_CHAINS;

  // Clocks and resets
  logic               core_rst_sync_n;
  logic               reg_rst_sync_n;
  logic [CAMERAS-1:0] phase_clk;
  logic               top_clk;
  logic               scan_enable;
  logic               reg_clk_muxed;
  logic               tck_muxed;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_sync_n)
  );

  clock_control u_clock_control (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .reg_clk       (reg_clk),
    .tck           (tck),
    .phase_clk     (phase_clk),
    .scan_enable   (scan_enable),
    .scan_phase    (scan_phase),
    .reg_clk_muxed (reg_clk_muxed),
    .tck_muxed     (tck_muxed)
  );

  assign top_clk = phase_clk[0];

  reset_sync u_reg_reset (
    .clk         (reg_clk_muxed),
    .rst_n_async (reg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (reg_rst_sync_n)
  );

  // Partition resets, two registers on each partition's own clock
  logic [CAMERAS-1:0] partition_rst_n;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_partition_reset
    logic [1:0] reset_pipe;

    always_ff @(posedge phase_clk[k]) begin
      reset_pipe <= {reset_pipe[0], core_rst_sync_n};
    end

    assign partition_rst_n[k] = reset_pipe[1];
  end

  // Unit resets
  // The synchronized core reset reaches only the registers that must act in
  // the first cycle of a reset (the feature and paint handshakes, the port
  // openings and the startup count), the partition reset pipes and one root
  // register. The root feeds one reset register for each unit, placed next to
  // the unit's own registers, so a unit enters and leaves reset two cycles after
  // the synchronizer. Each register sits in a kept procedure of its own,
  // because synthesis would otherwise merge these equal registers into one that
  // reaches every unit through a long buffer chain.
  logic unit_root_rst_n;
  logic intake_rst_n;
  logic dispatcher_rst_n;
  logic odometry_rst_n;
  logic pose_rst_n;
  logic registers_rst_n;
  logic port_rst_n;
  logic mbist_rst_n;
  logic broadcast_rst_n;

  (* keep *) always_ff @(posedge top_clk) begin
    unit_root_rst_n <= core_rst_sync_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    intake_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    dispatcher_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    odometry_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    pose_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    registers_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    port_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    mbist_rst_n <= unit_root_rst_n;
  end

  (* keep *) always_ff @(posedge top_clk) begin
    broadcast_rst_n <= unit_root_rst_n;
  end

  // Radar and feature ports stay closed for eight cycles after the core reset ends
  logic [3:0] startup_count;
  logic       core_open;

  always_ff @(posedge top_clk) begin
    if (!core_rst_sync_n) begin
      startup_count <= '0;
    end else if (!core_open) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  assign core_open = startup_count[3];

  // Copies of core_open next to the radar pins and each feature port, because
  // the ports sit at both ends of the spine. Each copy rises with the count's
  // last step and clears as soon as the core reset asserts, so that no port
  // takes a beat at the edge after the assertion.
  logic               radar_open;
  logic [CAMERAS-1:0] feature_open;

  (* keep *) always_ff @(posedge top_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      radar_open <= 1'b0;
    end else if (startup_count == 4'd7) begin
      radar_open <= 1'b1;
    end
  end

  for (genvar k = 0; k < CAMERAS; k++) begin : g_feature_open
    (* keep *) always_ff @(posedge top_clk or negedge core_rst_sync_n) begin
      if (!core_rst_sync_n) begin
        feature_open[k] <= 1'b0;
      end else if (startup_count == 4'd7) begin
        feature_open[k] <= 1'b1;
      end
    end
  end

  // Partition buses: at the partition pins
  logic [CAMERAS-1:0]         feat_valid;
  logic [CAMERAS-1:0]         feat_ready;
  logic [CAMERAS*64-1:0]      feat_data;
  logic [CAMERAS-1:0]         feat_last;
  logic [CAMERAS-1:0]         point_valid;
  logic [CAMERAS-1:0]         point_ready;
  logic [CAMERAS*128-1:0]     point_data;
  logic [CAMERAS-1:0]         ret_valid;
  logic [CAMERAS-1:0]         ret_ready;
  logic [CAMERAS*128-1:0]     ret_data;
  logic [CAMERAS-1:0]         pose_valid;
  logic [CAMERAS*7-1:0]       pose_addr;
  logic [CAMERAS*POSE_BITS-1:0] pose_data;
  logic [CAMERAS-1:0]         pose_ready;
  logic [CAMERAS-1:0]         cfg_valid;
  logic                       cfg_write;
  logic [CFG_ADDR_BITS-1:0]   cfg_addr;
  logic [31:0]                cfg_wdata;
  logic [CAMERAS-1:0]         cfg_ack;
  logic [CAMERAS*32-1:0]      cfg_rdata;
  logic [CAMERAS*16-1:0]      mbist_status;
  logic [CAMERAS*CHAINS-1:0]  partition_scan_out_unused;

  // Partition buses: spine side
  logic [CAMERAS-1:0]         point_ready_spine;
  logic [CAMERAS-1:0]         ret_valid_spine;
  logic [CAMERAS*128-1:0]     ret_data_spine;
  logic [CAMERAS-1:0]         pose_ready_spine;
  logic [CAMERAS-1:0]         cfg_ack_spine;
  logic [CAMERAS*32-1:0]      cfg_rdata_spine;
  logic [CAMERAS*16-1:0]      mbist_status_spine;
  logic                       mbist_enable;
  logic [16:0]                mbist_command;
  logic                       mbist_enable_spine;
  logic [16:0]                mbist_command_spine;

  // Spine registers of each partition, with a reset register of their own
  // next to the partition's pins. Data and status are sampled only with their
  // valid or acknowledge, or long after a reset, so they take no reset.
  for (genvar k = 0; k < CAMERAS; k++) begin : g_spine
    logic spine_rst_n;

    (* keep *) always_ff @(posedge top_clk) begin
      spine_rst_n <= unit_root_rst_n;
    end

    always_ff @(posedge top_clk) begin
      if (!spine_rst_n) begin
        point_ready_spine[k] <= 1'b0;
        ret_valid_spine[k] <= 1'b0;
        pose_ready_spine[k] <= 1'b0;
        cfg_ack_spine[k] <= 1'b0;
      end else begin
        point_ready_spine[k] <= point_ready[k];
        ret_valid_spine[k] <= ret_valid[k];
        pose_ready_spine[k] <= pose_ready[k];
        cfg_ack_spine[k] <= cfg_ack[k];
      end
    end

    always_ff @(posedge top_clk) begin
      ret_data_spine[k*128 +: 128] <= ret_data[k*128 +: 128];
      cfg_rdata_spine[k*32 +: 32] <= cfg_rdata[k*32 +: 32];
      mbist_status_spine[k*16 +: 16] <= mbist_status[k*16 +: 16];
    end
  end

  // One stage of the BIST command broadcast, counted in the engine's pipeline
  always_ff @(posedge top_clk) begin
    if (!broadcast_rst_n) begin
      mbist_enable_spine <= 1'b0;
      mbist_command_spine <= '0;
    end else begin
      mbist_enable_spine <= mbist_enable;
      mbist_command_spine <= mbist_command;
    end
  end

  // Feature pins
  logic [CAMERAS-1:0]    feat_pin_valid;
  logic [CAMERAS-1:0]    feat_pin_ready;
  logic [CAMERAS*64-1:0] feat_pin_data;
  logic [CAMERAS-1:0]    feat_pin_last;

  assign feat_pin_valid = {feat3_valid, feat2_valid, feat1_valid, feat0_valid};
  assign feat_pin_data = {feat3_data, feat2_data, feat1_data, feat0_data};
  assign feat_pin_last = {feat3_last, feat2_last, feat1_last, feat0_last};
  assign feat0_ready = feat_pin_ready[0];
  assign feat1_ready = feat_pin_ready[1];
  assign feat2_ready = feat_pin_ready[2];
  assign feat3_ready = feat_pin_ready[3];

  for (genvar k = 0; k < CAMERAS; k++) begin : g_feature
    feature_skid u_skid (
      .clk        (top_clk),
      .rst_n      (core_rst_sync_n),
      .open       (feature_open[k]),
      .pin_valid  (feat_pin_valid[k]),
      .pin_ready  (feat_pin_ready[k]),
      .pin_data   (feat_pin_data[k*64 +: 64]),
      .pin_last   (feat_pin_last[k]),
      .feat_valid (feat_valid[k]),
      .feat_ready (feat_ready[k]),
      .feat_data  (feat_data[k*64 +: 64]),
      .feat_last  (feat_last[k])
    );
  end

  // Radar intake, staging and dispatch
  logic [CAMERAS-1:0]       camera_enable;
  logic [CAMERAS*4*48-1:0]  planes;
  logic [CAMERAS*240-1:0]   geometry;
  logic                     intake_odo_req;
  logic [5:0]               intake_odo_index;
  logic                     intake_odo_grant;
  logic                     pose_odo_req;
  logic [5:0]               pose_odo_index;
  logic                     pose_odo_grant;
  logic [255:0]             odo_data;
  logic                     frame_valid;
  logic                     frame_ready;
  logic [31:0]              frame_time;
  logic [7:0]               frame_number;
  logic [109:0]             frame_pose;
  logic                     stage_valid;
  logic                     stage_ready;
  logic [127:0]             stage_data;
  logic [7:0]               intake_frame;
  logic [31:0]              points_accepted;
  logic [7:0]               frames_done;
  logic [11:0]              staging_mbist;
  logic [11:0]              odometry_mbist;
  logic [11:0]              packer_mbist;

  // The intake counts a beat when its tvalid and tready are both high, so gating both keeps the
  // pins and the intake in step while the port is closed.
  logic intake_tvalid;
  logic intake_tready;

  assign intake_tvalid = radar_tvalid && radar_open;
  assign radar_tready = intake_tready && radar_open;

  radar_intake u_intake (
    .clk             (top_clk),
    .rst_n           (intake_rst_n),
    .radar_tvalid    (intake_tvalid),
    .radar_tready    (intake_tready),
    .radar_tdata     (radar_tdata),
    .radar_tlast     (radar_tlast),
    .camera_enable   (camera_enable),
    .planes          (planes),
    .odo_req         (intake_odo_req),
    .odo_index       (intake_odo_index),
    .odo_grant       (intake_odo_grant),
    .odo_data        (odo_data),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_time      (frame_time),
    .frame_number    (frame_number),
    .frame_pose      (frame_pose),
    .stage_valid     (stage_valid),
    .stage_ready     (stage_ready),
    .stage_data      (stage_data),
    .intake_frame    (intake_frame),
    .points_accepted (points_accepted)
  );

  point_dispatcher u_dispatcher (
    .clk           (top_clk),
    .rst_n         (dispatcher_rst_n),
    .stage_valid   (stage_valid),
    .stage_ready   (stage_ready),
    .stage_data    (stage_data),
    .point_valid   (point_valid),
    .point_ready   (point_ready_spine),
    .point_data    (point_data),
    .mbist_enable  (mbist_enable),
    .mbist_command (mbist_command),
    .mbist_result  (staging_mbist)
  );

  // Odometry and poses
  logic        odo_valid;
  logic        odo_write;
  logic [3:0]  odo_address;
  logic [31:0] odo_wdata;
  logic        odo_ack;
  logic [31:0] odo_rdata;

  odometry_history u_odometry (
    .clk           (top_clk),
    .rst_n         (odometry_rst_n),
    .reg_valid     (odo_valid),
    .reg_write     (odo_write),
    .reg_address   (odo_address),
    .reg_wdata     (odo_wdata),
    .reg_ack       (odo_ack),
    .reg_rdata     (odo_rdata),
    .intake_req    (intake_odo_req),
    .intake_index  (intake_odo_index),
    .intake_grant  (intake_odo_grant),
    .pose_req      (pose_odo_req),
    .pose_index    (pose_odo_index),
    .pose_grant    (pose_odo_grant),
    .odo_data      (odo_data),
    .mbist_enable  (mbist_enable),
    .mbist_command (mbist_command),
    .mbist_result  (odometry_mbist)
  );

  pose_interpolator u_pose (
    .clk          (top_clk),
    .rst_n        (pose_rst_n),
    .frame_valid  (frame_valid),
    .frame_ready  (frame_ready),
    .frame_time   (frame_time),
    .frame_number (frame_number),
    .frame_pose   (frame_pose),
    .odo_req      (pose_odo_req),
    .odo_index    (pose_odo_index),
    .odo_grant    (pose_odo_grant),
    .odo_data     (odo_data),
    .geometry     (geometry),
    .pose_ready   (pose_ready_spine),
    .pose_valid   (pose_valid),
    .pose_addr    (pose_addr),
    .pose_data    (pose_data)
  );

  // Painted output
  painted_packer u_packer (
    .clk           (top_clk),
    .rst_n         (core_rst_sync_n),
    .ret_valid     (ret_valid_spine),
    .ret_ready     (ret_ready),
    .ret_data      (ret_data_spine),
    .paint_tvalid  (paint_tvalid),
    .paint_tready  (paint_tready),
    .paint_tdata   (paint_tdata),
    .paint_tlast   (paint_tlast),
    .frames_done   (frames_done),
    .mbist_enable  (mbist_enable),
    .mbist_command (mbist_command),
    .mbist_result  (packer_mbist)
  );

  // Registers
  logic        request_valid;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic [31:0] response_rdata;

  register_port u_register_port (
    .reg_clk         (reg_clk_muxed),
    .reg_rst_n       (reg_rst_sync_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk             (top_clk),
    .rst_n           (port_rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata)
  );

  top_registers u_registers (
    .clk             (top_clk),
    .rst_n           (registers_rst_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .camera_enable   (camera_enable),
    .geometry        (geometry),
    .planes          (planes),
    .frames_done     (frames_done),
    .intake_frame    (intake_frame),
    .points_accepted (points_accepted),
    .odo_valid       (odo_valid),
    .odo_write       (odo_write),
    .odo_address     (odo_address),
    .odo_wdata       (odo_wdata),
    .odo_ack         (odo_ack),
    .odo_rdata       (odo_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack_spine),
    .cfg_rdata       (cfg_rdata_spine)
  );

  // Test access and memory BIST
  logic         bist_enable;
  logic         bist_start;
  logic [1:0]   bist_background;
  logic [191:0] bist_program;
  logic [31:0]  bist_status;

  tap_controller u_tap (
    .tck             (tck_muxed),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_enable     (bist_enable),
    .bist_start      (bist_start),
    .bist_background (bist_background),
    .bist_program    (bist_program),
    .bist_status     (bist_status)
  );

  mbist_engine u_mbist (
    .clk              (top_clk),
    .rst_n            (mbist_rst_n),
    .bist_enable      (bist_enable),
    .bist_start       (bist_start),
    .background       (bist_background),
    .bist_program     (bist_program),
    .mbist_enable     (mbist_enable),
    .mbist_command    (mbist_command),
    .top_results      ({packer_mbist, odometry_mbist, staging_mbist}),
    .partition_status (mbist_status_spine),
    .status           (bist_status)
  );

  // Camera partitions. The chains are stitched in the layout, so the top's scan outputs are tied
  // low here and the partitions' scan outputs are left to that step.
  assign scan_out = '0;

  camera_partition u_camera0 (
    .clk           (phase_clk[0]),
    .rst_n         (partition_rst_n[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[0*CHAINS +: CHAINS]),
    .scan_out      (partition_scan_out_unused[0*CHAINS +: CHAINS]),
    .feat_valid    (feat_valid[0]),
    .feat_ready    (feat_ready[0]),
    .feat_last     (feat_last[0]),
    .feat_data     (feat_data[0*64 +: 64]),
    .point_valid   (point_valid[0]),
    .point_ready   (point_ready[0]),
    .point_data    (point_data[0*128 +: 128]),
    .ret_valid     (ret_valid[0]),
    .ret_ready     (ret_ready[0]),
    .ret_data      (ret_data[0*128 +: 128]),
    .pose_valid    (pose_valid[0]),
    .pose_addr     (pose_addr[0*7 +: 7]),
    .pose_data     (pose_data[0*POSE_BITS +: POSE_BITS]),
    .pose_ready    (pose_ready[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[0]),
    .cfg_rdata     (cfg_rdata[0*32 +: 32]),
    .mbist_enable  (mbist_enable_spine),
    .mbist_command (mbist_command_spine),
    .mbist_status  (mbist_status[0*16 +: 16])
  );

  camera_partition u_camera1 (
    .clk           (phase_clk[1]),
    .rst_n         (partition_rst_n[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[1*CHAINS +: CHAINS]),
    .scan_out      (partition_scan_out_unused[1*CHAINS +: CHAINS]),
    .feat_valid    (feat_valid[1]),
    .feat_ready    (feat_ready[1]),
    .feat_last     (feat_last[1]),
    .feat_data     (feat_data[1*64 +: 64]),
    .point_valid   (point_valid[1]),
    .point_ready   (point_ready[1]),
    .point_data    (point_data[1*128 +: 128]),
    .ret_valid     (ret_valid[1]),
    .ret_ready     (ret_ready[1]),
    .ret_data      (ret_data[1*128 +: 128]),
    .pose_valid    (pose_valid[1]),
    .pose_addr     (pose_addr[1*7 +: 7]),
    .pose_data     (pose_data[1*POSE_BITS +: POSE_BITS]),
    .pose_ready    (pose_ready[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[1]),
    .cfg_rdata     (cfg_rdata[1*32 +: 32]),
    .mbist_enable  (mbist_enable_spine),
    .mbist_command (mbist_command_spine),
    .mbist_status  (mbist_status[1*16 +: 16])
  );

  camera_partition u_camera2 (
    .clk           (phase_clk[2]),
    .rst_n         (partition_rst_n[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[2*CHAINS +: CHAINS]),
    .scan_out      (partition_scan_out_unused[2*CHAINS +: CHAINS]),
    .feat_valid    (feat_valid[2]),
    .feat_ready    (feat_ready[2]),
    .feat_last     (feat_last[2]),
    .feat_data     (feat_data[2*64 +: 64]),
    .point_valid   (point_valid[2]),
    .point_ready   (point_ready[2]),
    .point_data    (point_data[2*128 +: 128]),
    .ret_valid     (ret_valid[2]),
    .ret_ready     (ret_ready[2]),
    .ret_data      (ret_data[2*128 +: 128]),
    .pose_valid    (pose_valid[2]),
    .pose_addr     (pose_addr[2*7 +: 7]),
    .pose_data     (pose_data[2*POSE_BITS +: POSE_BITS]),
    .pose_ready    (pose_ready[2]),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[2]),
    .cfg_rdata     (cfg_rdata[2*32 +: 32]),
    .mbist_enable  (mbist_enable_spine),
    .mbist_command (mbist_command_spine),
    .mbist_status  (mbist_status[2*16 +: 16])
  );

  camera_partition u_camera3 (
    .clk           (phase_clk[3]),
    .rst_n         (partition_rst_n[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_enable),
    .scan_in       (scan_in[3*CHAINS +: CHAINS]),
    .scan_out      (partition_scan_out_unused[3*CHAINS +: CHAINS]),
    .feat_valid    (feat_valid[3]),
    .feat_ready    (feat_ready[3]),
    .feat_last     (feat_last[3]),
    .feat_data     (feat_data[3*64 +: 64]),
    .point_valid   (point_valid[3]),
    .point_ready   (point_ready[3]),
    .point_data    (point_data[3*128 +: 128]),
    .ret_valid     (ret_valid[3]),
    .ret_ready     (ret_ready[3]),
    .ret_data      (ret_data[3*128 +: 128]),
    .pose_valid    (pose_valid[3]),
    .pose_addr     (pose_addr[3*7 +: 7]),
    .pose_data     (pose_data[3*POSE_BITS +: POSE_BITS]),
    .pose_ready    (pose_ready[3]),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack[3]),
    .cfg_rdata     (cfg_rdata[3*32 +: 32]),
    .mbist_enable  (mbist_enable_spine),
    .mbist_command (mbist_command_spine),
    .mbist_status  (mbist_status[3*16 +: 16])
  );

endmodule
