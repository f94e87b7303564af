// Top unit gate assertions

// Bound merger
// Every register on the merger's gated clock is listed by its load condition. None of them may
// load while the gate is closed, because the closed gate would drop that load.
module zrop_bound_merger_gate_checks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_enable,
  input  logic [7:0] first_valid,
  input  logic [7:0] take,
  input  logic [7:0] to_first,
  input  logic [7:0] to_queue,
  input  logic [7:0] refill,
  input  logic [7:0] passed,
  input  logic       stall,
  input  logic [3:0] pair_valid,
  input  logic [3:0] pair_stage_valid,
  input  logic       group_stage_valid,
  input  logic       report_valid,
  input  logic       same_block,
  input  logic       emit
);

  bit reset_seen;
  int closed_cycles;
  int cycles;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (reset_seen) cycles <= cycles + 1;
    if (reset_seen && gate_enable === 1'b0) closed_cycles <= closed_cycles + 1;
  end

  merger_open_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> rst_n);
  merger_lead_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> stall || !(|first_valid));
  merger_queues_hold: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !(|to_first) && !(|to_queue) && !(|refill) && !(|take));
  merger_passed_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> stall || passed == (first_valid & ~take));
  merger_pairs_hold: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> stall || (pair_stage_valid == pair_valid && !(|pair_valid)));
  merger_group_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> stall || (group_stage_valid == (|pair_stage_valid) && !(|pair_stage_valid)));
  merger_report_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !(group_stage_valid && (!stall || (report_valid && same_block))) && !emit);

  merger_closed_at_idle: assert property (@(posedge clk)
    zrop_tb.gate_watch |-> gate_enable === 1'b0);

  // Report how often the gate was closed
  final $display("top gate checks: %m closed in %0d of %0d cycles", closed_cycles, cycles);

endmodule

bind zrop_bound_merger zrop_bound_merger_gate_checks u_checks (
  .clk               (clk),
  .rst_n             (rst_n),
  .gate_enable       (gate_enable),
  .first_valid       (first_valid),
  .take              (take),
  .to_first          (to_first),
  .to_queue          (to_queue),
  .refill            (refill),
  .passed            (passed),
  .stall             (stall),
  .pair_valid        (pair_valid),
  .pair_stage_valid  (pair_stage_valid),
  .group_stage_valid (group_stage_valid),
  .report_valid      (report_valid),
  .same_block        (same_block),
  .emit              (emit)
);

// Result collector
module zrop_result_collector_gate_checks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_enable,
  input  logic [7:0]  first_valid,
  input  logic [15:0] selected,
  input  logic [7:0]  to_first,
  input  logic [7:0]  to_queue,
  input  logic [7:0]  refill
);

  bit reset_seen;
  int closed_cycles;
  int cycles;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (reset_seen) cycles <= cycles + 1;
    if (reset_seen && gate_enable === 1'b0) closed_cycles <= closed_cycles + 1;
  end

  collector_open_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> rst_n);
  collector_queues_hold: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !(|to_first) && !(|to_queue) && !(|refill) && !(|(first_valid & selected[7:0])));

  collector_closed_at_idle: assert property (@(posedge clk)
    zrop_tb.gate_watch |-> gate_enable === 1'b0);

  // Report how often the gate was closed
  final $display("top gate checks: %m closed in %0d of %0d cycles", closed_cycles, cycles);

endmodule

bind zrop_result_collector zrop_result_collector_gate_checks u_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .gate_enable (gate_enable),
  .first_valid (first_valid),
  .selected    (selected),
  .to_first    (to_first),
  .to_queue    (to_queue),
  .refill      (refill)
);

// Eviction buffer
// The line buffer, word count, owner and line address load only on a grant or while a line is held.
module zrop_evict_buffer_gate_checks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_enable,
  input  logic [7:0] mq_evict,
  input  logic [7:0] mq_evict_rd,
  input  logic [7:0] evict_wait,
  input  logic [7:0] read_seen,
  input  logic [7:0] grant_vector,
  input  logic       grant,
  input  logic       held,
  input  logic       store
);

  bit reset_seen;
  int closed_cycles;
  int cycles;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (reset_seen) cycles <= cycles + 1;
    if (reset_seen && gate_enable === 1'b0) closed_cycles <= closed_cycles + 1;
  end

  evict_open_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> rst_n);
  evict_requests_hold: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !(|mq_evict) && ((evict_wait | mq_evict) & ~grant_vector) == evict_wait);
  evict_reads_hold: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> read_seen == mq_evict_rd);
  evict_line_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !grant && !held && !store);

  evict_closed_at_idle: assert property (@(posedge clk)
    zrop_tb.gate_watch |-> gate_enable === 1'b0);

  // Report how often the gate was closed
  final $display("top gate checks: %m closed in %0d of %0d cycles", closed_cycles, cycles);

endmodule

bind zrop_evict_buffer zrop_evict_buffer_gate_checks u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .gate_enable  (gate_enable),
  .mq_evict     (mq_evict),
  .mq_evict_rd  (mq_evict_rd),
  .evict_wait   (evict_wait),
  .read_seen    (read_seen),
  .grant_vector (grant_vector),
  .grant        (grant),
  .held         (held),
  .store        (store)
);

// Line read and fill
// The miss side loads only on a miss or a pick, and the fill side only while a read entry is valid
// or a word is on its way to the fill bus.
module zrop_read_unit_gate_checks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       gate_enable,
  input  logic [7:0] mq_miss,
  input  logic [7:0] miss_wait,
  input  logic [7:0] pick_vector,
  input  logic       pick,
  input  logic       pick_valid,
  input  logic       stale,
  input  logic       issue,
  input  logic       word_valid,
  input  logic       stage_valid
);

  bit reset_seen;
  int closed_cycles;
  int cycles;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (reset_seen) cycles <= cycles + 1;
    if (reset_seen && gate_enable === 1'b0) closed_cycles <= closed_cycles + 1;
  end

  read_open_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> rst_n);
  read_misses_hold: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !(|mq_miss) && ((miss_wait | mq_miss) & ~pick_vector) == miss_wait);
  read_pick_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !pick && !pick_valid);
  read_fill_holds: assert property (@(posedge clk) disable iff (!reset_seen)
    !gate_enable |-> !stale && !issue && word_valid == issue && stage_valid == word_valid);

  read_closed_at_idle: assert property (@(posedge clk)
    zrop_tb.gate_watch |-> gate_enable === 1'b0);

  // Report how often the gate was closed
  final $display("top gate checks: %m closed in %0d of %0d cycles", closed_cycles, cycles);

endmodule

bind zrop_read_unit zrop_read_unit_gate_checks u_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .gate_enable (gate_enable),
  .mq_miss     (mq_miss),
  .miss_wait   (miss_wait),
  .pick_vector (pick_vector),
  .pick        (pick),
  .pick_valid  (pick_valid),
  .stale       (stale),
  .issue       (issue),
  .word_valid  (word_valid),
  .stage_valid (stage_valid)
);
