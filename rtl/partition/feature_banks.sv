// Four row/column-parity feature banks of two 256x64 memories each
module feature_banks (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          write_enable,
  input  logic [1:0]    write_bank,
  input  logic [8:0]    write_address,
  input  logic [63:0]   write_data,
  input  logic [3:0]    read_enable,
  input  logic [4*9-1:0] read_address,
  output logic [4*64-1:0] read_data,
  input  logic          mbist_enable,
  input  logic [16:0]   mbist_command,
  output logic [8*12-1:0] mbist_result
);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic       write_here;
    logic       read_upper;
    logic [8:0] address;
    logic [63:0] half_data [2];

    assign write_here = write_enable && (write_bank == 2'(bank));
    assign address = write_here ? write_address : read_address[9*bank +: 9];

    // Addresses 256 to 479 are in the second memory
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_upper <= 1'b0;
      end else if (read_enable[bank]) begin
        read_upper <= read_address[9*bank + 8];
      end
    end

    assign read_data[64*bank +: 64] = read_upper ? half_data[1] : half_data[0];

    for (genvar half = 0; half < 2; half++) begin : gen_half
      logic select;

      // Writes and reads never meet in one bank, because the gather reads only while the map
      // is complete. A write wins if they do.
      assign select = (address[8] == 1'(half)) && (write_here || read_enable[bank]);

      sram_256x64 u_memory (
        .clk           (clk),
        .ce            (select),
        .we            (write_here),
        .addr          (address[7:0]),
        .wdata         (write_data),
        .rdata         (half_data[half]),
        .mbist_enable  (mbist_enable),
        .mbist_command (mbist_command),
        .mbist_result  (mbist_result[12*(2*bank + half) +: 12])
      );
    end
  end

endmodule
