// Depth test tile

module zrop_tile #(
  parameter int LANES     = 2,
  parameter bit ROOT_GATE = 1
) (
  input  logic         fd_valid,
  input  logic [12:0]  fd_qx,
  input  logic [12:0]  fd_qy,
  input  logic [3:0]   fd_cov,
  input  logic [2:0]   fd_func,
  input  logic [6:0]   fd_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] fd_plane,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         fd_credit,
  output logic         ram_ce,
  output logic         ram_we,
  output logic         ram_fill,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,
  output logic         mq_evict,
  output logic [18:0]  mq_evict_tag,
  input  logic         mq_evict_grant,
  output logic         mq_evict_rd,
  output logic         mq_miss,
  output logic [18:0]  mq_tag,
  input  logic         mq_fill,
  input  logic [3:0]   mq_fill_word,
  output logic         rs_valid,
  output logic [3:0]   rs_mask,
  output logic [12:0]  rs_qx,
  output logic [12:0]  rs_qy,
  output logic [6:0]   rs_slot,
  input  logic         rs_credit,
  output logic         bd_valid,
  output logic [10:0]  bd_bx,
  output logic [10:0]  bd_by,
  output logic [31:0]  bd_zmin,
  output logic [31:0]  bd_zmax,
  input  logic         bd_credit,
  input  logic         ctl_flush,
  input  logic         ctl_invalidate,
  output logic         ctl_idle,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         scan_out
);

  // Read at issue + 2, compare at issue + 4 + 4 / LANES, two cycles a context stage
  localparam int STEPS     = 4 / LANES;
  localparam int STEP_BITS = (LANES == 2) ? 1 : 2;
  localparam int STAGES    = 2 + STEPS / 2;

  logic                   rst_n_port;
  logic                   phase;
  logic                   port_event;
  logic                   tile_busy;
  logic                   root_enable;
  logic                   tile_clk;
  logic                   credit_return;
  logic [LANES-1:0]       lane_busy;
  logic                   control_busy;

  logic                   head_valid;
  logic [12:0]            head_qx;
  logic [12:0]            head_qy;
  logic [3:0]             head_cov;
  logic [2:0]             head_func;
  logic [6:0]             head_slot;
  logic [124:0]           head_plane;
  logic [18:0]            head_tag;
  logic                   head_hit;
  logic [3:0]             head_line;
  logic                   head_may_update;
  logic                   queue_empty;

  logic                   read_edge;
  logic                   issue;
  logic                   lane_in_valid;
  logic [STEP_BITS-1:0]   step;
  logic                   pop;
  logic                   issue_busy;
  logic                   hold;
  logic                   pipeline_empty;

  logic [LANES-1:0][18:0] lane_dx;
  logic [LANES-1:0][18:0] lane_dy;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][31:0] lane_out_depth;

  logic [STAGES-1:0]      stage_valid;
  logic [7:0]             read_address;
  logic [12:0]            last_qx;
  logic [12:0]            last_qy;
  logic [3:0]             last_cov;
  logic [2:0]             last_func;
  logic [6:0]             last_slot;
  logic                   last_may_update;
  logic [3:0]             last_line;

  logic [127:0]           read_data;
  logic                   update_pending;
  logic [7:0]             update_address;
  logic [127:0]           update_word;
  logic                   bound_refund;

  logic [3:0]             replace_line;
  logic                   replace_take;
  logic                   dirty_any;
  logic [3:0]             dirty_line;
  logic [3:0]             victim_line;
  logic [18:0]            victim_tag;
  logic                   victim_dirty;
  logic                   allocate;
  logic                   validate;
  logic                   clean;
  logic                   invalidate;
  logic                   forward_clear;
  logic                   evict_request;
  logic [7:0]             evict_address;
  logic                   fill_request;
  logic [7:0]             fill_address;

  // Register the reset at the port
  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  // Toggle the slot phase from reset
  // The phase stays on the free clock, so that every tile keeps the same read edges while its
  // own clock is stopped.
  always_ff @(posedge clk) begin
    if (!rst_n_port)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  assign read_edge = !phase;

  // Gate the tile clock
  // The gate sits at the root of the tree and sees the clock early, so its enable takes one
  // port, fd_valid, and otherwise registers. The other inputs are registered on the free clock
  // and open the gate a cycle later. Each busy term stays high until the registers it covers
  // have settled, so no register behind the gate has to change while the gate is closed.
  assign port_event = fd_valid || !rst_n_port;

  assign tile_busy = !queue_empty || fd_credit || issue_busy || credit_return || (|stage_valid)
                  || (|lane_busy) || update_pending || bound_refund || rs_valid || bd_valid
                  || ram_ce || control_busy;

  // The testbench defines ZROP_ROOT_GATE_OPEN to run the same traffic with the gate held open
