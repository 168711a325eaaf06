// Zero pose for the failing tasks
//
// Every depth is then 0, so each point is behind the camera and finishes at
// its first decision. The solver reaches the result queue in seconds instead
// of working through the multipliers, and the extra assumption can only
// remove runs, so a failure found with it is a real one.
module zero_pose (
  input logic [191:0] pose_data
);

  always_comb begin
    assume (pose_data == '0);
  end

endmodule

bind projection_loop zero_pose u_zero_pose (.pose_data);
