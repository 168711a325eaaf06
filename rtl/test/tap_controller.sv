// IEEE 1149.1 TAP with the memory BIST data registers
//
// The state machine, the instruction register, the BIST enable and start bits and
// TDO are reset directly by trst_n, so the TAP resets without tck. One 192-bit
// shift register serves every data register, entered at the selected register's
// length. Updates are taken on the rising tck edge that leaves Update-DR or
// Update-IR, and TDO changes on the falling edge. The instruction and the
// enable and start bits take their reset values on the edge that enters
// Test-Logic-Reset.
module tap_controller (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         bist_enable,
  output logic         bist_start,
  output logic [1:0]   bist_background,
  output logic [191:0] bist_program,
  input  logic [31:0]  bist_status
);

  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_PROGRAM = 4'b0100;
  localparam logic [3:0] MBIST_CONTROL = 4'b0101;
  localparam logic [3:0] MBIST_STATUS = 4'b0110;

  localparam logic [31:0] IDCODE_VALUE = 32'h1C0DE03F;

  // State machine
  tap_state_t state;
  tap_state_t state_next;

  // Next state for TMS high and low
  tap_state_t state_tms_high;
  tap_state_t state_tms_low;

  always_comb begin
    case (state)
      RESET: begin
        state_tms_high = RESET;
        state_tms_low = IDLE;
      end
      IDLE: begin
        state_tms_high = SELECT_DR;
        state_tms_low = IDLE;
      end
      SELECT_DR: begin
        state_tms_high = SELECT_IR;
        state_tms_low = CAPTURE_DR;
      end
      CAPTURE_DR: begin
        state_tms_high = EXIT1_DR;
        state_tms_low = SHIFT_DR;
      end
      SHIFT_DR: begin
        state_tms_high = EXIT1_DR;
        state_tms_low = SHIFT_DR;
      end
      EXIT1_DR: begin
        state_tms_high = UPDATE_DR;
        state_tms_low = PAUSE_DR;
      end
      PAUSE_DR: begin
        state_tms_high = EXIT2_DR;
        state_tms_low = PAUSE_DR;
      end
      EXIT2_DR: begin
        state_tms_high = UPDATE_DR;
        state_tms_low = SHIFT_DR;
      end
      UPDATE_DR: begin
        state_tms_high = SELECT_DR;
        state_tms_low = IDLE;
      end
      SELECT_IR: begin
        state_tms_high = RESET;
        state_tms_low = CAPTURE_IR;
      end
      CAPTURE_IR: begin
        state_tms_high = EXIT1_IR;
        state_tms_low = SHIFT_IR;
      end
      SHIFT_IR: begin
        state_tms_high = EXIT1_IR;
        state_tms_low = SHIFT_IR;
      end
      EXIT1_IR: begin
        state_tms_high = UPDATE_IR;
        state_tms_low = PAUSE_IR;
      end
      PAUSE_IR: begin
        state_tms_high = EXIT2_IR;
        state_tms_low = PAUSE_IR;
      end
      EXIT2_IR: begin
        state_tms_high = UPDATE_IR;
        state_tms_low = SHIFT_IR;
      end
      default: begin
        state_tms_high = SELECT_DR;
        state_tms_low = IDLE;
      end
    endcase
  end

  always_comb begin
    if (tms) begin
      state_next = state_tms_high;
    end else begin
      state_next = state_tms_low;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state_next == RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Selected data register
  logic select_idcode;
  logic select_program;
  logic select_control;
  logic select_status;
  logic select_bypass;

  assign select_idcode = instruction == IDCODE;
  assign select_program = instruction == MBIST_PROGRAM;
  assign select_control = instruction == MBIST_CONTROL;
  assign select_status = instruction == MBIST_STATUS;
  assign select_bypass = ~(select_idcode | select_program | select_control | select_status);

  // Status crossing
  // Only the done bit is synchronized. The other status fields are set before
  // done rises and held while it is high, so they are captured directly. The
  // synchronizer has no reset, because trst_n is asynchronous to tck.
  logic status_done;

  sync_2ff #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .rst_n(1'b1),
    .d(bist_status[0]),
    .q(status_done)
  );

  // Data shift register
  logic [191:0] data_shift;
  logic [191:0] capture_value;
  logic [7:0]   control_value;

  assign control_value = {4'b0000, bist_background, bist_start, bist_enable};

  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[31:0] = IDCODE_VALUE;
    end else if (select_program) begin
      capture_value = bist_program;
    end else if (select_control) begin
      capture_value[7:0] = control_value;
    end else if (select_status) begin
      capture_value[31:0] = {bist_status[31:1], status_done};
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= capture_value;
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[191:1]};
      if (select_idcode || select_status) begin
        data_shift[31] <= tdi;
      end
      if (select_control) begin
        data_shift[7] <= tdi;
      end
      if (select_bypass) begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Program and background
  // Both are held while the BIST is enabled, because the engine reads them
  // across the clock boundary without synchronizers.
  logic update_program;
  logic update_control;

  assign update_program = (state == UPDATE_DR) & select_program & ~bist_enable;
  assign update_control = (state == UPDATE_DR) & select_control;

  always_ff @(posedge tck) begin
    if (state == RESET) begin
      bist_program <= '0;
      bist_background <= 2'd0;
    end else begin
      if (update_program) begin
        bist_program <= data_shift;
      end
      if (update_control && !bist_enable) begin
        bist_background <= data_shift[3:2];
      end
    end
  end

  // Enable and start
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_enable <= 1'b0;
      bist_start <= 1'b0;
    end else if (state_next == RESET) begin
      bist_enable <= 1'b0;
      bist_start <= 1'b0;
    end else if (update_control) begin
      bist_enable <= data_shift[0];
      bist_start <= data_shift[1];
    end
  end

  // Test data out
  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = data_shift[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
