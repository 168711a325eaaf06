// Invariants of the two-copy proof of the last_sent mutant
`define ORIGINAL u_original.g_original.u_skid
`define MUTANT u_mutant.g_mutant.u_skid
`define SAME_SKID(signal) assert (`ORIGINAL.signal == `MUTANT.signal)
`define SAME_PATH(signal) assert (u_original.signal == u_mutant.signal)

module skid_invariants;

  logic       started;
  logic       closed;
  logic [1:0] count;
  logic [2:0] settle;
  logic       ready_seen;
  logic       last_sent;
  logic       low_seen;
  logic       head_last;
  logic       tail_last;

  assign started = (skid_miter.cycle >= 3'd4);
  assign closed = `ORIGINAL.closed;
  assign count = `ORIGINAL.count;
  assign settle = `ORIGINAL.settle;
  assign ready_seen = `ORIGINAL.ready_seen;
  assign last_sent = `ORIGINAL.last_sent;
  assign low_seen = `ORIGINAL.low_seen;
  assign head_last = `ORIGINAL.entry[`ORIGINAL.read_pointer][64];
  assign tail_last = `ORIGINAL.entry[!`ORIGINAL.read_pointer][64];

  // Reset registers while the first reset passes through them
  always_comb begin
    if (skid_miter.cycle >= 3'd1 && skid_miter.cycle <= 3'd3) begin
      assert (!`ORIGINAL.skid_rst_n && !`MUTANT.skid_rst_n);
      assert (!u_original.reset_pipe[0] && !u_mutant.reset_pipe[0]);
    end
    if (skid_miter.cycle >= 3'd2 && skid_miter.cycle <= 3'd3) begin
      assert (!u_original.reset_pipe[1] && !u_mutant.reset_pipe[1]);
    end
    if (skid_miter.cycle == 3'd3) begin
      assert (!u_original.reset_n && !u_mutant.reset_n);
    end
  end

  // Registers that the mutant leaves alike
  always_comb begin
    if (started) begin
      `SAME_SKID(skid_rst_n);
      `SAME_SKID(pin_ready);
      `SAME_SKID(write_pointer);
      `SAME_SKID(read_pointer);
      `SAME_SKID(count);
      `SAME_SKID(ready_seen);
      `SAME_SKID(closed);
      `SAME_SKID(settle);
      `SAME_SKID(feat_valid);
      if (count != 2'd0) begin
        `SAME_SKID(entry[`ORIGINAL.read_pointer]);
      end
      if (count == 2'd2) begin
        `SAME_SKID(entry[!`ORIGINAL.read_pointer]);
      end

      `SAME_PATH(reset_pipe);
      `SAME_PATH(reset_n);
      `SAME_PATH(feat_valid_q);
      `SAME_PATH(feat_last_q);
      `SAME_PATH(feat_data_q);
      `SAME_PATH(u_intake.column);
      `SAME_PATH(u_intake.row);
      `SAME_PATH(u_intake.row_base);
      `SAME_PATH(u_intake.u_hold.write_pointer);
      `SAME_PATH(u_intake.u_hold.read_pointer);
      `SAME_PATH(u_intake.u_hold.count);
      for (int i = 0; i < 6; i++) begin
        `SAME_PATH(u_intake.u_hold.storage[i]);
      end
    end
  end

  // Queue of the skid
  always_comb begin
    if (started) begin
      assert (count != 2'd3);
      assert (settle != 3'd7);
      assert (`ORIGINAL.write_pointer == (`ORIGINAL.read_pointer ^ count[0]));
      if (`ORIGINAL.pin_ready) begin
        assert (!closed && count != 2'd2);
      end
      if (count == 2'd2) begin
        assert (!head_last);
      end
      if (count != 2'd0) begin
        assert (closed || !head_last);
      end
      if (closed && count == 2'd1) begin
        assert (head_last);
      end
      if (closed && count == 2'd2) begin
        assert (tail_last);
      end
      if (count == 2'd2) begin
        assert (closed || !tail_last);
      end
    end
  end

  // Map end at the partition
  // From the send of the last beat, settle counts 6 down to 1 while the beat
  // passes the port register, the intake lowers feat_ready and the low comes
  // back to ready_seen. The original's low_seen is set before settle reaches 0.
  always_comb begin
    if (started) begin
      if (settle != 3'd0) begin
        assert (closed && count == 2'd0 && last_sent);
      end
      if (settle == 3'd6) begin
        assert (`ORIGINAL.feat_valid && `ORIGINAL.feat_last);
      end
      if (settle == 3'd5) begin
        assert ((u_original.feat_valid_q && u_original.feat_last_q) || !u_original.feat_ready);
      end
      if (settle == 3'd4) begin
        assert (!u_original.feat_ready || !ready_seen);
      end
      if (settle == 3'd3) begin
        assert (!ready_seen || low_seen);
      end
      if (settle == 3'd2 || settle == 3'd1) begin
        assert (low_seen);
      end
      if (closed && count == 2'd0 && settle == 3'd0) begin
        assert (low_seen || !ready_seen);
      end
    end
  end

  // The mutant's last_sent is set from the second cycle after each reopen or
  // reset, before a beat can be taken, so its low_seen is set whenever the
  // original's is
  always_comb begin
    if (started) begin
      if (count != 2'd0 || closed) begin
        assert (`MUTANT.last_sent);
      end
      if (last_sent) begin
        assert (`MUTANT.last_sent);
      end
      if (low_seen) begin
        assert (`MUTANT.low_seen);
      end
    end
  end

endmodule

bind skid_miter skid_invariants u_skid_invariants ();
