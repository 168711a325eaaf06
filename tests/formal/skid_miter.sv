// Feature skid against a mutant copy of it, each driving its own path to a feature intake
module skid_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        open,
  input logic        pin_valid,
  input logic [63:0] pin_data,
  input logic        pin_last,
  input logic        release_map
);

  typedef struct packed {
    logic pin_ready;
    logic feat_valid;
  } handshake_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } beat_t;

  typedef struct packed {
    logic        feat_ready;
    logic        map_complete;
    logic        length_error;
    logic        bank_write;
    logic [1:0]  bank_select;
    logic [8:0]  bank_address;
    logic [63:0] bank_data;
  } intake_t;

  handshake_t handshake_original;
  handshake_t handshake_mutant;
  beat_t      beat_original;
  beat_t      beat_mutant;
  intake_t    intake_original;
  intake_t    intake_mutant;

  skid_path #(
    .MUTANT (1'b0)
  ) u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .open         (open),
    .pin_valid    (pin_valid),
    .pin_ready    (handshake_original.pin_ready),
    .pin_data     (pin_data),
    .pin_last     (pin_last),
    .feat_valid   (handshake_original.feat_valid),
    .feat_data    (beat_original.data),
    .feat_last    (beat_original.last),
    .release_map  (release_map),
    .feat_ready   (intake_original.feat_ready),
    .map_complete (intake_original.map_complete),
    .length_error (intake_original.length_error),
    .bank_write   (intake_original.bank_write),
    .bank_select  (intake_original.bank_select),
    .bank_address (intake_original.bank_address),
    .bank_data    (intake_original.bank_data)
  );

  skid_path #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .open         (open),
    .pin_valid    (pin_valid),
    .pin_ready    (handshake_mutant.pin_ready),
    .pin_data     (pin_data),
    .pin_last     (pin_last),
    .feat_valid   (handshake_mutant.feat_valid),
    .feat_data    (beat_mutant.data),
    .feat_last    (beat_mutant.last),
    .release_map  (release_map),
    .feat_ready   (intake_mutant.feat_ready),
    .map_complete (intake_mutant.map_complete),
    .length_error (intake_mutant.length_error),
    .bank_write   (intake_mutant.bank_write),
    .bank_select  (intake_mutant.bank_select),
    .bank_address (intake_mutant.bank_address),
    .bank_data    (intake_mutant.bank_data)
  );

  // Reset in the first three cycles. The intake's reset comes three registers
  // after the skid's, so a shorter one would let the skid leave reset while
  // the intake still holds its power-up state.
  logic [2:0] cycle = 3'd0;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  always_comb begin
    if (cycle < 3'd3) begin
      assume (!rst_n);
    end
  end

  // Outputs, from the first cycle in which both the skid and the intake have been reset
  always_comb begin
    if (cycle >= 3'd4) begin
      handshake_equal: assert (handshake_original == handshake_mutant);
      intake_equal: assert (intake_original == intake_mutant);
      if (handshake_original.feat_valid) begin
        beat_equal: assert (beat_original == beat_mutant);
      end
    end
  end

endmodule
