// Pose table of 128 exposure groups in three 128x64 memories
module pose_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [6:0]   write_group,
  input  logic [191:0] write_data,
  output logic         pose_ready,
  input  logic         release_table,
  output logic         table_complete,
  input  logic         read_enable,
  input  logic [6:0]   read_group,
  output logic [191:0] read_data,
  input  logic         mbist_enable,
  input  logic [16:0]  mbist_command,
  output logic [3*12-1:0] mbist_result
);

  import hermit_pkg::*;

  logic       write_accept;
  logic       table_ends;
  logic [6:0] address;

  // A write that arrives while the table is complete would overwrite poses still in use, so it
  // is ignored.
  assign write_accept = write_valid && !table_complete;
  assign table_ends = write_accept && (write_group == 7'(POSE_GROUPS - 1));
  assign address = write_accept ? write_group : read_group;

  // Table state and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_complete <= 1'b0;
      pose_ready <= 1'b0;
    end else begin
      if (release_table) begin
        table_complete <= 1'b0;
      end else if (table_ends) begin
        table_complete <= 1'b1;
      end
      pose_ready <= !table_ends && !(table_complete && !release_table);
    end
  end

  // Memories, pose bits 64p+63:64p in memory p
  for (genvar part = 0; part < 3; part++) begin : gen_part
    sram_128x64 u_memory (
      .clk           (clk),
      .ce            (write_accept || read_enable),
      .we            (write_accept),
      .addr          (address),
      .wdata         (write_data[64*part +: 64]),
      .rdata         (read_data[64*part +: 64]),
      .mbist_enable  (mbist_enable),
      .mbist_command (mbist_command),
      .mbist_result  (mbist_result[12*part +: 12])
    );
  end

endmodule
