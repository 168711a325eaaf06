`timescale 1ps / 1ps
// Activity window of the painting workload, bound into the top-level testbench
module painting_window;

  string file_name;
  int unsigned start_records;
  int unsigned window_cycles;
  longint start_cycle;
  longint start_time;
  bit open = 1'b0;

  initial begin
    if (!$value$plusargs("activity_file=%s", file_name)) $fatal(1, "no +activity_file");
    if (!$value$plusargs("activity_records=%d", start_records)) $fatal(1, "no +activity_records");
    if (!$value$plusargs("activity_cycles=%d", window_cycles)) $fatal(1, "no +activity_cycles");

    // The window opens and closes on a falling edge, so it holds whole core cycles
    do @(negedge hermit_ppu_tb.core_clk);
    while (hermit_ppu_tb.u_paint.records_received < start_records);
    $dumpfile(file_name);
    $dumpvars(0, hermit_ppu_tb.dut);
    start_cycle = hermit_ppu_tb.cycle;
    start_time = $time;
    open = 1'b1;
    $display("ACTIVITY start at %0d ps, cycle %0d, %0d records, %0d radar beats", $time, start_cycle,
             hermit_ppu_tb.u_paint.records_received, hermit_ppu_tb.beats_taken);

    repeat (window_cycles) @(negedge hermit_ppu_tb.core_clk);
    $display("ACTIVITY end at %0d ps, cycle %0d, %0d records, %0d radar beats", $time, hermit_ppu_tb.cycle,
             hermit_ppu_tb.u_paint.records_received, hermit_ppu_tb.beats_taken);
    $finish;
  end

endmodule

bind hermit_ppu_tb painting_window u_painting_window ();
