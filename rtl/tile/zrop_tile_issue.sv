// Tile issue and credits

module zrop_tile_issue #(
  parameter int LANES          = 2,
  parameter int STEP_BITS      = (LANES == 2) ? 1 : 2,
  parameter int RESULT_CREDITS = 6,
  parameter int BOUND_CREDITS  = 8
) (
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 rst_n,
  input  logic                 rs_credit,
  input  logic                 bd_credit,
  input  logic                 head_valid,
  input  logic                 head_hit,
  input  logic                 head_may_update,
  input  logic                 read_edge,
  input  logic                 hold,
  input  logic                 bound_refund,
  output logic                 issue,
  output logic                 lane_valid,
  output logic [STEP_BITS-1:0] step_now,
  output logic                 pop,
  output logic                 busy,
  output logic                 credit_return
);

  localparam int STEPS       = 4 / LANES;
  localparam int RESULT_BITS = $clog2(RESULT_CREDITS + 1);
  localparam int BOUND_BITS  = $clog2(BOUND_CREDITS + 1);

  logic                   rs_credit_port;
  logic                   bd_credit_port;
  logic [RESULT_BITS-1:0] result_credits;
  logic [BOUND_BITS-1:0]  bound_credits;
  logic                   result_ready;
  logic                   bound_ready;
  logic [STEP_BITS-1:0]   step;
  logic                   take_bound;

  // Register the credit inputs on the free clock, so that a credit opens the tile clock
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      rs_credit_port <= 1'b0;
      bd_credit_port <= 1'b0;
    end else begin
      rs_credit_port <= rs_credit;
      bd_credit_port <= bd_credit;
    end
  end

  // Count a returning credit in the cycle it arrives
  assign result_ready = result_credits != '0 || rs_credit_port;
  assign bound_ready  = bound_credits != '0 || bd_credit_port || bound_refund;

  // Issue on a read edge with credits for every output the quad can send
  assign issue = head_valid
              && head_hit
              && read_edge
              && step == '0
              && !hold
              && result_ready
              && (!head_may_update || bound_ready);

  assign take_bound = issue && head_may_update;
  assign busy       = step != '0;
  assign lane_valid = issue || busy;
  assign step_now   = step;
  assign pop        = lane_valid && step_now == STEP_BITS'(STEPS - 1);

  // Hold the tile clock for a returned credit until it is counted
  assign credit_return = rs_credit_port || bd_credit_port;

  // Count the issue steps of the quad
  always_ff @(posedge clk) begin
    if (!rst_n)
      step <= '0;
    else if (lane_valid)
      step <= (step == STEP_BITS'(STEPS - 1)) ? '0 : step + 1'b1;
  end

  // Keep the result and bound credits, reserved at issue because the pipeline never stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credits <= RESULT_BITS'(RESULT_CREDITS);
      bound_credits  <= BOUND_BITS'(BOUND_CREDITS);
    end else begin
      result_credits <= result_credits - RESULT_BITS'(issue) + RESULT_BITS'(rs_credit_port);
      bound_credits  <= bound_credits - BOUND_BITS'(take_bound) + BOUND_BITS'(bd_credit_port) + BOUND_BITS'(bound_refund);
    end
  end

endmodule
