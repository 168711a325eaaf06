// Field-of-view test of a moved point against the four planes of every camera
//
// The 48 plane products are registered while advance is high, and the plane
// sums and their signs follow in the next cycle, so visible belongs to the point
// that was presented one advance earlier.
module field_of_view (
  input  logic         clk,
  input  logic         advance,
  input  logic [59:0]  point,
  input  logic [3:0]   camera_enable,
  input  logic [767:0] planes,
  output logic [3:0]   visible
);

  import hermit_pkg::*;

  localparam int PLANES = 4 * CAMERAS;

  logic signed [19:0] point_x;
  logic signed [19:0] point_y;
  logic signed [19:0] point_z;

  assign point_x = point[POINT_X_LSB +: COORD_BITS];
  assign point_y = point[POINT_Y_LSB +: COORD_BITS];
  assign point_z = point[POINT_Z_LSB +: COORD_BITS];

  // Plane products
  logic signed [27:0] product_x [PLANES];
  logic signed [27:0] product_y [PLANES];
  logic signed [27:0] product_z [PLANES];

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < PLANES; i++) begin
        product_x[i] <= $signed(planes[48*i +: 8]) * point_x;
        product_y[i] <= $signed(planes[48*i + 8 +: 8]) * point_y;
        product_z[i] <= $signed(planes[48*i + 16 +: 8]) * point_z;
      end
    end
  end

  // Plane signs
  logic signed [29:0] distance [PLANES];
  logic [PLANES-1:0]  facing;

  always_comb begin
    for (int i = 0; i < PLANES; i++) begin
      distance[i] = 30'(product_x[i]) + 30'(product_y[i]) + 30'(product_z[i]) + 30'($signed(planes[48*i + 24 +: 24]));
      facing[i] = !distance[i][29];
    end
  end

  always_comb begin
    for (int k = 0; k < CAMERAS; k++) begin
      visible[k] = camera_enable[k] && (&facing[4*k +: 4]);
    end
  end

endmodule
