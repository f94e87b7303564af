// Samples-passed count checks

// Counter alone, any count from the collector
module samples_passed_counter_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [7:0]  ctl_idle,
  input  logic        sending,
  input  logic        top_idle,
  input  logic        memory_idle,
  input  logic [2:0]  quads_taken,
  input  logic        missed,
  input  logic        evicted,
  input  logic [4:0]  passed
);

  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        blocked;
  logic        bound_enable;
  logic [20:0] base;
  logic [20:0] pitch;
  logic        ctl_flush;
  logic        ctl_invalidate;

  logic        first_cycle = 1'b1;
  logic        previous_rst_n;
  logic [4:0]  previous_passed;
  logic [31:0] previous_count;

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
    .sending        (sending),
    .top_idle       (top_idle),
    .memory_idle    (memory_idle),
    .quads_taken    (quads_taken),
    .missed         (missed),
    .evicted        (evicted),
    .passed         (passed)
  );

  // Keep the last edge's inputs and count
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    previous_rst_n <= rst_n;
    previous_passed <= passed;
    previous_count <= registers.samples_passed;
  end

  // Check every edge from any count
  // The first state is free, so the step is checked for every count and every added value.
  always_comb begin
    if (!first_cycle) begin
      if (!previous_rst_n)
        counter_reset: assert (registers.samples_passed == 32'd0);
      else
        counter_add: assert (registers.samples_passed == previous_count + {27'd0, previous_passed});
    end
  end

endmodule

// Collector and counter, joined as in the top
module samples_passed_path_check #(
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
  input  logic               sending,
  input  logic               top_idle,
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
  logic [1:0]  clean_edges;
  logic [4:0]  taken;
  logic [4:0]  taken_1;
  logic [4:0]  taken_2;
  logic [4:0]  taken_3;
  logic [31:0] previous_count;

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
    .sending        (sending),
    .top_idle       (top_idle),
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

  // Delay the taken count by the specified lag
  // clean_edges counts the edges since the last reset, up to 3, which the check needs to span.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      clean_edges <= 2'd0;
    end else if (clean_edges != 2'd3) begin
      clean_edges <= clean_edges + 2'd1;
    end
    taken_1 <= taken;
    taken_2 <= taken_1;
    taken_3 <= taken_2;
    previous_count <= registers.samples_passed;
  end

  // Check the count two edges after each transfer
  always_comb begin
    if (reset_seen && clean_edges == 2'd3)
      count_arrives: assert (registers.samples_passed == previous_count + {27'd0, taken_3});
  end

  // Strengthen the induction
  // A free state can hold lane valids without the output register's full flag, which no run
  // reaches and which would lose a transfer. The flag is proved along with the count.
  always_comb begin
    if (STRENGTHEN && reset_seen)
      state_out_full: assert (collector.out_full == |res_valid);
  end

endmodule
