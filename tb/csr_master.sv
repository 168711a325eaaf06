`timescale 1ns / 1ps

// Register port requester for the hermit_ppu testbench

module csr_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        csr_req,
  output logic        csr_we,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam int AckTimeout = 4000;

  logic request = 1'b0;
  logic busy = 1'b0;
  int unsigned phase = 0;
  int unsigned reset_edges = 0;
  int unsigned accesses = 0;
  int unsigned longest_access = 0;
  logic ack_seen = 1'b0;
  bit watch = 1'b1;

  initial begin
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // The requester belongs to the register domain, so its request drops as
  // soon as reg_rst_n asserts.
  assign csr_req = request & reg_rst_n;

  task automatic fail(input string message);
    $display("BENCH FAIL csr: %s", message);
    $finish;
  endtask

  // One access; completed is 0 when reg_rst_n cut the transfer short
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic completed);
    int cycles;
    while (busy) @(negedge reg_clk);
    busy = 1'b1;
    while (!reg_rst_n) @(negedge reg_clk);
    if (reg_clk) @(negedge reg_clk);
    read_data = '0;
    completed = 1'b0;
    ack_seen = 1'b0;

    // request
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    request = 1'b1;
    phase = 1;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        request = 1'b0;
        phase = 0;
        busy = 1'b0;
        return;
      end
      if (csr_ack) break;
      if (cycles > AckTimeout) fail($sformatf("no csr_ack for address 0x%04h", address));
    end
    read_data = csr_rdata;
    ack_seen = 1'b1;
    if (write && csr_rdata != 32'h0) fail($sformatf("csr_rdata 0x%08h after a write to 0x%04h", csr_rdata, address));
    if (cycles > longest_access) longest_access = cycles;

    // release
    @(negedge reg_clk);
    request = 1'b0;
    phase = 2;
    cycles = 0;
    forever begin
      @(posedge reg_clk);
      cycles++;
      if (!reg_rst_n || !csr_ack) break;
      if (cycles > AckTimeout) fail($sformatf("csr_ack stuck high after address 0x%04h", address));
    end
    completed = 1'b1;
    accesses++;
    phase = 0;
    busy = 1'b0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic completed;
    access(1'b1, address, data, unused, completed);
    if (!completed) fail($sformatf("write to 0x%04h cut short", address));
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic completed;
    access(1'b0, address, 32'h0, data, completed);
    if (!completed) fail($sformatf("read of 0x%04h cut short", address));
  endtask

  task automatic expect_value(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  // Acknowledge rules
  // In test mode the port runs on phase 0 and its flops may be scan chains, so
  // the bench stops watching from test mode to the register reset after it.
  always @(posedge reg_clk) begin
    if (!watch) begin
      reset_edges <= 0;
    end else if (!reg_rst_n) begin
      if (reset_edges < 2) reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && csr_ack) fail("csr_ack high while reg_rst_n is low");
    end else begin
      reset_edges <= 0;
      if (phase == 0 && csr_ack) fail("csr_ack without a request");
    end
  end

endmodule
