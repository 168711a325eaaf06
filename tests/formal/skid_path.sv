// Feature skid, partition reset pipe, port register and feature intake of one camera
module skid_path #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        pin_valid,
  output logic        pin_ready,
  input  logic [63:0] pin_data,
  input  logic        pin_last,
  output logic        feat_valid,
  output logic [63:0] feat_data,
  output logic        feat_last,
  input  logic        release_map,
  output logic        feat_ready,
  output logic        map_complete,
  output logic        length_error,
  output logic        bank_write,
  output logic [1:0]  bank_select,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_data
);

  // Skid at the pins
  if (MUTANT) begin : g_mutant
    feature_skid_mutant u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .open       (open),
      .pin_valid  (pin_valid),
      .pin_ready  (pin_ready),
      .pin_data   (pin_data),
      .pin_last   (pin_last),
      .feat_valid (feat_valid),
      .feat_ready (feat_ready),
      .feat_data  (feat_data),
      .feat_last  (feat_last)
    );
  end else begin : g_original
    feature_skid u_skid (
      .clk        (clk),
      .rst_n      (rst_n),
      .open       (open),
      .pin_valid  (pin_valid),
      .pin_ready  (pin_ready),
      .pin_data   (pin_data),
      .pin_last   (pin_last),
      .feat_valid (feat_valid),
      .feat_ready (feat_ready),
      .feat_data  (feat_data),
      .feat_last  (feat_last)
    );
  end

  // Partition reset, two registers in the top and one at the partition's pin
  logic [1:0] reset_pipe;
  logic       reset_n;

  always_ff @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], rst_n};
    reset_n <= reset_pipe[1];
  end

  // Port register of the partition
  logic        feat_valid_q;
  logic        feat_last_q;
  logic [63:0] feat_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feat_valid_q <= 1'b0;
      feat_last_q <= 1'b0;
      feat_data_q <= '0;
    end else begin
      feat_valid_q <= feat_valid;
      if (feat_valid) begin
        feat_last_q <= feat_last;
        feat_data_q <= feat_data;
      end
    end
  end

  feature_intake u_intake (
    .clk          (clk),
    .rst_n        (reset_n),
    .beat_valid   (feat_valid_q),
    .beat_last    (feat_last_q),
    .beat_data    (feat_data_q),
    .feat_ready   (feat_ready),
    .release_map  (release_map),
    .map_complete (map_complete),
    .length_error (length_error),
    .bank_write   (bank_write),
    .bank_select  (bank_select),
    .bank_address (bank_address),
    .bank_data    (bank_data)
  );

endmodule
