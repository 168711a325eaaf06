// Bilinear gather against a mutant copy of it, both fed the same inputs
module finish_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            result_valid,
  input logic            result_painted,
  input logic [15:0]     result_u,
  input logic [15:0]     result_v,
  input logic [1:0]      result_passes,
  input logic [15:0]     result_seq,
  input logic [7:0]      result_frame,
  input logic            return_room,
  input logic [4*64-1:0] bank_data
);

  import hermit_pkg::*;

  localparam int LANES = 8;

  // Frame bit 6 of the record, which carries finish_fields[22]
  localparam logic [113:0] FRAME_BIT = 114'(1) << (RECORD_FRAME_LSB + 6);

  typedef struct packed {
    logic result_ready;
    logic point_reserved;
    logic point_dropped;
    logic record_valid;
    logic gather_idle;
  } handshake_t;

  typedef struct packed {
    logic [3:0]     read;
    logic [4*9-1:0] address;
  } bank_t;

  handshake_t   handshake_original;
  handshake_t   handshake_mutant;
  bank_t        bank_original;
  bank_t        bank_mutant;
  logic [113:0] record_original;
  logic [113:0] record_mutant;

  bilinear_gather #(
    .LANES (LANES)
  ) u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_ready   (handshake_original.result_ready),
    .result_painted (result_painted),
    .result_u       (result_u),
    .result_v       (result_v),
    .result_passes  (result_passes),
    .result_seq     (result_seq),
    .result_frame   (result_frame),
    .return_room    (return_room),
    .point_reserved (handshake_original.point_reserved),
    .point_dropped  (handshake_original.point_dropped),
    .bank_read      (bank_original.read),
    .bank_address   (bank_original.address),
    .bank_data      (bank_data),
    .record_valid   (handshake_original.record_valid),
    .record         (record_original),
    .gather_idle    (handshake_original.gather_idle)
  );

  bilinear_gather_mutant #(
    .LANES (LANES)
  ) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_ready   (handshake_mutant.result_ready),
    .result_painted (result_painted),
    .result_u       (result_u),
    .result_v       (result_v),
    .result_passes  (result_passes),
    .result_seq     (result_seq),
    .result_frame   (result_frame),
    .return_room    (return_room),
    .point_reserved (handshake_mutant.point_reserved),
    .point_dropped  (handshake_mutant.point_dropped),
    .bank_read      (bank_mutant.read),
    .bank_address   (bank_mutant.address),
    .bank_data      (bank_data),
    .record_valid   (handshake_mutant.record_valid),
    .record         (record_mutant),
    .gather_idle    (handshake_mutant.gather_idle)
  );

  // Reset in the first cycle
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // Outputs
  always_comb begin
    if (past_valid) begin
      handshake_equal: assert (handshake_original == handshake_mutant);
      bank_equal: assert (bank_original == bank_mutant);
      other_bits_equal: assert ((record_original & ~FRAME_BIT) == (record_mutant & ~FRAME_BIT));
      if (handshake_original.record_valid) begin
        record_equal: assert (record_original == record_mutant);
      end
    end
  end

endmodule
