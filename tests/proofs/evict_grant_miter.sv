// Tile control miter for a changed eviction read request, under the top's grant rule

module evict_grant_miter #(
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_flush,
  input  logic        ctl_invalidate,
  input  logic        mq_evict_grant,
  input  logic        mq_fill,
  input  logic [3:0]  mq_fill_word,
  input  logic        head_valid,
  input  logic        head_hit,
  input  logic [18:0] head_tag,
  input  logic        queue_empty,
  input  logic        pipeline_empty,
  input  logic [3:0]  replace_line,
  input  logic        dirty_any,
  input  logic [3:0]  dirty_line,
  input  logic [18:0] victim_tag,
  input  logic        victim_dirty
);

  typedef struct packed {
    logic [3:0]  victim_line;
    logic        replace_take;
    logic        allocate;
    logic        validate;
    logic        clean;
    logic        invalidate;
    logic        forward_clear;
    logic        hold;
    logic        evict_request;
    logic [7:0]  evict_address;
    logic        fill_request;
    logic [7:0]  fill_address;
    logic        mq_evict;
    logic [18:0] mq_evict_tag;
    logic        mq_miss;
    logic [18:0] mq_tag;
    logic        ctl_idle;
    logic        busy;
  } outputs_t;

  outputs_t gold_out;
  outputs_t changed_out;

  logic first_cycle = 1'b1;
  logic reset_seen  = 1'b0;
  logic grant_owed;

  // Control as written
  // The tile clock is the free clock gated, and the registers on the free clock only delay ports,
  // so one clock for both gives the control every input sequence that it can see at its own edges.
  zrop_tile_control gold (
    .clk            (clk),
    .free_clk       (clk),
    .rst_n          (rst_n),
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
    .victim_line    (gold_out.victim_line),
    .replace_take   (gold_out.replace_take),
    .allocate       (gold_out.allocate),
    .validate       (gold_out.validate),
    .clean          (gold_out.clean),
    .invalidate     (gold_out.invalidate),
    .forward_clear  (gold_out.forward_clear),
    .hold           (gold_out.hold),
    .evict_request  (gold_out.evict_request),
    .evict_address  (gold_out.evict_address),
    .fill_request   (gold_out.fill_request),
    .fill_address   (gold_out.fill_address),
    .mq_evict       (gold_out.mq_evict),
    .mq_evict_tag   (gold_out.mq_evict_tag),
    .mq_miss        (gold_out.mq_miss),
    .mq_tag         (gold_out.mq_tag),
    .ctl_idle       (gold_out.ctl_idle),
    .busy           (gold_out.busy)
  );

  // Control with the changed request
  zrop_tile_control_changed changed (
    .clk            (clk),
    .free_clk       (clk),
    .rst_n          (rst_n),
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
    .victim_line    (changed_out.victim_line),
    .replace_take   (changed_out.replace_take),
    .allocate       (changed_out.allocate),
    .validate       (changed_out.validate),
    .clean          (changed_out.clean),
    .invalidate     (changed_out.invalidate),
    .forward_clear  (changed_out.forward_clear),
    .hold           (changed_out.hold),
    .evict_request  (changed_out.evict_request),
    .evict_address  (changed_out.evict_address),
    .fill_request   (changed_out.fill_request),
    .fill_address   (changed_out.fill_address),
    .mq_evict       (changed_out.mq_evict),
    .mq_evict_tag   (changed_out.mq_evict_tag),
    .mq_miss        (changed_out.mq_miss),
    .mq_tag         (changed_out.mq_tag),
    .ctl_idle       (changed_out.ctl_idle),
    .busy           (changed_out.busy)
  );

  // Track the first cycle and the first reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Grant only a noted request, as the top's eviction buffer does
  // The buffer notes mq_evict at the next edge and clears the note when it grants, and the
  // grant reaches the tile no earlier than the edge after the note. Its reset comes one edge before
  // the tile's and ends one edge after, so a grant never lands in or just after a tile reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_owed <= 1'b0;
    else
      grant_owed <= (grant_owed || gold_out.mq_evict) && !mq_evict_grant;
  end

  always_comb begin
    if (!first_cycle)
      assume (!mq_evict_grant || (grant_owed && rst_n));
  end

  // Start both copies from one arbitrary state in which a grant is owed only while waiting for it
  // The controls' runs begin in reset, so that each counterexample is one that the design can reach.
  always_comb begin
    if (first_cycle) begin
      if (!STRENGTHEN)
        assume (!rst_n);
      assume (!mq_evict_grant);
      assume (!(grant_owed || gold.grant_port || gold.mq_evict) || gold.state == 3'd3);
      assume (!(grant_owed && gold.grant_port) && !(gold.mq_evict && (grant_owed || gold.grant_port)));
      assume (changed.state == gold.state);
      assume (changed.flush_port == gold.flush_port);
      assume (changed.invalidate_port == gold.invalidate_port);
      assume (changed.grant_port == gold.grant_port);
      assume (changed.fill_port == gold.fill_port);
      assume (changed.fill_word_port == gold.fill_word_port);
      assume (changed.flush_pending == gold.flush_pending);
      assume (changed.invalidate_pending == gold.invalidate_pending);
      assume (changed.victim_line == gold.victim_line);
      assume (changed.victim_flush == gold.victim_flush);
      assume (changed.evict_word == gold.evict_word);
      assume (changed.mq_evict == gold.mq_evict);
      assume (changed.mq_miss == gold.mq_miss);
      assume (changed.ctl_idle == gold.ctl_idle);
      assume (changed.mq_evict_tag == gold.mq_evict_tag);
      assume (changed.mq_tag == gold.mq_tag);
    end
  end

  // Compare every output once a reset has been seen
  always_comb begin
    if (reset_seen) begin
      output_victim_line: assert (changed_out.victim_line == gold_out.victim_line);
      output_replace_take: assert (changed_out.replace_take == gold_out.replace_take);
      output_allocate: assert (changed_out.allocate == gold_out.allocate);
      output_validate: assert (changed_out.validate == gold_out.validate);
      output_clean: assert (changed_out.clean == gold_out.clean);
      output_invalidate: assert (changed_out.invalidate == gold_out.invalidate);
      output_forward_clear: assert (changed_out.forward_clear == gold_out.forward_clear);
      output_hold: assert (changed_out.hold == gold_out.hold);
      output_evict_request: assert (changed_out.evict_request == gold_out.evict_request);
      output_evict_address: assert (changed_out.evict_address == gold_out.evict_address);
      output_fill_request: assert (changed_out.fill_request == gold_out.fill_request);
      output_fill_address: assert (changed_out.fill_address == gold_out.fill_address);
      output_mq_evict: assert (changed_out.mq_evict == gold_out.mq_evict);
      output_mq_evict_tag: assert (changed_out.mq_evict_tag == gold_out.mq_evict_tag);
      output_mq_miss: assert (changed_out.mq_miss == gold_out.mq_miss);
      output_mq_tag: assert (changed_out.mq_tag == gold_out.mq_tag);
      output_ctl_idle: assert (changed_out.ctl_idle == gold_out.ctl_idle);
      output_busy: assert (changed_out.busy == gold_out.busy);
    end
  end

  // Strengthen the induction
  always_comb begin
    if (STRENGTHEN) begin
      state_grant_waits: assert (!(grant_owed || gold.grant_port || gold.mq_evict) || gold.state == 3'd3);
      state_one_grant: assert (!(grant_owed && gold.grant_port) && !(gold.mq_evict && (grant_owed || gold.grant_port)));
      state_state: assert (changed.state == gold.state);
      state_flush_port: assert (changed.flush_port == gold.flush_port);
      state_invalidate_port: assert (changed.invalidate_port == gold.invalidate_port);
      state_grant_port: assert (changed.grant_port == gold.grant_port);
      state_fill_port: assert (changed.fill_port == gold.fill_port);
      state_fill_word_port: assert (changed.fill_word_port == gold.fill_word_port);
      state_flush_pending: assert (changed.flush_pending == gold.flush_pending);
      state_invalidate_pending: assert (changed.invalidate_pending == gold.invalidate_pending);
      state_victim_line: assert (changed.victim_line == gold.victim_line);
      state_victim_flush: assert (changed.victim_flush == gold.victim_flush);
      state_evict_word: assert (changed.evict_word == gold.evict_word);
      state_mq_evict: assert (changed.mq_evict == gold.mq_evict);
      state_mq_miss: assert (changed.mq_miss == gold.mq_miss);
      state_ctl_idle: assert (changed.ctl_idle == gold.ctl_idle);
      state_mq_evict_tag: assert (changed.mq_evict_tag == gold.mq_evict_tag);
      state_mq_tag: assert (changed.mq_tag == gold.mq_tag);
    end
  end

endmodule
