// Top registers and the routing of register requests
//
// A request from the register port is decoded once. The top's own registers answer in the next
// cycle, the odometry words 0x0004 to 0x000F go to the odometry history, and 0x1000 + 0x100k
// goes to camera k's cfg_ bus. Only one request is open at a time, and the answer is held until
// the addressed unit acknowledges.
module top_registers
  import hermit_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      request_valid,
  input  logic                      request_write,
  input  logic [15:0]               request_address,
  input  logic [31:0]               request_wdata,
  output logic                      response_valid,
  output logic [31:0]               response_rdata,

  output logic [CAMERAS-1:0]        camera_enable,
  output logic [CAMERAS*240-1:0]    geometry,
  output logic [CAMERAS*4*48-1:0]   planes,
  input  logic [7:0]                frames_done,
  input  logic [7:0]                intake_frame,
  input  logic [31:0]               points_accepted,

  output logic                      odo_valid,
  output logic                      odo_write,
  output logic [3:0]                odo_address,
  output logic [31:0]               odo_wdata,
  input  logic                      odo_ack,
  input  logic [31:0]               odo_rdata,

  output logic [CAMERAS-1:0]        cfg_valid,
  output logic                      cfg_write,
  output logic [CFG_ADDR_BITS-1:0]  cfg_addr,
  output logic [31:0]               cfg_wdata,
  input  logic [CAMERAS-1:0]        cfg_ack,
  input  logic [CAMERAS*32-1:0]     cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4850_5055;

  // Camera geometry offsets
  localparam int EXTRINSIC_WORDS = 12;
  localparam logic [4:0] EXPOSURE_OFFSET = 5'h0C;
  localparam logic [4:0] GROUP_PERIOD = 5'h0D;
  localparam logic [4:0] PLANE_FIRST = 5'h10;
  localparam logic [4:0] PLANE_D_FIRST = 5'h14;

  // Address decode
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_points;
  logic       hit_odometry;
  logic       hit_geometry;
  logic       hit_partition;
  logic [1:0] geometry_camera;
  logic [4:0] geometry_offset;
  logic [1:0] partition_camera;

  assign hit_id = request_address == 16'h0000;
  assign hit_ctrl = request_address == 16'h0001;
  assign hit_status = request_address == 16'h0002;
  assign hit_points = request_address == 16'h0003;
  assign hit_odometry = (request_address[15:4] == 12'h000) && (request_address[3:2] != 2'b00);
  assign hit_geometry = request_address[15:7] == 9'h002;
  assign hit_partition = request_address[15:10] == 6'b000100;
  assign geometry_camera = request_address[6:5];
  assign geometry_offset = request_address[4:0];
  assign partition_camera = request_address[9:8];

  // Camera geometry
  logic [15:0] extrinsic [CAMERAS][EXTRINSIC_WORDS];
  logic [31:0] exposure_offset [CAMERAS];
  logic [15:0] group_period [CAMERAS];
  logic [23:0] plane [CAMERAS][4];
  logic [23:0] plane_d [CAMERAS][4];

  logic local_write;

  assign local_write = request_valid && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      camera_enable <= '1;
      for (int k = 0; k < CAMERAS; k++) begin
        for (int i = 0; i < EXTRINSIC_WORDS; i++) begin
          extrinsic[k][i] <= '0;
        end
        exposure_offset[k] <= '0;
        group_period[k] <= '0;
        for (int j = 0; j < 4; j++) begin
          plane[k][j] <= '0;
          plane_d[k][j] <= '0;
        end
      end
    end else if (local_write) begin
      if (hit_ctrl) begin
        camera_enable <= request_wdata[CAMERAS-1:0];
      end
      for (int k = 0; k < CAMERAS; k++) begin
        if (hit_geometry && geometry_camera == 2'(k)) begin
          for (int i = 0; i < EXTRINSIC_WORDS; i++) begin
            if (geometry_offset == 5'(i)) begin
              extrinsic[k][i] <= request_wdata[15:0];
            end
          end
          if (geometry_offset == EXPOSURE_OFFSET) begin
            exposure_offset[k] <= request_wdata;
          end
          if (geometry_offset == GROUP_PERIOD) begin
            group_period[k] <= request_wdata[15:0];
          end
          for (int j = 0; j < 4; j++) begin
            if (geometry_offset == PLANE_FIRST + 5'(j)) begin
              plane[k][j] <= request_wdata[23:0];
            end
            if (geometry_offset == PLANE_D_FIRST + 5'(j)) begin
              plane_d[k][j] <= request_wdata[23:0];
            end
          end
        end
      end
    end
  end

  for (genvar k = 0; k < CAMERAS; k++) begin : g_geometry
    for (genvar i = 0; i < EXTRINSIC_WORDS; i++) begin : g_extrinsic
      assign geometry[k*240 + i*16 +: 16] = extrinsic[k][i];
    end
    assign geometry[k*240 + 192 +: 32] = exposure_offset[k];
    assign geometry[k*240 + 224 +: 16] = group_period[k];
    for (genvar j = 0; j < 4; j++) begin : g_plane
      assign planes[(4*k + j)*48 +: 48] = {plane_d[k][j], plane[k][j]};
    end
  end

  // Local read data
  logic [31:0] geometry_word [CAMERAS];
  logic [31:0] local_rdata;

  always_comb begin
    for (int k = 0; k < CAMERAS; k++) begin
      geometry_word[k] = '0;
      for (int i = 0; i < EXTRINSIC_WORDS; i++) begin
        if (geometry_offset == 5'(i)) begin
          geometry_word[k] = {16'b0, extrinsic[k][i]};
        end
      end
      if (geometry_offset == EXPOSURE_OFFSET) begin
        geometry_word[k] = exposure_offset[k];
      end
      if (geometry_offset == GROUP_PERIOD) begin
        geometry_word[k] = {16'b0, group_period[k]};
      end
      for (int j = 0; j < 4; j++) begin
        if (geometry_offset == PLANE_FIRST + 5'(j)) begin
          geometry_word[k] = {8'b0, plane[k][j]};
        end
        if (geometry_offset == PLANE_D_FIRST + 5'(j)) begin
          geometry_word[k] = {8'b0, plane_d[k][j]};
        end
      end
    end
  end

  always_comb begin
    local_rdata = '0;
    if (hit_id) begin
      local_rdata = BLOCK_ID;
    end
    if (hit_ctrl) begin
      local_rdata = {{(32-CAMERAS){1'b0}}, camera_enable};
    end
    if (hit_status) begin
      local_rdata = {16'b0, intake_frame, frames_done};
    end
    if (hit_points) begin
      local_rdata = points_accepted;
    end
    if (hit_geometry) begin
      local_rdata = geometry_word[geometry_camera];
    end
  end

  // Forwarded requests
  logic waiting_odometry;
  logic waiting_partition;
  logic [1:0] waiting_camera;

  assign odo_write = request_write;
  assign odo_address = request_address[3:0];
  assign odo_wdata = request_wdata;
  assign cfg_write = request_write;
  assign cfg_addr = request_address[CFG_ADDR_BITS-1:0];
  assign cfg_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odo_valid <= 1'b0;
      cfg_valid <= '0;
      waiting_odometry <= 1'b0;
      waiting_partition <= 1'b0;
      waiting_camera <= '0;
      response_valid <= 1'b0;
      response_rdata <= '0;
    end else begin
      odo_valid <= 1'b0;
      cfg_valid <= '0;
      response_valid <= 1'b0;

      if (request_valid && hit_odometry) begin
        odo_valid <= 1'b1;
        waiting_odometry <= 1'b1;
      end else if (request_valid && hit_partition) begin
        cfg_valid[partition_camera] <= 1'b1;
        waiting_partition <= 1'b1;
        waiting_camera <= partition_camera;
      end else if (request_valid) begin
        response_valid <= 1'b1;
        response_rdata <= request_write ? 32'b0 : local_rdata;
      end

      if (waiting_odometry && odo_ack) begin
        waiting_odometry <= 1'b0;
        response_valid <= 1'b1;
        response_rdata <= request_write ? 32'b0 : odo_rdata;
      end

      if (waiting_partition && cfg_ack[waiting_camera]) begin
        waiting_partition <= 1'b0;
        response_valid <= 1'b1;
        response_rdata <= request_write ? 32'b0 : cfg_rdata[waiting_camera*32 +: 32];
      end
    end
  end

endmodule
