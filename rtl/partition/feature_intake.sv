// Feature intake. Beats from the feat_ port register are written in raster order into the
// row/column-parity banks, one pixel a cycle through a write register. The map is complete at the
// beat with feat_last or at beat 1,919, and stays complete until the frame painted with it is
// released. Beats that the spine still had in flight when feat_ready fell are held in a small
// queue and written after the release.
module feature_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [63:0] beat_data,
  output logic        feat_ready,
  input  logic        release_map,
  output logic        map_complete,
  output logic        length_error,
  output logic        bank_write,
  output logic [1:0]  bank_select,
  output logic [8:0]  bank_address,
  output logic [63:0] bank_data
);

  import hermit_pkg::*;

  // Up to five beats still arrive after feat_ready falls (the registered handshake with a spine
  // register each way), and one entry is spare.
  localparam int HOLD_DEPTH = 6;

  logic [64:0] held_beat;
  logic [2:0]  held_count;
  logic        held_empty;
  logic        take_held;
  logic        take_direct;
  logic        hold_push;
  logic        write_now;
  logic        write_last;
  logic [63:0] write_pixel;
  logic        final_pixel;
  logic        map_ends;

  logic [5:0]  column;
  logic [4:0]  row;
  logic [8:0]  row_base;

  // Beat selection
  assign held_empty = (held_count == '0);
  assign take_held = !map_complete && !held_empty;
  assign take_direct = !map_complete && held_empty && beat_valid;
  assign hold_push = beat_valid && !take_direct;
  assign write_now = take_held || take_direct;
  assign write_last = take_held ? held_beat[64] : beat_last;
  assign write_pixel = take_held ? held_beat[63:0] : beat_data;

  small_fifo #(
    .WIDTH (65),
    .DEPTH (HOLD_DEPTH)
  ) u_hold (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (hold_push),
    .push_data ({beat_last, beat_data}),
    .pop       (take_held),
    .head_data (held_beat),
    .count     (held_count)
  );

  // Map end
  assign final_pixel = (row == 5'(MAP_ROWS - 1)) && (column == 6'(MAP_COLUMNS - 1));
  assign map_ends = write_now && (write_last || final_pixel);

  // Raster position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      row_base <= '0;
    end else if (map_ends) begin
      column <= '0;
      row <= '0;
      row_base <= '0;
    end else if (write_now) begin
      if (column == 6'(MAP_COLUMNS - 1)) begin
        column <= '0;
        row <= row + 1'b1;
        if (row[0]) begin
          row_base <= row_base + 9'(MAP_COLUMNS / 2);
        end
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // Bank write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_write <= 1'b0;
      bank_select <= '0;
      bank_address <= '0;
      bank_data <= '0;
    end else begin
      bank_write <= write_now;
      if (write_now) begin
        bank_select <= {row[0], column[0]};
        bank_address <= row_base + 9'(column[5:1]);
        bank_data <= write_pixel;
      end
    end
  end

  // Map state and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_complete <= 1'b0;
      length_error <= 1'b0;
      feat_ready <= 1'b0;
    end else begin
      if (release_map) begin
        map_complete <= 1'b0;
      end else if (map_ends) begin
        map_complete <= 1'b1;
      end
      length_error <= map_ends && (write_last != final_pixel);
      feat_ready <= !map_ends && !(map_complete && !release_map) && held_empty && !hold_push;
    end
  end

endmodule
