// Two copies of the bilinear gather whose result fields are free while result_valid is low
module gather_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            result_valid,
  input logic [58:0]     fields_first,
  input logic [58:0]     fields_second,
  input logic            return_room,
  input logic [4*64-1:0] bank_data
);

  localparam int LANES = 8;

  typedef struct packed {
    logic        painted;
    logic [15:0] u;
    logic [15:0] v;
    logic [1:0]  passes;
    logic [15:0] seq;
    logic [7:0]  frame;
  } result_t;

  typedef struct packed {
    logic result_ready;
    logic point_reserved;
    logic point_dropped;
    logic gather_idle;
  } handshake_t;

  typedef struct packed {
    logic [3:0]     read;
    logic [4*9-1:0] address;
  } bank_t;

  typedef struct packed {
    logic         valid;
    logic [113:0] data;
  } record_t;

  result_t    result_first;
  result_t    result_second;
  handshake_t handshake_first;
  handshake_t handshake_second;
  bank_t      bank_first;
  bank_t      bank_second;
  record_t    record_first;
  record_t    record_second;

  // Same result while it is valid
  // The second copy takes its fields through a multiplexer, not under an
  // assumption. The ABC flow folds an assumption into the property, and scorr
  // then fails to merge the two copies.
  assign result_first = fields_first;
  assign result_second = result_valid ? fields_first : fields_second;

  bilinear_gather #(
    .LANES (LANES)
  ) u_first (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_ready   (handshake_first.result_ready),
    .result_painted (result_first.painted),
    .result_u       (result_first.u),
    .result_v       (result_first.v),
    .result_passes  (result_first.passes),
    .result_seq     (result_first.seq),
    .result_frame   (result_first.frame),
    .return_room    (return_room),
    .point_reserved (handshake_first.point_reserved),
    .point_dropped  (handshake_first.point_dropped),
    .bank_read      (bank_first.read),
    .bank_address   (bank_first.address),
    .bank_data      (bank_data),
    .record_valid   (record_first.valid),
    .record         (record_first.data),
    .gather_idle    (handshake_first.gather_idle)
  );

  bilinear_gather #(
    .LANES (LANES)
  ) u_second (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_ready   (handshake_second.result_ready),
    .result_painted (result_second.painted),
    .result_u       (result_second.u),
    .result_v       (result_second.v),
    .result_passes  (result_second.passes),
    .result_seq     (result_second.seq),
    .result_frame   (result_second.frame),
    .return_room    (return_room),
    .point_reserved (handshake_second.point_reserved),
    .point_dropped  (handshake_second.point_dropped),
    .bank_read      (bank_second.read),
    .bank_address   (bank_second.address),
    .bank_data      (bank_data),
    .record_valid   (record_second.valid),
    .record         (record_second.data),
    .gather_idle    (handshake_second.gather_idle)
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
      handshake_equal: assert (handshake_first == handshake_second);
      bank_equal: assert (bank_first == bank_second);
      record_equal: assert (record_first == record_second);
    end
  end

endmodule
