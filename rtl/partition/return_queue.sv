// Return queue. Painted records from the gather and the end-of-frame marker wait here for the
// ret_ bus. Space is reserved when a painted point enters the gather, so a finished record always
// has room. ret_valid is raised only in the cycle after one in which the registered ret_ready was
// high.
module return_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reserve,
  input  logic         record_valid,
  input  logic [113:0] record,
  input  logic         marker_push,
  input  logic [7:0]   marker_frame,
  output logic         return_room,
  input  logic         downstream_ready,
  output logic         ret_valid,
  output logic [127:0] ret_data,
  output logic         record_sent,
  output logic         marker_sent
);

  import hermit_pkg::*;

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [113:0]          marker_record;
  logic [113:0]          head;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] reserved;
  logic                  pop;
  logic                  head_marker;
  logic [113:0]          sent_record;
  logic                  sent_valid;

  // Marker record: the frame number and the marker flag only
  always_comb begin
    marker_record = '0;
    marker_record[RECORD_FRAME_LSB +: 8] = marker_frame;
    marker_record[RECORD_MARKER_BIT] = 1'b1;
  end

  small_fifo #(
    .WIDTH (114),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (record_valid || marker_push),
    .push_data (record_valid ? record : marker_record),
    .pop       (pop),
    .head_data (head),
    .count     (count)
  );

  // Space reserved by points in the gather and taken by queued records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if ((reserve || marker_push) && !pop) begin
      reserved <= reserved + 1'b1;
    end else if (pop && !(reserve || marker_push)) begin
      reserved <= reserved - 1'b1;
    end
  end

  assign return_room = (reserved < COUNT_BITS'(DEPTH));

  // Output register
  assign pop = downstream_ready && (count != '0);
  assign head_marker = head[RECORD_MARKER_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_record <= '0;
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= pop;
      if (pop) begin
        sent_valid <= !head_marker;
        sent_record <= head;
      end
    end
  end

  assign ret_data = {sent_valid, 13'b0, sent_record};
  assign record_sent = pop && !head_marker;
  assign marker_sent = pop && head_marker;

endmodule
