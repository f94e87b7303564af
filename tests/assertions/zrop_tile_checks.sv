// Tile assertions

// Issue credits
module zrop_tile_issue_checks #(
  parameter int RESULT_BITS    = 3,
  parameter int RESULT_CREDITS = 6,
  parameter int BOUND_BITS     = 4,
  parameter int BOUND_CREDITS  = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [RESULT_BITS-1:0] result_credits,
  input  logic [BOUND_BITS-1:0]  bound_credits
);

  result_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    result_credits <= RESULT_BITS'(RESULT_CREDITS));
  bound_credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bound_credits <= BOUND_BITS'(BOUND_CREDITS));

endmodule

bind zrop_tile_issue zrop_tile_issue_checks #(
  .RESULT_BITS    (RESULT_BITS),
  .RESULT_CREDITS (RESULT_CREDITS),
  .BOUND_BITS     (BOUND_BITS),
  .BOUND_CREDITS  (BOUND_CREDITS)
) u_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .result_credits (result_credits),
  .bound_credits  (bound_credits)
);

// Input queue
module zrop_tile_queue_checks #(
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fd_valid,
  input  logic [DEPTH-1:0] entry_valid,
  input  logic [1:0]       write_pointer
);

  // The feeder sends only against credits, so a write never finds its entry taken
  queue_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fd_valid |-> !entry_valid[write_pointer]);

endmodule

bind zrop_tile_queue zrop_tile_queue_checks #(
  .DEPTH (DEPTH)
) u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .fd_valid      (fd_valid),
  .entry_valid   (entry_valid),
  .write_pointer (write_pointer)
);

// Miss control
// The state type is local to the control module, so the bind passes the two state tests.
module zrop_tile_control_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic fill_port,
  input  logic grant_port,
  input  logic state_fill,
  input  logic state_evict_wait
);

  fill_only_when_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    fill_port |-> state_fill);
  grant_only_when_waiting: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    grant_port |-> state_evict_wait);

endmodule

bind zrop_tile_control zrop_tile_control_checks u_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .fill_port        (fill_port),
  .grant_port       (grant_port),
  .state_fill       (state == FILL),
  .state_evict_wait (state == EVICT_WAIT)
);

// SRAM slots
module zrop_tile_sram_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic write_request,
  input  logic read_edge,
  input  logic quad_read,
  input  logic quad_write,
  input  logic evict_request,
  input  logic fill_request
);

  write_on_write_edge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_request |-> !read_edge);
  one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0({quad_read, quad_write, evict_request, fill_request}));

endmodule

bind zrop_tile_sram zrop_tile_sram_checks u_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_request (write_request),
  .read_edge     (read_edge),
  .quad_read     (quad_read),
  .quad_write    (quad_write),
  .evict_request (evict_request),
  .fill_request  (fill_request)
);

// Tags
module zrop_tile_tags_checks #(
  parameter int LINES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LINES-1:0] line_match
);

  tag_unique: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot0(line_match));

endmodule

bind zrop_tile_tags zrop_tile_tags_checks #(
  .LINES (LINES)
) u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .line_match (line_match)
);

// Compare and forwarding
module zrop_tile_compare_checks #(
  parameter int LANES = 2,
  parameter int STEPS = 2,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             compare,
  input  logic [LANES-1:0] lane_valid,
  input  logic [1:0]       result_step,
  input  logic [DEPTH-1:0] select_forward,
  input  logic             select_read
);

  results_on_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    compare |-> lane_valid == '1 && result_step == 2'(STEPS - 1));
  single_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    compare |-> $onehot({select_forward, select_read}));

endmodule

bind zrop_tile_compare zrop_tile_compare_checks #(
  .LANES (LANES),
  .STEPS (STEPS),
  .DEPTH (DEPTH)
) u_checks (
  .clk            (clk),
  .rst_n          (rst_n),
  .compare        (compare),
  .lane_valid     (lane_valid),
  .result_step    (result_step),
  .select_forward (select_forward),
  .select_read    (select_read)
);

// Pipeline context
module zrop_tile_context_checks (
  input  logic clk,
  input  logic rst_n,
  input  logic issue,
  input  logic read_edge
);

  issue_on_read_edge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    issue |-> read_edge);

endmodule

bind zrop_tile_context zrop_tile_context_checks u_checks (
  .clk       (clk),
  .rst_n     (rst_n),
  .issue     (issue),
  .read_edge (read_edge)
);

// Clock gates at idle
// The checks sit on the kit's gate cell, which every gate wrapper instantiates, so that they
// also follow a flattened tile that keeps the cells. The testbench raises gate_watch through
// its idle run, after every tile has settled, and at the end of every run once its traffic has
// settled, which also finds an enable that stays high only after the tile has worked.
module zrop_clock_gate_checks (
  input  logic clk,
  input  logic enable,
  input  logic gated_clk
);

  bit       counted;
  bit [1:0] edges;
  logic     enabled;

  closed_at_idle: assert property (@(posedge zrop_tb.clk)
    zrop_tb.gate_watch |-> enable === 1'b0);

  // Keep the enable that the gate took at each edge
  // A test enable held high passes pulses with the enable low, and a lane gate sees no clock at
  // idle while the root gate is closed, so every pulse is checked against the enable, in every run.
  always @(posedge clk) begin
    enabled <= enable;
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  pulse_when_enabled: assert property (@(negedge clk)
    edges == 2'd3 && zrop_tb.scan_en === 1'b0 && gated_clk |-> enabled === 1'b1);

  // Count each gate once for each watch
  always @(posedge zrop_tb.clk) begin
    if (zrop_tb.gate_watch && !counted) zrop_tb.gates_watched++;
    counted = zrop_tb.gate_watch;
  end

endmodule

bind ICGx1_ASAP7_75t_L zrop_clock_gate_checks u_checks (
  .clk       (CLK),
  .enable    (ENA),
  .gated_clk (GCLK)
);
