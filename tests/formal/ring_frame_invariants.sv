// Invariants of the two-copy proof of the ring_frame[5] mutant
`define SAME(signal) assert (u_miter.u_original.signal == u_miter.u_mutant.signal)

module ring_frame_invariants;

  logic       past_valid;
  logic [1:0] phase;
  logic [7:0] frame;

  assign past_valid = u_miter.past_valid;
  assign phase = u_miter.u_original.phase;
  assign frame = ring_frame_miter.frame_taken;

  // Registers that the mutant leaves alike
  always_comb begin
    if (past_valid) begin
      assert (phase != 2'd3);
      `SAME(phase);
      `SAME(buffer_valid);
      `SAME(buffer_point);
      `SAME(buffer_seq);
      `SAME(buffer_frame);
      `SAME(start_ready);
      `SAME(settings_changed);
      `SAME(fx_active);
      `SAME(fy_active);
      `SAME(cx_active);
      `SAME(cy_active);
      `SAME(pose_read);
      `SAME(pose_group);
      `SAME(read_delay);
      `SAME(point_operand);
      for (int i = 0; i < 3; i++) begin
        `SAME(pose_row[i]);
      end

      for (int i = 0; i < 6; i++) begin
        `SAME(ring_valid[i]);
        `SAME(ring_point[i]);
        `SAME(ring_seq[i]);
        `SAME(ring_passes[i]);
        `SAME(ring_group[i]);
      end
      for (int i = 0; i < 5; i++) begin
        `SAME(ring_frame[i]);
      end
      for (int i = 2; i < 6; i++) begin
        `SAME(ring_behind[i]);
      end

      `SAME(queue[0]);
      `SAME(queue[1]);
      `SAME(write_pointer);
      `SAME(read_pointer);
      `SAME(queue_count);

      `SAME(u_transform.gen_product[0].u_multiplier.sum);
      `SAME(u_transform.gen_product[0].u_multiplier.carry);
      `SAME(u_transform.gen_product[1].u_multiplier.sum);
      `SAME(u_transform.gen_product[1].u_multiplier.carry);
      `SAME(u_transform.gen_product[2].u_multiplier.sum);
      `SAME(u_transform.gen_product[2].u_multiplier.carry);
      `SAME(u_transform.row_value);
      for (int i = 0; i < 5; i++) begin
        `SAME(row_delay[i]);
      end

      `SAME(u_reciprocal.mantissa);
      `SAME(u_reciprocal.zeros_normalized);
      `SAME(u_reciprocal.behind);
      `SAME(u_reciprocal.seed_stage);
      `SAME(u_reciprocal.mantissa_seed);
      `SAME(u_reciprocal.zeros_seed);
      `SAME(u_reciprocal.u_error.sum);
      `SAME(u_reciprocal.u_error.carry);
      `SAME(u_reciprocal.error);
      `SAME(u_reciprocal.seed_delay[0]);
      `SAME(u_reciprocal.seed_delay[1]);
      for (int i = 0; i < 4; i++) begin
        `SAME(u_reciprocal.zeros_delay[i]);
      end
      `SAME(u_reciprocal.u_newton.sum);
      `SAME(u_reciprocal.u_newton.carry);
      `SAME(u_reciprocal.reciprocal_low);

      `SAME(focal);
      `SAME(center);
      `SAME(u_perspective.u_divide.sum);
      `SAME(u_perspective.u_divide.carry);
      `SAME(u_perspective.product);
      `SAME(u_perspective.zeros_delay[0]);
      `SAME(u_perspective.zeros_delay[1]);
      `SAME(u_perspective.scaled);
      `SAME(u_perspective.u_focal.sum);
      `SAME(u_perspective.u_focal.carry);
      `SAME(u_perspective.projected);

      `SAME(coordinate);
      `SAME(u_final);
      `SAME(u_early_inside);
      `SAME(u_final_inside);
      `SAME(v_final_inside);
      `SAME(group_final);
      `SAME(same_final);
    end
  end

  // Frames in the ring
  // A slot that is valid, or that is behind a valid slot, holds the frame of
  // the last point taken. The mutant's ring_frame[5] follows ring_frame[4]
  // from the first cycle after each decision.
  always_comb begin
    if (past_valid) begin
      assert (u_miter.u_original.buffer_frame == frame);
      for (int i = 0; i < 6; i++) begin
        if (u_miter.u_original.ring_valid[i]) begin
          assert (u_miter.u_original.ring_frame[i] == frame);
        end
      end
      for (int i = 0; i < 5; i++) begin
        if (u_miter.u_original.ring_valid[i+1]) begin
          assert (u_miter.u_original.ring_frame[i] == frame);
        end
      end
      if (phase != 2'd0) begin
        assert (u_miter.u_mutant.ring_frame[5] == u_miter.u_original.ring_frame[4]);
      end
    end
  end

endmodule

bind ring_frame_miter ring_frame_invariants u_ring_frame_invariants ();
