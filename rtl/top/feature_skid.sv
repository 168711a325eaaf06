// Feature pins of one camera and their registered handshake to the partition
//
// Beats are taken from the pins into a two-entry queue and sent on to the partition one a cycle
// while its feat_ready, seen through the spine register, was high in the cycle before. The pin's
// ready comes from a register. After the beat with feat_last the pin stays closed until the
// partition has lowered feat_ready for the finished map, so the next map is not taken early. The
// partition can raise feat_ready again before the closing wait has ended, so a low seen at any time
// after the last beat was sent counts.
module feature_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,

  input  logic        pin_valid,
  output logic        pin_ready,
  input  logic [63:0] pin_data,
  input  logic        pin_last,

  output logic        feat_valid,
  input  logic        feat_ready,
  output logic [63:0] feat_data,
  output logic        feat_last
);

  // Cycles from sending the last beat until feat_ready is trusted to show the finished map. The
  // partition must lower feat_ready within five cycles of the last beat at its pin.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic [64:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        ready_seen;
  logic        closed;
  logic [2:0]  settle;
  logic        last_sent;
  logic        low_seen;

  logic        accept;
  logic        send;
  logic        head_last;
  logic [1:0]  count_worst;
  logic        reopen;

  assign accept = pin_valid && pin_ready;
  assign send = (count != 2'd0) && ready_seen;
  assign head_last = entry[read_pointer][64];

  // Count after this cycle if a beat were taken in it as well
  assign count_worst = count - {1'b0, send} + {1'b0, pin_ready};
  assign reopen = closed && (count == 2'd0) && (settle == 3'd0) && (low_seen || !ready_seen);

  // pin_ready takes rst_n asynchronously, so that no beat is taken at the edge
  // after a core reset asserts. The other control registers take rst_n one cycle
  // later from a register next to them, and the beat registers take no reset,
  // because they are read only while the count or feat_valid says they are full.
  logic skid_rst_n;

  (* keep *) always_ff @(posedge clk) begin
    skid_rst_n <= rst_n;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= open && ready_seen && !closed && !(accept && pin_last) && (count_worst <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      ready_seen <= 1'b0;
      closed <= 1'b0;
      settle <= '0;
      last_sent <= 1'b0;
      low_seen <= 1'b0;
      feat_valid <= 1'b0;
    end else begin
      ready_seen <= feat_ready;

      if (accept) begin
        write_pointer <= !write_pointer;
      end

      feat_valid <= send;
      if (send) begin
        read_pointer <= !read_pointer;
      end

      count <= count + {1'b0, accept} - {1'b0, send};

      if (accept && pin_last) begin
        closed <= 1'b1;
      end else if (reopen) begin
        closed <= 1'b0;
      end

      if (send && head_last) begin
        settle <= SETTLE_CYCLES;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end

      // Map end seen at the partition
      if (reopen) begin
        last_sent <= 1'b0;
        low_seen <= 1'b0;
      end else begin
        if (send && head_last) begin
          last_sent <= 1'b1;
        end
        if (last_sent && !ready_seen) begin
          low_seen <= 1'b1;
        end
      end
    end
  end

  // While an entry is free, the one at write_pointer takes the pins in every
  // cycle, and accept keeps the beat there by moving the pointer on, so the
  // input pins reach no enable.
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      entry[write_pointer] <= {pin_last, pin_data};
    end
    if (send) begin
      feat_data <= entry[read_pointer][63:0];
      feat_last <= head_last;
    end
  end

endmodule
