// Tile issue and credits

module zrop_tile_issue #(
  parameter int LANES          = 2,
  parameter int STEP_BITS      = (LANES == 2) ? 1 : 2,
  parameter int RESULT_CREDITS = 5,
  parameter int BOUND_CREDITS  = 5
) (
  input  logic                 clk,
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
  output logic                 busy
);

  localparam int STEPS = 4 / LANES;

  logic                 rs_credit_port;
  logic                 bd_credit_port;
  logic [2:0]           result_credits;
  logic [2:0]           bound_credits;
  logic                 result_ready;
  logic                 bound_ready;
  logic [STEP_BITS-1:0] step;
  logic                 take_bound;

  // Register the credit inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_credit_port <= 1'b0;
      bd_credit_port <= 1'b0;
    end else begin
      rs_credit_port <= rs_credit;
      bd_credit_port <= bd_credit;
    end
  end

  // Count a returning credit in the cycle it arrives
  assign result_ready = result_credits != 3'd0 || rs_credit_port;
  assign bound_ready  = bound_credits != 3'd0 || bd_credit_port || bound_refund;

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
      result_credits <= 3'(RESULT_CREDITS);
      bound_credits  <= 3'(BOUND_CREDITS);
    end else begin
      result_credits <= result_credits - 3'(issue) + 3'(rs_credit_port);
      bound_credits  <= bound_credits - 3'(take_bound) + 3'(bd_credit_port) + 3'(bound_refund);
    end
  end

  result_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
    result_credits <= 3'(RESULT_CREDITS));
  bound_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
    bound_credits <= 3'(BOUND_CREDITS));

endmodule
