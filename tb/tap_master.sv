`timescale 1ns / 1ps

// IEEE 1149.1 TAP driver for the hermit_ppu testbench

module tap_master (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int unsigned steps = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change on the falling edge and TDO is taken on the rising one.
  // A step called while tck is low drives at once, so an access can start in
  // the first cycle after trst_n ends.
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    if (tck) @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    steps++;
  endtask

  // TMS high, as a tester holds it through a TAP reset
  task automatic park();
    tms = 1'b1;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic bit_out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input logic [255:0] data, input int length, output logic [255:0] captured);
    logic bit_out;
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    move(1'b1);
    move(1'b0);
  endtask

endmodule
