// Bilinear gather. A painted result from the projection loop is turned into four clamped
// neighbours and their weights, the four banks are read once, and LANES multiply-accumulate lanes
// blend the eight channels over 32/LANES cycles into a record for the return queue. Painted points
// are admitted at most once every 32/LANES cycles, so the pipeline never stalls once a point is in.
// Dropped results leave at admission and are only counted.
module bilinear_gather #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          result_valid,
  output logic          result_ready,
  input  logic          result_painted,
  // Bit 0 of u and v lies below the resolution of the weights
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   result_u,
  input  logic [15:0]   result_v,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]    result_passes,
  input  logic [15:0]   result_seq,
  input  logic [7:0]    result_frame,
  input  logic          return_room,
  output logic          point_reserved,
  output logic          point_dropped,
  output logic [3:0]    bank_read,
  output logic [4*9-1:0] bank_address,
  input  logic [4*64-1:0] bank_data,
  output logic          record_valid,
  output logic [113:0]  record,
  output logic          gather_idle
);

  import hermit_pkg::*;

  localparam int STEPS = 32 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int CHANNEL_LANES = (LANES < 8) ? LANES : 8;
  localparam int GROUPS = LANES / CHANNEL_LANES;
  localparam int ROUNDS = 8 / CHANNEL_LANES;
  localparam int GROUP_STEPS = 4 / GROUPS;
  localparam int GROUP_STEP_BITS = $clog2(GROUP_STEPS);
  localparam int ROUND_BITS = (ROUNDS > 1) ? $clog2(ROUNDS) : 1;

  // Record fields carried with a point: v[9:0], u[10:0], passes, frame, seq
  localparam int FIELD_BITS = 47;

  // Admission
  logic [STEP_BITS-1:0] slot_wait;
  logic                 accept;
  logic [2:0]           points_inside;

  assign result_ready = (slot_wait == '0) && return_room;
  assign accept = result_valid && result_ready;
  assign point_reserved = accept && result_painted;
  assign point_dropped = accept && !result_painted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_wait <= '0;
    end else if (point_reserved) begin
      slot_wait <= STEP_BITS'(STEPS - 1);
    end else if (slot_wait != '0) begin
      slot_wait <= slot_wait - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points_inside <= '0;
    end else if (point_reserved && !record_valid) begin
      points_inside <= points_inside + 1'b1;
    end else if (record_valid && !point_reserved) begin
      points_inside <= points_inside - 1'b1;
    end
  end

  assign gather_idle = (points_inside == '0);

  // Neighbour columns and rows, clamped to the map. half_x is (u - 256) >> 1, so its high byte
  // is c0 and its low byte is wx.
  logic signed [15:0] half_x;
  logic signed [15:0] half_y;
  logic signed [7:0]  column_next;
  logic signed [7:0]  row_next;
  logic [5:0]         column_a;
  logic [5:0]         column_b;
  logic [4:0]         row_a;
  logic [4:0]         row_b;

  assign half_x = $signed({result_u[15], result_u[15:1]}) - 16'sd128;
  assign half_y = $signed({result_v[15], result_v[15:1]}) - 16'sd128;
  assign column_next = half_x[15:8] + 8'sd1;
  assign row_next = half_y[15:8] + 8'sd1;

  map_clamp #(.LIMIT(MAP_COLUMNS - 1), .BITS(6)) u_clamp_column_a (.value(half_x[15:8]), .clamped(column_a));
  map_clamp #(.LIMIT(MAP_COLUMNS - 1), .BITS(6)) u_clamp_column_b (.value(column_next), .clamped(column_b));
  map_clamp #(.LIMIT(MAP_ROWS - 1), .BITS(5)) u_clamp_row_a (.value(half_y[15:8]), .clamped(row_a));
  map_clamp #(.LIMIT(MAP_ROWS - 1), .BITS(5)) u_clamp_row_b (.value(row_next), .clamped(row_b));

  logic                  coord_valid;
  logic [5:0]            coord_column_a;
  logic [5:0]            coord_column_b;
  logic [4:0]            coord_row_a;
  logic [4:0]            coord_row_b;
  logic [7:0]            coord_wx;
  logic [7:0]            coord_wy;
  logic [FIELD_BITS-1:0] coord_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coord_valid <= 1'b0;
      coord_column_a <= '0;
      coord_column_b <= '0;
      coord_row_a <= '0;
      coord_row_b <= '0;
      coord_wx <= '0;
      coord_wy <= '0;
      coord_fields <= '0;
    end else begin
      coord_valid <= point_reserved;
      if (point_reserved) begin
        coord_column_a <= column_a;
        coord_column_b <= column_b;
        coord_row_a <= row_a;
        coord_row_b <= row_b;
        coord_wx <= half_x[7:0];
        coord_wy <= half_y[7:0];
        coord_fields <= {result_v[13:4], result_u[14:4], result_passes, result_frame, result_seq};
      end
    end
  end

  // Bank reads. Bank 2*(r mod 2) + (c mod 2) holds the neighbour whose row and column have
  // those parities. A clamped pair puts two neighbours in one bank word, which is read once.
  logic [3:0]   read_use;
  logic [4*9-1:0] read_address;
  logic [4*2-1:0] neighbour_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_read
    localparam logic ROW_PARITY = 1'(bank / 2);
    localparam logic COLUMN_PARITY = 1'(bank % 2);
    logic [3:0] row_pair;
    logic [4:0] column_pair;
    logic       row_hit;
    logic       column_hit;

    assign row_pair = (coord_row_a[0] == ROW_PARITY) ? coord_row_a[4:1] : coord_row_b[4:1];
    assign column_pair = (coord_column_a[0] == COLUMN_PARITY) ? coord_column_a[5:1] : coord_column_b[5:1];
    assign row_hit = (coord_row_a[0] == ROW_PARITY) || (coord_row_b[0] == ROW_PARITY);
    assign column_hit = (coord_column_a[0] == COLUMN_PARITY) || (coord_column_b[0] == COLUMN_PARITY);
    assign read_use[bank] = row_hit && column_hit;
    assign read_address[9*bank +: 9] = 9'(row_pair) * 9'(MAP_COLUMNS / 2) + 9'(column_pair);
  end

  // Neighbours 0 to 3: (rA, cA), (rA, cB), (rB, cA), (rB, cB)
  assign neighbour_bank = {coord_row_b[0], coord_column_b[0],
                           coord_row_b[0], coord_column_a[0],
                           coord_row_a[0], coord_column_b[0],
                           coord_row_a[0], coord_column_a[0]};

  logic                  read_valid;
  logic [15:0]           read_product;
  logic [7:0]            read_wx;
  logic [7:0]            read_wy;
  logic [4*2-1:0]        read_neighbour_bank;
  logic [FIELD_BITS-1:0] read_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      bank_read <= '0;
      bank_address <= '0;
      read_product <= '0;
      read_wx <= '0;
      read_wy <= '0;
      read_neighbour_bank <= '0;
      read_fields <= '0;
    end else begin
      read_valid <= coord_valid;
      bank_read <= coord_valid ? read_use : 4'b0;
      if (coord_valid) begin
        bank_address <= read_address;
        read_product <= coord_wx * coord_wy;
        read_wx <= coord_wx;
        read_wy <= coord_wy;
        read_neighbour_bank <= neighbour_bank;
        read_fields <= coord_fields;
      end
    end
  end

  // Weights. With p = wx*wy the four products of the specification reduce to
  // w00 = 256 - wx - wy + floor(p/256), w01 = wx - ceil(p/256), w10 = wy - ceil(p/256) and
  // w11 = floor(p/256), so one 8x8 multiplier serves all four.
  logic [8:0] product_high;
  logic [8:0] product_up;
  logic [4*9-1:0] weight;

  assign product_high = 9'(read_product[15:8]);
  assign product_up = product_high + 9'(read_product[7:0] != 8'd0);
  assign weight[0 +: 9] = 9'd256 - 9'(read_wx) - 9'(read_wy) + product_high;
  assign weight[9 +: 9] = 9'(read_wx) - product_up;
  assign weight[18 +: 9] = 9'(read_wy) - product_up;
  assign weight[27 +: 9] = product_high;

  logic                  data_valid;
  logic [3:0]            data_used;
  logic [4*9-1:0]        data_weight;
  logic [4*2-1:0]        data_neighbour_bank;
  logic [FIELD_BITS-1:0] data_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_used <= '0;
      data_weight <= '0;
      data_neighbour_bank <= '0;
      data_fields <= '0;
    end else begin
      data_valid <= read_valid;
      data_used <= bank_read;
      if (read_valid) begin
        data_weight <= weight;
        data_neighbour_bank <= read_neighbour_bank;
        data_fields <= read_fields;
      end
    end
  end

  // Lane register, loaded from the banks in the cycle after the read. Banks that were not read
  // keep their old word, which no neighbour selects.
  logic [4*64-1:0]       lane_data;
  logic [4*9-1:0]        lane_weight;
  logic [4*2-1:0]        lane_neighbour_bank;
  logic [FIELD_BITS-1:0] lane_fields;
  logic                  lane_active;
  logic [STEP_BITS-1:0]  lane_step;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_capture
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_data[64*bank +: 64] <= '0;
      end else if (data_used[bank]) begin
        lane_data[64*bank +: 64] <= bank_data[64*bank +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_weight <= '0;
      lane_neighbour_bank <= '0;
      lane_fields <= '0;
      lane_active <= 1'b0;
      lane_step <= '0;
    end else if (data_valid) begin
      lane_weight <= data_weight;
      lane_neighbour_bank <= data_neighbour_bank;
      lane_fields <= data_fields;
      lane_active <= 1'b1;
      lane_step <= '0;
    end else if (lane_active) begin
      lane_step <= lane_step + 1'b1;
      if (lane_step == STEP_BITS'(STEPS - 1)) begin
        lane_active <= 1'b0;
      end
    end
  end

  // Operand selection. In step t, group g of the lanes takes neighbour
  // g*GROUP_STEPS + (t mod GROUP_STEPS), and lane l of the group takes channel
  // l + CHANNEL_LANES*(t div GROUP_STEPS).
  logic [GROUP_STEP_BITS-1:0] step_neighbour;
  logic [ROUND_BITS-1:0]      step_round;

  assign step_neighbour = lane_step[GROUP_STEP_BITS-1:0];

  if (ROUNDS > 1) begin : gen_step_round
    assign step_round = lane_step[STEP_BITS-1:GROUP_STEP_BITS];
  end else begin : gen_single_round
    assign step_round = 1'b0;
  end

  logic [LANES*8-1:0]    operand_value;
  logic [GROUPS*9-1:0]   operand_weight;
  logic                  operand_valid;
  logic                  operand_first;
  logic                  operand_final;
  logic [FIELD_BITS-1:0] finish_fields;

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    logic [1:0]  neighbour;
    logic [1:0]  bank;
    logic [63:0] pixel;

    assign neighbour = 2'(group * GROUP_STEPS) + 2'(step_neighbour);
    assign bank = lane_neighbour_bank[2*neighbour +: 2];
    assign pixel = lane_data[64*bank +: 64];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_weight[9*group +: 9] <= '0;
      end else if (lane_active) begin
        operand_weight[9*group +: 9] <= lane_weight[9*neighbour +: 9];
      end
    end

    for (genvar lane = 0; lane < CHANNEL_LANES; lane++) begin : gen_lane
      localparam int INDEX = group * CHANNEL_LANES + lane;
      logic [2:0] channel;

      assign channel = 3'(lane) + 3'(CHANNEL_LANES * int'(step_round));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          operand_value[8*INDEX +: 8] <= '0;
        end else if (lane_active) begin
          operand_value[8*INDEX +: 8] <= pixel[8*channel +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_final <= 1'b0;
      finish_fields <= '0;
    end else begin
      operand_valid <= lane_active;
      operand_first <= (step_neighbour == '0);
      operand_final <= (lane_step == STEP_BITS'(STEPS - 1));
      if (lane_active && (lane_step == STEP_BITS'(STEPS - 1))) begin
        finish_fields <= lane_fields;
      end
    end
  end

  // Products, signed INT8 by a 9-bit weight of at most 256
  logic [LANES*17-1:0] product;
  logic                product_valid;
  logic                product_first;
  logic                product_final;

  for (genvar index = 0; index < LANES; index++) begin : gen_product
    localparam int GROUP = index / CHANNEL_LANES;
    logic signed [16:0] value;

    assign value = $signed(operand_value[8*index +: 8]) * $signed({1'b0, operand_weight[9*GROUP +: 9]});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        product[17*index +: 17] <= '0;
      end else if (operand_valid) begin
        product[17*index +: 17] <= value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_final <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_final <= operand_final;
    end
  end

  // Accumulators hold the products of a round before its last one
  logic [LANES*17-1:0] accumulator;

  for (genvar index = 0; index < LANES; index++) begin : gen_accumulate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accumulator[17*index +: 17] <= '0;
      end else if (product_valid) begin
        if (product_first) begin
          accumulator[17*index +: 17] <= product[17*index +: 17];
        end else begin
          accumulator[17*index +: 17] <= accumulator[17*index +: 17] + product[17*index +: 17];
        end
      end
    end
  end

  // Rounding. The weights sum to at most 256, so (acc + 128) >>> 8 always lies in -128..127
  // and the saturation of the specification never acts.
  logic [CHANNEL_LANES*8-1:0] rounded;

  for (genvar lane = 0; lane < CHANNEL_LANES; lane++) begin : gen_round
    logic signed [16:0] total;

    always_comb begin
      total = 17'sd128;
      for (int group = 0; group < GROUPS; group++) begin
        total = total + $signed(accumulator[17*(group*CHANNEL_LANES + lane) +: 17]);
        total = total + $signed(product[17*(group*CHANNEL_LANES + lane) +: 17]);
      end
    end

    assign rounded[8*lane +: 8] = total[15:8];
  end

  // Record
  logic [63:0] channels;

  // With fewer than 8 lanes the channels come in two rounds, and the first round waits here
  if (ROUNDS > 1) begin : gen_round_store
    logic                       operand_last;
    logic                       product_last;
    logic [CHANNEL_LANES*8-1:0] stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_last <= 1'b0;
        product_last <= 1'b0;
        stored <= '0;
      end else begin
        operand_last <= (step_neighbour == GROUP_STEP_BITS'(GROUP_STEPS - 1));
        product_last <= operand_last;
        if (product_valid && product_last && !product_final) begin
          stored <= rounded;
        end
      end
    end

    assign channels = {rounded, stored};
  end else begin : gen_single_store
    assign channels = rounded;
  end

  assign record_valid = product_valid && product_final;

  always_comb begin
    record = '0;
    record[RECORD_CHANNELS_LSB +: 64] = channels;
    record[RECORD_SEQ_LSB +: 16] = finish_fields[15:0];
    record[RECORD_FRAME_LSB +: 8] = finish_fields[23:16];
    record[RECORD_PASSES_LSB +: 2] = finish_fields[25:24];
    record[RECORD_U_LSB +: 11] = finish_fields[36:26];
    record[RECORD_V_LSB +: 10] = finish_fields[46:37];
  end

endmodule
