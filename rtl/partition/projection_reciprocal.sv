// Reciprocal of the camera depth Z, W about 2^(16+n)/Z, six cycles after load
//
// Z is normalized so that its leading one sits at bit 15 of M, and a 128-entry
// table gives the seed S from the seven bits below that one. One Newton step
// follows, W = (S * (2^32 - M*S)) >> 31. Because 2^32 - M*S stays within
// 2^23 of 2^31, we carry only e = 2^31 - M*S in 25 bits and form W as
// ((S << 31) + S*e) >> 31. The leading-zero count travels with W for the final
// scaling.
module projection_reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [22:0] depth,
  output logic               behind,
  output logic [15:0]        reciprocal,
  output logic [3:0]         leading_zeros
);

  logic [21:0] shift_by_8;
  logic [21:3] shift_by_4;
  logic [21:5] shift_by_2;
  logic [3:0]  count;

  logic [14:0] mantissa;
  logic [3:0]  zeros_normalized;
  logic [14:0] seed_table [128];
  logic [14:0] seed;
  logic [14:0] seed_stage;
  logic [14:0] mantissa_seed;
  logic [3:0]  zeros_seed;
  logic [14:0] seed_delay [2];
  logic [3:0]  zeros_delay [4];
  logic [24:0] error_sum;
  logic [24:0] error_carry;
  logic [24:0] error;
  logic [47:0] newton_sum;
  logic [47:0] newton_carry;
  logic [14:0] reciprocal_low;

  // Leading-one normalization
  // A depth below 128 (0.5 m) is behind the camera. The rest of the pipeline
  // still runs on it and its results are ignored.
  assign count[3] = ~|depth[21:14];
  assign shift_by_8 = count[3] ? {depth[13:0], 8'd0} : depth[21:0];
  assign count[2] = ~|shift_by_8[21:18];
  assign shift_by_4 = count[2] ? {shift_by_8[17:0], 1'b0} : shift_by_8[21:3];
  assign count[1] = ~|shift_by_4[21:20];
  assign shift_by_2 = count[1] ? shift_by_4[19:3] : shift_by_4[21:5];
  assign count[0] = ~shift_by_2[21];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mantissa <= '0;
      zeros_normalized <= '0;
      behind <= 1'b0;
    end else if (load) begin
      mantissa <= count[0] ? shift_by_2[19:5] : shift_by_2[20:6];
      zeros_normalized <= count;
      behind <= depth[22] || ~|depth[21:7];
    end
  end

  // Seed table
  // S = floor(2^31 / (2^15 + 256*i + 128)) lies in 32832..65280, so bit 15 is
  // always set and is not stored.
  for (genvar i = 0; i < 128; i++) begin : gen_seed
    assign seed_table[i] = 15'((64'd1 << 31) / (64'd32896 + 64'(256 * i)));
  end

  assign seed = seed_table[mantissa[14:8]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_stage <= '0;
      mantissa_seed <= '0;
      zeros_seed <= '0;
    end else begin
      seed_stage <= seed;
      mantissa_seed <= mantissa;
      zeros_seed <= zeros_normalized;
    end
  end

  // Error term e = 2^31 - M*S, exact in its low 25 bits
  projection_multiplier #(
    .A_BITS      (16),
    .A_SIGNED    (1'b0),
    .B_BITS      (16),
    .B_SIGNED    (1'b0),
    .ADDEND_BITS (1),
    .SUBTRACT    (1'b1),
    .WIDTH       (25)
  ) u_error (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      ({1'b1, seed_stage}),
    .b      ({1'b1, mantissa_seed}),
    .addend (1'b0),
    .sum    (error_sum),
    .carry  (error_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= error_sum + error_carry;
    end
  end

  // Seed and shift alongside the multipliers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_delay[0] <= '0;
      seed_delay[1] <= '0;
      for (int i = 0; i < 4; i++) begin
        zeros_delay[i] <= '0;
      end
    end else begin
      seed_delay[0] <= seed_stage;
      seed_delay[1] <= seed_delay[0];
      zeros_delay[0] <= zeros_seed;
      for (int i = 1; i < 4; i++) begin
        zeros_delay[i] <= zeros_delay[i-1];
      end
    end
  end

  // Newton step, W = ((S << 31) + S*e) >> 31
  // W lies in 32768..65535 for every M, so only its low 15 bits are formed.
  projection_multiplier #(
    .A_BITS      (16),
    .A_SIGNED    (1'b0),
    .B_BITS      (25),
    .B_SIGNED    (1'b1),
    .ADDEND_BITS (48),
    .SUBTRACT    (1'b0),
    .WIDTH       (48)
  ) u_newton (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      ({1'b1, seed_delay[1]}),
    .b      (error),
    .addend ({2'b01, seed_delay[1], 31'd0}),
    .sum    (newton_sum),
    .carry  (newton_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reciprocal_low <= '0;
    end else begin
      reciprocal_low <= 15'((newton_sum + newton_carry) >> 31);
    end
  end

  assign reciprocal = {1'b1, reciprocal_low};
  assign leading_zeros = zeros_delay[3];

endmodule
