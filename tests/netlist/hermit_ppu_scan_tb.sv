`timescale 1ns/1ps
// Scan rounds on the top netlist, one program line a round
module hermit_ppu_scan_tb;

  localparam int CHAINS = 176;
  localparam int ROUNDS = `ROUNDS;

  // Program line: {flags, scan_in}. Flag 0 is scan_en from the entry phase of the round on. Flags 1 and 2
  // replace the clock controller's gate enables for the reference capture: 1 holds all four, closed
  // unless 2 opens them for the counter 0 pulse.
  localparam int SCAN_EN = 0;
  localparam int HOLD_GATES = 1;
  localparam int PULSE = 2;

  logic [CHAINS+7:0] schedule [ROUNDS];

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire scan_phase;
  wire radar_tready;
  wire [3:0] feat_ready;
  wire paint_tvalid;
  wire paint_tlast;
  wire [255:0] paint_tdata;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire tdo;

  always #0.5 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;
  always #10 tck = ~tck;

  // The function stays idle
  hermit_ppu dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .tck(tck), .tms(1'b1), .tdi(1'b0), .tdo(tdo), .trst_n(trst_n),
    .radar_tvalid(1'b0), .radar_tready(radar_tready), .radar_tlast(1'b0), .radar_tdata(128'd0),
    .feat0_valid(1'b0), .feat1_valid(1'b0), .feat2_valid(1'b0), .feat3_valid(1'b0),
    .feat0_ready(feat_ready[0]), .feat1_ready(feat_ready[1]), .feat2_ready(feat_ready[2]), .feat3_ready(feat_ready[3]),
    .feat0_data(64'd0), .feat1_data(64'd0), .feat2_data(64'd0), .feat3_data(64'd0),
    .feat0_last(1'b0), .feat1_last(1'b0), .feat2_last(1'b0), .feat3_last(1'b0),
    .paint_tvalid(paint_tvalid), .paint_tready(1'b1), .paint_tlast(paint_tlast), .paint_tdata(paint_tdata),
    .csr_req(1'b0), .csr_we(1'b0), .csr_addr(16'd0), .csr_wdata(32'd0), .csr_ack(csr_ack), .csr_rdata(csr_rdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out), .scan_phase(scan_phase)
  );

  // Phase clocks, gate enables and the scan enable net of this netlist
  `include "probes.svh"

  // Core cycles of the round (0 to 3) in which each phase clock pulsed
  realtime origin;
  logic [3:0] slots [4];
  for (genvar k = 0; k < 4; k++) begin : g_slots
    always @(posedge phase_clock[k]) slots[k] |= 4'(1 << (int'($realtime - origin) % 4));
  end

  task automatic apply(input int round);
    logic [CHAINS+7:0] line;
    line = schedule[round];
    scan_in = line[CHAINS-1:0];
    if (line[CHAINS + HOLD_GATES]) begin
      if (line[CHAINS + PULSE]) open_gates();
      else close_gates();
    end else begin
      release_gates();
    end
  endtask

  int entry;
  int rounds;
  int rounds_done = 0;
  int waited;
  string program_file;
  logic enable_seen;

  initial begin
    if (!$value$plusargs("program=%s", program_file)) $fatal(1, "no +program");
    if (!$value$plusargs("rounds=%d", rounds)) rounds = ROUNDS;
    if (!$value$plusargs("entry=%d", entry)) entry = 0;
    $readmemh(program_file, schedule);

    // Every reset for at least its minimum length, then idle in the functional mode
    repeat (48) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (20) @(negedge core_clk);

    // Test mode in capture, with the TAP held in reset as the tester holds it in test mode,
    // then find counter value 0 from scan_phase
    trst_n = 1'b0;
    test_mode = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > 64) begin
        $display("ERROR scan_phase never rises in test mode");
        $finish;
      end
    end while (scan_phase !== 1'b1);
    origin = $realtime - 0.5;
    repeat (3) @(negedge core_clk);
    apply(0);

    // Rounds. Each ends at the falling edge of its counter 3 cycle, where scan_out shows the state
    // before the next round's shift and the next round's inputs are applied.
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 4; k++) slots[k] = '0;
      for (int counter = 0; counter < 4; counter++) begin
        @(negedge core_clk);
        if (scan_phase !== (counter == 0)) begin
          $display("ERROR round %0d: scan_phase is %b at counter %0d", round, scan_phase, counter);
          $finish;
        end
        if (counter == entry) scan_en = schedule[round][CHAINS + SCAN_EN];
        if (counter == 0) begin
          enable_seen = scan_enable_net;
          if (schedule[round][CHAINS + HOLD_GATES]) close_gates();
        end
      end
      $display("R %0d %h%h%h%h %b %b", round, slots[0], slots[1], slots[2], slots[3], enable_seen, scan_out);
      rounds_done = round + 1;
      if (round + 1 < rounds) apply(round + 1);
    end
    $display("DONE");
    $finish;
  end

endmodule
