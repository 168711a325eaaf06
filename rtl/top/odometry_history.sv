// Odometry history: 64 entries of 256 bits with its registers and read arbitration
//
// Software assembles an entry word by word in a 256-bit holding register and the
// write of ODO_DATA7 stores it whole, because the macro has no write mask.
// Register writes are decoded into registered word enables and applied a cycle
// later. The memory serves one access a cycle: a register store or load first,
// then the intake and the pose interpolator, alternating when both ask. A
// granted read is returned on odo_data in the second cycle after the grant.
module odometry_history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [3:0]   reg_address,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         intake_req,
  input  logic [5:0]   intake_index,
  output logic         intake_grant,
  input  logic         pose_req,
  input  logic [5:0]   pose_index,
  output logic         pose_grant,
  output logic [255:0] odo_data,
  input  logic         mbist_enable,
  input  logic [16:0]  mbist_command,
  output logic [11:0]  mbist_result
);

  localparam logic [3:0] ADDRESS_INDEX = 4'h4;
  localparam logic [3:0] ADDRESS_LOAD = 4'h5;
  localparam int USED_BITS = 184;

  logic [5:0] entry_index;
  logic [255:0] holding_flat;
  logic valid_previous;
  logic request;
  logic data_access;
  logic [2:0] data_word;
  logic [7:0] write_word;
  logic write_index;
  logic write_ack;
  logic [31:0] write_data;
  logic store_pending;
  logic load_pending;
  logic load_capture;
  logic register_memory;
  logic prefer_pose;
  logic read_capture;
  logic memory_enable;
  logic [5:0] memory_address;
  logic [255:0] memory_rdata;
  logic [USED_BITS-1:0] entry_data;
  logic [31:0] read_value;

  // Request decode
  // A request is taken on the rising edge of reg_valid, so a requester may
  // either pulse it or hold it until reg_ack.
  assign request = reg_valid && !valid_previous;
  assign data_access = reg_address[3];
  assign data_word = reg_address[2:0];

  always_comb begin
    read_value = '0;
    if (data_access) begin
      read_value = holding_flat[32*data_word +: 32];
    end else if (reg_address == ADDRESS_INDEX) begin
      read_value = {26'd0, entry_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_previous <= 1'b0;
    end else begin
      valid_previous <= reg_valid;
    end
  end

  // Registered write decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= '0;
      write_index <= 1'b0;
      write_ack <= 1'b0;
      write_data <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        write_word[i] <= request && reg_write && data_access && data_word == 3'(i);
      end
      write_index <= request && reg_write && reg_address == ADDRESS_INDEX;
      write_ack <= request && reg_write && !(data_access && data_word == 3'd7) && reg_address != ADDRESS_LOAD;
      write_data <= reg_wdata;
    end
  end

  // Holding register
  // Every word has its own copy of the load strobe, because a single one
  // would drive the load enables of all 256 bits.
  for (genvar w = 0; w < 8; w++) begin : gen_word
    logic load_word;
    logic [31:0] holding;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_word <= 1'b0;
      end else begin
        load_word <= load_pending;
      end
    end

    always_ff @(posedge clk) begin
      if (load_word) begin
        holding <= memory_rdata[32*w +: 32];
      end else if (write_word[w]) begin
        holding <= write_data;
      end
    end

    assign holding_flat[32*w +: 32] = holding;
  end

  // Entry index
  // The index and the holding register take no reset, because the core reset keeps the history
  // and a store after a reset must still go to the entry that software addressed.
  always_ff @(posedge clk) begin
    if (store_pending) begin
      entry_index <= entry_index + 6'd1;
    end else if (write_index) begin
      entry_index <= write_data[5:0];
    end
  end

  // Store and load sequencing
  // The store follows the write of word 7 into the holding register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      load_pending <= 1'b0;
      load_capture <= 1'b0;
    end else begin
      store_pending <= write_word[7];
      load_pending <= request && reg_write && reg_address == ADDRESS_LOAD;
      load_capture <= load_pending;
    end
  end

  // Register answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      if (request && !reg_write) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_value;
      end
      if (write_ack || store_pending || load_capture) begin
        reg_ack <= 1'b1;
      end
    end
  end

  // Arbitration
  assign register_memory = store_pending || load_pending;
  assign intake_grant = intake_req && !register_memory && (!pose_req || !prefer_pose);
  assign pose_grant = pose_req && !register_memory && (!intake_req || prefer_pose);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_pose <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      if (intake_grant) begin
        prefer_pose <= 1'b1;
      end
      if (pose_grant) begin
        prefer_pose <= 1'b0;
      end
      read_capture <= intake_grant || pose_grant;
    end
  end

  // Memory
  assign memory_enable = register_memory || intake_req || pose_req;

  always_comb begin
    memory_address = pose_index;
    if (register_memory) begin
      memory_address = entry_index;
    end else if (intake_grant) begin
      memory_address = intake_index;
    end
  end

  sram_64x256 u_memory (
    .clk           (clk),
    .ce            (memory_enable),
    .we            (store_pending),
    .addr          (memory_address),
    .wdata         (holding_flat),
    .rdata         (memory_rdata),
    .mbist_enable  (mbist_enable),
    .mbist_command (mbist_command),
    .mbist_result  (mbist_result)
  );

  // Read data
  // Only the defined fields are held for the readers. The reserved bits come
  // back to software through ODO_LOAD and the holding register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else if (read_capture) begin
      entry_data <= memory_rdata[USED_BITS-1:0];
    end
  end

  assign odo_data = {{(256 - USED_BITS){1'b0}}, entry_data};

endmodule
