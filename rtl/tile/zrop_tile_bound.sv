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
  logic [3:0]  is_low;
  logic [3:0]  is_high;
  logic [31:0] low;
  logic [31:0] high;
  logic        less_01;
  logic        less_02;
  logic        less_03;
  logic        less_12;
  logic        less_13;
  logic        less_23;

  for (genvar k = 0; k < 4; k++) begin : g_depth
    assign depth[k] = update_word[32*k +: 32];
  end

  // Compare every pair at once
  // A pairwise sort followed by a merge chains two comparators, which missed the clock, so the
  // minimum and maximum are selected from all six comparisons in one level.
  assign less_01 = depth[0] < depth[1];
  assign less_02 = depth[0] < depth[2];
  assign less_03 = depth[0] < depth[3];
  assign less_12 = depth[1] < depth[2];
  assign less_13 = depth[1] < depth[3];
  assign less_23 = depth[2] < depth[3];

  // Select the last lowest and the first highest depth
  assign is_low[0]  = less_01 & less_02 & less_03;
  assign is_low[1]  = ~less_01 & less_12 & less_13;
  assign is_low[2]  = ~less_02 & ~less_12 & less_23;
  assign is_low[3]  = ~less_03 & ~less_13 & ~less_23;
  assign is_high[0] = ~less_01 & ~less_02 & ~less_03;
  assign is_high[1] = less_01 & ~less_12 & ~less_13;
  assign is_high[2] = less_02 & less_12 & ~less_23;
  assign is_high[3] = less_03 & less_13 & less_23;

  always_comb begin
    low = '0;
    high = '0;
    for (int k = 0; k < 4; k++) begin
      low = low | ({32{is_low[k]}} & depth[k]);
      high = high | ({32{is_high[k]}} & depth[k]);
    end
  end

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
      bd_zmin <= low;
      bd_zmax <= high;
    end
  end

endmodule
