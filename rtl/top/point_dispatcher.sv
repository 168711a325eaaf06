// Point dispatcher: stages intake words and reads them out to the four cameras
//
// Words are written in order into the 256x128 staging memory, and each camera
// follows with its own read pointer. A flop copy of every entry's camera mask
// lets a pointer step over entries of other cameras without a memory access.
// The single memory port is given to the writer or one reader a cycle, round
// robin, and each camera's word is sent from its own output register.
module point_dispatcher (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stage_valid,
  output logic               stage_ready,
  input  logic [127:0]       stage_data,
  output logic [3:0]         point_valid,
  input  logic [3:0]         point_ready,
  output logic [4*128-1:0]   point_data,
  input  logic               mbist_enable,
  input  logic [16:0]        mbist_command,
  output logic [11:0]        mbist_result
);

  import hermit_pkg::*;

  localparam int ENTRIES = 256;
  localparam int REQUESTERS = CAMERAS + 1;

  logic [8:0] write_pointer;
  logic [8:0] read_pointer [CAMERAS];
  logic [8:0] read_next [CAMERAS];
  logic [CAMERAS-1:0] entry_mask [ENTRIES];
  logic [CAMERAS-1:0] word_mask;

  assign word_mask = stage_data[STAGE_MASK_LSB +: CAMERAS];

  // Writer
  // An entry is still pending for a camera in its mask until that camera's
  // pointer has passed it. Rather than keep pending bits, the writer waits while
  // any pointer is a full lap behind it. The two tests agree, because a camera
  // steps over entries of other cameras every cycle and a read takes the port
  // from the writer, so a pointer can only be a lap behind while it waits on an
  // entry of its own.
  logic [CAMERAS-1:0] lap_behind;
  logic               discard;
  logic               write_request;
  logic               write_grant;

  always_comb begin
    for (int k = 0; k < CAMERAS; k++) begin
      lap_behind[k] = (write_pointer[8] != read_pointer[k][8]) && (write_pointer[7:0] == read_pointer[k][7:0]);
    end
  end

  assign discard = stage_valid && (word_mask == '0);
  assign write_request = stage_valid && (word_mask != '0) && !(|lap_behind);
  assign stage_ready = discard || write_grant;

  // Readers
  logic [CAMERAS-1:0] own;
  logic [CAMERAS-1:0] visible;
  logic [CAMERAS-1:0] read_request;
  logic [CAMERAS-1:0] read_grant;
  logic [CAMERAS-1:0] move;
  logic [CAMERAS-1:0] ready_q;
  logic [CAMERAS-1:0] hold;
  logic [CAMERAS-1:0] hold_next;
  logic [CAMERAS-1:0] in_flight;

  always_comb begin
    for (int k = 0; k < CAMERAS; k++) begin
      visible[k] = read_pointer[k] != write_pointer;
      hold_next[k] = (hold[k] && !point_valid[k]) || in_flight[k];
      read_request[k] = visible[k] && own[k] && (!hold_next[k] || ready_q[k]);
    end
  end

  // Round-robin arbiter, requester 0 is the writer
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [REQUESTERS-1:0] last_grant;
  logic [REQUESTERS-1:0] after_last;
  logic [REQUESTERS-1:0] request_after;

  assign request = {read_request, write_request};

  assign after_last = ~((last_grant << 1) - 1'b1);
  assign request_after = request & after_last;
  assign grant = (request_after != '0) ? (request_after & (~request_after + 1'b1)) : (request & (~request + 1'b1));
  assign write_grant = grant[0];
  assign read_grant = grant[REQUESTERS-1:1];
  assign move = (visible & ~own) | read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
    end else if (request != '0) begin
      last_grant <= grant;
    end
  end

  // Staging memory
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;

  always_comb begin
    memory_address = write_grant ? write_pointer[7:0] : 8'd0;
    for (int k = 0; k < CAMERAS; k++) begin
      memory_address = memory_address | ({8{read_grant[k]}} & read_pointer[k][7:0]);
    end
  end

  assign memory_enable = grant != '0;

  sram_256x128 u_staging (
    .clk(clk),
    .ce(memory_enable),
    .we(write_grant),
    .addr(memory_address),
    .wdata(stage_data),
    .rdata(memory_data),
    .mbist_enable(mbist_enable),
    .mbist_command(mbist_command),
    .mbist_result(mbist_result)
  );

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      for (int k = 0; k < CAMERAS; k++) begin
        read_pointer[k] <= '0;
        read_next[k] <= 9'd1;
      end
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 9'd1;
      end
      for (int k = 0; k < CAMERAS; k++) begin
        if (move[k]) begin
          read_pointer[k] <= read_next[k];
          read_next[k] <= read_next[k] + 9'd1;
        end
      end
    end
  end

  // Entry masks
  // Masks of entries not yet written in this lap are stale, but a reader looks
  // at an entry only once it is written, and the write bypass below updates a
  // reader that is already waiting on it.
  always_ff @(posedge clk) begin
    if (write_grant) begin
      entry_mask[write_pointer[7:0]] <= word_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own <= '0;
    end else begin
      for (int k = 0; k < CAMERAS; k++) begin
        if (move[k] && write_grant && (write_pointer == read_next[k])) begin
          own[k] <= word_mask[k];
        end else if (move[k]) begin
          own[k] <= entry_mask[read_next[k][7:0]][k];
        end else if (write_grant && (write_pointer == read_pointer[k])) begin
          own[k] <= word_mask[k];
        end
      end
    end
  end

  // Camera outputs
  // A camera's ready is sampled once here, so a word is sent only in the cycle
  // after ready was seen high, and a read is issued only when its output
  // register will be free when the data arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      hold <= '0;
      in_flight <= '0;
      point_valid <= '0;
    end else begin
      ready_q <= point_ready;
      hold <= hold_next;
      in_flight <= read_grant;
      point_valid <= hold_next & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CAMERAS; k++) begin
      if (in_flight[k]) begin
        point_data[k*128 +: 128] <= memory_data;
      end
    end
  end

endmodule
