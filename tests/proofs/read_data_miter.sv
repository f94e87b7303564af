// Tile read data miter for a changed read data register

module read_data_miter #(
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                read_edge,
  input  logic                issue,
  input  logic [12:0]         issue_qx,
  input  logic [12:0]         issue_qy,
  input  logic [3:0]          issue_cov,
  input  logic [2:0]          issue_func,
  input  logic [6:0]          issue_slot,
  input  logic                issue_may_update,
  input  logic [3:0]          issue_line,
  input  logic                evict_request,
  input  logic [7:0]          evict_address,
  input  logic                fill_request,
  input  logic [7:0]          fill_address,
  input  logic [127:0]        ram_rdata,
  input  logic [1:0]          lane_valid,
  input  logic [1:0][31:0]    lane_depth,
  input  logic                forward_clear
);

  localparam logic [127:0] CHANGED_BIT = 128'd1 << 105;

  typedef struct packed {
    logic         ram_ce;
    logic         ram_we;
    logic         ram_fill;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wdata;
    logic         mq_evict_rd;
    logic         update_pending;
    logic [7:0]   update_address;
    logic [127:0] update_word;
    logic         bound_refund;
    logic         rs_valid;
    logic [3:0]   rs_mask;
    logic [12:0]  rs_qx;
    logic [12:0]  rs_qy;
    logic [6:0]   rs_slot;
  } outputs_t;

  outputs_t      gold_out;
  outputs_t      changed_out;
  logic [2:0]    stage_valid;
  logic [7:0]    read_address;
  logic [12:0]   last_qx;
  logic [12:0]   last_qy;
  logic [3:0]    last_cov;
  logic [2:0]    last_func;
  logic [6:0]    last_slot;
  logic          last_may_update;
  logic [3:0]    last_line;
  logic [127:0]  gold_read_data;
  logic [127:0]  changed_read_data;

  logic first_cycle = 1'b1;
  logic reset_seen  = 1'b0;
  logic last_read_edge;

  // Context stages, which the change does not reach
  zrop_tile_context #(.STAGES(3)) u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .read_edge        (read_edge),
    .issue            (issue),
    .issue_qx         (issue_qx),
    .issue_qy         (issue_qy),
    .issue_cov        (issue_cov),
    .issue_func       (issue_func),
    .issue_slot       (issue_slot),
    .issue_may_update (issue_may_update),
    .issue_line       (issue_line),
    .stage_valid      (stage_valid),
    .read_address     (read_address),
    .last_qx          (last_qx),
    .last_qy          (last_qy),
    .last_cov         (last_cov),
    .last_func        (last_func),
    .last_slot        (last_slot),
    .last_may_update  (last_may_update),
    .last_line        (last_line)
  );

  // SRAM port and compare as written
  zrop_tile_sram gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_edge     (read_edge),
    .read_request  (stage_valid[0]),
    .read_address  (read_address),
    .write_request (gold_out.update_pending),
    .write_address (gold_out.update_address),
    .write_data    (gold_out.update_word),
    .evict_request (evict_request),
    .evict_address (evict_address),
    .fill_request  (fill_request),
    .fill_address  (fill_address),
    .read_capture  (read_edge && stage_valid[1]),
    .read_data     (gold_read_data),
    .ram_ce        (gold_out.ram_ce),
    .ram_we        (gold_out.ram_we),
    .ram_fill      (gold_out.ram_fill),
    .ram_addr      (gold_out.ram_addr),
    .ram_wdata     (gold_out.ram_wdata),
    .ram_rdata     (ram_rdata),
    .mq_evict_rd   (gold_out.mq_evict_rd)
  );

  zrop_tile_compare #(.LANES(2)) gold_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_valid       (lane_valid),
    .lane_depth       (lane_depth),
    .read_edge        (read_edge),
    .stage_valid      (stage_valid[2]),
    .stage_qx         (last_qx),
    .stage_qy         (last_qy),
    .stage_cov        (last_cov),
    .stage_func       (last_func),
    .stage_slot       (last_slot),
    .stage_may_update (last_may_update),
    .stage_line       (last_line),
    .read_data        (gold_read_data),
    .forward_clear    (forward_clear),
    .update_pending   (gold_out.update_pending),
    .update_address   (gold_out.update_address),
    .update_word      (gold_out.update_word),
    .bound_refund     (gold_out.bound_refund),
    .rs_valid         (gold_out.rs_valid),
    .rs_mask          (gold_out.rs_mask),
    .rs_qx            (gold_out.rs_qx),
    .rs_qy            (gold_out.rs_qy),
    .rs_slot          (gold_out.rs_slot)
  );

  // SRAM port with the changed register, and its own compare
  zrop_tile_sram_changed changed (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_edge     (read_edge),
    .read_request  (stage_valid[0]),
    .read_address  (read_address),
    .write_request (changed_out.update_pending),
    .write_address (changed_out.update_address),
    .write_data    (changed_out.update_word),
    .evict_request (evict_request),
    .evict_address (evict_address),
    .fill_request  (fill_request),
    .fill_address  (fill_address),
    .read_capture  (read_edge && stage_valid[1]),
    .read_data     (changed_read_data),
    .ram_ce        (changed_out.ram_ce),
    .ram_we        (changed_out.ram_we),
    .ram_fill      (changed_out.ram_fill),
    .ram_addr      (changed_out.ram_addr),
    .ram_wdata     (changed_out.ram_wdata),
    .ram_rdata     (ram_rdata),
    .mq_evict_rd   (changed_out.mq_evict_rd)
  );

  zrop_tile_compare #(.LANES(2)) changed_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_valid       (lane_valid),
    .lane_depth       (lane_depth),
    .read_edge        (read_edge),
    .stage_valid      (stage_valid[2]),
    .stage_qx         (last_qx),
    .stage_qy         (last_qy),
    .stage_cov        (last_cov),
    .stage_func       (last_func),
    .stage_slot       (last_slot),
    .stage_may_update (last_may_update),
    .stage_line       (last_line),
    .read_data        (changed_read_data),
    .forward_clear    (forward_clear),
    .update_pending   (changed_out.update_pending),
    .update_address   (changed_out.update_address),
    .update_word      (changed_out.update_word),
    .bound_refund     (changed_out.bound_refund),
    .rs_valid         (changed_out.rs_valid),
    .rs_mask          (changed_out.rs_mask),
    .rs_qx            (changed_out.rs_qx),
    .rs_qy            (changed_out.rs_qy),
    .rs_slot          (changed_out.rs_slot)
  );

  // Track the first cycle, the first reset and the slot phase
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    last_read_edge <= read_edge;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Alternate read and write edges while a quad is in the stages
  // The slot phase toggles on the free clock, and the tile's root gate is open while any stage is
  // valid, so the tile sees consecutive free edges then. Elsewhere the phase seen at the tile's
  // edges is left free, as a closed gate would leave it.
  always_comb begin
    if (!first_cycle && stage_valid != 3'd0)
      assume (read_edge == !last_read_edge);
  end

  // Start both copies from one arbitrary state with no quad in the stages
  // That holds after any reset and from a start of zeros. With a quad in the stages, the changed
  // register would have to start from the inverse of bit 105 on the edge before its compare.
  // The controls' runs begin in reset, so that each counterexample is one that the design can reach.
  always_comb begin
    if (first_cycle) begin
      if (!STRENGTHEN)
        assume (!rst_n);
      assume (stage_valid == 3'd0);
      assume (changed.read_state == gold_read_data);
      assume (changed.ram_ce == gold.ram_ce);
      assume (changed.ram_we == gold.ram_we);
      assume (changed.ram_fill == gold.ram_fill);
      assume (changed.ram_addr == gold.ram_addr);
      assume (changed.ram_wdata == gold.ram_wdata);
      assume (changed.mq_evict_rd == gold.mq_evict_rd);
      assume (changed_compare.result_step == gold_compare.result_step);
      assume (changed_compare.g_sample[0].g_held.held == gold_compare.g_sample[0].g_held.held);
      assume (changed_compare.g_sample[1].g_held.held == gold_compare.g_sample[1].g_held.held);
      assume (changed_compare.select_forward == gold_compare.select_forward);
      assume (changed_compare.select_read == gold_compare.select_read);
      assume (changed_compare.forward_valid == gold_compare.forward_valid);
      for (int i = 0; i < 2; i++) begin
        assume (changed_compare.forward_address[i] == gold_compare.forward_address[i]);
        assume (changed_compare.forward_word[i] == gold_compare.forward_word[i]);
      end
      assume (changed_compare.update_pending == gold_compare.update_pending);
      assume (changed_compare.bound_refund == gold_compare.bound_refund);
      assume (changed_compare.rs_valid == gold_compare.rs_valid);
      assume (changed_compare.rs_mask == gold_compare.rs_mask);
      assume (changed_compare.rs_qx == gold_compare.rs_qx);
      assume (changed_compare.rs_qy == gold_compare.rs_qy);
      assume (changed_compare.rs_slot == gold_compare.rs_slot);
    end
  end

  // Compare every output once a reset has been seen
  always_comb begin
    if (reset_seen) begin
      output_ram_ce: assert (changed_out.ram_ce == gold_out.ram_ce);
      output_ram_we: assert (changed_out.ram_we == gold_out.ram_we);
      output_ram_fill: assert (changed_out.ram_fill == gold_out.ram_fill);
      output_ram_addr: assert (changed_out.ram_addr == gold_out.ram_addr);
      output_ram_wdata: assert (changed_out.ram_wdata == gold_out.ram_wdata);
      output_mq_evict_rd: assert (changed_out.mq_evict_rd == gold_out.mq_evict_rd);
      output_update_pending: assert (changed_out.update_pending == gold_out.update_pending);
      output_update_address: assert (changed_out.update_address == gold_out.update_address);
      output_update_word: assert (changed_out.update_word == gold_out.update_word);
      output_bound_refund: assert (changed_out.bound_refund == gold_out.bound_refund);
      output_rs_valid: assert (changed_out.rs_valid == gold_out.rs_valid);
      output_rs_mask: assert (changed_out.rs_mask == gold_out.rs_mask);
      output_rs_qx: assert (changed_out.rs_qx == gold_out.rs_qx);
      output_rs_qy: assert (changed_out.rs_qy == gold_out.rs_qy);
      output_rs_slot: assert (changed_out.rs_slot == gold_out.rs_slot);
    end
  end

  // Strengthen the induction
  always_comb begin
    if (STRENGTHEN) begin
      state_read_data: assert (changed.read_state ==
                               (gold_read_data ^ ((stage_valid[2] && read_edge) ? CHANGED_BIT : 128'd0))
                               || stage_valid[2] == 1'b0);
      state_read_data_rest: assert ((changed.read_state & ~CHANGED_BIT) == (gold_read_data & ~CHANGED_BIT));
      state_ram_ce: assert (changed.ram_ce == gold.ram_ce);
      state_ram_we: assert (changed.ram_we == gold.ram_we);
      state_ram_fill: assert (changed.ram_fill == gold.ram_fill);
      state_ram_addr: assert (changed.ram_addr == gold.ram_addr);
      state_ram_wdata: assert (changed.ram_wdata == gold.ram_wdata);
      state_mq_evict_rd: assert (changed.mq_evict_rd == gold.mq_evict_rd);
      state_result_step: assert (changed_compare.result_step == gold_compare.result_step);
      state_held0: assert (changed_compare.g_sample[0].g_held.held == gold_compare.g_sample[0].g_held.held);
      state_held1: assert (changed_compare.g_sample[1].g_held.held == gold_compare.g_sample[1].g_held.held);
      state_select_forward: assert (changed_compare.select_forward == gold_compare.select_forward);
      state_select_read: assert (changed_compare.select_read == gold_compare.select_read);
      state_forward_valid: assert (changed_compare.forward_valid == gold_compare.forward_valid);
      for (int i = 0; i < 2; i++) begin
        assert (changed_compare.forward_address[i] == gold_compare.forward_address[i]);
        assert (changed_compare.forward_word[i] == gold_compare.forward_word[i]);
      end
      state_update_pending: assert (changed_compare.update_pending == gold_compare.update_pending);
      state_bound_refund: assert (changed_compare.bound_refund == gold_compare.bound_refund);
      state_rs_valid: assert (changed_compare.rs_valid == gold_compare.rs_valid);
      state_rs_mask: assert (changed_compare.rs_mask == gold_compare.rs_mask);
      state_rs_qx: assert (changed_compare.rs_qx == gold_compare.rs_qx);
      state_rs_qy: assert (changed_compare.rs_qy == gold_compare.rs_qy);
      state_rs_slot: assert (changed_compare.rs_slot == gold_compare.rs_slot);
    end
  end

endmodule
