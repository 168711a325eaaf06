`timescale 1ns/1ps
// Four-state start of the partition: reset at its minimum length with the handshakes held low, then no unknown control output
module camera_partition_reset_tb;

  localparam int CHAINS = 44;
  localparam int CHECKED_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Data inputs are unknown while their valid is low
  logic         feat_valid = 1'b0;
  logic         feat_last = 1'bx;
  logic [63:0]  feat_data = 'x;
  logic         point_valid = 1'b0;
  logic [127:0] point_data = 'x;
  logic         pose_valid = 1'b0;
  logic [6:0]   pose_addr = 'x;
  logic [191:0] pose_data = 'x;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'bx;
  logic [7:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;
  logic [CHAINS-1:0] scan_in = 'x;

  wire          feat_ready;
  wire          point_ready;
  wire          ret_valid;
  wire [127:0]  ret_data;
  wire          pose_ready;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire [15:0]   mbist_status;
  wire [CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;

  // The BIST engine holds the clear bit high while idle, and the collars have no other reset
  localparam logic [16:0] MBIST_IDLE = 17'h10000;

  camera_partition dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out),
    .feat_valid(feat_valid), .feat_ready(feat_ready), .feat_last(feat_last), .feat_data(feat_data),
    .point_valid(point_valid), .point_ready(point_ready), .point_data(point_data),
    .ret_valid(ret_valid), .ret_ready(1'b1), .ret_data(ret_data),
    .pose_valid(pose_valid), .pose_addr(pose_addr), .pose_data(pose_data), .pose_ready(pose_ready),
    .cfg_valid(cfg_valid), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata), .mbist_enable(1'b0), .mbist_command(MBIST_IDLE), .mbist_status(mbist_status)
  );

  // Control outputs, in the order printed
  localparam int CONTROLS = 5;
  wire [CONTROLS-1:0] controls = {cfg_ack, pose_ready, ret_valid, point_ready, feat_ready};
  string control_names [$];
  realtime known_at [CONTROLS];
  int violations = 0;
  int unknown_count [CONTROLS + 2];
  realtime unknown_first [CONTROLS + 2];
  bit checking = 1'b0;

  initial begin
    control_names.push_back("feat_ready");
    control_names.push_back("point_ready");
    control_names.push_back("ret_valid");
    control_names.push_back("pose_ready");
    control_names.push_back("cfg_ack");
    for (int k = 0; k < CONTROLS; k++) known_at[k] = -1.0;
  end

  task automatic violation(input int index);
    violations++;
    if (unknown_count[index] == 0) unknown_first[index] = $realtime;
    unknown_count[index]++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      for (int k = 0; k < CONTROLS; k++) begin
        if (controls[k] !== 1'b0 && controls[k] !== 1'b1) violation(k);
      end
      if (ret_valid === 1'b1 && (^ret_data) === 1'bx) violation(CONTROLS);
      if (cfg_ack === 1'b1 && (^cfg_rdata) === 1'bx) violation(CONTROLS + 1);
    end
  end

  // Handshakes during reset
  // The partition registers rst_n at its pin, so every handshake output must be
  // low after each clk edge that follows one sampling rst_n low, from the
  // second edge of the reset to the first one after its release.
  int edge_count = 0;
  bit reset_sampled = 1'b0;
  bit held = 1'b0;
  int held_first = 0;
  int held_last = 0;
  int held_samples = 0;
  int held_violations = 0;

  always @(posedge clk) begin
    edge_count++;
    held = reset_sampled;
    reset_sampled = rst_n === 1'b0;
  end

  always @(negedge clk) begin
    if (held) begin
      if (held_first == 0) held_first = edge_count;
      held_last = edge_count;
      for (int k = 0; k < CONTROLS; k++) begin
        held_samples++;
        if (controls[k] !== 1'b0) begin
          held_violations++;
          $display("NOTLOW %s clk %0d %b", control_names[k], edge_count, controls[k]);
        end
      end
    end
  end

  // The BIST status has no valid: it must settle after reset and stay known
  realtime status_unknown_at = -1.0;
  always @(negedge clk) begin
    if (checking && (^mbist_status) === 1'bx) status_unknown_at = $realtime;
  end

  always @(controls) begin
    for (int k = 0; k < CONTROLS; k++) begin
      if (known_at[k] < 0.0 && (controls[k] === 1'b0 || controls[k] === 1'b1)) known_at[k] = $realtime;
    end
  end

  // The partition takes the core reset's minimum length, since rst_n is that reset through the spine
  initial begin
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("RELEASE rst_n %0.1f", $realtime);
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(negedge clk);
    checking = 1'b0;
    for (int k = 0; k < CONTROLS; k++) $display("KNOWN %s %0.1f", control_names[k], known_at[k]);
    control_names.push_back("ret_data_while_ret_valid");
    control_names.push_back("cfg_rdata_while_cfg_ack");
    for (int k = 0; k < CONTROLS + 2; k++) begin
      if (unknown_count[k] > 0) $display("UNKNOWN %s %0d samples from %0.1f ns", control_names[k], unknown_count[k], unknown_first[k]);
    end
    $display("CHECKED %0d cycles from %0.1f ns, %0d unknown outputs", CHECKED_CYCLES, $realtime - CHECKED_CYCLES, violations);
    $display("HELD rst_n clk edges %0d to %0d", held_first, held_last);
    $display("HELD %0d samples, %0d not low", held_samples, held_violations);
    $display("STATUS mbist_status last unknown at %0.1f ns", status_unknown_at);
    $display("DONE");
    $finish;
  end

endmodule
