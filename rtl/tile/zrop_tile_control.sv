// Miss, eviction, fill and command control

module zrop_tile_control (
  input  logic        clk,
  input  logic        free_clk,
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
  input  logic        victim_dirty,
  output logic [3:0]  victim_line,
  output logic        replace_take,
  output logic        allocate,
  output logic        validate,
  output logic        clean,
  output logic        invalidate,
  output logic        forward_clear,
  output logic        hold,
  output logic        evict_request,
  output logic [7:0]  evict_address,
  output logic        fill_request,
  output logic [7:0]  fill_address,
  output logic        mq_evict,
  output logic [18:0] mq_evict_tag,
  output logic        mq_miss,
  output logic [18:0] mq_tag,
  output logic        ctl_idle,
  output logic        busy
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    VICTIM,
    EVICT_WAIT,
    EVICT_READ,
    MISS,
    FILL
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       flush_port;
  logic       invalidate_port;
  logic       grant_port;
  logic       fill_port;
  logic [3:0] fill_word_port;
  logic       flush_pending;
  logic       invalidate_pending;
  logic       flush_done;
  logic       invalidate_done;
  logic       victim_load;
  logic [3:0] victim_next;
  logic       victim_flush;
  logic [3:0] evict_word;

  // Register the inputs on the free clock
  // The tile clock may be stopped when a command or fill arrives. These registers open its gate
  // in the next cycle, which keeps the ports out of the gate's enable path.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      flush_port      <= 1'b0;
      invalidate_port <= 1'b0;
      grant_port      <= 1'b0;
      fill_port       <= 1'b0;
    end else begin
      flush_port      <= ctl_flush;
      invalidate_port <= ctl_invalidate;
      grant_port      <= mq_evict_grant;
      fill_port       <= mq_fill;
    end
  end

  always_ff @(posedge free_clk) begin
    if (mq_fill)
      fill_word_port <= mq_fill_word;
  end

  // Step through drain, victim, eviction and fill
  always_comb begin
    state_next      = state;
    victim_load     = 1'b0;
    victim_next     = replace_line;
    replace_take    = 1'b0;
    allocate        = 1'b0;
    validate        = 1'b0;
    clean           = 1'b0;
    invalidate      = 1'b0;
    forward_clear   = 1'b0;
    flush_done      = 1'b0;
    invalidate_done = 1'b0;
    evict_request   = 1'b0;
    fill_request    = 1'b0;

    case (state)
      RUN: begin
        if (flush_pending || invalidate_pending || (head_valid && !head_hit))
          state_next = DRAIN;
      end

      // Start only once every older update has reached the SRAM port
      DRAIN: begin
        if (pipeline_empty) begin
          if (flush_pending) begin
            if (dirty_any) begin
              victim_load = 1'b1;
              victim_next = dirty_line;
              state_next  = VICTIM;
            end else begin
              flush_done = 1'b1;
              state_next = RUN;
            end
          end else if (invalidate_pending) begin
            invalidate      = 1'b1;
            forward_clear   = 1'b1;
            invalidate_done = 1'b1;
            state_next      = RUN;
          end else if (head_valid && !head_hit) begin
            victim_load  = 1'b1;
            replace_take = 1'b1;
            state_next   = VICTIM;
          end else begin
            state_next = RUN;
          end
        end
      end

      VICTIM: begin
        if (victim_dirty)
          state_next = EVICT_WAIT;
        else
          state_next = MISS;
      end

      EVICT_WAIT: begin
        if (grant_port) begin
          evict_request = 1'b1;
          state_next    = EVICT_READ;
        end
      end

      EVICT_READ: begin
        evict_request = 1'b1;
        if (evict_word == 4'd15) begin
          clean      = 1'b1;
          state_next = victim_flush ? DRAIN : MISS;
        end
      end

      MISS: begin
        allocate      = 1'b1;
        forward_clear = 1'b1;
        state_next    = FILL;
      end

      FILL: begin
        if (fill_port) begin
          fill_request = 1'b1;
          if (fill_word_port == 4'd15) begin
            validate   = 1'b1;
            state_next = RUN;
          end
        end
      end

      default: state_next = RUN;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= RUN;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (victim_load) begin
      victim_line  <= victim_next;
      victim_flush <= flush_pending;
    end
  end

  // Count the eviction reads
  always_ff @(posedge clk) begin
    if (!rst_n)
      evict_word <= '0;
    else if (evict_request)
      evict_word <= evict_word + 4'd1;
  end

  assign evict_address = {victim_line, evict_word};
  assign fill_address  = {victim_line, fill_word_port};

  // Keep commands until they are done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending      <= 1'b0;
      invalidate_pending <= 1'b0;
    end else begin
      if (flush_port)
        flush_pending <= 1'b1;
      else if (flush_done)
        flush_pending <= 1'b0;
      if (invalidate_port)
        invalidate_pending <= 1'b1;
      else if (invalidate_done)
        invalidate_pending <= 1'b0;
    end
  end

  assign hold = state != RUN || flush_pending || invalidate_pending;

  // Send the eviction and miss requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_evict <= 1'b0;
      mq_miss  <= 1'b0;
      ctl_idle <= 1'b1;
    end else begin
      mq_evict <= state == VICTIM && victim_dirty;
      mq_miss  <= state == MISS;
      ctl_idle <= state == RUN
               && !flush_pending
               && !invalidate_pending
               && !flush_port
               && !invalidate_port
               && queue_empty
               && pipeline_empty;
    end
  end

  // Keep the tile clock running until every port register and output has settled
  assign busy = hold || flush_port || invalidate_port || grant_port || fill_port
             || mq_evict || mq_miss || !ctl_idle;

  always_ff @(posedge clk) begin
    if (state == VICTIM)
      mq_evict_tag <= victim_tag;
    if (state == MISS)
      mq_tag <= head_tag;
  end

endmodule
