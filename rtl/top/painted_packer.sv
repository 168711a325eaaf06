// Painted-point packer
//
// Records from the four return buses wait in a small queue per camera. One record a cycle is
// taken round-robin, records are paired into 256-bit beats, and the beats are staged in a 64x256
// memory that feeds paint_. Taking a camera's end-of-frame marker closes that camera, and once all
// four are closed the frame's last beat (half filled or empty) is queued with tlast and the
// cameras open again, so frames leave whole and in order.
module painted_packer
  import hermit_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [CAMERAS-1:0]     ret_valid,
  output logic [CAMERAS-1:0]     ret_ready,
  input  logic [CAMERAS*128-1:0] ret_data,

  output logic                   paint_tvalid,
  input  logic                   paint_tready,
  output logic [255:0]           paint_tdata,
  output logic                   paint_tlast,

  output logic [7:0]             frames_done,

  input  logic                   mbist_enable,
  input  logic [16:0]            mbist_command,
  output logic [11:0]            mbist_result
);

  // Every cycle of ret_ready lets the partition send at most one record, which arrives a fixed
  // number of cycles later, at most LOOP_CYCLES. The loop through this ready register, the
  // partition's port and valid registers and the spine register takes three, so one more register
  // would still fit. Ready is raised only when the queue has room for the records already in
  // flight as well, so two entries a camera are enough.
  localparam int QUEUE_DEPTH = 2;
  localparam int LOOP_CYCLES = 4;
  localparam int STAGE_DEPTH = 64;

  // A queued record keeps bits 113:90 and 87:0 of ret_data. The camera comes from the bus
  // index and the valid and reserved bits are constant.
  localparam int STORED_BITS = 112;
  localparam int STORED_MARKER_BIT = 90;

  // paint_tlast travels with its beat in a reserved bit of the lower record
  localparam int BEAT_LAST_BIT = 126;

  // Return queues
  logic [STORED_BITS-1:0] queue_entry [CAMERAS][QUEUE_DEPTH];
  logic                   queue_write [CAMERAS];
  logic                   queue_read [CAMERAS];
  logic [1:0]             queue_count [CAMERAS];
  logic [LOOP_CYCLES-2:0] ready_history [CAMERAS];
  logic [STORED_BITS-1:0] queue_head [CAMERAS];
  logic [CAMERAS-1:0]     queue_pop;

  logic [CAMERAS*16-1:0]  ret_unused;
  assign ret_unused = {ret_data[3*128+114 +: 14], ret_data[3*128+88 +: 2],
                       ret_data[2*128+114 +: 14], ret_data[2*128+88 +: 2],
                       ret_data[1*128+114 +: 14], ret_data[1*128+88 +: 2],
                       ret_data[0*128+114 +: 14], ret_data[0*128+88 +: 2]};

  for (genvar k = 0; k < CAMERAS; k++) begin : g_queue
    logic [1:0] count_next;
    logic [2:0] in_flight;

    assign queue_head[k] = queue_entry[k][queue_read[k]];
    assign count_next = queue_count[k] + {1'b0, ret_valid[k]} - {1'b0, queue_pop[k]};

    always_comb begin
      in_flight = {2'b00, ret_ready[k]};
      for (int i = 0; i < LOOP_CYCLES - 1; i++) begin
        in_flight = in_flight + {2'b00, ready_history[k][i]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_entry[k][i] <= '0;
        end
        queue_write[k] <= 1'b0;
        queue_read[k] <= 1'b0;
        queue_count[k] <= '0;
        ready_history[k] <= '0;
        ret_ready[k] <= 1'b0;
      end else begin
        if (ret_valid[k]) begin
          queue_entry[k][queue_write[k]] <= {ret_data[k*128+90 +: 24], ret_data[k*128 +: 88]};
          queue_write[k] <= !queue_write[k];
        end
        if (queue_pop[k]) begin
          queue_read[k] <= !queue_read[k];
        end
        queue_count[k] <= count_next;
        ready_history[k] <= {ready_history[k][LOOP_CYCLES-3:0], ret_ready[k]};
        ret_ready[k] <= ({1'b0, count_next} + in_flight) < 3'(QUEUE_DEPTH);
      end
    end
  end

  // Round-robin choice among open cameras
  logic [CAMERAS-1:0] camera_closed;
  logic [CAMERAS-1:0] camera_eligible;
  logic [1:0]         last_served;
  logic               take;
  logic [1:0]         chosen;
  logic [1:0]         candidate;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_eligible
    assign camera_eligible[k] = (queue_count[k] != 2'd0) && !camera_closed[k];
  end

  always_comb begin
    take = 1'b0;
    chosen = last_served;
    for (int i = 1; i <= CAMERAS; i++) begin
      candidate = last_served + 2'(i);
      if (!take && camera_eligible[candidate]) begin
        take = 1'b1;
        chosen = candidate;
      end
    end
  end

  // Pairing into beats
  logic [255:0] beat_data;
  logic         beat_valid;
  logic [125:0] half_record;
  logic         half_valid;
  logic         stage_write;
  logic         drain_open;
  logic         frame_close;

  logic [STORED_BITS-1:0] chosen_head;
  logic                   chosen_marker;
  logic [127:0]           chosen_record;
  logic                   take_record;
  logic                   take_marker;
  logic [127:0]           closing_record;

  assign drain_open = !beat_valid || stage_write;
  assign chosen_head = queue_head[chosen];
  assign chosen_marker = chosen_head[STORED_MARKER_BIT];
  assign chosen_record = {1'b1, 13'b0, chosen_head[111:91], 1'b0, chosen_head[89:88], chosen, chosen_head[87:0]};
  assign take_record = take && drain_open && !chosen_marker;
  assign take_marker = take && drain_open && chosen_marker;
  assign closing_record = {half_valid, 1'b1, half_valid ? half_record : 126'b0};
  assign frame_close = (camera_closed == {CAMERAS{1'b1}}) && drain_open;

  for (genvar k = 0; k < CAMERAS; k++) begin : g_pop
    assign queue_pop[k] = take && drain_open && (chosen == 2'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= '0;
      camera_closed <= '0;
      half_record <= '0;
      half_valid <= 1'b0;
      beat_data <= '0;
      beat_valid <= 1'b0;
    end else begin
      if (stage_write) begin
        beat_valid <= 1'b0;
      end

      if (take && drain_open) begin
        last_served <= chosen;
      end

      if (take_marker) begin
        camera_closed[chosen] <= 1'b1;
      end

      if (take_record && half_valid) begin
        beat_data <= {chosen_record, 2'b10, half_record};
        beat_valid <= 1'b1;
        half_valid <= 1'b0;
      end else if (take_record) begin
        half_record <= chosen_record[125:0];
        half_valid <= 1'b1;
      end

      // Frame end: the odd record goes out in the lower half, or the beat is wholly empty
      if (frame_close) begin
        beat_data <= {128'b0, closing_record};
        beat_valid <= 1'b1;
        half_valid <= 1'b0;
        camera_closed <= '0;
      end
    end
  end

  // Staging memory as a FIFO, writes first
  logic [5:0]   stage_write_pointer;
  logic [5:0]   stage_read_pointer;
  logic [6:0]   stage_count;
  logic         stage_read;
  logic [255:0] stage_rdata;
  logic         read_pending;
  logic         output_room;

  logic         head_valid;
  logic [255:0] head_data;
  logic         head_last;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_last;

  assign stage_write = beat_valid && (stage_count != 7'(STAGE_DEPTH));
  assign output_room = (2'(head_valid) + 2'(spare_valid) + 2'(read_pending)) < 2'd2;
  assign stage_read = !stage_write && (stage_count != 7'd0) && output_room;

  sram_64x256 u_stage (
    .clk           (clk),
    .ce            (stage_write || stage_read),
    .we            (stage_write),
    .addr          (stage_write ? stage_write_pointer : stage_read_pointer),
    .wdata         (beat_data),
    .rdata         (stage_rdata),
    .mbist_enable  (mbist_enable),
    .mbist_command (mbist_command),
    .mbist_result  (mbist_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_pointer <= '0;
      stage_read_pointer <= '0;
      stage_count <= '0;
      read_pending <= 1'b0;
    end else begin
      if (stage_write) begin
        stage_write_pointer <= stage_write_pointer + 6'd1;
      end
      if (stage_read) begin
        stage_read_pointer <= stage_read_pointer + 6'd1;
      end
      stage_count <= stage_count + 7'(stage_write) - 7'(stage_read);
      read_pending <= stage_read;
    end
  end

  // Output registers
  logic         paint_pop;
  logic [255:0] arriving_data;
  logic         arriving_last;

  assign paint_pop = head_valid && paint_tready;
  assign arriving_data = {stage_rdata[255:BEAT_LAST_BIT+1], 1'b0, stage_rdata[BEAT_LAST_BIT-1:0]};
  assign arriving_last = stage_rdata[BEAT_LAST_BIT];

  // A read is issued only while the head, the spare and the read in flight hold fewer than two
  // beats, so read data always has a register to go to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data <= '0;
      head_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_last <= 1'b0;
      frames_done <= '0;
    end else begin
      if (!head_valid || paint_pop) begin
        if (spare_valid) begin
          head_valid <= 1'b1;
          head_data <= spare_data;
          head_last <= spare_last;
          spare_valid <= read_pending;
          spare_data <= arriving_data;
          spare_last <= arriving_last;
        end else begin
          head_valid <= read_pending;
          head_data <= arriving_data;
          head_last <= arriving_last;
        end
      end else if (read_pending) begin
        spare_valid <= 1'b1;
        spare_data <= arriving_data;
        spare_last <= arriving_last;
      end

      if (paint_pop && head_last) begin
        frames_done <= frames_done + 8'd1;
      end
    end
  end

  assign paint_tvalid = head_valid;
  assign paint_tdata = head_data;
  assign paint_tlast = head_last;

endmodule
