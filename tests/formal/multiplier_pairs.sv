// Each free multiplier gives the same result in both copies for the same operands
`define MULTIPLIER_PAIR(path) \
  always_comb begin \
    if ({u_original.path.a, u_original.path.b, u_original.path.addend} == {u_mutant.path.a, u_mutant.path.b, u_mutant.path.addend}) begin \
      assume ({u_original.path.sum_next, u_original.path.carry_next} == {u_mutant.path.sum_next, u_mutant.path.carry_next}); \
    end \
  end

module multiplier_pairs;

  `MULTIPLIER_PAIR(u_transform.gen_product[0].u_multiplier)
  `MULTIPLIER_PAIR(u_transform.gen_product[1].u_multiplier)
  `MULTIPLIER_PAIR(u_transform.gen_product[2].u_multiplier)
  `MULTIPLIER_PAIR(u_reciprocal.u_error)
  `MULTIPLIER_PAIR(u_reciprocal.u_newton)
  `MULTIPLIER_PAIR(u_perspective.u_divide)
  `MULTIPLIER_PAIR(u_perspective.u_focal)

endmodule

bind loop_miter multiplier_pairs u_multiplier_pairs ();
