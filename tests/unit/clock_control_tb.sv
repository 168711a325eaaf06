`timescale 1ns/1ps
module clock_control_tb;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic tck = 0;
  always #0.5 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;
  always #10 tck = ~tck;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [3:0] phase_clk;
  logic scan_enable, scan_phase, reg_clk_muxed, tck_muxed;

  clock_control u_dut (.core_clk(core_clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en),
    .reg_clk(reg_clk), .tck(tck), .phase_clk(phase_clk), .scan_enable(scan_enable), .scan_phase(scan_phase),
    .reg_clk_muxed(reg_clk_muxed), .tck_muxed(tck_muxed));

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // pulses counted on the gated clocks themselves
  int pulse_count [4];
  logic [3:0] pulsed;
  for (genvar k = 0; k < 4; k++) begin : g_count
    always @(posedge phase_clk[k]) begin
      pulse_count[k]++;
      pulsed[k] = 1'b1;
    end
  end

  // per-cycle log
  localparam int LOG = 20000;
  int cycle = 0;
  logic [3:0] log_pulses [LOG];
  logic [1:0] log_counter [LOG];
  logic log_enable [LOG];
  logic log_phase [LOG];
  logic log_test [LOG];
  logic log_reset [LOG];

  initial pulsed = 0;
  always @(posedge core_clk) begin
    #0.25;
    if (cycle < LOG) begin
      log_pulses[cycle] = pulsed;
      log_counter[cycle] = u_dut.counter;
      log_enable[cycle] = scan_enable;
      log_phase[cycle] = scan_phase;
      log_test[cycle] = test_mode;
      log_reset[cycle] = rst_n;
    end
    pulsed = 0;
    cycle++;
  end

  task automatic wait_counter(input int value);
    @(negedge core_clk);
    while (u_dut.counter != 2'(value)) @(negedge core_clk);
  endtask

  // checks over the log
  task automatic check_log(input int first, input int last);
    bit closed [LOG];
    int changes;
    changes = 0;
    for (int n = first; n <= last; n++) closed[n] = 0;
    for (int n = first + 1; n <= last; n++) begin
      if (log_test[n] && log_test[n-1] && log_reset[n] && log_reset[n-1] && log_enable[n] != log_enable[n-1]) begin
        changes++;
        check(log_counter[n] == 0, $sformatf("cycle %0d: scan enable changed at counter %0d", n, log_counter[n]));
        for (int m = n - 4; m <= n + 3; m++) if (m >= first && m <= last) closed[m] = 1;
      end
    end
    for (int n = first; n <= last; n++) begin
      logic [3:0] want;
      if (!log_test[n]) want = 4'hF;
      else if (!log_reset[n]) want = 4'hF;
      else if (closed[n]) want = 4'h0;
      else if (log_enable[n]) want = 4'(1 << log_counter[n]);
      else want = (log_counter[n] == 0) ? 4'hF : 4'h0;
      check(log_pulses[n] == want, $sformatf("cycle %0d: pulses %b, expected %b (counter %0d enable %0d closed %0d)",
        n, log_pulses[n], want, log_counter[n], log_enable[n], closed[n]));
      check(log_phase[n] == (log_test[n] && log_counter[n] == 0), $sformatf("cycle %0d: scan_phase", n));
      if (!log_test[n]) check(log_enable[n] == 0, "scan enable low outside test mode");
    end
    $display("cycles %0d to %0d checked, %0d scan enable changes", first, last, changes);
  endtask

  int start_count [4];
  int first;

  initial begin
    repeat (16) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1;

    // functional mode
    @(negedge core_clk);
    for (int k = 0; k < 4; k++) start_count[k] = pulse_count[k];
    repeat (100) @(negedge core_clk);
    for (int k = 0; k < 4; k++) check(pulse_count[k] - start_count[k] == 100, $sformatf("func: phase %0d pulsed %0d times in 100 cycles", k, pulse_count[k] - start_count[k]));
    @(negedge core_clk);
    #0.13;
    for (int i = 0; i < 200; i++) begin
      #0.5;
      check(reg_clk_muxed === reg_clk && tck_muxed === tck, $sformatf("func: register and TAP clocks pass %b%b %b%b", reg_clk_muxed, reg_clk, tck_muxed, tck));
    end

    // shift, entered from func at each counter phase
    for (int p = 0; p < 4; p++) begin
      @(negedge core_clk);
      test_mode = 0;
      scan_en = 0;
      repeat (12) @(negedge core_clk);
      wait_counter(p);
      test_mode = 1;
      scan_en = 1;
      repeat (24) @(negedge core_clk);
      check(scan_enable == 1, $sformatf("shift reached from phase %0d", p));
      wait_counter(0);
      for (int k = 0; k < 4; k++) start_count[k] = pulse_count[k];
      repeat (400) @(negedge core_clk);
      for (int k = 0; k < 4; k++) check(pulse_count[k] - start_count[k] == 100, $sformatf("shift: phase %0d pulsed %0d times in 400 cycles", k, pulse_count[k] - start_count[k]));
    end
    @(negedge core_clk);
    #0.13;
    for (int i = 0; i < 100; i++) begin
      #0.5;
      check(reg_clk_muxed === phase_clk[0] && tck_muxed === phase_clk[0], "test: register and TAP clocks on phase 0");
    end

    // shift, capture, shift, each change made at every counter phase
    first = cycle + 1;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        wait_counter(p);
        scan_en = 0;
        repeat (13 + q) @(negedge core_clk);
        check(scan_enable == 0, "capture reached");
        wait_counter(q);
        repeat (8) @(negedge core_clk);
        wait_counter((p + q) % 4);
        scan_en = 1;
        repeat (17) @(negedge core_clk);
        check(scan_enable == 1, "shift reached again");
        repeat (4 * q + 8) @(negedge core_clk);
      end
    end
    // a scan_en glitch between wraps is never sampled, a longer one is
    wait_counter(1);
    scan_en = 0;
    @(negedge core_clk);
    scan_en = 1;
    repeat (20) @(negedge core_clk);
    check(scan_enable == 1, "glitch between wraps ignored");
    wait_counter(2);
    scan_en = 0;
    repeat (3) @(negedge core_clk);
    scan_en = 1;
    repeat (40) @(negedge core_clk);
    check(scan_enable == 1, "short capture request ends back in shift");

    // capture held for a while, then leave test mode
    scan_en = 0;
    repeat (40) @(negedge core_clk);
    wait_counter(0);
    for (int k = 0; k < 4; k++) start_count[k] = pulse_count[k];
    repeat (400) @(negedge core_clk);
    for (int k = 0; k < 4; k++) check(pulse_count[k] - start_count[k] == 100, $sformatf("capture: phase %0d pulsed %0d times", k, pulse_count[k] - start_count[k]));
    test_mode = 0;
    repeat (20) @(negedge core_clk);

    // reset in test mode
    test_mode = 1;
    scan_en = 1;
    repeat (30) @(negedge core_clk);
    rst_n = 0;
    repeat (8) @(negedge core_clk);
    check(scan_enable == 0, "reset clears scan enable");
    rst_n = 1;
    repeat (40) @(negedge core_clk);
    check(scan_enable == 1, "shift after reset");
    check_log(first, cycle - 2);

    $display("pulse counts: %0d %0d %0d %0d", pulse_count[0], pulse_count[1], pulse_count[2], pulse_count[3]);
    if (errors == 0) $display("PASS clock_control_tb");
    else $display("FAILED clock_control_tb: %0d errors", errors);
    $finish;
  end
endmodule
