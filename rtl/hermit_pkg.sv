// Shared sizes and field positions of Hermit-PPU
package hermit_pkg;

  // Gather lanes per partition
  localparam int LANES_DEFAULT = 8;

  // Scan chains per partition
  localparam int SCAN_CHAINS = 44;

  // Image and feature map
  localparam int IMAGE_COLUMNS = 1920;
  localparam int IMAGE_ROWS = 1024;
  localparam int MAP_COLUMNS = 60;
  localparam int MAP_ROWS = 32;
  localparam int MAP_PIXELS = MAP_COLUMNS * MAP_ROWS;
  localparam int BANK_WORDS = 480;
  localparam int POSE_GROUPS = 128;
  localparam int CAMERAS = 4;

  // Smallest depth that projects, 0.5 m in 1/256 m
  localparam int MIN_DEPTH = 128;

  // Radar beat (radar_tdata) and staging word (point_data)
  localparam int POINT_X_LSB = 0;
  localparam int POINT_Y_LSB = 20;
  localparam int POINT_Z_LSB = 40;
  localparam int COORD_BITS = 20;
  localparam int RADAR_TIME_LSB = 60;
  localparam int RADAR_VELOCITY_LSB = 92;
  localparam int RADAR_RCS_LSB = 108;
  localparam int RADAR_FLAGS_LSB = 120;
  localparam int RADAR_EMPTY_BIT = 120;

  localparam int STAGE_SEQ_LSB = 60;
  localparam int STAGE_FRAME_LSB = 76;
  localparam int STAGE_MASK_LSB = 84;
  localparam int STAGE_VELOCITY_LSB = 88;
  localparam int STAGE_RCS_LSB = 104;
  localparam int STAGE_FLAGS_LSB = 116;
  localparam int STAGE_MARKER_BIT = 124;

  // Painted record (ret_data, each half of paint_tdata)
  localparam int RECORD_CHANNELS_LSB = 0;
  localparam int RECORD_SEQ_LSB = 64;
  localparam int RECORD_FRAME_LSB = 80;
  localparam int RECORD_CAMERA_LSB = 88;
  localparam int RECORD_PASSES_LSB = 90;
  localparam int RECORD_MARKER_BIT = 92;
  localparam int RECORD_U_LSB = 93;
  localparam int RECORD_V_LSB = 104;
  localparam int RECORD_VALID_BIT = 127;

  // Odometry entry (256 bits)
  localparam int ODO_X_LSB = 0;
  localparam int ODO_Y_LSB = 24;
  localparam int ODO_Z_LSB = 48;
  localparam int ODO_COS_LSB = 72;
  localparam int ODO_SIN_LSB = 88;
  localparam int ODO_DX_LSB = 104;
  localparam int ODO_DY_LSB = 120;
  localparam int ODO_DZ_LSB = 136;
  localparam int ODO_DCOS_LSB = 152;
  localparam int ODO_DSIN_LSB = 168;

  // Pose word (192 bits): r00 r01 r02 r10 r11 r12 r20 r21 r22 t0 t1 t2, 16 bits each from bit 0
  localparam int POSE_BITS = 192;

  // Partition register bus
  localparam int CFG_ADDR_BITS = 8;

  // Memory BIST command bus
  localparam int MBIST_ADDR_BITS = 8;
  localparam int MBIST_ELEMENT_BITS = 3;
  localparam int MBIST_MEMORY_BITS = 4;

endpackage
