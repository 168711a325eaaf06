// Partition registers behind the cfg_ bus
module partition_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic [15:0] request_data,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [15:0] fx,
  output logic [15:0] fy,
  output logic [15:0] cx,
  output logic [15:0] cy,
  output logic [6:0]  guess,
  input  logic        record_sent,
  input  logic        point_dropped,
  input  logic        map_complete,
  input  logic        table_complete,
  input  logic        length_error
);

  localparam logic [7:0] ADDRESS_FX = 8'h00;
  localparam logic [7:0] ADDRESS_FY = 8'h01;
  localparam logic [7:0] ADDRESS_CX = 8'h02;
  localparam logic [7:0] ADDRESS_CY = 8'h03;
  localparam logic [7:0] ADDRESS_GUESS = 8'h04;
  localparam logic [7:0] ADDRESS_PAINTED = 8'h08;
  localparam logic [7:0] ADDRESS_DROPPED = 8'h09;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0A;
  localparam logic [6:0] GUESS_RESET = 7'd64;

  logic        write_now;
  logic        read_now;
  logic [31:0] painted;
  logic [31:0] dropped;
  logic        length_sticky;
  logic [31:0] read_value;

  assign write_now = request_valid && request_write;
  assign read_now = request_valid && !request_write;

  // Camera configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fx <= '0;
      fy <= '0;
      cx <= '0;
      cy <= '0;
      guess <= GUESS_RESET;
    end else if (write_now) begin
      case (request_address)
        ADDRESS_FX: fx <= request_data[15:0];
        ADDRESS_FY: fy <= request_data[15:0];
        ADDRESS_CX: cx <= request_data[15:0];
        ADDRESS_CY: cy <= request_data[15:0];
        ADDRESS_GUESS: guess <= request_data[6:0];
        default: ;
      endcase
    end
  end

  // Counters and status. A length error in the cycle of a STATUS write still sets bit 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      painted <= '0;
      dropped <= '0;
      length_sticky <= 1'b0;
    end else begin
      if (record_sent) begin
        painted <= painted + 1'b1;
      end
      if (point_dropped) begin
        dropped <= dropped + 1'b1;
      end
      if (length_error) begin
        length_sticky <= 1'b1;
      end else if (write_now && (request_address == ADDRESS_STATUS)) begin
        length_sticky <= 1'b0;
      end
    end
  end

  // Read data
  always_comb begin
    case (request_address)
      ADDRESS_FX: read_value = {16'b0, fx};
      ADDRESS_FY: read_value = {16'b0, fy};
      ADDRESS_CX: read_value = {16'b0, cx};
      ADDRESS_CY: read_value = {16'b0, cy};
      ADDRESS_GUESS: read_value = {25'b0, guess};
      ADDRESS_PAINTED: read_value = painted;
      ADDRESS_DROPPED: read_value = dropped;
      ADDRESS_STATUS: read_value = {29'b0, length_sticky, table_complete, map_complete};
      default: read_value = '0;
    endcase
  end

  // Answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= request_valid;
      cfg_rdata <= read_now ? read_value : 32'b0;
    end
  end

endmodule
