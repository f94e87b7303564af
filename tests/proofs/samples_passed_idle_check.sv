// STATUS.idle against the samples-passed count

module samples_passed_idle_check #(
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [7:0]         rs_valid,
  input  logic [7:0][3:0]    rs_mask,
  input  logic [7:0][12:0]   rs_qx,
  input  logic [7:0][12:0]   rs_qy,
  input  logic [7:0][6:0]    rs_slot,
  input  logic               res_ready,
  input  logic               request,
  input  logic [3:0]         request_index,
  input  logic               request_write,
  input  logic [31:0]        request_wdata,
  input  logic [7:0]         ctl_idle,
  input  logic               input_idle,
  input  logic               feeder_idle,
  input  logic               merger_idle,
  input  logic               memory_idle,
  input  logic [2:0]         quads_taken,
  input  logic               missed,
  input  logic               evicted
);

  logic [7:0]  rs_credit;
  logic [3:0]  res_valid;
  logic [15:0] res_mask;
  logic [51:0] res_qx;
  logic [51:0] res_qy;
  logic [27:0] res_slot;
  logic [4:0]  passed;
  logic        collector_idle;

  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        blocked;
  logic        bound_enable;
  logic [20:0] base;
  logic [20:0] pitch;
  logic        ctl_flush;
  logic        ctl_invalidate;

  logic        reset_seen = 1'b0;
  logic [4:0]  taken;
  logic [31:0] transferred;
  logic [31:0] in_flight;
  logic [5:0]  pending;

  zrop_result_collector collector (
    .clk       (clk),
    .rst_n     (rst_n),
    .rs_valid  (rs_valid),
    .rs_mask   (rs_mask),
    .rs_qx     (rs_qx),
    .rs_qy     (rs_qy),
    .rs_slot   (rs_slot),
    .rs_credit (rs_credit),
    .res_valid (res_valid),
    .res_mask  (res_mask),
    .res_qx    (res_qx),
    .res_qy    (res_qy),
    .res_slot  (res_slot),
    .res_ready (res_ready),
    .passed    (passed),
    .idle      (collector_idle)
  );

  // Join the idles as the top does
  // The other units' idles are free, so they may rise at any edge.
  zrop_registers registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .blocked        (blocked),
    .bound_enable   (bound_enable),
    .base           (base),
    .pitch          (pitch),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle),
    .sending        (~feeder_idle),
    .top_idle       (input_idle & feeder_idle & collector_idle & merger_idle),
    .memory_idle    (memory_idle),
    .quads_taken    (quads_taken),
    .missed         (missed),
    .evicted        (evicted),
    .passed         (passed)
  );

  // Count the samples taken at the port
  always_comb begin
    taken = '0;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        taken = taken + {4'd0, res_ready & res_valid[l] & res_mask[4*l + b]};
      end
    end
  end

  // Track the samples taken and not yet in the counter
  // A core reset drops both the counter and every count on its way, so it clears the total.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      transferred <= '0;
    end else begin
      transferred <= transferred + {27'd0, taken};
    end
  end

  assign in_flight = transferred - registers.samples_passed;

  // Check that idle shows only an exact count
  always_comb begin
    if (reset_seen && registers.status_idle)
      idle_exact: assert (in_flight == 32'd0);
  end

  // Strengthen the induction
  // A free state can hold a tracker that disagrees with the counts in the collector and in
  // passed, or lane valids without the output register's full flag. Neither is reachable, and
  // both are proved along with idle.
  assign pending = ((collector.sent_phase != collector.counted_phase) ? {1'b0, collector.sent_total} : 6'd0)
                 + {1'b0, passed};

  always_comb begin
    if (STRENGTHEN && reset_seen) begin
      state_out_full: assert (collector.out_full == |res_valid);
      state_in_flight: assert (in_flight == {26'd0, pending});
    end
  end

endmodule
