// Register port: csr_ handshake on reg_clk and its crossing into the core domain
//
// The register side holds the request in registers that change only while the core side is idle,
// raises a request level and waits for the core side to report the access done. Both levels cross
// through two-flop synchronizers and the held fields are sampled only once the synchronized
// request is high, so the crossing carries no unqualified data. The core side reports taken and
// done separately, which lets the register side wait, after its own reset, until an access that
// the core side had already taken is finished. A core reset ends an access that the core side
// has taken as done, so that it is answered and not taken again, and keeps one that it has not
// taken waiting until the reset ends. With the request level low it returns the core side to idle.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    REG_IDLE   = 2'd0,
    REG_WAIT   = 2'd1,
    REG_ANSWER = 2'd2
  } reg_state_t;

  // Core states: bit 0 is taken, bit 1 is done. The two bits cross as separate levels. The
  // register side starts a request only on 00 and ends one only on bit 1. Bit 1 rises only at
  // 01-11, and the core side leaves 11 for 00 only after the request level has fallen, when the
  // register side no longer waits. Both bits seen low means both have fallen, because every
  // other step raises a bit. A core reset takes the same steps.
  typedef enum logic [1:0] {
    CORE_IDLE = 2'b00,
    CORE_BUSY = 2'b01,
    CORE_DONE = 2'b11
  } core_state_t;

  reg_state_t  reg_state;
  core_state_t core_state;

  logic        csr_req_q;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        request_level;
  logic        core_taken_seen;
  logic        core_done_seen;
  logic [31:0] core_rdata;
  logic        request_start;

  // Register side

  // The core state synchronizer is not reset by reg_rst_n, so that the register side knows the
  // core state as soon as its own reset ends.
  sync_2ff #(.WIDTH(2)) u_core_state_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_state),
    .q     ({core_done_seen, core_taken_seen})
  );

  assign request_start = (reg_state == REG_IDLE) && csr_req_q && !core_taken_seen && !core_done_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      csr_req_q <= 1'b0;
      reg_state <= REG_IDLE;
      request_level <= 1'b0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_req_q <= csr_req;

      case (reg_state)
        REG_IDLE: begin
          if (request_start) begin
            request_level <= 1'b1;
            reg_state <= REG_WAIT;
          end
        end

        REG_WAIT: begin
          if (core_done_seen) begin
            request_level <= 1'b0;
            csr_ack <= 1'b1;
            csr_rdata <= core_rdata;
            reg_state <= REG_ANSWER;
          end
        end

        default: begin
          if (!csr_req_q) begin
            csr_ack <= 1'b0;
            reg_state <= REG_IDLE;
          end
        end
      endcase
    end
  end

  // Held request, loaded from the pins when the request starts. It has no reset because a reset
  // in the middle of a crossing would change fields that the core side may be sampling, and a
  // write must never be applied in part.
  always_ff @(posedge reg_clk) begin
    if (request_start) begin
      held_write <= csr_we;
      held_address <= csr_addr;
      held_wdata <= csr_wdata;
    end
  end

  // Core side
  // The request synchronizer and the core state take no plain reset, because the core side must
  // still know after a core reset whether it has taken the access whose level it sees, or it
  // would execute that access again. At power-up the register reset lowers the level, and the
  // core reset then brings the state to idle.
  logic request_seen;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      if (!request_seen) begin
        core_state <= CORE_IDLE;
      end else if (core_state == CORE_BUSY) begin
        core_state <= CORE_DONE;
      end
    end else begin
      request_valid <= 1'b0;

      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            request_valid <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (response_valid) begin
            core_state <= CORE_DONE;
          end
        end

        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields, read by the top registers only with request_valid
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      request_write <= held_write;
      request_address <= held_address;
      request_wdata <= held_wdata;
    end
  end

  // Read data waiting for the register side. The register side samples it only once it sees
  // done, so the value loads with done, and a core reset clears it only where it ends a taken
  // access, as an answer of 0.
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && !rst_n) begin
      core_rdata <= '0;
    end else if (core_state == CORE_BUSY && response_valid) begin
      core_rdata <= response_rdata;
    end
  end

endmodule
