// Phase clocks, scan enable and test clock selection
//
// A 2-bit counter on core_clk drives four clock gates. In functional mode every
// gate is open. In shift, gate k passes the core pulse that starts the cycle with
// counter value k, and in capture all four gates pass the pulse of counter value 0.
// scan_en is sampled at a counter wrap, and a change closes every gate for the
// round before and the round after the registered scan enable switches.
module clock_control (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       reg_clk,
  input  logic       tck,
  output logic [3:0] phase_clk,
  output logic       scan_enable,
  output logic       scan_phase,
  output logic       reg_clk_muxed,
  output logic       tck_muxed
);

  typedef enum logic [1:0] {
    OPEN,
    ARMED,
    CLOSED_BEFORE,
    CLOSED_AFTER
  } change_state_t;

  logic [1:0]    counter;
  change_state_t change_state;
  logic          pending_enable;
  logic          shift_enable;
  logic          scan_phase_q;

  // Next state
  logic [1:0]    counter_next;
  change_state_t change_state_next;
  logic          pending_enable_next;
  logic          shift_enable_next;
  logic          wrap;

  assign counter_next = rst_n ? counter + 2'd1 : 2'd0;
  assign wrap = counter == 2'd3;

  always_comb begin
    change_state_next = change_state;
    pending_enable_next = pending_enable;
    shift_enable_next = shift_enable;
    if (!rst_n || !test_mode) begin
      change_state_next = OPEN;
      pending_enable_next = 1'b0;
      shift_enable_next = 1'b0;
    end else if (wrap) begin
      case (change_state)
        OPEN: begin
          if (scan_en != shift_enable) begin
            change_state_next = ARMED;
            pending_enable_next = scan_en;
          end
        end
        ARMED: begin
          change_state_next = CLOSED_BEFORE;
        end
        CLOSED_BEFORE: begin
          change_state_next = CLOSED_AFTER;
          shift_enable_next = pending_enable;
        end
        default: begin
          change_state_next = OPEN;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    counter <= counter_next;
    change_state <= change_state_next;
    pending_enable <= pending_enable_next;
    scan_phase_q <= test_mode & (counter_next == 2'd0);
  end

  // The scan enable clears as the reset asserts. Cleared only at the next edge, a 1 from power-up
  // would make every scan flop take its scan input instead of its reset value at that edge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_enable <= 1'b0;
    end else begin
      shift_enable <= shift_enable_next;
    end
  end

  // Gate enables
  // Each enable is decoded for the next cycle, because the gate latches it in
  // the low phase before the pulse that it passes. The closed rounds follow from
  // registered state alone, to keep scan_en out of the enable paths.
  logic       closed_next;
  logic       gates_open;
  logic [3:0] phase_enable;

  always_comb begin
    if (wrap) begin
      closed_next = (change_state == ARMED) | (change_state == CLOSED_BEFORE);
    end else begin
      closed_next = (change_state == CLOSED_BEFORE) | (change_state == CLOSED_AFTER);
    end
  end

  assign gates_open = ~rst_n | ~closed_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!test_mode) begin
        phase_enable[k] = 1'b1;
      end else if (shift_enable_next) begin
        phase_enable[k] = gates_open & (counter_next == 2'(k));
      end else begin
        phase_enable[k] = gates_open & (counter_next == 2'd0);
      end
    end
  end

  clock_gate u_phase_gate0 (
    .clk_in(core_clk),
    .enable(phase_enable[0]),
    .test_enable(1'b0),
    .clk_out(phase_clk[0])
  );

  clock_gate u_phase_gate1 (
    .clk_in(core_clk),
    .enable(phase_enable[1]),
    .test_enable(1'b0),
    .clk_out(phase_clk[1])
  );

  clock_gate u_phase_gate2 (
    .clk_in(core_clk),
    .enable(phase_enable[2]),
    .test_enable(1'b0),
    .clk_out(phase_clk[2])
  );

  clock_gate u_phase_gate3 (
    .clk_in(core_clk),
    .enable(phase_enable[3]),
    .test_enable(1'b0),
    .clk_out(phase_clk[3])
  );

  assign scan_enable = shift_enable;
  assign scan_phase = scan_phase_q;

  // Register and TAP clocks
  clock_mux u_reg_clock_mux (
    .clk_a(reg_clk),
    .clk_b(phase_clk[0]),
    .select(test_mode),
    .clk_out(reg_clk_muxed)
  );

  clock_mux u_tck_mux (
    .clk_a(tck),
    .clk_b(phase_clk[0]),
    .select(test_mode),
    .clk_out(tck_muxed)
  );

endmodule
