// Root gate busy terms of the tile, as written and with one term changed

module root_enable_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fd_valid,
  input  logic [12:0]  fd_qx,
  input  logic [12:0]  fd_qy,
  input  logic [3:0]   fd_cov,
  input  logic [2:0]   fd_func,
  input  logic [6:0]   fd_slot,
  input  logic [124:0] fd_plane,
  input  logic         rs_credit,
  input  logic         bd_credit,
  input  logic         head_hit,
  input  logic         head_may_update,
  input  logic         read_edge,
  input  logic         hold,
  input  logic [1:0]   lane_out_valid,
  input  logic [63:0]  lane_out_depth,
  input  logic [2:0]   stage_valid,
  input  logic [12:0]  last_qx,
  input  logic [12:0]  last_qy,
  input  logic [3:0]   last_cov,
  input  logic [2:0]   last_func,
  input  logic [6:0]   last_slot,
  input  logic         last_may_update,
  input  logic [3:0]   last_line,
  input  logic [127:0] read_data,
  input  logic         forward_clear,
  input  logic [1:0]   lane_busy,
  input  logic         bd_valid,
  input  logic         ram_ce,
  input  logic         control_busy
);

  logic         head_valid;
  logic [12:0]  head_qx;
  logic [12:0]  head_qy;
  logic [3:0]   head_cov;
  logic [2:0]   head_func;
  logic [6:0]   head_slot;
  logic [124:0] head_plane;
  logic         queue_empty;
  logic         fd_credit;
  logic         pop;
  logic         issue;
  logic         lane_in_valid;
  logic         step;
  logic         issue_busy;
  logic         credit_return;
  logic         update_pending;
  logic [7:0]   update_address;
  logic [127:0] update_word;
  logic         bound_refund;
  logic         rs_valid;
  logic [3:0]   rs_mask;
  logic [12:0]  rs_qx;
  logic [12:0]  rs_qy;
  logic [6:0]   rs_slot;
  logic         busy_as_written;
  logic         busy_changed;
  logic         first_cycle = 1'b1;
  logic         reset_seen  = 1'b0;

  // Queue and issue, connected as in the tile
  // Both sit on the tile clock, and every edge they miss while the root gate is closed is one at
  // which none of their registers would change, so one ungated clock gives them every state that
  // they reach in the tile. The other inputs are free, which covers whatever drives them there.
  zrop_tile_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .fd_valid   (fd_valid),
    .fd_qx      (fd_qx),
    .fd_qy      (fd_qy),
    .fd_cov     (fd_cov),
    .fd_func    (fd_func),
    .fd_slot    (fd_slot),
    .fd_plane   (fd_plane),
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

  zrop_tile_issue #(
    .LANES (2)
  ) u_issue (
    .clk             (clk),
    .free_clk        (clk),
    .rst_n           (rst_n),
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

  // Compare and update, with free lanes and context
  zrop_tile_compare #(
    .LANES (2)
  ) u_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .lane_valid       (lane_out_valid),
    .lane_depth       (lane_out_depth),
    .read_edge        (read_edge),
    .stage_valid      (stage_valid[2]),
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

  // Busy as the tile writes it and as changed, from the generated file
  `include "root_enable_busy.svh"

  // Start in reset, as the tile does
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
  end

  // Compare the two enables in every cycle once a reset has acted
  always_comb begin
    if (reset_seen)
      output_enable: assert (busy_changed == busy_as_written);
  end

endmodule
