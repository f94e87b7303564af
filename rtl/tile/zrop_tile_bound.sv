// Bound update output

module zrop_tile_bound (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         update_pending,
  input  logic [127:0] update_word,
  input  logic [12:2]  update_qx,
  input  logic [12:2]  update_qy,
  output logic         bd_valid,
  output logic [10:0]  bd_bx,
  output logic [10:0]  bd_by,
  output logic [31:0]  bd_zmin,
  output logic [31:0]  bd_zmax
);

  logic [31:0] depth [4];
  logic [31:0] low_01;
  logic [31:0] high_01;
  logic [31:0] low_23;
  logic [31:0] high_23;
  logic        order_01;
  logic        order_23;

  for (genvar k = 0; k < 4; k++) begin : g_depth
    assign depth[k] = update_word[32*k +: 32];
  end

  // Sort each pair, then merge the pairs
  assign order_01 = depth[0] < depth[1];
  assign order_23 = depth[2] < depth[3];
  assign low_01   = order_01 ? depth[0] : depth[1];
  assign high_01  = order_01 ? depth[1] : depth[0];
  assign low_23   = order_23 ? depth[2] : depth[3];
  assign high_23  = order_23 ? depth[3] : depth[2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      bd_valid <= 1'b0;
    else
      bd_valid <= update_pending;
  end

  always_ff @(posedge clk) begin
    if (update_pending) begin
      bd_bx   <= update_qx;
      bd_by   <= update_qy;
      bd_zmin <= (low_01 < low_23) ? low_01 : low_23;
      bd_zmax <= (high_01 < high_23) ? high_23 : high_01;
    end
  end

endmodule
