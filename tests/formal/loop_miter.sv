// Projection loop against a mutant copy of it, both fed the same inputs
module loop_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         start_valid,
  input logic [59:0]  start_point,
  input logic [15:0]  start_seq,
  input logic [7:0]   start_frame,
  input logic [191:0] pose_data,
  input logic [15:0]  fx,
  input logic [15:0]  fy,
  input logic [15:0]  cx,
  input logic [15:0]  cy,
  input logic [6:0]   guess,
  input logic         result_ready
);

  typedef struct packed {
    logic       start_ready;
    logic       pose_read;
    logic [6:0] pose_group;
    logic       result_valid;
    logic       busy;
  } control_t;

  typedef struct packed {
    logic        painted;
    logic [15:0] u;
    logic [15:0] v;
    logic [1:0]  passes;
    logic [15:0] seq;
    logic [7:0]  frame;
  } result_t;

  control_t control_original;
  control_t control_mutant;
  result_t  result_original;
  result_t  result_mutant;

  projection_loop u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_ready    (control_original.start_ready),
    .start_point    (start_point),
    .start_seq      (start_seq),
    .start_frame    (start_frame),
    .pose_read      (control_original.pose_read),
    .pose_group     (control_original.pose_group),
    .pose_data      (pose_data),
    .fx             (fx),
    .fy             (fy),
    .cx             (cx),
    .cy             (cy),
    .guess          (guess),
    .result_valid   (control_original.result_valid),
    .result_ready   (result_ready),
    .result_painted (result_original.painted),
    .result_u       (result_original.u),
    .result_v       (result_original.v),
    .result_passes  (result_original.passes),
    .result_seq     (result_original.seq),
    .result_frame   (result_original.frame),
    .busy           (control_original.busy)
  );

  projection_loop_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_ready    (control_mutant.start_ready),
    .start_point    (start_point),
    .start_seq      (start_seq),
    .start_frame    (start_frame),
    .pose_read      (control_mutant.pose_read),
    .pose_group     (control_mutant.pose_group),
    .pose_data      (pose_data),
    .fx             (fx),
    .fy             (fy),
    .cx             (cx),
    .cy             (cy),
    .guess          (guess),
    .result_valid   (control_mutant.result_valid),
    .result_ready   (result_ready),
    .result_painted (result_mutant.painted),
    .result_u       (result_mutant.u),
    .result_v       (result_mutant.v),
    .result_passes  (result_mutant.passes),
    .result_seq     (result_mutant.seq),
    .result_frame   (result_mutant.frame),
    .busy           (control_mutant.busy)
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
      control_equal: assert (control_original == control_mutant);
      if (control_original.result_valid) begin
        result_equal: assert (result_original == result_mutant);
      end
    end
  end

endmodule
