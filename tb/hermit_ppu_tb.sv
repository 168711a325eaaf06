`timescale 1ns / 1ps

// Top-level testbench of hermit_ppu. Most tests load one case from
// tests/cases/<case>/, write its registers, stream its radar frames and
// feature maps into the block, and check every painted record, the frame
// order on paint_ and the per-camera counters against the case. The tests
// differ in timing, in the resets and TAP work done around the traffic, and
// in the figures they print.

module hermit_ppu_tb;

  // Register map
  localparam logic [15:0] AddressId = 16'h0000;
  localparam logic [15:0] AddressControl = 16'h0001;
  localparam logic [15:0] AddressStatus = 16'h0002;
  localparam logic [15:0] AddressPoints = 16'h0003;
  localparam logic [15:0] AddressOdometryIndex = 16'h0004;
  localparam logic [15:0] AddressOdometryLoad = 16'h0005;
  localparam logic [15:0] AddressOdometryData = 16'h0008;
  localparam logic [15:0] AddressCameraBase = 16'h0100;
  localparam logic [15:0] AddressPartitionBase = 16'h1000;
  localparam logic [7:0] OffsetFx = 8'h00;
  localparam logic [7:0] OffsetGuess = 8'h04;
  localparam logic [7:0] OffsetPainted = 8'h08;
  localparam logic [7:0] OffsetDropped = 8'h09;
  localparam logic [7:0] OffsetPartitionStatus = 8'h0A;
  localparam logic [15:0] SweepRegister = 16'h016C;
  localparam logic [31:0] IdValue = 32'h4850_5055;
  localparam logic [31:0] IdcodeValue = 32'h1C0D_E03F;

  // TAP instructions
  localparam logic [3:0] InstructionIdcode = 4'b0001;
  localparam logic [3:0] InstructionProgram = 4'b0100;
  localparam logic [3:0] InstructionControl = 4'b0101;
  localparam logic [3:0] InstructionStatus = 4'b0110;
  localparam logic [3:0] InstructionBypass = 4'b1111;

  localparam int PixelsPerMap = 1920;
  localparam real RegPeriodNs = 5.0;
  localparam real TckPeriodNs = 20.0;
  localparam int CoreResetCycles = 16;
  localparam int RegResetCycles = 8;
  localparam real TapResetNs = 20.0;
  localparam int ReadyHoldCycles = 8;
  localparam longint StallLimit = 30000;
  localparam int SweepCycles = 24;
  localparam int SparseGapCycles = 40;
  localparam int MapDelayCycles = 300;
  localparam int LateFrames = 8;
  localparam int ReleaseCycles = 200;

  // Clocks and resets
  real core_period_ns = 1.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic tck_run = 1'b1;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Ports
  logic radar_tvalid = 1'b0;
  logic radar_tready;
  logic [127:0] radar_tdata = '0;
  logic radar_tlast = 1'b0;
  logic feat_valid [4] = '{default: 1'b0};
  logic feat_ready [4];
  logic [63:0] feat_data [4] = '{default: 64'h0};
  logic feat_last [4] = '{default: 1'b0};
  logic paint_tvalid;
  logic paint_tready = 1'b1;
  logic [255:0] paint_tdata;
  logic paint_tlast;
  logic csr_req;
  logic csr_we;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [175:0] scan_in = '0;
  logic [175:0] scan_out;
  logic scan_phase;

  hermit_ppu dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .radar_tvalid (radar_tvalid),
    .radar_tready (radar_tready),
    .radar_tdata  (radar_tdata),
    .radar_tlast  (radar_tlast),
    .feat0_valid  (feat_valid[0]),
    .feat0_ready  (feat_ready[0]),
    .feat0_data   (feat_data[0]),
    .feat0_last   (feat_last[0]),
    .feat1_valid  (feat_valid[1]),
    .feat1_ready  (feat_ready[1]),
    .feat1_data   (feat_data[1]),
    .feat1_last   (feat_last[1]),
    .feat2_valid  (feat_valid[2]),
    .feat2_ready  (feat_ready[2]),
    .feat2_data   (feat_data[2]),
    .feat2_last   (feat_last[2]),
    .feat3_valid  (feat_valid[3]),
    .feat3_ready  (feat_ready[3]),
    .feat3_data   (feat_data[3]),
    .feat3_last   (feat_last[3]),
    .paint_tvalid (paint_tvalid),
    .paint_tready (paint_tready),
    .paint_tdata  (paint_tdata),
    .paint_tlast  (paint_tlast),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_phase   (scan_phase)
  );

  csr_master u_csr (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  tap_master u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  paint_checker u_paint (
    .clk    (core_clk),
    .tvalid (paint_tvalid),
    .tready (paint_tready),
    .tdata  (paint_tdata),
    .tlast  (paint_tlast)
  );

  // Run options
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  int late_camera = 1;
  int late_cycles = 2000;
  real time_limit_ns = 3.0e6;

  // Case contents
  logic [31:0] meta [int];
  logic [47:0] register_writes [int];
  logic [128:0] radar_beats [int];
  logic [63:0] pixels0 [int];
  logic [63:0] pixels1 [int];
  logic [63:0] pixels2 [int];
  logic [63:0] pixels3 [int];
  logic [127:0] expected_records [int];
  int unsigned case_writes = 0;
  int unsigned case_beats = 0;
  int unsigned case_records = 0;
  int unsigned case_frames = 0;
  int unsigned case_points = 0;
  int unsigned case_maps [4] = '{default: 0};
  int unsigned case_painted [4] = '{default: 0};
  int unsigned case_dropped [4] = '{default: 0};

  // Register model
  logic [31:0] register_model [int unsigned];
  logic [255:0] odometry_entry [64];
  bit odometry_known [64];
  logic [255:0] odometry_holding = '0;
  bit holding_known = 1'b1;
  logic [5:0] odometry_index = '0;

  // Totals since the last core reset
  int unsigned painted_total [4] = '{default: 0};
  int unsigned dropped_total [4] = '{default: 0};
  int unsigned maps_total [4] = '{default: 0};
  int unsigned frames_total = 0;
  int unsigned points_total = 0;

  // Traffic state
  bit random_timing = 1'b0;
  bit sparse_radar = 1'b0;
  bit random_ready = 1'b0;
  bit late_map = 1'b0;
  logic [31:0] unmarked_maps = '0;
  bit lead_frame = 1'b0;
  int unsigned pass_frames = 0;
  bit length_error_expected [4] = '{default: 1'b0};
  bit traffic_abort = 1'b0;
  int unsigned maps_taken [4] = '{default: 0};
  int unsigned beats_taken = 0;
  realtime last_feature_time = 0.0;
  longint last_map_cycle [4] = '{default: -10};
  longint cycle = 0;
  longint last_progress = 0;
  int unsigned stall_left = 0;
  int unsigned random_state = 32'h2545_F491;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic real random_fraction();
    return real'(random_below(1000) + 1) / 1002.0;
  endfunction

  function automatic logic [15:0] partition_address(input int camera, input logic [7:0] offset);
    return AddressPartitionBase + 16'(camera * 256) + 16'(offset);
  endfunction

  function automatic logic [63:0] pixel(input int camera, input int index);
    case (camera)
      0: return pixels0[index];
      1: return pixels1[index];
      2: return pixels2[index];
      default: return pixels3[index];
    endcase
  endfunction

  function automatic int pixel_count(input int camera);
    case (camera)
      0: return pixels0.num();
      1: return pixels1.num();
      2: return pixels2.num();
      default: return pixels3.num();
    endcase
  endfunction

  // Clocks
  initial begin
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.37 * RegPeriodNs);
    forever begin
      #(RegPeriodNs / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // tck parks low while tck_run is 0
  initial begin
    #(0.61 * TckPeriodNs);
    forever begin
      #(TckPeriodNs / 2.0);
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Core reset rules: outputs quiet from the second edge of a core reset to
  // the eighth edge after its release, and no transfer in that time.
  // scan_phase leaves a register, so it may stay high for a cycle after
  // test_mode falls.
  realtime core_change_time = 0.0;
  logic test_mode_before = 1'b0;
  int unsigned core_low_edges = 0;
  int unsigned core_high_edges = 1000;
  always @(posedge core_clk) begin
    if ($realtime > core_change_time) begin
      if (!core_rst_n) begin
        core_low_edges = core_low_edges + 1;
        core_high_edges = 0;
        if (core_low_edges >= 2) check_quiet("while core_rst_n is low");
      end else begin
        core_low_edges = 0;
        if (core_high_edges < 1000) core_high_edges = core_high_edges + 1;
        if (core_high_edges <= ReadyHoldCycles) check_quiet("in the 8 cycles after core_rst_n");
        if (core_high_edges > ReadyHoldCycles && scan_phase && !test_mode && !test_mode_before)
          fail("scan_phase high outside test mode");
      end
    end
    test_mode_before = test_mode;
  end

  // A reset edge that falls on a clock edge has no defined first cycle, so it
  // is moved 20 ps away from any core_clk edge.
  task automatic set_core_reset(input logic level);
    real half;
    real phase;
    half = core_period_ns / 2.0;
    phase = $realtime - half * $floor($realtime / half);
    if (phase < 0.01 || phase > half - 0.01) #0.02;
    core_rst_n = level;
    core_change_time = $realtime;
  endtask

  task automatic check_quiet(input string when);
    if (radar_tready) fail($sformatf("radar_tready high %s", when));
    if (paint_tvalid) fail($sformatf("paint_tvalid high %s", when));
    for (int k = 0; k < 4; k++) begin
      if (feat_ready[k]) fail($sformatf("feat%0d_ready high %s", k, when));
    end
  endtask

  // Watchdog
  int unsigned csr_seen = 0;
  int unsigned tap_seen = 0;
  always @(posedge core_clk) begin
    if ((radar_tvalid && radar_tready) || (paint_tvalid && paint_tready) || csr_seen != u_csr.accesses ||
        tap_seen != u_tap.steps || !core_rst_n || !reg_rst_n)
      last_progress <= cycle;
    for (int k = 0; k < 4; k++) begin
      if (feat_valid[k] && feat_ready[k]) last_progress <= cycle;
    end
    csr_seen <= u_csr.accesses;
    tap_seen <= u_tap.steps;
    if (cycle - last_progress > StallLimit) fail($sformatf("no transfer on any port for %0d cycles", StallLimit));
    if ($realtime > time_limit_ns) fail($sformatf("run longer than %0.0f ns", time_limit_ns));
  end

  // paint_tready
  always @(negedge core_clk) begin
    if (!random_ready) begin
      paint_tready = 1'b1;
    end else if (stall_left > 0) begin
      paint_tready = 1'b0;
      stall_left--;
    end else if (random_below(300) == 0) begin
      paint_tready = 1'b0;
      stall_left = 20 + random_below(100);
    end else begin
      paint_tready = random_below(4) != 0;
    end
  end

  // Case loading
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    meta.delete();
    register_writes.delete();
    radar_beats.delete();
    pixels0.delete();
    pixels1.delete();
    pixels2.delete();
    pixels3.delete();
    expected_records.delete();

    $readmemh({folder, "meta.hex"}, meta);
    if (meta.num() != 16) fail($sformatf("%smeta.hex missing or not 16 lines", folder));
    case_writes = meta[0];
    case_beats = meta[1];
    case_records = meta[2];
    case_frames = meta[3];
    for (int k = 0; k < 4; k++) begin
      case_maps[k] = meta[4 + k];
      case_painted[k] = meta[8 + k];
      case_dropped[k] = meta[12 + k];
    end

    if (case_writes > 0) $readmemh({folder, "regs.hex"}, register_writes);
    if (register_writes.num() != int'(case_writes)) fail("regs.hex does not hold meta line 0 writes");
    if (case_beats > 0) $readmemh({folder, "radar.hex"}, radar_beats);
    if (radar_beats.num() != int'(case_beats)) fail("radar.hex does not hold meta line 1 beats");
    if (case_records > 0) $readmemh({folder, "expected.hex"}, expected_records);
    if (expected_records.num() != int'(case_records)) fail("expected.hex does not hold meta line 2 records");
    if (case_maps[0] > 0) $readmemh({folder, "feat0.hex"}, pixels0);
    if (case_maps[1] > 0) $readmemh({folder, "feat1.hex"}, pixels1);
    if (case_maps[2] > 0) $readmemh({folder, "feat2.hex"}, pixels2);
    if (case_maps[3] > 0) $readmemh({folder, "feat3.hex"}, pixels3);
    for (int k = 0; k < 4; k++) begin
      if (pixel_count(k) != int'(case_maps[k]) * PixelsPerMap)
        fail($sformatf("feat%0d.hex does not hold %0d maps", k, case_maps[k]));
    end
    if (case_frames == 0 || case_frames > 255) fail("meta line 3 must give 1 to 255 frames");

    // points in the radar stream
    case_points = 0;
    for (int i = 0; i < int'(case_beats); i++) begin
      if (!radar_beats[i][120]) case_points++;
    end
    foreach (expected_records[i]) begin
      if (!expected_records[i][127]) fail($sformatf("expected.hex line %0d has no valid bit", i));
      if (32'(expected_records[i][87:80]) >= case_frames) fail($sformatf("expected.hex line %0d is past the last frame", i));
    end
    $display("case %s: %0d writes, %0d beats, %0d points, %0d records, %0d frames, maps %0d %0d %0d %0d",
             case_name, case_writes, case_beats, case_points, case_records, case_frames,
             case_maps[0], case_maps[1], case_maps[2], case_maps[3]);
  endtask

  // Register model updates
  function automatic bit is_odometry_address(input logic [15:0] address);
    return address == AddressOdometryIndex || address == AddressOdometryLoad ||
           (address >= AddressOdometryData && address <= AddressOdometryData + 7);
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    int word;
    if (address == AddressOdometryIndex) begin
      odometry_index = data[5:0];
    end else if (address == AddressOdometryLoad) begin
      odometry_holding = odometry_entry[odometry_index];
      holding_known = odometry_known[odometry_index];
    end else if (address >= AddressOdometryData && address <= AddressOdometryData + 7) begin
      word = int'(address[2:0]);
      odometry_holding[32 * word +: 32] = data;
      if (word == 7) begin
        odometry_entry[odometry_index] = odometry_holding;
        odometry_known[odometry_index] = holding_known;
        odometry_index = odometry_index + 6'd1;
      end
    end else begin
      register_model[32'(address)] = data;
    end
  endfunction

  // The core reset keeps ODO_INDEX and the holding register with the history.
  function automatic void model_core_reset();
    register_model.delete();
    for (int k = 0; k < 4; k++) begin
      painted_total[k] = 0;
      dropped_total[k] = 0;
      maps_total[k] = 0;
      length_error_expected[k] = 1'b0;
    end
    frames_total = 0;
    points_total = 0;
  endfunction

  // The memories belong to the BIST during a run, so the history is gone.
  function automatic void model_bist();
    for (int s = 0; s < 64; s++) odometry_known[s] = 1'b0;
  endfunction

  function automatic logic [31:0] documented_mask(input logic [15:0] address);
    logic [7:0] offset;
    if (address == AddressControl) return 32'h0000_000F;
    if (address >= AddressCameraBase && address < AddressCameraBase + 16'h0080) begin
      offset = {3'b0, address[4:0]};
      if (offset <= 8'h0B) return 32'h0000_FFFF;
      if (offset == 8'h0C) return 32'hFFFF_FFFF;
      if (offset == 8'h0D) return 32'h0000_FFFF;
      if (offset >= 8'h10 && offset <= 8'h17) return 32'h00FF_FFFF;
      return 32'h0;
    end
    if (address >= AddressPartitionBase && address < AddressPartitionBase + 16'h0400) begin
      offset = address[7:0];
      if (offset <= 8'h03) return 32'h0000_FFFF;
      if (offset == OffsetGuess) return 32'h0000_007F;
      return 32'h0;
    end
    return 32'h0;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    u_csr.write(address, data);
    model_write(address, data);
  endtask

  // A core reset keeps the odometry history and a BIST run keeps the
  // registers, so each needs only the other part written again.
  task automatic apply_registers(input bit odometry, input bit others);
    logic [15:0] address;
    if (odometry) write_register(AddressOdometryIndex, 32'h0);
    for (int i = 0; i < int'(case_writes); i++) begin
      address = register_writes[i][47:32];
      if (is_odometry_address(address) ? odometry : others) write_register(address, register_writes[i][31:0]);
    end
  endtask

  task automatic read_back_registers();
    foreach (register_model[address]) begin
      if (documented_mask(16'(address)) != 32'h0)
        u_csr.expect_value(16'(address), documented_mask(16'(address)), register_model[address]);
    end
  endtask

  task automatic check_reset_values(input bit full);
    u_csr.expect_value(AddressId, 32'hFFFF_FFFF, IdValue);
    u_csr.expect_value(AddressControl, 32'hFFFF_FFFF, 32'h0000_000F);
    u_csr.expect_value(partition_address(0, OffsetGuess), 32'hFFFF_FFFF, 32'd64);
    if (!full) return;
    u_csr.expect_value(AddressStatus, 32'hFFFF_FFFF, 32'h0);
    u_csr.expect_value(AddressPoints, 32'hFFFF_FFFF, 32'h0);
    for (int k = 0; k < 4; k++) begin
      u_csr.expect_value(AddressCameraBase + 16'(32 * k), 32'hFFFF_FFFF, 32'h0);
      u_csr.expect_value(AddressCameraBase + 16'(32 * k + 12), 32'hFFFF_FFFF, 32'h0);
      u_csr.expect_value(AddressCameraBase + 16'(32 * k + 23), 32'hFFFF_FFFF, 32'h0);
      for (int offset = 0; offset < 4; offset++)
        u_csr.expect_value(partition_address(k, 8'(offset)), 32'hFFFF_FFFF, 32'h0);
      u_csr.expect_value(partition_address(k, OffsetGuess), 32'hFFFF_FFFF, 32'd64);
      u_csr.expect_value(partition_address(k, OffsetPainted), 32'hFFFF_FFFF, 32'h0);
      u_csr.expect_value(partition_address(k, OffsetDropped), 32'hFFFF_FFFF, 32'h0);
      u_csr.expect_value(partition_address(k, OffsetPartitionStatus), 32'hFFFF_FFFF, 32'h0);
    end

    // unmapped addresses and read-only registers
    u_csr.write(16'h0006, 32'hFFFF_FFFF);
    u_csr.expect_value(16'h0006, 32'hFFFF_FFFF, 32'h0);
    u_csr.write(16'h1005, 32'hFFFF_FFFF);
    u_csr.expect_value(16'h1005, 32'hFFFF_FFFF, 32'h0);
    u_csr.expect_value(16'h00FF, 32'hFFFF_FFFF, 32'h0);
    u_csr.expect_value(16'h1400, 32'hFFFF_FFFF, 32'h0);
    u_csr.expect_value(16'hFFFF, 32'hFFFF_FFFF, 32'h0);
    u_csr.write(AddressId, 32'h0);
    u_csr.expect_value(AddressId, 32'hFFFF_FFFF, IdValue);
    u_csr.write(partition_address(2, OffsetPainted), 32'h1234);
    u_csr.expect_value(partition_address(2, OffsetPainted), 32'hFFFF_FFFF, 32'h0);

    // GUESS keeps 7 bits, and the cases expect its reset value back
    for (int k = 0; k < 4; k++) begin
      u_csr.write(partition_address(k, OffsetGuess), 32'hFFFF_FF80 | 32'(23 * k + 5));
      u_csr.expect_value(partition_address(k, OffsetGuess), 32'hFFFF_FFFF, 32'(23 * k + 5));
      u_csr.write(partition_address(k, OffsetGuess), 32'd64);
    end
  endtask

  // Counters after a finished pass
  task automatic check_counters();
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      u_csr.expect_value(partition_address(k, OffsetPainted), 32'hFFFF_FFFF, painted_total[k]);
      u_csr.expect_value(partition_address(k, OffsetDropped), 32'hFFFF_FFFF, dropped_total[k]);
      u_csr.read(partition_address(k, OffsetPartitionStatus), data);
      if (data[2:0] != {length_error_expected[k], 1'b0, maps_total[k] > frames_total})
        fail($sformatf("camera %0d STATUS 0x%08h after %0d maps and %0d frames", k, data, maps_total[k], frames_total));
      if (length_error_expected[k]) begin
        u_csr.write(partition_address(k, OffsetPartitionStatus), 32'h0000_0004);
        u_csr.read(partition_address(k, OffsetPartitionStatus), data);
        if (data[2]) fail($sformatf("camera %0d STATUS 0x%08h after clearing the length error", k, data));
        length_error_expected[k] = 1'b0;
      end
    end
    u_csr.read(AddressStatus, data);
    if (data[7:0] != frames_total[7:0]) fail($sformatf("STATUS frames finished %0d, expected %0d", data[7:0], frames_total[7:0]));
    u_csr.expect_value(AddressPoints, 32'hFFFF_FFFF, points_total);
  endtask

  // Radar stream. A lead frame is one empty beat with the case's first
  // timestamp, so its poses read the same odometry entries as the case. A
  // sparse stream idles up to 40 cycles before each beat, so the intake's
  // odometry reads land between and on the pose interpolator's.
  task automatic drive_radar();
    int gap;
    for (int i = lead_frame ? -1 : 0; i < int'(case_beats); i++) begin
      if (sparse_radar) begin
        repeat (random_below(SparseGapCycles)) begin
          @(negedge core_clk);
          radar_tvalid = 1'b0;
        end
      end else if (random_timing && random_below(4) == 0) begin
        gap = 1 + random_below(4);
        repeat (gap) begin
          @(negedge core_clk);
          radar_tvalid = 1'b0;
        end
      end
      @(negedge core_clk);
      if (traffic_abort) begin
        radar_tvalid = 1'b0;
        return;
      end
      radar_tvalid = 1'b1;
      if (i < 0) begin
        radar_tdata = '0;
        radar_tdata[120] = 1'b1;
        radar_tdata[91:60] = radar_beats[0][91:60];
        radar_tlast = 1'b1;
      end else begin
        radar_tdata = radar_beats[i][127:0];
        radar_tlast = radar_beats[i][128];
      end
      forever begin
        @(posedge core_clk);
        if (traffic_abort) return;
        if (radar_tready) break;
      end
      if (i >= 0) beats_taken++;
    end
    @(negedge core_clk);
    radar_tvalid = 1'b0;
  endtask

  function automatic bit others_have_map(input int camera, input int map);
    for (int k = 0; k < 4; k++) begin
      if (k != camera && int'(case_maps[k]) > map && int'(maps_taken[k]) <= map) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Feature stream of one camera. A map without feat_last ends at beat 1,919
  // and the next one follows at once, so the first beats of the next map wait
  // in the partition's hold queue until the frame is released. The map of a
  // lead frame is random and has no feat_last.
  task automatic drive_features(input int camera);
    int gap;
    bit unmarked;
    bit run_on;
    run_on = 1'b0;
    for (int map = lead_frame ? -1 : 0; map < int'(case_maps[camera]); map++) begin
      unmarked = map < 0 || (map < 32 && unmarked_maps[map]);
      if (late_map && camera == late_camera) begin
        @(negedge core_clk);
        feat_valid[camera] = 1'b0;
        while (!others_have_map(camera, map) && !traffic_abort) @(posedge core_clk);
        repeat (late_cycles) @(posedge core_clk);
      end
      for (int beat = 0; beat < PixelsPerMap; beat++) begin
        if (random_timing && !(run_on && beat < 8) && random_below(4) == 0) begin
          gap = 1 + random_below(4);
          repeat (gap) begin
            @(negedge core_clk);
            feat_valid[camera] = 1'b0;
          end
        end
        @(negedge core_clk);
        if (traffic_abort) begin
          feat_valid[camera] = 1'b0;
          return;
        end
        feat_valid[camera] = 1'b1;
        feat_data[camera] = map < 0 ? {random_word(), random_word()} : pixel(camera, map * PixelsPerMap + beat);
        feat_last[camera] = beat == PixelsPerMap - 1 && !unmarked;
        forever begin
          @(posedge core_clk);
          if (traffic_abort) return;
          if (feat_ready[camera]) break;
        end
        if (beat == 0 && !run_on && cycle <= last_map_cycle[camera] + 1)
          fail($sformatf("feat%0d_ready was high in the cycle after a map's last beat", camera));
      end
      if (unmarked) length_error_expected[camera] = 1'b1;
      run_on = unmarked;
      last_map_cycle[camera] = cycle;
      maps_taken[camera]++;
      maps_total[camera]++;
      if ($realtime > last_feature_time) last_feature_time = $realtime;
    end
    @(negedge core_clk);
    feat_valid[camera] = 1'b0;
    feat_last[camera] = 1'b0;
  endtask

  task automatic wait_for_frames();
    while (u_paint.frames_done < pass_frames && !traffic_abort) @(posedge core_clk);
  endtask

  // One pass of the case; returns early when a core reset aborts it
  task automatic run_pass();
    logic [127:0] record;
    longint start_cycle;
    logic [7:0] first_frame;
    pass_frames = case_frames + 32'(lead_frame);
    first_frame = frames_total[7:0] + 8'(lead_frame);
    u_paint.clear();
    foreach (expected_records[i]) begin
      record = expected_records[i];
      record[87:80] = record[87:80] + first_frame;
      u_paint.add(record);
    end
    u_paint.start(frames_total[7:0], pass_frames);
    traffic_abort = 1'b0;
    beats_taken = 0;
    last_feature_time = 0.0;
    for (int k = 0; k < 4; k++) maps_taken[k] = 0;
    start_cycle = cycle;

    fork
      drive_radar();
      drive_features(0);
      drive_features(1);
      drive_features(2);
      drive_features(3);
      wait_for_frames();
    join

    if (traffic_abort) begin
      $display("pass aborted after %0d beats and %0d records", beats_taken, u_paint.records_received);
      return;
    end
    // the scoreboard stays armed, so a beat after the pass fails the run
    u_paint.finish_check();
    for (int k = 0; k < 4; k++) begin
      painted_total[k] += case_painted[k];
      dropped_total[k] += case_dropped[k];
    end
    frames_total += pass_frames;
    points_total += case_points;
    $display("pass of %0d frames and %0d records in %0d cycles", pass_frames, case_records, cycle - start_cycle);
    check_counters();
  endtask

  task automatic wait_mid_traffic();
    @(posedge core_clk);
    while (beats_taken < case_beats / 2 && u_paint.frames_done < pass_frames) @(posedge core_clk);
  endtask

  // Resets
  task automatic abort_traffic();
    traffic_abort = 1'b1;
    radar_tvalid = 1'b0;
    for (int k = 0; k < 4; k++) feat_valid[k] = 1'b0;
    u_paint.stop();
    model_core_reset();
  endtask

  task automatic pulse_core_reset();
    set_core_reset(1'b0);
    abort_traffic();
    #(CoreResetCycles * core_period_ns);
    set_core_reset(1'b1);
  endtask

  task automatic pulse_reg_reset();
    reg_rst_n = 1'b0;
    #(RegResetCycles * RegPeriodNs);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    trst_n = 1'b0;
    u_tap.park();
    #(TapResetNs);
    trst_n = 1'b1;
  endtask

  // Called just after an edge, this keeps the reset edges within the same
  // half period, so a release a whole number of periods later leaves the next
  // falling edge for the first access.
  task automatic half_period_offset(input real period);
    #(0.45 * period * random_fraction());
  endtask

  task automatic wait_core_ready();
    repeat (ReadyHoldCycles + 2) @(posedge core_clk);
  endtask

  // TAP
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    u_tap.shift_ir(code, captured);
    if (captured[1:0] != 2'b01) fail($sformatf("instruction register captured %b", captured));
  endtask

  // From Test-Logic-Reset to Run-Test/Idle. TMS stays high for the two tck
  // cycles of the trst_n synchronizer, which keeps a TAP that is already out
  // of reset in Test-Logic-Reset too.
  task automatic tap_to_idle();
    u_tap.move(1'b1);
    u_tap.move(1'b1);
    u_tap.move(1'b0);
  endtask

  // IDCODE straight out of Test-Logic-Reset
  task automatic idcode_after_reset();
    logic [255:0] captured;
    tap_to_idle();
    u_tap.shift_dr('0, 32, captured);
    if (captured[31:0] != IdcodeValue) fail($sformatf("IDCODE after TAP reset is 0x%08h", captured[31:0]));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [255:0] captured;
    logic [255:0] pattern;
    tap_instruction(code);
    pattern = {224'h0, random_word()};
    u_tap.shift_dr(pattern, 32, captured);
    if (captured[0] != 1'b0 || captured[31:1] != pattern[30:0])
      fail($sformatf("instruction %b is not a one-bit bypass: sent 0x%08h, got 0x%08h", code, pattern[31:0], captured[31:0]));
  endtask

  function automatic logic [23:0] march_element(input bit down, input int count, input logic [15:0] operations);
    logic [23:0] element;
    element = '0;
    element[0] = 1'b1;
    element[1] = down;
    element[4:2] = 3'(count - 1);
    element[20:5] = operations;
    return element;
  endfunction

  // March C-. An operation is {polarity, write} with the write flag in the
  // lower bit.
  function automatic logic [191:0] march_c_minus();
    logic [191:0] program_bits;
    program_bits = '0;
    program_bits[0 +: 24] = march_element(1'b0, 1, 16'b01);
    program_bits[24 +: 24] = march_element(1'b0, 2, {12'b0, 2'b11, 2'b00});
    program_bits[48 +: 24] = march_element(1'b0, 2, {12'b0, 2'b01, 2'b10});
    program_bits[72 +: 24] = march_element(1'b1, 2, {12'b0, 2'b11, 2'b00});
    program_bits[96 +: 24] = march_element(1'b1, 2, {12'b0, 2'b01, 2'b10});
    program_bits[120 +: 24] = march_element(1'b0, 1, 16'b00);
    return program_bits;
  endfunction

  // Read before write, then the background over every address with eight
  // writes each, so that a stopped run leaves a known part unwritten.
  function automatic logic [191:0] fault_march();
    logic [191:0] program_bits;
    program_bits = '0;
    program_bits[0 +: 24] = march_element(1'b0, 1, 16'b00);
    program_bits[24 +: 24] = march_element(1'b0, 8, 16'h5555);
    return program_bits;
  endfunction

  task automatic write_bist_control(input logic [7:0] value);
    logic [255:0] captured;
    tap_instruction(InstructionControl);
    u_tap.shift_dr({248'h0, value}, 8, captured);
  endtask

  // paint_ is not judged while the memories belong to the BIST
  task automatic start_bist(input logic [1:0] background);
    u_paint.stop();
    write_bist_control({4'h0, background, 2'b01});
    write_bist_control({4'h0, background, 2'b11});
    model_bist();
  endtask

  task automatic wait_bist(output logic [31:0] status, output int polls);
    logic [255:0] captured;
    repeat (10) u_tap.move(1'b0);
    tap_instruction(InstructionStatus);
    polls = 0;
    forever begin
      u_tap.shift_dr('0, 32, captured);
      if (captured[0]) break;
      polls++;
      if (polls > 200) fail($sformatf("MBIST_STATUS done not set, status 0x%08h", captured[31:0]));
    end
    status = captured[31:0];
    write_bist_control(8'h00);
  endtask

  task automatic run_bist(input logic [1:0] background);
    logic [31:0] status;
    int polls;
    start_bist(background);
    wait_bist(status, polls);
    if (status[1])
      fail($sformatf("memory BIST background %0d failed: memory %0d address %0d element %0d",
                     background, status[7:2], status[15:8], status[18:16]));
    $display("memory BIST background %0d done after %0d polls", background, polls);
  endtask

  // Memory faults
  // A fault is a word that differs from the background. A map places one in a
  // chosen feature memory of one camera, and a write run stopped part way
  // leaves the pose tables unwritten above some address. The march reads every
  // word before it writes the background back, so MBIST_STATUS names the
  // lowest failing memory with the address and element of its first fault.
  localparam logic [1:0] SolidBackground = 2'd0;
  localparam logic [1:0] StripeBackground = 2'd2;
  localparam logic [63:0] StripeWord = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [7:0] FaultAddress [8] = '{8'h35, 8'hCA, 8'h96, 8'h69, 8'hB4, 8'h4B, 8'hE7, 8'h1C};
  localparam int PoseTableMemory = 11;
  localparam int TranslationMemory = 13;
  localparam logic [15:0] Translation [3] = '{16'h0123, 16'hFE80, 16'h0040};
  localparam int StopSteps = 28;

  // Pixel of feature memory 2*bank + half at the given word
  function automatic int fault_pixel(input int memory, input logic [7:0] address);
    int bank;
    int word;
    int row;
    int column;
    bank = memory / 2;
    word = 256 * (memory % 2) + int'(address);
    row = 2 * (word / 30) + bank / 2;
    column = 2 * (word % 30) + bank % 2;
    return 60 * row + column;
  endfunction

  task automatic load_fault_map(input int camera, input int fault_index, input logic [63:0] flipped);
    for (int beat = 0; beat < PixelsPerMap; beat++) begin
      @(negedge core_clk);
      feat_valid[camera] = 1'b1;
      feat_data[camera] = beat == fault_index ? StripeWord ^ flipped : StripeWord;
      feat_last[camera] = beat == PixelsPerMap - 1;
      forever begin
        @(posedge core_clk);
        if (feat_ready[camera]) break;
      end
    end
    @(negedge core_clk);
    feat_valid[camera] = 1'b0;
    feat_last[camera] = 1'b0;
  endtask

  // An empty frame starts the pose tables of frame 0 and writes only its
  // marker into the staging memory.
  task automatic send_empty_frame();
    @(negedge core_clk);
    radar_tvalid = 1'b1;
    radar_tdata = 128'h1 << 120;
    radar_tlast = 1'b1;
    forever begin
      @(posedge core_clk);
      if (radar_tready) break;
    end
    @(negedge core_clk);
    radar_tvalid = 1'b0;
    radar_tlast = 1'b0;
  endtask

  task automatic wait_pose_tables();
    logic [31:0] data;
    int polls;
    for (int k = 0; k < 4; k++) begin
      polls = 0;
      forever begin
        u_csr.read(partition_address(k, OffsetPartitionStatus), data);
        if (data[1]) break;
        polls++;
        if (polls > 200) fail($sformatf("camera %0d pose table not complete, STATUS 0x%08h", k, data));
      end
    end
  endtask

  task automatic inject_memory_faults();
    logic [255:0] captured;
    logic [31:0] status;
    logic [31:0] expected;
    int polls;
    int memory;
    int camera;
    int flipped_bit;
    logic [7:0] address;
    tap_instruction(InstructionProgram);
    u_tap.shift_dr({64'h0, fault_march()}, 192, captured);

    // every memory to the background
    start_bist(StripeBackground);
    wait_bist(status, polls);

    // One feature memory at a time, each in a different camera from the last.
    // Every memory is faulted twice, the second time at the neighbouring
    // address, so that its failure is seen at an odd and at an even address.
    for (int trial = 0; trial < 16; trial++) begin
      pulse_core_reset();
      wait_core_ready();
      memory = trial % 8;
      address = FaultAddress[memory] ^ 8'(trial / 8);
      camera = (trial + 2 + trial / 8) % 4;
      flipped_bit = (9 * trial + 4) % 64;
      load_fault_map(camera, fault_pixel(memory, address), 64'h1 << flipped_bit);
      start_bist(StripeBackground);
      wait_bist(status, polls);
      expected = {13'h0, 3'd0, address, 6'(3 + 11 * camera + memory), 2'b11};
      if (status != expected)
        fail($sformatf("MBIST_STATUS 0x%08h with a fault in memory %0d address %0d bit %0d, expected 0x%08h",
                       status, 3 + 11 * camera + memory, address, flipped_bit, expected));
    end

    // This write run is stopped once its sweep has passed the 64-word
    // memories and the marker's staging word but not address 128, so only the
    // pose tables keep words that differ from the background.
    pulse_core_reset();
    wait_core_ready();
    send_empty_frame();
    wait_pose_tables();
    start_bist(StripeBackground);
    repeat (StopSteps) u_tap.move(1'b0);
    write_bist_control(8'h00);
    start_bist(StripeBackground);
    wait_bist(status, polls);
    if (status[1:0] != 2'b11 || status[7:2] != 6'(PoseTableMemory) || status[15:8] < 8'd64 || status[15:8] > 8'd127 ||
        status[31:16] != 16'h0)
      fail($sformatf("MBIST_STATUS 0x%08h with the pose tables unwritten above the stop, expected memory %0d element 0",
                     status, PoseTableMemory));
    $display("memory faults found in 8 feature memories at 16 addresses, pose table unwritten from address %0d", status[15:8]);

    // With the extrinsic rotation at its reset value of 0, every pose is the
    // camera's translation alone (t = t_ext), which is held in the third pose
    // memory. Camera 0 alone gets a translation, and the memories are cleared
    // to the solid background first, so the same stopped run must find pose
    // memory 2 of camera 0 and nothing below it.
    pulse_core_reset();
    wait_core_ready();
    start_bist(SolidBackground);
    wait_bist(status, polls);
    for (int i = 0; i < 3; i++) write_register(AddressCameraBase + 16'(9 + i), 32'(Translation[i]));
    send_empty_frame();
    wait_pose_tables();
    start_bist(SolidBackground);
    repeat (StopSteps) u_tap.move(1'b0);
    write_bist_control(8'h00);
    start_bist(SolidBackground);
    wait_bist(status, polls);
    if (status[1:0] != 2'b11 || status[7:2] != 6'(TranslationMemory) || status[15:8] < 8'd64 || status[15:8] > 8'd127 ||
        status[31:16] != 16'h0)
      fail($sformatf("MBIST_STATUS 0x%08h with camera 0 translated and the pose tables unwritten above the stop, expected memory %0d element 0",
                     status, TranslationMemory));
    $display("third pose memory unwritten from address %0d", status[15:8]);
  endtask

  // Odometry slots that the case reads
  bit slot_used [64];
  task automatic find_used_slots();
    logic [31:0] frame_start;
    logic [31:0] moment;
    logic [31:0] offset;
    logic [31:0] period;
    bit first;
    for (int s = 0; s < 64; s++) slot_used[s] = 1'b0;
    first = 1'b1;
    frame_start = '0;
    for (int i = 0; i < int'(case_beats); i++) begin
      moment = radar_beats[i][91:60];
      slot_used[moment[15:10]] = 1'b1;
      if (first) begin
        frame_start = moment;
        for (int k = 0; k < 4; k++) begin
          offset = register_model.exists(32'(AddressCameraBase) + 32'(32 * k + 12)) ?
                   register_model[32'(AddressCameraBase) + 32'(32 * k + 12)] : 32'h0;
          period = register_model.exists(32'(AddressCameraBase) + 32'(32 * k + 13)) ?
                   {16'h0, register_model[32'(AddressCameraBase) + 32'(32 * k + 13)][15:0]} : 32'h0;
          for (int g = 0; g < 128; g++) begin
            moment = frame_start + offset + 32'(g) * period;
            slot_used[moment[15:10]] = 1'b1;
          end
        end
      end
      first = radar_beats[i][128];
    end
  endtask

  task automatic check_odometry_entry(input int slot);
    write_register(AddressOdometryIndex, 32'(slot));
    write_register(AddressOdometryLoad, 32'h0);
    for (int w = 0; w < 8; w++)
      u_csr.expect_value(AddressOdometryData + 16'(w), 32'hFFFF_FFFF, odometry_holding[32 * w +: 32]);
  endtask

  // Unused entries get new contents, used ones are written again unchanged.
  int unsigned fresh_slots [$];
  task automatic exercise_odometry();
    int slot;
    int rewritten;
    logic [31:0] word;
    find_used_slots();
    fresh_slots.delete();
    rewritten = 0;
    read_back_registers();
    slot = int'(random_below(64));
    for (int i = 0; i < 64; i++) begin
      slot = (slot + 1) % 64;
      if (!slot_used[slot] && fresh_slots.size() < 3) begin
        write_register(AddressOdometryIndex, 32'(slot));
        for (int w = 0; w < 8; w++) begin
          word = random_word();
          write_register(AddressOdometryData + 16'(w), word);
        end
        u_csr.expect_value(AddressOdometryIndex, 32'hFFFF_FFFF, 32'((slot + 1) % 64));
        check_odometry_entry(slot);
        fresh_slots.push_back(slot);
      end else if (slot_used[slot] && odometry_known[slot] && rewritten < 3) begin
        check_odometry_entry(slot);
        for (int w = 0; w < 8; w++) write_register(AddressOdometryData + 16'(w), odometry_holding[32 * w +: 32]);
        u_csr.expect_value(AddressOdometryIndex, 32'hFFFF_FFFF, 32'((slot + 1) % 64));
        rewritten++;
      end
    end
    $display("odometry: %0d new entries, %0d entries in use written again", fresh_slots.size(), rewritten);
  endtask

  // A map whose last beat comes early sets the length error bit.
  task automatic short_map(input int camera);
    int accepted;
    logic [31:0] data;
    for (int beat = 0; beat < 100; beat++) begin
      @(negedge core_clk);
      feat_valid[camera] = 1'b1;
      feat_data[camera] = {random_word(), random_word()};
      feat_last[camera] = beat == 99;
      forever begin
        @(posedge core_clk);
        if (feat_ready[camera]) break;
      end
    end
    maps_total[camera]++;
    @(negedge core_clk);
    feat_last[camera] = 1'b0;
    accepted = 0;
    repeat (200) begin
      @(posedge core_clk);
      if (feat_ready[camera]) accepted++;
    end
    if (accepted != 0) fail($sformatf("feat%0d_ready high %0d times with a complete map", camera, accepted));
    u_csr.read(partition_address(camera, OffsetPartitionStatus), data);
    if (data[2:0] != 3'b101) fail($sformatf("camera %0d STATUS 0x%08h after a short map", camera, data));
    u_csr.write(partition_address(camera, OffsetPartitionStatus), 32'hFFFF_FFFF);
    u_csr.read(partition_address(camera, OffsetPartitionStatus), data);
    if (data[2:0] != 3'b001) fail($sformatf("camera %0d STATUS 0x%08h after clearing the error", camera, data));
  endtask

  // Runs
  task automatic run_measured(input string figure);
    apply_registers(1'b1, 1'b1);
    run_pass();
    $display("FIGURE %s %0.1f", figure, u_paint.last_beat_time - last_feature_time);
  endtask

  task automatic run_rate(input string figure);
    real worst;
    real rate;
    apply_registers(1'b1, 1'b1);
    run_pass();
    worst = -1.0;
    for (int k = 0; k < 4; k++) begin
      rate = u_paint.cycles_per_record(k);
      if (rate >= 0.0) begin
        $display("camera %0d: %0d records, %0.2f cycles a record over the middle half", k, u_paint.camera_records[k], rate);
        if (rate > worst) worst = rate;
      end
    end
    if (worst < 0.0) fail("no camera painted enough records to measure");
    $display("FIGURE %s %0.2f", figure, worst);
  endtask

  task automatic run_odometry();
    apply_registers(1'b1, 1'b1);
    fork
      run_pass();
      exercise_odometry();
    join
    foreach (fresh_slots[i]) check_odometry_entry(int'(fresh_slots[i]));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic completed;
    check_reset_values(1'b1);
    apply_registers(1'b1, 1'b1);

    // reg_rst_n during a read and trst_n with tck running, both in traffic
    fork
      run_pass();
      begin
        wait_mid_traffic();
        fork
          u_csr.access(1'b0, AddressId, 32'h0, data, completed);
          begin
            wait (csr_req);
            repeat (3) @(posedge reg_clk);
            half_period_offset(RegPeriodNs);
            pulse_reg_reset();
          end
        join
        u_csr.expect_value(AddressId, 32'hFFFF_FFFF, IdValue);
        @(posedge tck);
        half_period_offset(TckPeriodNs);
        pulse_tap_reset();
        idcode_after_reset();
      end
    join

    // core_rst_n alone in traffic, then a clean pass
    fork
      run_pass();
      begin
        wait_mid_traffic();
        #(core_period_ns * random_fraction());
        pulse_core_reset();
        u_csr.expect_value(partition_address(0, OffsetFx), 32'hFFFF_FFFF, 32'h0);
        u_csr.expect_value(AddressControl, 32'hFFFF_FFFF, 32'h0000_000F);
      end
    join
    wait_core_ready();
    apply_registers(1'b0, 1'b1);
    run_pass();

    // all three together in traffic, then a clean pass
    fork
      run_pass();
      begin
        wait_mid_traffic();
        @(posedge reg_clk);
        half_period_offset(RegPeriodNs);
        fork
          pulse_core_reset();
          pulse_reg_reset();
          pulse_tap_reset();
        join
        fork
          u_csr.expect_value(partition_address(1, OffsetGuess), 32'hFFFF_FFFF, 32'd64);
          idcode_after_reset();
        join
      end
    join
    wait_core_ready();
    apply_registers(1'b0, 1'b1);
    run_pass();

    // a request that arrives during a core reset is held
    fork
      pulse_core_reset();
      begin
        #(4 * core_period_ns);
        u_csr.expect_value(AddressControl, 32'hFFFF_FFFF, 32'h0000_000F);
      end
    join

    sweep_resets();
  endtask

  // Each reset, and the core and register resets together, in every half
  // reg_clk cycle of a write to a 32-bit register.
  task automatic sweep_resets();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic completed;
    bit acknowledged;
    int landed;
    for (int kind = 0; kind < 3; kind++) begin
      landed = 0;
      for (int delay = 0; delay < 2 * SweepCycles; delay++) begin
        old_value = random_word();
        new_value = ~old_value;
        if (kind == 0) write_register(SweepRegister, old_value);
        acknowledged = 1'b0;
        fork
          u_csr.access(1'b1, SweepRegister, new_value, data, completed);
          begin
            wait (csr_req);
            repeat (delay) @(posedge reg_clk or negedge reg_clk);
            half_period_offset(RegPeriodNs);
            acknowledged = u_csr.ack_seen;
            case (kind)
              0: pulse_reg_reset();
              1: pulse_core_reset();
              default: begin
                fork
                  pulse_core_reset();
                  pulse_reg_reset();
                join
              end
            endcase
          end
        join
        if (kind == 1 && !completed) fail($sformatf("write cut short by core_rst_n %0d half cycles into it", delay));
        u_csr.read(SweepRegister, data);
        if (kind == 0) begin
          if (data != old_value && data != new_value)
            fail($sformatf("write partly applied: 0x%08h from 0x%08h to 0x%08h, reset %0d half cycles in", data, old_value, new_value, delay));
          if (acknowledged && data != new_value) fail($sformatf("acknowledged write lost, reset %0d half cycles in", delay));
        end else begin
          if (data != 32'h0 && data != new_value)
            fail($sformatf("write partly applied: 0x%08h, new 0x%08h, reset %0d half cycles in", data, new_value, delay));
        end
        if (data == new_value) landed++;
        wait_core_ready();
      end
      $display("reset sweep %0d: %0d of %0d writes applied", kind, landed, 2 * SweepCycles);
    end
  endtask

  task automatic run_tap();
    logic [255:0] captured;

    // TAP reset with tck stopped
    tap_to_idle();
    tap_instruction(InstructionBypass);
    tck_run = 1'b0;
    #(TckPeriodNs);
    pulse_tap_reset();
    #(TckPeriodNs * random_fraction());
    tck_run = 1'b1;
    idcode_after_reset();
    tap_instruction(InstructionIdcode);
    u_tap.shift_dr('0, 32, captured);
    if (captured[31:0] != IdcodeValue) fail($sformatf("IDCODE is 0x%08h", captured[31:0]));
    check_bypass(InstructionBypass);
    check_bypass(4'b0010);

    apply_registers(1'b1, 1'b1);
    run_pass();

    // march C- over every memory with two backgrounds
    tap_instruction(InstructionProgram);
    u_tap.shift_dr({64'h0, march_c_minus()}, 192, captured);
    run_bist(2'd0);
    run_bist(2'd1);
    apply_registers(1'b1, 1'b0);
    run_pass();

    // trst_n with tck stopped in the middle of a run
    start_bist(2'd0);
    repeat (20) u_tap.move(1'b0);
    tck_run = 1'b0;
    #(TckPeriodNs);
    pulse_tap_reset();
    tck_run = 1'b1;
    idcode_after_reset();
    repeat (20) @(posedge core_clk);
    apply_registers(1'b1, 1'b0);
    run_pass();

    inject_memory_faults();
    check_scan_enable();
  endtask

  // Scan enable
  // In capture the top runs on phase 0 alone, one pulse a counter round. With
  // radar_tvalid held high on empty beats without radar_tlast, which are
  // dropped, radar_tready toggles at every phase 0 pulse and shows which
  // rounds pulsed. Shift rounds are not judged, because in a netlist the top's
  // flops then shift their chains. For the same reason the block is reset
  // after test mode.
  task automatic sample_round(output logic ready);
    do @(negedge core_clk); while (!scan_phase);
    ready = radar_tready;
  endtask

  task automatic check_scan_enable();
    logic ready [8];

    // functional reset first, then test mode with trst_n held low
    trst_n = 1'b0;
    u_tap.park();
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
    wait_core_ready();
    u_csr.watch = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (4) sample_round(ready[0]);
    @(negedge core_clk);
    radar_tvalid = 1'b1;
    radar_tdata = 128'h1 << 120;
    radar_tlast = 1'b0;
    repeat (2) sample_round(ready[0]);

    // capture pulses in every round
    for (int round = 1; round < 4; round++) begin
      sample_round(ready[round]);
      if (ready[round] == ready[round-1]) fail($sformatf("capture round %0d without a phase 0 pulse", round));
    end

    // Raised in the counter 0 cycle, scan_en is taken at the wrap that ends
    // this round. The next round runs in capture, the two after it are closed.
    scan_en = 1'b1;
    for (int round = 4; round < 7; round++) sample_round(ready[round]);
    if (ready[4] == ready[3]) fail("no phase 0 pulse in the round after scan_en rose");
    if (ready[5] != ready[4]) fail("phase 0 pulsed in the first closed round after scan_en rose");
    if (ready[6] != ready[5]) fail("phase 0 pulsed in the second closed round after scan_en rose");

    // back to capture, out of test mode and reset
    scan_en = 1'b0;
    repeat (8) sample_round(ready[7]);
    @(negedge core_clk);
    radar_tvalid = 1'b0;
    test_mode = 1'b0;
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
    u_csr.watch = 1'b1;
    trst_n = 1'b1;
    wait_core_ready();
    check_reset_values(1'b0);
    idcode_after_reset();
    $display("scan enable: capture pulses every round, two closed rounds before shift");
  endtask

  // Three passes of the frames case, so that frame numbers pass 15. Camera
  // late_camera holds back its maps in the second, and in the third maps 1 to
  // 5 of every camera end without feat_last.
  task automatic run_frames();
    apply_registers(1'b1, 1'b1);
    run_pass();
    late_map = 1'b1;
    run_pass();
    late_map = 1'b0;
    unmarked_maps = 32'h0000_003E;
    run_pass();
  endtask

  // Each pass opens with a lead frame, so the first pixels of the case's map,
  // which the corner points read, pass through the hold queue.
  task automatic run_edges();
    apply_registers(1'b1, 1'b1);
    lead_frame = 1'b1;
    run_pass();
    run_pass();
    lead_frame = 1'b0;
    short_map(0);
  endtask

  // Empty frames whose maps come MapDelayCycles after the frame's pose tables
  // are complete, so each camera returns its marker a few cycles after its
  // map's last beat. The cameras start their maps a few cycles apart, by a
  // different step in each frame, to vary how the returns meet. A case frame
  // with its maps follows.
  task automatic send_map(input int camera, input int delay);
    repeat (delay) @(posedge core_clk);
    for (int beat = 0; beat < PixelsPerMap; beat++) begin
      @(negedge core_clk);
      feat_valid[camera] = 1'b1;
      feat_data[camera] = {random_word(), random_word()};
      feat_last[camera] = beat == PixelsPerMap - 1;
      do @(posedge core_clk); while (!feat_ready[camera]);
    end
    maps_total[camera]++;
    @(negedge core_clk);
    feat_valid[camera] = 1'b0;
    feat_last[camera] = 1'b0;
  endtask

  task automatic run_late_maps();
    logic [31:0] data;
    longint closed;
    apply_registers(1'b1, 1'b1);
    for (int frame = 0; frame < LateFrames; frame++) begin
      u_paint.clear();
      u_paint.start(frames_total[7:0], 1);
      @(negedge core_clk);
      radar_tvalid = 1'b1;
      radar_tdata = 128'h1 << 120;
      radar_tdata[91:60] = radar_beats[0][91:60];
      radar_tlast = 1'b1;
      do @(posedge core_clk); while (!radar_tready);
      @(negedge core_clk);
      radar_tvalid = 1'b0;
      radar_tlast = 1'b0;

      wait_pose_tables();
      for (int k = 0; k < 4; k++) begin
        u_csr.read(partition_address(k, OffsetPartitionStatus), data);
        if (data[0]) fail($sformatf("camera %0d STATUS 0x%08h shows a map before frame %0d's was sent", k, data, frame));
      end
      repeat (MapDelayCycles) @(posedge core_clk);
      fork
        send_map(0, 0);
        send_map(1, frame);
        send_map(2, 2 * frame);
        send_map(3, 3 * frame);
      join

      while (u_paint.frames_done < 1) @(posedge core_clk);
      closed = cycle;
      frames_total++;
      for (int k = 0; k < 4; k++) begin
        while (!feat_ready[k]) begin
          if (cycle - closed > ReleaseCycles)
            fail($sformatf("feat%0d_ready still low %0d cycles after empty frame %0d closed on paint_ (its map started %0d cycles after camera 0's), so the next map is never taken",
                           k, ReleaseCycles, frame, k * frame));
          @(posedge core_clk);
        end
      end
    end
    $display("%0d empty frames with late maps released", LateFrames);
    run_pass();
  endtask

  // Core reset during register accesses
  localparam int StoreSlot = 23;
  localparam logic [15:0] ClearedRegister = 16'h012C;

  function automatic logic [255:0] random_entry();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) value[32 * w +: 32] = random_word();
    return value;
  endfunction

  task automatic write_entry(input int slot, input logic [255:0] value);
    write_register(AddressOdometryIndex, 32'(slot));
    for (int w = 0; w < 8; w++) write_register(AddressOdometryData + 16'(w), value[32 * w +: 32]);
  endtask

  task automatic read_entry(input int slot, output logic [255:0] value);
    write_register(AddressOdometryIndex, 32'(slot));
    write_register(AddressOdometryLoad, 32'h0);
    for (int w = 0; w < 8; w++) u_csr.read(AddressOdometryData + 16'(w), value[32 * w +: 32]);
  endtask

  task automatic expect_entry(input int slot, input string when);
    logic [255:0] value;
    read_entry(slot, value);
    if (value != odometry_entry[slot])
      fail($sformatf("odometry entry %0d changed %s: reads %064h, written %064h", slot, when, value, odometry_entry[slot]));
  endtask

  task automatic core_reset_for(input real length_ns);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
    model_core_reset();
  endtask

  // Words 0 to 6 of value are in the holding register and the ODO_DATA7
  // write of word 7 has been acknowledged. Entry 0 is untouched, the store
  // slot holds its old contents or value, and ODO_INDEX has moved on by one
  // exactly when the store was done.
  task automatic check_store(input logic [255:0] value, input bit must_land, input string when);
    logic [31:0] index;
    logic [255:0] entry;
    bit landed;
    u_csr.read(AddressOdometryIndex, index);
    expect_entry(0, when);
    read_entry(StoreSlot, entry);
    if (entry == value) begin
      landed = 1'b1;
    end else if (entry == odometry_entry[StoreSlot]) begin
      landed = 1'b0;
    end else begin
      fail($sformatf("odometry entry %0d reads %064h %s, neither its old %064h nor the new %064h",
                     StoreSlot, entry, when, odometry_entry[StoreSlot], value));
    end
    if (must_land && !landed) fail($sformatf("acknowledged ODO_DATA7 write lost %s", when));
    if (index != 32'(StoreSlot + 32'(landed)))
      fail($sformatf("ODO_INDEX reads %0d %s with entry %0d %s", index, when, StoreSlot, landed ? "written" : "unchanged"));
    odometry_entry[StoreSlot] = entry;
  endtask

  // From csr_req of an access to csr_ack falling, in ns
  task automatic measure_access(output int span);
    logic [31:0] data;
    realtime start;
    fork
      u_csr.read(AddressId, data);
      begin
        wait (csr_req);
        start = $realtime;
      end
    join
    span = int'($ceil($realtime - start));
  endtask

  // A core reset in every ns of an ODO_DATA7 write and of a write to a
  // register that the core reset clears, and a core reset between ODO_DATA6
  // and ODO_DATA7. The reset lasts 16 to 20 ns.
  task automatic run_access_reset();
    logic [255:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic completed;
    bit acknowledged;
    int span;
    int landed;
    real offset;
    string when;

    // known contents at entry 0 and around the store slot
    write_entry(0, random_entry());
    for (int s = StoreSlot - 1; s <= StoreSlot + 2; s++) write_entry(s, random_entry());
    measure_access(span);
    span += 10;

    // ODO_DATA7 write
    landed = 0;
    for (int delay = 0; delay <= span; delay++) begin
      offset = 0.1 + real'(delay);
      value = random_entry();
      write_register(AddressOdometryIndex, 32'(StoreSlot));
      for (int w = 0; w < 7; w++) write_register(AddressOdometryData + 16'(w), value[32 * w +: 32]);
      acknowledged = 1'b0;
      fork
        u_csr.access(1'b1, AddressOdometryData + 16'd7, value[255:224], data, completed);
        begin
          wait (csr_req);
          #(offset);
          acknowledged = u_csr.ack_seen;
          core_reset_for(16.0 + real'(delay % 5));
        end
      join
      if (!completed) fail($sformatf("ODO_DATA7 write cut short by core_rst_n %0.1f ns after csr_req", offset));
      wait_core_ready();
      when = $sformatf("after core_rst_n %0.1f ns into the ODO_DATA7 write", offset);
      check_store(value, acknowledged, when);
      if (odometry_entry[StoreSlot] == value) landed++;
    end
    $display("core reset 0.1 to %0.1f ns into an ODO_DATA7 write: %0d of %0d stores done", real'(span) + 0.1, landed, span + 1);

    // Between ODO_DATA6 and ODO_DATA7, with the last write arriving during
    // the reset and after it
    for (int late = 0; late < 2; late++) begin
      value = random_entry();
      write_register(AddressOdometryIndex, 32'(StoreSlot));
      for (int w = 0; w < 7; w++) write_register(AddressOdometryData + 16'(w), value[32 * w +: 32]);
      fork
        core_reset_for(16.0 + 2.0 * real'(late));
        begin
          if (late == 0) #4.0;
          else #30.0;
          u_csr.access(1'b1, AddressOdometryData + 16'd7, value[255:224], data, completed);
        end
      join
      wait_core_ready();
      when = late == 0 ? "with a core reset between ODO_DATA6 and ODO_DATA7, ODO_DATA7 arriving in the reset" :
                         "with a core reset between ODO_DATA6 and ODO_DATA7, ODO_DATA7 after the reset";
      check_store(value, 1'b1, when);
    end
    for (int s = StoreSlot - 1; s <= StoreSlot + 2; s++) begin
      if (s != StoreSlot) expect_entry(s, "after the core resets");
    end

    // register write
    landed = 0;
    for (int delay = 0; delay <= span; delay++) begin
      offset = 0.1 + real'(delay);
      old_value = random_word() | 32'h1;
      new_value = ~old_value;
      write_register(ClearedRegister, old_value);
      acknowledged = 1'b0;
      fork
        u_csr.access(1'b1, ClearedRegister, new_value, data, completed);
        begin
          wait (csr_req);
          #(offset);
          acknowledged = u_csr.ack_seen;
          core_reset_for(16.0 + real'(delay % 5));
        end
      join
      if (!completed) fail($sformatf("write cut short by core_rst_n %0.1f ns after csr_req", offset));
      wait_core_ready();
      u_csr.read(ClearedRegister, data);
      if (data != 32'h0 && data != new_value)
        fail($sformatf("register 0x%04h reads 0x%08h after core_rst_n %0.1f ns into a write of 0x%08h over 0x%08h",
                       ClearedRegister, data, offset, new_value, old_value));
      if (acknowledged && data != 32'h0)
        fail($sformatf("register 0x%04h reads 0x%08h after a core reset, written and acknowledged before core_rst_n asserted %0.1f ns after its csr_req; expected the reset value 0",
                       ClearedRegister, data, offset));
      if (data == new_value) landed++;
    end
    $display("core reset 0.1 to %0.1f ns into a register write: %0d of %0d writes kept", real'(span) + 0.1, landed, span + 1);
  endtask

  // core_rst_n asserts between two edges while a beat waits on radar_ and on
  // every feat port with ready high, 137 ps after the edge and then every
  // 50 ps across the period. Ready is judged just before the next edge and at
  // it, so a ready that falls with the reset counts as low.
  localparam int HandshakeTrials = 20;

  task automatic take_waiting_beat(input int camera);
    if (camera < 0) begin
      do @(posedge core_clk); while (!radar_tready);
      @(negedge core_clk);
      radar_tvalid = 1'b0;
    end else begin
      do @(posedge core_clk); while (!feat_ready[camera]);
      @(negedge core_clk);
      feat_valid[camera] = 1'b0;
    end
  endtask

  task automatic run_reset_handshake();
    logic [4:0] ready_before;
    logic [4:0] ready_at;
    bit all_ready;
    string ports;
    real offset;
    for (int trial = 0; trial < HandshakeTrials; trial++) begin
      offset = trial == 0 ? 0.137 : 0.03 + 0.05 * real'(trial - 1);
      do begin
        @(negedge core_clk);
        all_ready = radar_tready;
        for (int k = 0; k < 4; k++) all_ready &= feat_ready[k];
      end while (!all_ready);
      @(posedge core_clk);
      #0.01;
      radar_tvalid = 1'b1;
      radar_tdata = 128'h1 << 120;
      radar_tlast = 1'b0;
      for (int k = 0; k < 4; k++) begin
        feat_valid[k] = 1'b1;
        feat_data[k] = {random_word(), random_word()};
        feat_last[k] = 1'b0;
      end
      #(offset - 0.01);
      set_core_reset(1'b0);
      model_core_reset();

      // next edge
      #(core_period_ns - offset - 0.005);
      ready_before = {feat_ready[3], feat_ready[2], feat_ready[1], feat_ready[0], radar_tready};
      @(posedge core_clk);
      ready_at = {feat_ready[3], feat_ready[2], feat_ready[1], feat_ready[0], radar_tready};
      if ((ready_before | ready_at) != 5'b0) begin
        ports = "";
        for (int p = 0; p < 5; p++) begin
          if (ready_before[p] || ready_at[p]) ports = {ports, ports == "" ? "" : ", ", p == 0 ? "radar_tready" : $sformatf("feat%0d_ready", p - 1)};
        end
        fail($sformatf("%s high at the first core_clk edge after core_rst_n asserted %0.3f ns after the last one, with valid high, so a beat is taken in reset",
                       ports, offset));
      end

      // The sources are not reset, so the waiting beats go once the ports
      // are out of reset.
      #(CoreResetCycles * core_period_ns);
      set_core_reset(1'b1);
      fork
        take_waiting_beat(-1);
        take_waiting_beat(0);
        take_waiting_beat(1);
        take_waiting_beat(2);
        take_waiting_beat(3);
      join
    end
    $display("core reset with beats waiting: no handshake at the first edge in %0d trials", HandshakeTrials);
  endtask

  // State of a fresh run, for the second and later tests of a list
  task automatic clear_bench();
    radar_tvalid = 1'b0;
    radar_tlast = 1'b0;
    for (int k = 0; k < 4; k++) begin
      feat_valid[k] = 1'b0;
      feat_last[k] = 1'b0;
      last_map_cycle[k] = -10;
    end
    random_timing = 1'b0;
    sparse_radar = 1'b0;
    random_ready = 1'b0;
    late_map = 1'b0;
    unmarked_maps = '0;
    lead_frame = 1'b0;
    traffic_abort = 1'b0;
    u_paint.clear();
    model_core_reset();
    for (int s = 0; s < 64; s++) begin
      odometry_entry[s] = '0;
      odometry_known[s] = 1'b0;
    end
  endtask

  // Power-on reset at the minimum lengths. The resets start high so that
  // flops with an asynchronous reset see a falling edge.
  task automatic power_on_reset();
    #0.1;
    set_core_reset(1'b0);
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      #(CoreResetCycles * core_period_ns) set_core_reset(1'b1);
      #(RegResetCycles * RegPeriodNs) reg_rst_n = 1'b1;
      #(TapResetNs) trst_n = 1'b1;
    join
    wait_core_ready();
  endtask

  task automatic run_test();
    case (test_name)
      "resets": case_name = "passes";
      "tap": case_name = "edges";
      "sparse": case_name = "odometry";
      "late_maps": case_name = "passes";
      "access_reset", "reset_handshake": case_name = "";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, seed %0d, core period %0.3f ns", test_name, case_name == "" ? "none" : case_name,
             seed, core_period_ns);
    if (case_name != "") load_case();

    power_on_reset();
    if (test_name != "resets") check_reset_values(1'b0);

    case (test_name)
      "workload": run_measured("paint_latency_ns");
      "sorted": run_measured("sorted_latency_ns");
      "two_pass": run_rate("two_pass_cycles");
      "three_pass": run_rate("three_pass_cycles");
      "frames": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        run_frames();
      end
      "passes", "view": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        apply_registers(1'b1, 1'b1);
        run_pass();
      end
      "sparse": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        sparse_radar = 1'b1;
        apply_registers(1'b1, 1'b1);
        run_pass();
      end
      "edges": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        run_edges();
      end
      "odometry": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        run_odometry();
      end
      "resets": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        run_resets();
      end
      "tap": begin
        random_timing = 1'b1;
        random_ready = 1'b1;
        run_tap();
      end
      "late_maps": run_late_maps();
      "access_reset": run_access_reset();
      "reset_handshake": run_reset_handshake();
      default: fail("unknown test");
    endcase
  endtask

  // Main sequence. +test takes one test or a comma-separated list, each
  // started from a power-on reset.
  initial begin
    string tests;
    int first;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.0;
    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_camera=%d", late_camera));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    void'($value$plusargs("time_limit_ns=%f", time_limit_ns));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    for (int s = 0; s < 64; s++) begin
      odometry_entry[s] = '0;
      odometry_known[s] = 1'b0;
    end

    first = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        if (first > 0) clear_bench();
        test_name = tests.substr(first, i - 1);
        run_test();
        first = i + 1;
      end
    end

    $display("register accesses %0d, longest %0d reg_clk cycles to csr_ack", u_csr.accesses, u_csr.longest_access);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
