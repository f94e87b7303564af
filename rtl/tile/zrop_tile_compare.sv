// Depth compare and update

module zrop_tile_compare #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][31:0] lane_depth,
  input  logic                   read_edge,
  input  logic                   stage_valid,
  input  logic [12:0]            stage_qx,
  input  logic [12:0]            stage_qy,
  input  logic [3:0]             stage_cov,
  input  logic [2:0]             stage_func,
  input  logic [6:0]             stage_slot,
  input  logic                   stage_may_update,
  input  logic [3:0]             stage_line,
  input  logic [127:0]           read_data,
  input  logic                   forward_clear,
  output logic                   update_pending,
  output logic [7:0]             update_address,
  output logic [127:0]           update_word,
  output logic                   bound_refund,
  output logic                   rs_valid,
  output logic [3:0]             rs_mask,
  output logic [12:0]            rs_qx,
  output logic [12:0]            rs_qy,
  output logic [6:0]             rs_slot
);

  localparam int STEPS = 4 / LANES;

  // Two updates are still in flight at a compare with two lanes, one with a single lane
  localparam int DEPTH = (LANES == 2) ? 2 : 1;

  logic [1:0]               result_step;
  logic [3:0][31:0]         new_depth;
  logic [3:0][31:0]         stored_depth;
  logic [3:0][31:0]         merged_depth;
  logic [3:0]               pass;
  logic [7:0]               stage_address;
  logic                     compare;
  logic                     shift;

  logic [DEPTH-1:0]         forward_valid;
  logic [7:0]               forward_address [DEPTH];
  logic [127:0]             forward_word    [DEPTH];
  logic [DEPTH-1:0]         forward_match;
  logic [DEPTH-1:0]         forward_first;
  logic                     forward_found;
  logic [DEPTH-1:0]         select_forward;
  logic                     select_read;

  // Count the results of a quad, step by step
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_step <= '0;
    else if (lane_valid[0])
      result_step <= (result_step == 2'(STEPS - 1)) ? 2'd0 : result_step + 2'd1;
  end

  // Hold the early results, the last step is taken straight from the lanes
  for (genvar k = 0; k < 4; k++) begin : g_sample
    localparam int RESULT_STEP = k / LANES;
    localparam int LANE        = k % LANES;

    if (RESULT_STEP == STEPS - 1) begin : g_direct
      assign new_depth[k] = lane_depth[LANE];
    end else begin : g_held
      logic [31:0] held;

      always_ff @(posedge clk) begin
        if (lane_valid[LANE] && result_step == 2'(RESULT_STEP))
          held <= lane_depth[LANE];
      end

      assign new_depth[k] = held;
    end
  end

  assign stage_address = {stage_line, stage_qx[3:2], stage_qy[2:1]};
  assign compare       = stage_valid && read_edge;
  assign shift         = compare && stage_may_update;

  // Choose the forwarding source a cycle ahead, newest update first
  always_comb begin
    forward_found = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      forward_match[i] = forward_valid[i] && forward_address[i] == stage_address;
      forward_first[i] = forward_match[i] && !forward_found;
      forward_found    = forward_found || forward_match[i];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !read_edge) begin
      select_forward <= forward_first;
      select_read    <= !forward_found;
    end
  end

  // Test every sample against the stored depth, function bits 0 to 2 enable less, equal and greater
  for (genvar k = 0; k < 4; k++) begin : g_test
    logic [31:0] forwarded;
    logic        less;
    logic        equal;

    always_comb begin
      forwarded = {32{select_read}} & read_data[32*k +: 32];
      for (int i = 0; i < DEPTH; i++)
        forwarded = forwarded | ({32{select_forward[i]}} & forward_word[i][32*k +: 32]);
    end

    assign stored_depth[k] = forwarded;
    assign less            = new_depth[k] < stored_depth[k];
    assign equal           = new_depth[k] == stored_depth[k];
    assign pass[k]         = stage_cov[k]
                          && ((stage_func[0] && less)
                           || (stage_func[1] && equal)
                           || (stage_func[2] && !less && !equal));
    assign merged_depth[k] = pass[k] ? new_depth[k] : stored_depth[k];
  end

  // Shift the update chain on every quad that may update, passing or not. Its entry holds the
  // word that quad left, which stays the newest value of the address, so an entry whose write
  // has already reached the SRAM still forwards the right data. A fill or an invalidate clears
  // the chain because it changes words behind it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_valid <= '0;
    else if (forward_clear)
      forward_valid <= '0;
    else if (shift)
      forward_valid <= DEPTH'({forward_valid, 1'b1});
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      forward_word[0]    <= merged_depth;
      forward_address[0] <= stage_address;
    end
  end

  for (genvar i = 1; i < DEPTH; i++) begin : g_chain
    always_ff @(posedge clk) begin
      if (shift && forward_valid[i-1]) begin
        forward_word[i]    <= forward_word[i-1];
        forward_address[i] <= forward_address[i-1];
      end
    end
  end

  assign update_word    = forward_word[0];
  assign update_address = forward_address[0];

  // Write back and report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      bound_refund   <= 1'b0;
      rs_valid       <= 1'b0;
    end else begin
      update_pending <= shift && |pass;
      bound_refund   <= shift && !(|pass);
      rs_valid       <= compare;
    end
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      rs_mask <= pass;
      rs_qx   <= stage_qx;
      rs_qy   <= stage_qy;
      rs_slot <= stage_slot;
    end
  end

endmodule
