// APB to core register exchange check

module apb_exchange_check #(
  parameter int CORE_RESET_EDGES = 1,
  parameter int APB_RESET_EDGES = 1,
  parameter int POWER_UP_EDGES = 3,
  parameter int JOINT_EDGES = 3
) (
  input  logic        step_clock,
  input  logic        clk_enable,
  input  logic        pclk_enable,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        access_go,
  input  logic [7:0]  access_addr,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  input  logic        watch_pick,
  input  logic        tiles_idle,
  input  logic        memory_idle
);

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] BASE    = 4'd2;
  localparam logic [3:0] PITCH   = 4'd3;
  localparam logic [3:0] COMMAND = 4'd4;

  logic        clk_gate;
  logic        pclk_gate;
  logic        clk;
  logic        pclk;

  logic        core_rst_n;
  logic        tile_rst_n;
  logic        account_rst_n;
  logic        apb_rst_n;
  logic        core_in_apb_n;

  logic        apb_sel;
  logic        apb_enable;
  logic [7:0]  apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        request;
  logic [3:0]  request_index;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        blocked;

  logic        bound_enable;
  logic [20:0] base;
  logic [20:0] pitch;
  logic        ctl_flush;
  logic        ctl_invalidate;

  // Gate both clocks from the solver step
  // Each step can hold an edge of clk, of pclk, of both or of neither, so every ratio and phase
  // of the two clocks is reached. The latch gates are turned into clock enables before the proof.
  always_latch begin
    if (!step_clock) begin
      clk_gate = clk_enable;
      pclk_gate = pclk_enable;
    end
  end

  assign clk = step_clock & clk_gate;
  assign pclk = step_clock & pclk_gate;

  // Block under check, wired as in the top
  zrop_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .core_rst_n    (core_rst_n),
    .tile_rst_n    (tile_rst_n),
    .account_rst_n (account_rst_n),
    .apb_rst_n     (apb_rst_n),
    .core_in_apb_n (core_in_apb_n)
  );

  zrop_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_in_apb_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .blocked        (blocked)
  );

  // The counters and the idle inputs of STATUS are tied off, and only the idle inputs that end a
  // command are left free. Register values play no part in binding an answer to its access.
  zrop_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
