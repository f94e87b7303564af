// Core register miter for a changed samples-passed load enable

module passed_enable_miter #(
  parameter bit STRENGTHEN = 1'b1
) (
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

  typedef struct packed {
    logic        acknowledge;
    logic [31:0] response_data;
    logic        response_error;
    logic        blocked;
    logic        bound_enable;
    logic [20:0] base;
    logic [20:0] pitch;
    logic        ctl_flush;
    logic        ctl_invalidate;
  } outputs_t;

  outputs_t gold_out;
  outputs_t changed_out;

  logic first_cycle = 1'b1;
  logic reset_seen  = 1'b0;

  // Registers as written
  zrop_registers gold (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (gold_out.acknowledge),
    .response_data  (gold_out.response_data),
    .response_error (gold_out.response_error),
    .blocked        (gold_out.blocked),
    .bound_enable   (gold_out.bound_enable),
    .base           (gold_out.base),
    .pitch          (gold_out.pitch),
    .ctl_flush      (gold_out.ctl_flush),
    .ctl_invalidate (gold_out.ctl_invalidate),
    .ctl_idle       (ctl_idle),
    .sending        (sending),
    .top_idle       (top_idle),
    .memory_idle    (memory_idle),
    .quads_taken    (quads_taken),
    .missed         (missed),
    .evicted        (evicted),
    .passed         (passed)
  );

  // Registers with the changed load enable
  zrop_registers_changed changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_rst_n     (rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (changed_out.acknowledge),
    .response_data  (changed_out.response_data),
    .response_error (changed_out.response_error),
    .blocked        (changed_out.blocked),
    .bound_enable   (changed_out.bound_enable),
    .base           (changed_out.base),
    .pitch          (changed_out.pitch),
    .ctl_flush      (changed_out.ctl_flush),
    .ctl_invalidate (changed_out.ctl_invalidate),
    .ctl_idle       (ctl_idle),
    .sending        (sending),
    .top_idle       (top_idle),
    .memory_idle    (memory_idle),
    .quads_taken    (quads_taken),
    .missed         (missed),
    .evicted        (evicted),
    .passed         (passed)
  );

  // Track the first cycle and the first reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Start both copies from one arbitrary state
  // The controls' runs begin in reset, so that each counterexample is one that the design can reach.
  always_comb begin
    if (first_cycle) begin
      if (!STRENGTHEN)
        assume (!rst_n);
      assume (changed.u_request_sync.stage1 == gold.u_request_sync.stage1);
      assume (changed.u_request_sync.stage2 == gold.u_request_sync.stage2);
      assume (changed.running == gold.running);
      assume (changed.blocked == gold.blocked);
      assume (changed.pending == gold.pending);
      assume (changed.acknowledge == gold.acknowledge);
      assume (changed.index == gold.index);
      assume (changed.write == gold.write);
      assume (changed.wdata == gold.wdata);
      assume (changed.bound_enable == gold.bound_enable);
      assume (changed.base == gold.base);
      assume (changed.pitch == gold.pitch);
      assume (changed.ctl_flush == gold.ctl_flush);
      assume (changed.ctl_invalidate == gold.ctl_invalidate);
      assume (changed.response_data == gold.response_data);
      assume (changed.response_error == gold.response_error);
      assume (changed.tile_idle == gold.tile_idle);
      assume (changed.send_guard == gold.send_guard);
      assume (changed.command_guard == gold.command_guard);
      assume (changed.flush_busy == gold.flush_busy);
      assume (changed.invalidate_busy == gold.invalidate_busy);
      assume (changed.status_idle == gold.status_idle);
      assume (changed.quads == gold.quads);
      assume (changed.misses == gold.misses);
      assume (changed.hits == gold.hits);
      assume (changed.evictions == gold.evictions);
      assume (changed.samples_passed == gold.samples_passed);
    end
  end

  // Compare every output once a reset has been seen
  always_comb begin
    if (reset_seen) begin
      output_acknowledge: assert (changed_out.acknowledge == gold_out.acknowledge);
      output_response_data: assert (changed_out.response_data == gold_out.response_data);
      output_response_error: assert (changed_out.response_error == gold_out.response_error);
      output_blocked: assert (changed_out.blocked == gold_out.blocked);
      output_bound_enable: assert (changed_out.bound_enable == gold_out.bound_enable);
      output_base: assert (changed_out.base == gold_out.base);
      output_pitch: assert (changed_out.pitch == gold_out.pitch);
      output_ctl_flush: assert (changed_out.ctl_flush == gold_out.ctl_flush);
      output_ctl_invalidate: assert (changed_out.ctl_invalidate == gold_out.ctl_invalidate);
    end
  end

  // Strengthen the induction
  always_comb begin
    if (STRENGTHEN) begin
      state_request_sync: assert (changed.u_request_sync.stage1 == gold.u_request_sync.stage1
                                  && changed.u_request_sync.stage2 == gold.u_request_sync.stage2);
      state_handshake: assert (changed.running == gold.running && changed.blocked == gold.blocked
                               && changed.pending == gold.pending && changed.acknowledge == gold.acknowledge);
      state_request: assert (changed.index == gold.index && changed.write == gold.write
                             && changed.wdata == gold.wdata);
      state_configuration: assert (changed.bound_enable == gold.bound_enable && changed.base == gold.base
                                   && changed.pitch == gold.pitch && changed.ctl_flush == gold.ctl_flush
                                   && changed.ctl_invalidate == gold.ctl_invalidate);
      state_response: assert (changed.response_data == gold.response_data
                              && changed.response_error == gold.response_error);
      state_status: assert (changed.tile_idle == gold.tile_idle && changed.send_guard == gold.send_guard
                            && changed.command_guard == gold.command_guard
                            && changed.flush_busy == gold.flush_busy
                            && changed.invalidate_busy == gold.invalidate_busy
                            && changed.status_idle == gold.status_idle);
      state_counters: assert (changed.quads == gold.quads && changed.misses == gold.misses
                              && changed.hits == gold.hits && changed.evictions == gold.evictions);
      state_samples_passed: assert (changed.samples_passed == gold.samples_passed);
    end
  end

endmodule