`ifdef ZROP_ROOT_GATE_OPEN
  assign root_enable = 1'b1;
`else
  assign root_enable = !ROOT_GATE || port_event || tile_busy;
`endif

  zrop_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // Queue
  zrop_tile_queue u_queue (
    .clk        (tile_clk),
    .rst_n      (rst_n_port),
    .fd_valid   (fd_valid),
    .fd_qx      (fd_qx),
    .fd_qy      (fd_qy),
    .fd_cov     (fd_cov),
    .fd_func    (fd_func),
    .fd_slot    (fd_slot),
    .fd_plane   (fd_plane[124:0]),
    .pop        (pop),
    .head_valid (head_valid),
    .head_qx    (head_qx),
    .head_qy    (head_qy),
    .head_cov   (head_cov),
    .head_func  (head_func),
    .head_slot  (head_slot),
    .head_plane (head_plane),
    .empty      (queue_empty),
    .fd_credit  (fd_credit)
  );

  assign head_tag        = {head_qx[12:4], head_qy[12:3]};
  assign head_may_update = head_plane[124] && head_func != 3'd0;

  // Tags
  zrop_tile_tags u_tags (
    .clk          (tile_clk),
    .rst_n        (rst_n_port),
    .lookup_tag   (head_tag),
    .hit          (head_hit),
    .hit_line     (head_line),
    .replace_line (replace_line),
    .replace_take (replace_take),
    .dirty_any    (dirty_any),
    .dirty_line   (dirty_line),
    .victim_line  (victim_line),
    .victim_tag   (victim_tag),
    .victim_dirty (victim_dirty),
    .allocate     (allocate),
    .validate     (validate),
    .clean        (clean),
    .mark_dirty   (update_pending),
    .mark_line    (update_address[7:4]),
    .invalidate   (invalidate)
  );

  // Issue
  zrop_tile_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk             (tile_clk),
    .free_clk        (clk),
    .rst_n           (rst_n_port),
    .rs_credit       (rs_credit),
    .bd_credit       (bd_credit),
    .head_valid      (head_valid),
    .head_hit        (head_hit),
    .head_may_update (head_may_update),
    .read_edge       (read_edge),
    .hold            (hold),
    .bound_refund    (bound_refund),
    .issue           (issue),
    .lane_valid      (lane_in_valid),
    .step_now        (step),
    .pop             (pop),
    .busy            (issue_busy),
    .credit_return   (credit_return)
  );

  // Lane operands
  zrop_tile_offsets #(
    .LANES (LANES)
  ) u_offsets (
    .qx       (head_qx),
    .qy       (head_qy),
    .origin_x (head_plane[109:96]),
    .origin_y (head_plane[123:110]),
    .step     (step),
    .dx       (lane_dx),
    .dy       (lane_dy)
  );

  // Evaluator lanes
  zrop_eval_lane u_lane0 (
    .clk       (tile_clk),
    .rst_n     (rst_n_port),
    .scan_en   (scan_en),
    .in_valid  (lane_in_valid),
    .in_a      (head_plane[31:0]),
    .in_b      (head_plane[63:32]),
    .in_c      (head_plane[95:64]),
    .in_dx     (lane_dx[0]),
    .in_dy     (lane_dy[0]),
    .out_valid (lane_out_valid[0]),
    .out_depth (lane_out_depth[0]),
    .busy      (lane_busy[0])
  );

  if (LANES == 2) begin : g_lane1
    zrop_eval_lane u_lane1 (
      .clk       (tile_clk),
      .rst_n     (rst_n_port),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid),
      .in_a      (head_plane[31:0]),
      .in_b      (head_plane[63:32]),
      .in_c      (head_plane[95:64]),
      .in_dx     (lane_dx[1]),
      .in_dy     (lane_dy[1]),
      .out_valid (lane_out_valid[1]),
      .out_depth (lane_out_depth[1]),
      .busy      (lane_busy[1])
    );
  end

  // Context pipeline
  zrop_tile_context #(
    .STAGES (STAGES)
  ) u_context (
    .clk              (tile_clk),
    .rst_n            (rst_n_port),
    .read_edge        (read_edge),
    .issue            (issue),
    .issue_qx         (head_qx),
    .issue_qy         (head_qy),
    .issue_cov        (head_cov),
    .issue_func       (head_func),
    .issue_slot       (head_slot),
    .issue_may_update (head_may_update),
    .issue_line       (head_line),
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

  // SRAM port
  zrop_tile_sram u_sram (
    .clk           (tile_clk),
    .rst_n         (rst_n_port),
    .read_edge     (read_edge),
    .read_request  (stage_valid[0]),
    .read_address  (read_address),
    .write_request (update_pending),
    .write_address (update_address),
    .write_data    (update_word),
    .evict_request (evict_request),
    .evict_address (evict_address),
    .fill_request  (fill_request),
    .fill_address  (fill_address),
    .read_capture  (read_edge && stage_valid[1]),
    .read_data     (read_data),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_fill      (ram_fill),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .ram_rdata     (ram_rdata),
    .mq_evict_rd   (mq_evict_rd)
  );

  // Compare and update
  zrop_tile_compare #(
    .LANES (LANES)
  ) u_compare (
    .clk              (tile_clk),
    .rst_n            (rst_n_port),
    .lane_valid       (lane_out_valid),
    .lane_depth       (lane_out_depth),
    .read_edge        (read_edge),
    .stage_valid      (stage_valid[STAGES-1]),
    .stage_qx         (last_qx),
    .stage_qy         (last_qy),
    .stage_cov        (last_cov),
    .stage_func       (last_func),
    .stage_slot       (last_slot),
    .stage_may_update (last_may_update),
    .stage_line       (last_line),
    .read_data        (read_data),
    .forward_clear    (forward_clear),
    .update_pending   (update_pending),
    .update_address   (update_address),
    .update_word      (update_word),
    .bound_refund     (bound_refund),
    .rs_valid         (rs_valid),
    .rs_mask          (rs_mask),
    .rs_qx            (rs_qx),
    .rs_qy            (rs_qy),
    .rs_slot          (rs_slot)
  );

  // Bound output
  zrop_tile_bound u_bound (
    .clk            (tile_clk),
    .rst_n          (rst_n_port),
    .update_pending (update_pending),
    .update_word    (update_word),
    .update_qx      (rs_qx[12:2]),
    .update_qy      (rs_qy[12:2]),
    .bd_valid       (bd_valid),
    .bd_bx          (bd_bx),
    .bd_by          (bd_by),
    .bd_zmin        (bd_zmin),
    .bd_zmax        (bd_zmax)
  );

  assign pipeline_empty = !issue_busy && !(|stage_valid) && !update_pending;

  // Miss, eviction, fill and commands
  zrop_tile_control u_control (
    .clk            (tile_clk),
    .free_clk       (clk),
    .rst_n          (rst_n_port),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .mq_evict_grant (mq_evict_grant),
    .mq_fill        (mq_fill),
    .mq_fill_word   (mq_fill_word),
    .head_valid     (head_valid),
    .head_hit       (head_hit),
    .head_tag       (head_tag),
    .queue_empty    (queue_empty),
    .pipeline_empty (pipeline_empty),
    .replace_line   (replace_line),
    .dirty_any      (dirty_any),
    .dirty_line     (dirty_line),
    .victim_tag     (victim_tag),
    .victim_dirty   (victim_dirty),
    .victim_line    (victim_line),
    .replace_take   (replace_take),
    .allocate       (allocate),
    .validate       (validate),
    .clean          (clean),
    .invalidate     (invalidate),
    .forward_clear  (forward_clear),
    .hold           (hold),
    .evict_request  (evict_request),
    .evict_address  (evict_address),
    .fill_request   (fill_request),
    .fill_address   (fill_address),
    .mq_evict       (mq_evict),
    .mq_evict_tag   (mq_evict_tag),
    .mq_miss        (mq_miss),
    .mq_tag         (mq_tag),
    .ctl_idle       (ctl_idle),
    .busy           (control_busy)
  );

  // Leave scan to the chains stitched after placement
  assign scan_out = 1'b0;

endmodule
