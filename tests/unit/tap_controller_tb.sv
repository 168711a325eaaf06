`timescale 1ns/1ps
module tap_controller_tb;
  logic tck = 0;
  logic trst_n = 1;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic bist_enable;
  logic bist_start;
  logic [1:0] bist_background;
  logic [191:0] bist_program;
  logic [31:0] bist_status = 0;

  tap_controller u_tap (.tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .bist_enable(bist_enable), .bist_start(bist_start), .bist_background(bist_background),
    .bist_program(bist_program), .bist_status(bist_status));

  int errors = 0;
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // reference state machine, IEEE 1149.1 codes
  localparam int RESET = 15, IDLE = 12, SELECT_DR = 7, CAPTURE_DR = 6, SHIFT_DR = 2, EXIT1_DR = 1, PAUSE_DR = 3,
    EXIT2_DR = 0, UPDATE_DR = 5, SELECT_IR = 4, CAPTURE_IR = 14, SHIFT_IR = 10, EXIT1_IR = 9, PAUSE_IR = 11,
    EXIT2_IR = 8, UPDATE_IR = 13;
  int model_state = RESET;

  function automatic int next_state(input int s, input bit t);
    case (s)
      RESET: return t ? RESET : IDLE;
      IDLE: return t ? SELECT_DR : IDLE;
      SELECT_DR: return t ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return t ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return t ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return t ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return t ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return t ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return t ? SELECT_DR : IDLE;
      SELECT_IR: return t ? RESET : CAPTURE_IR;
      CAPTURE_IR: return t ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return t ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return t ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return t ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return t ? UPDATE_IR : SHIFT_IR;
      default: return t ? SELECT_DR : IDLE;
    endcase
  endfunction

  // TDO must only move on the falling edge
  logic tdo_before_rise;
  always @(posedge tck) tdo_before_rise = tdo;
  always @(tdo) if (tck === 1'b1 && $time > 0) check(0, "tdo changed while tck is high");

  task automatic tap_cycle(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1;
    model_state = next_state(model_state, tms_value);
    #1;
    check(int'(u_tap.state) == model_state, $sformatf("state %0d, model %0d", u_tap.state, model_state));
    #9;
    tck = 0;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
  endtask

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    bit value;
    tap_cycle(1, 0, value);
    tap_cycle(1, 0, value);
    tap_cycle(0, 0, value);
    tap_cycle(0, 0, value);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], value);
      captured[i] = value;
    end
    tap_cycle(1, 0, value);
    tap_cycle(0, 0, value);
  endtask

  // shift with an optional pause after pause_at bits
  task automatic dr_scan(input int length, input logic [199:0] data_in, output logic [199:0] data_out, input int pause_at);
    bit value;
    data_out = '0;
    tap_cycle(1, 0, value);
    tap_cycle(0, 0, value);
    tap_cycle(0, 0, value);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i == pause_at - 1, data_in[i], value);
      data_out[i] = value;
      if (i == pause_at - 1 && i != length - 1) begin
        tap_cycle(0, 0, value);
        tap_cycle(0, 0, value);
        tap_cycle(1, 0, value);
        tap_cycle(0, 0, value);
      end
    end
    tap_cycle(1, 0, value);
    tap_cycle(0, 0, value);
  endtask

  logic [3:0] captured;
  logic [199:0] out;
  logic [199:0] data;
  bit value;

  initial begin
    // power-up: trst_n low, tck never toggles
    tms = 1'bx;
    tdi = 1'bx;
    #5;
    trst_n = 0;
    #20;
    check(u_tap.state === 4'hF, "test-logic-reset after trst_n without tck");
    check(u_tap.instruction === 4'b0001, "IDCODE selected after trst_n without tck");
    check(bist_enable === 1'b0 && bist_start === 1'b0, "BIST enable and start cleared without tck");
    check(tdo === 1'b0, "tdo known after trst_n without tck");
    trst_n = 1;
    tms = 1;
    tdi = 0;
    #20;

    // IDCODE straight from reset
    tap_cycle(0, 0, value);
    dr_scan(32, 0, out, 0);
    check(out[31:0] === 32'h1C0DE03F, $sformatf("IDCODE %h", out[31:0]));
    dr_scan(40, 0, out, 0);
    check(out[31:0] === 32'h1C0DE03F && out[39:32] === 0, "IDCODE followed by tdi");

    // instruction capture and bypass
    ir_scan(4'b1111, captured);
    check(captured === 4'b0001, $sformatf("IR capture %b", captured));
    foreach (data[i]) data[i] = $urandom;
    dr_scan(33, data, out, 0);
    check(out[0] === 1'b0 && out[32:1] === data[31:0], "BYPASS is one bit");
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 4 || code == 5 || code == 6) continue;
      ir_scan(4'(code), captured);
      dr_scan(9, 200'h0ff, out, 0);
      check(out[8:0] === 9'h1fe, $sformatf("code %b selects BYPASS", 4'(code)));
    end

    // program register, with a pause in the middle
    ir_scan(4'b0100, captured);
    foreach (data[i]) data[i] = $urandom;
    dr_scan(192, data, out, 77);
    check(bist_program === data[191:0], "program written");
    dr_scan(192, 0, out, 0);
    check(out[191:0] === data[191:0], "program read back");
    check(bist_program === 192'd0, "program written with zeros");
    dr_scan(192, data, out, 0);

    // control register
    ir_scan(4'b0101, captured);
    dr_scan(8, 200'h09, out, 0);
    check(bist_enable === 1 && bist_start === 0 && bist_background === 2, "enable with background 2");
    dr_scan(8, 200'h0f, out, 0);
    check(out[7:0] === 8'h09, "control read back");
    check(bist_enable === 1 && bist_start === 1 && bist_background === 2, "background held while enabled");
    ir_scan(4'b0100, captured);
    dr_scan(192, ~data, out, 0);
    check(bist_program === data[191:0], "program held while enabled");
    ir_scan(4'b0101, captured);
    dr_scan(8, 200'h04, out, 0);
    check(bist_enable === 0 && bist_start === 0 && bist_background === 2, "disable keeps the background");
    dr_scan(8, 200'h0c, out, 0);
    check(bist_background === 3, "background written while disabled");

    // status: done is synchronized, fields taken directly
    ir_scan(4'b0110, captured);
    bist_status = 32'h0005_7A0F;
    dr_scan(32, 0, out, 0);
    check(out[31:0] === 32'h0005_7A0F, $sformatf("status %h", out[31:0]));
    bist_status = 32'h0000_0000;
    dr_scan(32, 0, out, 0);
    check(out[31:0] === 32'h0, "status cleared");

    // random TMS walk against the model
    for (int i = 0; i < 4000; i++) tap_cycle(1'($urandom), 1'($urandom), value);
    for (int s = 0; s < 40; s++) begin
      for (int i = 0; i < s % 9; i++) tap_cycle(1'($urandom), 0, value);
      repeat (5) tap_cycle(1, 0, value);
      check(u_tap.state === 4'hF, "five TMS ones reach test-logic-reset");
      check(u_tap.instruction === 4'b0001, "test-logic-reset selects IDCODE");
    end

    // trst_n in the middle of a scan with tck stopped
    tap_cycle(0, 0, value);
    ir_scan(4'b0101, captured);
    dr_scan(8, 200'h03, out, 0);
    check(bist_enable === 1 && bist_start === 1, "enabled before trst_n");
    tap_cycle(1, 0, value);
    tap_cycle(0, 0, value);
    tap_cycle(0, 0, value);
    tap_cycle(0, 1, value);
    #3;
    trst_n = 0;
    #20;
    check(u_tap.state === 4'hF && u_tap.instruction === 4'b0001, "trst_n mid-scan resets the TAP");
    check(bist_enable === 0 && bist_start === 0, "trst_n mid-scan clears enable and start");
    check(tdo === 0, "trst_n clears tdo");
    trst_n = 1;
    model_state = RESET;
    #10;
    tap_cycle(0, 0, value);
    dr_scan(32, 0, out, 0);
    check(out[31:0] === 32'h1C0DE03F, "IDCODE after trst_n");

    if (errors == 0) $display("PASS tap_controller_tb");
    else $display("FAILED tap_controller_tb: %0d errors", errors);
    $finish;
  end
endmodule
