// Invariants of the two-copy proof of the leading-zero mutant
`define SAME(signal) assert (u_original.signal == u_mutant.signal)

module zeros_miter_invariants;

  logic [1:0] phase;
  logic       past_valid;

  assign phase = u_original.phase;
  assign past_valid = loop_miter.past_valid;

  // Every output in every cycle
  always_comb begin
    if (past_valid) begin
      result_always_equal: assert ({u_original.result_painted, u_original.result_u, u_original.result_v, u_original.result_passes, u_original.result_seq, u_original.result_frame}
                                   == {u_mutant.result_painted, u_mutant.result_u, u_mutant.result_v, u_mutant.result_passes, u_mutant.result_seq, u_mutant.result_frame});
    end
  end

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
        `SAME(ring_frame[i]);
        `SAME(ring_passes[i]);
        `SAME(ring_group[i]);
      end
      for (int i = 2; i < 6; i++) begin
        `SAME(ring_behind[i]);
      end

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
    end
  end

  // Leading-zero chain
  // The design reads zeros_delay[3] and the mutant zeros_delay[2].
  always_comb begin
    if (past_valid) begin
      if (phase != 2'd2) begin
        assert (u_original.u_reciprocal.zeros_seed == u_original.u_reciprocal.zeros_normalized);
      end
      if (phase != 2'd0) begin
        assert (u_original.u_reciprocal.zeros_delay[0] == u_original.u_reciprocal.zeros_seed);
      end
      if (phase != 2'd1) begin
        assert (u_original.u_reciprocal.zeros_delay[1] == u_original.u_reciprocal.zeros_delay[0]);
      end
      if (phase != 2'd2) begin
        assert (u_original.u_reciprocal.zeros_delay[2] == u_original.u_reciprocal.zeros_delay[1]);
      end
      if (phase != 2'd0) begin
        assert (u_original.u_reciprocal.zeros_delay[3] == u_original.u_reciprocal.zeros_delay[2]);
      end
    end
  end

  // State after the leading-zero count
  // A count taken in a phase 0 cycle moves one register a cycle, so each of
  // these may differ in exactly one phase. None of them differs in phase 2,
  // where the decision and the result queue read them.
  always_comb begin
    if (past_valid) begin
      if (phase != 2'd1) begin
        `SAME(u_perspective.zeros_delay[0]);
        `SAME(u_perspective.u_focal.sum);
        `SAME(u_perspective.u_focal.carry);
        `SAME(u_final);
        `SAME(u_final_inside);
      end
      if (phase != 2'd2) begin
        `SAME(u_perspective.zeros_delay[1]);
        `SAME(u_perspective.projected);
      end
      if (phase != 2'd0) begin
        `SAME(u_perspective.scaled);
        `SAME(coordinate);
        `SAME(u_early_inside);
        `SAME(v_final_inside);
        `SAME(group_final);
        `SAME(same_final);
      end
      `SAME(queue[0]);
      `SAME(queue[1]);
    end
  end

endmodule

bind loop_miter zeros_miter_invariants u_zeros_miter_invariants ();
