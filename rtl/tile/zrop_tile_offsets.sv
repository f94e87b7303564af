// Sample offsets for the lanes

module zrop_tile_offsets #(
  parameter int LANES     = 2,
  parameter int STEP_BITS = (LANES == 2) ? 1 : 2
) (
  input  logic [12:0]            qx,
  input  logic [12:0]            qy,
  input  logic [13:0]            origin_x,
  input  logic [13:0]            origin_y,
  input  logic [STEP_BITS-1:0]   step,
  output logic [LANES-1:0][18:0] dx,
  output logic [LANES-1:0][18:0] dy
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]  sample;
    logic [14:0] pixel_x;
    logic [14:0] pixel_y;
    logic [14:0] delta_x;
    logic [14:0] delta_y;

    // Number the sample, two lanes take the two samples of a row
    if (LANES == 2) begin : g_pair
      assign sample = {step[0], 1'(lane)};
    end else begin : g_single
      assign sample = 2'(step);
    end

    assign pixel_x = {1'b0, qx, sample[0]};
    assign pixel_y = {1'b0, qy, sample[1]};
    assign delta_x = pixel_x - {1'b0, origin_x};
    assign delta_y = pixel_y - {1'b0, origin_y};

    // Place the pixel centre at 8/16
    assign dx[lane] = {delta_x, 4'b1000};
    assign dy[lane] = {delta_y, 4'b1000};
  end

endmodule
