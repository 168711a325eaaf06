`timescale 1ns/1ps
// Four-state start of the top: every reset at its minimum length with the handshakes held low, then no unknown control output
module hermit_ppu_reset_tb;

  localparam int CHAINS = 176;
  localparam int CHECKED_CYCLES = 400;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic trst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;

  // Data inputs are unknown while their valid or request is low
  logic         radar_tvalid = 1'b0;
  logic         radar_tlast = 1'bx;
  logic [127:0] radar_tdata = 'x;
  logic [3:0]   feat_valid = '0;
  logic [3:0]   feat_last = 'x;
  logic [63:0]  feat_data [4];
  logic         csr_req = 1'b0;
  logic         csr_we = 1'bx;
  logic [15:0]  csr_addr = 'x;
  logic [31:0]  csr_wdata = 'x;

  wire          radar_tready;
  wire [3:0]    feat_ready;
  wire          paint_tvalid;
  wire          paint_tlast;
  wire [255:0]  paint_tdata;
  wire          csr_ack;
  wire [31:0]   csr_rdata;
  wire          tdo;
  wire [CHAINS-1:0] scan_out;
  wire          scan_phase;

  initial for (int k = 0; k < 4; k++) feat_data[k] = 'x;

  always #0.5 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;
  always #10 tck = ~tck;

  hermit_ppu dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .tck(tck), .tms(1'b1), .tdi(1'b0), .tdo(tdo), .trst_n(trst_n),
    .radar_tvalid(radar_tvalid), .radar_tready(radar_tready), .radar_tlast(radar_tlast), .radar_tdata(radar_tdata),
    .feat0_valid(feat_valid[0]), .feat1_valid(feat_valid[1]), .feat2_valid(feat_valid[2]), .feat3_valid(feat_valid[3]),
    .feat0_ready(feat_ready[0]), .feat1_ready(feat_ready[1]), .feat2_ready(feat_ready[2]), .feat3_ready(feat_ready[3]),
    .feat0_data(feat_data[0]), .feat1_data(feat_data[1]), .feat2_data(feat_data[2]), .feat3_data(feat_data[3]),
    .feat0_last(feat_last[0]), .feat1_last(feat_last[1]), .feat2_last(feat_last[2]), .feat3_last(feat_last[3]),
    .paint_tvalid(paint_tvalid), .paint_tready(1'b1), .paint_tlast(paint_tlast), .paint_tdata(paint_tdata),
    .csr_req(csr_req), .csr_we(csr_we), .csr_addr(csr_addr), .csr_wdata(csr_wdata), .csr_ack(csr_ack), .csr_rdata(csr_rdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .scan_phase(scan_phase)
  );

  // Phase clocks of this netlist or of the RTL
  `include "clocks.svh"

  // Control outputs, in the order printed
  localparam int CONTROLS = 10;
  wire [CONTROLS-1:0] controls = {scan_phase, tdo, csr_ack, paint_tlast, paint_tvalid, feat_ready, radar_tready};
  string control_names [$];
  realtime known_at [CONTROLS];
  int violations = 0;
  int unknown_count [CONTROLS + 2];
  realtime unknown_first [CONTROLS + 2];
  bit checking = 1'b0;

  task automatic violation(input int index);
    violations++;
    if (unknown_count[index] == 0) unknown_first[index] = $realtime;
    unknown_count[index]++;
  endtask

  // Every falling core edge while checking: control outputs known, data known while valid
  always @(negedge core_clk) begin
    if (checking) begin
      for (int k = 0; k < CONTROLS; k++) begin
        if (controls[k] !== 1'b0 && controls[k] !== 1'b1) violation(k);
      end
      if (paint_tvalid === 1'b1 && (^paint_tdata) === 1'bx) violation(CONTROLS);
      if (csr_ack === 1'b1 && (^csr_rdata) === 1'bx) violation(CONTROLS + 1);
    end
  end

  // First time after the start that each control output is known
  initial begin
    control_names.push_back("radar_tready");
    for (int k = 0; k < 4; k++) control_names.push_back($sformatf("feat%0d_ready", k));
    control_names.push_back("paint_tvalid");
    control_names.push_back("paint_tlast");
    control_names.push_back("csr_ack");
    control_names.push_back("tdo");
    control_names.push_back("scan_phase");
    for (int k = 0; k < CONTROLS; k++) known_at[k] = -1.0;
  end
  always @(controls) begin
    for (int k = 0; k < CONTROLS; k++) begin
      if (known_at[k] < 0.0 && (controls[k] === 1'b0 || controls[k] === 1'b1)) known_at[k] = $realtime;
    end
  end

  // Handshakes during reset
  // Each handshake output must be low after every rising edge of its clock that
  // samples its reset low, and the core ports for 8 core_clk edges more.
  // paint_tlast may still be unknown after the first edge, because it is low
  // only while paint_tvalid is low, except in the first cycle of a core reset.
  localparam int CORE_HANDSHAKES = 7;
  localparam int CORE_HELD_AFTER = 8;
  localparam int TLAST = 6;
  localparam int CSR_ACK = 7;
  int core_edge = 0;
  int reg_edge = 0;
  int core_after = 0;
  bit core_held = 1'b0;
  bit reg_held = 1'b0;
  int core_held_first = 0;
  int core_held_last = 0;
  int reg_held_first = 0;
  int reg_held_last = 0;
  int held_samples = 0;
  int held_violations = 0;

  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n === 1'b0) begin
      core_held = 1'b1;
      core_after = CORE_HELD_AFTER;
    end else if (core_after > 0) begin
      core_held = 1'b1;
      core_after--;
    end else begin
      core_held = 1'b0;
    end
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    reg_held = reg_rst_n === 1'b0;
  end

  always @(negedge core_clk) begin
    if (core_held) begin
      if (core_held_first == 0) core_held_first = core_edge;
      core_held_last = core_edge;
      for (int k = 0; k < CORE_HANDSHAKES; k++) begin
        if (k == TLAST && core_edge == core_held_first) continue;
        held_samples++;
        if (controls[k] !== 1'b0) begin
          held_violations++;
          $display("NOTLOW %s core_clk %0d %b", control_names[k], core_edge, controls[k]);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_held) begin
      if (reg_held_first == 0) reg_held_first = reg_edge;
      reg_held_last = reg_edge;
      held_samples++;
      if (controls[CSR_ACK] !== 1'b0) begin
        held_violations++;
        $display("NOTLOW %s reg_clk %0d %b", control_names[CSR_ACK], reg_edge, controls[CSR_ACK]);
      end
    end
  end

  // Phase clocks must never be unknown once the core reset has acted
  bit clocks_watched = 1'b0;
  int unknown_clocks = 0;
  always @(posedge core_clk) begin
    if (clocks_watched && (^phase_clock) === 1'bx) unknown_clocks++;
  end

  // Pulses per phase group in one counter round
  int pulses [4];
  for (genvar k = 0; k < 4; k++) begin : g_count
    always @(posedge phase_clock[k]) pulses[k]++;
  end

  realtime core_release;
  realtime reg_release;
  realtime tap_release;
  int bad_rounds = 0;

  initial begin
    // Each reset for exactly its minimum length from the start, all flops and memories unknown. The
    // resets fall from unknown before the first clock edge, so that the synchronizers see them assert.
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (16) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (8) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_release = $realtime;
      end
      begin
        #20 trst_n = 1'b1;
        tap_release = $realtime;
      end
      begin
        repeat (4) @(posedge core_clk);
        clocks_watched = 1'b1;
      end
    join
    $display("RELEASE core_rst_n %0.1f reg_rst_n %0.1f trst_n %0.1f", core_release, reg_release, tap_release);

    // Functional mode, idle
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(negedge core_clk);
    checking = 1'b0;
    for (int k = 0; k < CONTROLS; k++) $display("KNOWN %s %0.1f", control_names[k], known_at[k]);
    control_names.push_back("paint_tdata_while_paint_tvalid");
    control_names.push_back("csr_rdata_while_csr_ack");
    for (int k = 0; k < CONTROLS + 2; k++) begin
      if (unknown_count[k] > 0) $display("UNKNOWN %s %0d samples from %0.1f ns", control_names[k], unknown_count[k], unknown_first[k]);
    end
    $display("CHECKED %0d cycles from %0.1f ns, %0d unknown outputs", CHECKED_CYCLES, $realtime - CHECKED_CYCLES, violations);
    $display("HELD core_rst_n core_clk edges %0d to %0d", core_held_first, core_held_last);
    $display("HELD reg_rst_n reg_clk edges %0d to %0d", reg_held_first, reg_held_last);
    $display("HELD %0d samples, %0d not low", held_samples, held_violations);

    // Shift from reset with unknown chains: one pulse per group in every round
    scan_in = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (40) @(negedge core_clk);
    for (int waited = 0; scan_phase !== 1'b1; waited++) begin
      if (waited == 64) begin
        $display("ERROR scan_phase is %b, not high once in 64 cycles of test mode", scan_phase);
        $finish;
      end
      @(negedge core_clk);
    end
    for (int round = 0; round < 32; round++) begin
      for (int k = 0; k < 4; k++) pulses[k] = 0;
      repeat (4) @(negedge core_clk);
      if (pulses[0] != 1 || pulses[1] != 1 || pulses[2] != 1 || pulses[3] != 1) bad_rounds++;
      if (scan_phase !== 1'b1) bad_rounds++;
    end
    $display("SHIFT 32 rounds, %0d with a group that did not pulse once or scan_phase out of step", bad_rounds);
    $display("CLOCKS %0d core cycles with an unknown phase clock", unknown_clocks);
    $display("DONE");
    $finish;
  end

endmodule
