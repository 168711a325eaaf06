// Result queue entries are written before they are read
module queue_written_check (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       write_pointer,
  input logic       read_pointer,
  input logic [1:0] queue_count,
  input logic       result_valid
);

  logic written [2];
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // Entry written since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written[0] <= 1'b0;
      written[1] <= 1'b0;
    end else if (push) begin
      written[write_pointer] <= 1'b1;
    end
  end

  // Pointers and count
  always_comb begin
    if (past_valid) begin
      count_in_range: assert (queue_count != 2'd3);
      pointers_apart: assert (write_pointer == (read_pointer ^ queue_count[0]));
      if (queue_count == 2'd2) begin
        full_written: assert (written[0] && written[1]);
      end
    end
  end

  // Head entry
  always_comb begin
    if (past_valid && result_valid) begin
      head_written: assert (written[read_pointer]);
    end
  end

endmodule

bind projection_loop queue_written_check u_queue_written_check (.*);
