// Projection loop miter in which a point taken while the loop is busy has the frame of the point before it
module ring_frame_miter (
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

  logic       busy;
  logic       take;
  logic [7:0] frame_taken;
  logic [7:0] frame_offered;

  // Frame of the last point taken
  assign busy = u_miter.control_original.busy;
  assign take = start_valid && u_miter.control_original.start_ready;
  assign frame_offered = busy ? frame_taken : start_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_taken <= '0;
    end else if (take) begin
      frame_taken <= frame_offered;
    end
  end

  loop_miter u_miter (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (start_valid),
    .start_point  (start_point),
    .start_seq    (start_seq),
    .start_frame  (frame_offered),
    .pose_data    (pose_data),
    .fx           (fx),
    .fy           (fy),
    .cx           (cx),
    .cy           (cy),
    .guess        (guess),
    .result_ready (result_ready)
  );

  // Result fields in every cycle
  always_comb begin
    if (u_miter.past_valid) begin
      result_always_equal: assert (u_miter.result_original == u_miter.result_mutant);
    end
  end

endmodule