`ifdef LINK_RESET
    .link_rst_n     (account_rst_n),
`endif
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
    .ctl_idle       ({8{tiles_idle}}),
    .sending        (1'b0),
    .top_idle       (1'b1),
    .memory_idle    (memory_idle),
    .quads_taken    (3'd0),
    .missed         (1'b0),
    .evicted        (1'b0),
    .passed         (5'd0)
  );

  // Constrain the resets
  // Both resets start low together for POWER_UP_EDGES edges of each clock. Whenever both are
  // low later, they stay low together for JOINT_EDGES edges of each clock, and with JOINT_EDGES
  // at 0 they overlap freely. Each reset may fall at any step, and rises only once its own clock
  // has sampled it low for the given number of edges.
  logic       power_up = 1'b1;
  logic       joint = 1'b1;
  logic       joint_now;
  logic [2:0] joint_length;
  logic [2:0] joint_clk_edges = '0;
  logic [2:0] joint_pclk_edges = '0;
  logic [2:0] joint_clk_next;
  logic [2:0] joint_pclk_next;
  logic       previous_rst_n = 1'b0;
  logic       previous_presetn = 1'b0;
  logic [2:0] core_low_edges = '0;
  logic [2:0] apb_low_edges = '0;

  assign joint_now = joint | ((JOINT_EDGES != 0) & ~rst_n & ~presetn);
  assign joint_length = power_up ? 3'(POWER_UP_EDGES) : 3'(JOINT_EDGES);
  assign joint_clk_next = (joint ? joint_clk_edges : 3'd0) + {2'd0, clk_enable};
  assign joint_pclk_next = (joint ? joint_pclk_edges : 3'd0) + {2'd0, pclk_enable};

  always_ff @(posedge step_clock) begin
    previous_rst_n <= rst_n;
    previous_presetn <= presetn;
    if (rst_n) begin
      core_low_edges <= '0;
    end else if (clk_enable && core_low_edges != 3'd7) begin
      core_low_edges <= core_low_edges + 3'd1;
    end
    if (presetn) begin
      apb_low_edges <= '0;
    end else if (pclk_enable && apb_low_edges != 3'd7) begin
      apb_low_edges <= apb_low_edges + 3'd1;
    end
    if (joint_now && (joint_clk_next < joint_length || joint_pclk_next < joint_length)) begin
      joint <= 1'b1;
      joint_clk_edges <= joint_clk_next;
      joint_pclk_edges <= joint_pclk_next;
    end else begin
      joint <= 1'b0;
      joint_clk_edges <= '0;
      joint_pclk_edges <= '0;
      power_up <= 1'b0;
    end
  end

  always_comb begin
    assume (clk_enable || pclk_enable);
    if (joint) begin
      assume (!rst_n);
      assume (!presetn);
    end
    if (!previous_rst_n && rst_n) begin
      assume (core_low_edges >= 3'(CORE_RESET_EDGES));
    end
    if (!previous_presetn && presetn) begin
      assume (apb_low_edges >= 3'(APB_RESET_EDGES));
    end
  end

  // Drive the bus as an APB master
  // A set-up phase is followed by an access phase held until apb_ready. The master is reset by
  // presetn and abandons the transfer it has in progress.
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_SETUP,
    MASTER_ACCESS
  } master_t;

  master_t master = MASTER_IDLE;
  logic    completing;
  logic    starting;

  assign apb_sel = master != MASTER_IDLE;
  assign apb_enable = master == MASTER_ACCESS;
  assign completing = presetn & (master == MASTER_ACCESS) & apb_ready;
  assign starting = presetn & access_go & ((master == MASTER_IDLE) | completing);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      master <= MASTER_IDLE;
    end else if (starting) begin
      master <= MASTER_SETUP;
    end else if (master == MASTER_SETUP) begin
      master <= MASTER_ACCESS;
    end else if (completing) begin
      master <= MASTER_IDLE;
    end
    if (starting) begin
      apb_addr <= access_addr;
      apb_write <= access_write;
      apb_wdata <= access_wdata;
    end
  end

  // Pick one access to follow
  // watch_pick is free, so the access followed is any one of them. Its mark travels with its
  // fields through each register that carries them, so the core's decision and acknowledge for
  // it are known without a tag in the design.
  logic watch_used = 1'b0;
  logic master_watched = 1'b0;
  logic watch_abandoned = 1'b0;
  logic watch_done = 1'b0;
  logic watch_error = 1'b0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      master_watched <= 1'b0;
      if (master_watched) begin
        watch_abandoned <= 1'b1;
      end
    end else begin
      if (completing && master_watched) begin
        watch_done <= ~apb_slverr;
        watch_error <= apb_slverr;
      end
      if (starting) begin
        master_watched <= watch_pick & ~watch_used;
        watch_used <= watch_used | watch_pick;
      end else if (completing) begin
        master_watched <= 1'b0;
      end
    end
  end

  // Follow the mark with the fields
  // Each mark register loads where its field register does: with addr_seen, with request_index
  // on a raise, with the core's index at the start of a request, and with the response and the
  // acknowledge at the decision.
  logic seen_watched = 1'b0;
  logic request_watched = 1'b0;
  logic core_watched = 1'b0;
  logic answer_watched = 1'b0;
  logic acknowledge_watched_1 = 1'b0;
  logic acknowledge_watched_2 = 1'b0;

  always_ff @(posedge pclk) begin
    if (apb_sel) begin
      seen_watched <= master_watched;
    end
    if (u_apb.raise) begin
      request_watched <= seen_watched;
    end
    acknowledge_watched_1 <= acknowledge & answer_watched;
    acknowledge_watched_2 <= acknowledge_watched_1;
  end

  always_ff @(posedge clk) begin
    if (u_registers.start) begin
      core_watched <= request_watched;
    end
    if (u_registers.pending) begin
      answer_watched <= core_watched;
    end
  end

  // Find the decisions that the core carries out
  // Before the mend the core had no take strobe and carried out every decision out of reset.
  logic core_take;
`ifdef CORE_TAKE
  assign core_take = u_registers.take;
`else
  assign core_take = u_registers.pending & u_registers.rst_n;
`endif

  // Count the decisions carried out for the access followed
  // A decision is the core's edge with pending high. It is carried out when the core takes it
  // there, out of reset and no longer holding requests. A carried-out write to CONTROL, BASE or
  // PITCH is an effect, and so is a command pulse that such a write to COMMAND leaves at the next
  // edge.
  logic [1:0] carried = '0;
  logic       effect_seen = 1'b0;
  logic       command_watched = 1'b0;
  logic       effect;

  always_ff @(posedge clk) begin
    command_watched <= 1'b0;
    if (command_watched && (ctl_flush || ctl_invalidate)) begin
      effect_seen <= 1'b1;
    end
    if (core_take && core_watched) begin
      if (carried != 2'd2) begin
        carried <= carried + 2'd1;
      end
      if (u_registers.write && (u_registers.index == CONTROL || u_registers.index == BASE
                                || u_registers.index == PITCH)) begin
        effect_seen <= 1'b1;
      end
      command_watched <= u_registers.write && u_registers.index == COMMAND;
    end
  end

  assign effect = effect_seen | (command_watched & (ctl_flush | ctl_invalidate));

  // Keep what the answer of each access was taken from
  logic        answer_by_core;
  logic        answer_acknowledge_watched;
  logic        answer_response_watched;
  logic [31:0] answer_data;

  always_ff @(posedge pclk) begin
    answer_by_core <= u_apb.answered;
    if (u_apb.answered) begin
      answer_acknowledge_watched <= acknowledge_watched_2;
      answer_response_watched <= answer_watched;
      answer_data <= response_data;
    end
  end

  // Expect each register change at a core edge from a carried-out write
  logic        previous_clk = 1'b0;
  logic        previous_core_rst_n;
  logic        expected_bound_enable;
  logic [20:0] expected_base;
  logic [20:0] expected_pitch;
  logic        flush_allowed;
  logic        invalidate_allowed;
  logic        written;

  assign written = core_take & u_registers.write;

  always_ff @(posedge step_clock) begin
    previous_clk <= clk_enable;
    previous_core_rst_n <= u_registers.rst_n;
    expected_bound_enable <= written && u_registers.index == CONTROL ? u_registers.wdata[0] : bound_enable;
    expected_base <= written && u_registers.index == BASE ? u_registers.wdata[31:11] : base;
    expected_pitch <= written && u_registers.index == PITCH ? u_registers.wdata[31:11] : pitch;
    flush_allowed <= written && u_registers.index == COMMAND && u_registers.wdata[0];
    invalidate_allowed <= written && u_registers.index == COMMAND && u_registers.wdata[1];
  end

  // Note field changes since the last edge of the other clock
  // The request fields cross to clk, and the response to pclk, without synchronizers. A change is
  // seen one step after the edge that made it, so an edge's capture is judged at the next step.
  // A change at the capturing edge counts, because that edge could see either value, and one at
  // the edge before does not. Only a decision carried out uses the request fields.
  logic        previous_pclk = 1'b0;
  logic [36:0] previous_request;
  logic [32:0] previous_response;
  logic        request_changed;
  logic        response_changed;
  logic        request_changes = 1'b0;
  logic        response_changes = 1'b0;
  logic        start_step = 1'b0;
  logic        answer_step = 1'b0;
  logic        start_window;
  logic        answer_window;
  logic        start_moving = 1'b0;
  logic        taken_moving;
  logic        answer_moving;

  assign request_changed = previous_request != {request_index, request_write, request_wdata};
  assign response_changed = previous_response != {response_error, response_data};
  assign taken_moving = start_step ? start_window | request_changed : start_moving;
  assign answer_moving = answer_window | response_changed;

  always_ff @(posedge step_clock) begin
    previous_pclk <= pclk_enable;
    previous_request <= {request_index, request_write, request_wdata};
    previous_response <= {response_error, response_data};
    request_changes <= ~clk_enable & (request_changes | (request_changed & ~previous_clk));
    response_changes <= ~pclk_enable & (response_changes | (response_changed & ~previous_pclk));
    start_step <= ~power_up & clk_enable & u_registers.start;
    answer_step <= ~power_up & pclk_enable & u_apb.answered;
    if (clk_enable && u_registers.start) begin
      start_window <= request_changes | (request_changed & ~previous_clk);
    end
    if (pclk_enable && u_apb.answered) begin
      answer_window <= response_changes | (response_changed & ~previous_pclk);
    end
    if (start_step) begin
      start_moving <= taken_moving;
    end
  end

  // Check the exchange
  always_comb begin
    if (!power_up) begin

      // Bind every register write and command pulse to a carried-out write
      if (previous_clk && previous_core_rst_n) begin
        write_bound: assert (bound_enable == expected_bound_enable && base == expected_base
                             && pitch == expected_pitch && (!ctl_flush || flush_allowed)
                             && (!ctl_invalidate || invalidate_allowed));
      end

      // An access that ends with the error has no effect, then or later
      if (watch_error) begin
        error_no_effect: assert (!effect);
      end

      // An access that ends without the error is carried out once, then and for good
      if (watch_done) begin
        done_once: assert (carried == 2'd1);
      end
      if (pclk_enable && completing && master_watched && !apb_slverr) begin
        done_carried: assert (carried == 2'd1 && answer_by_core);
        done_data: assert (answer_response_watched && apb_rdata == answer_data);
      end

      // Take the fields only once they have settled
      if (clk_enable && core_take) begin
        request_settled: assert (!taken_moving);
      end
      if (answer_step) begin
        response_settled: assert (!answer_moving);
      end

      // An acknowledge answers only the access it was raised for
      if (pclk_enable && completing && answer_by_core) begin
        acknowledge_own: assert (answer_acknowledge_watched == master_watched);
      end
    end
  end

`ifdef EXCHANGE_COVER
  // Reach the cases that the checks are about
  logic watch_raised = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (u_apb.raise && seen_watched) begin
      watch_raised <= 1'b1;
    end
  end

  always_ff @(posedge step_clock) begin
    if (!power_up && !rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!power_up) begin
      read_done: cover (watch_done && !apb_write && apb_addr == 8'h00);
      write_done_after_reset: cover (watch_done && core_reset_seen && effect);
      refused_by_core: cover (watch_error && watch_raised && carried == 2'd0 && core_reset_seen);
      refused_at_once: cover (watch_error && !watch_raised);
      abandoned_answered: cover (watch_abandoned && watch_raised && carried == 2'd1);
    end
  end
`endif

endmodule
