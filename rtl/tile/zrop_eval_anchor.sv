// Window anchor

module zrop_eval_anchor (
  input  logic [7:0] a_exponent,
  input  logic [7:0] b_exponent,
  input  logic [7:0] c_exponent,
  input  logic [4:0] a_msb_index,
  input  logic [4:0] b_msb_index,
  input  logic [4:0] c_msb_index,
  input  logic [4:0] dx_zeros,
  input  logic [4:0] dy_zeros,
  input  logic       a_term_zero,
  input  logic       b_term_zero,
  input  logic       c_term_zero,
  output logic [7:0] a_position,
  output logic [7:0] b_position,
  output logic [7:0] c_position,
  output logic       a_cut,
  output logic       b_cut,
  output logic       c_cut,
  output logic [7:0] excess,
  output logic [8:0] survivor_exponent
);

  // Exponents here carry a bias of 154, so the finest term bit (2^-153) is 1.
  // The window keeps 156 bits below its anchor V, the largest term bound but never less
  // than 2^3, so at the floor it reaches 2^-153 and the sum is exact. A larger V comes
  // from a term of 4 or more, and a result in (0, 1) then needs cancellation, which only
  // terms that end within 88 bits of V can take part in. A term that ends below the window
  // is under 2^(V-112), so its sign alone steers the rounding, unless the other two terms
  // cancel exactly and it is the whole result.
  localparam logic [9:0] FLOOR_ANCHOR = 10'd157;

  logic [9:0] a_low;
  logic [9:0] b_low;
  logic [9:0] c_low;
  logic [9:0] a_top;
  logic [9:0] b_top;
  logic [9:0] c_top;
  logic [9:0] a_span;
  logic [9:0] b_span;
  logic [9:0] c_span;
  logic [9:0] a_under_b;
  logic [9:0] a_under_c;
  logic [9:0] b_under_a;
  logic [9:0] b_under_c;
  logic [9:0] c_under_a;
  logic [9:0] c_under_b;
  logic       a_over_b;
  logic       a_over_c;
  logic       b_over_c;
  logic       a_anchors;
  logic       b_anchors;
  logic       c_anchors;
  logic [7:0] a_own;
  logic [7:0] b_own;
  logic [7:0] c_own;

  // Weight of each term's least significant bit
  assign a_low = {2'b00, a_exponent};
  assign b_low = {2'b00, b_exponent};
  assign c_low = {2'b00, c_exponent} + 10'd4;

  // Bound each term: 2^(top-2) <= |term| < 2^top, with top = low + span
  assign a_span = {5'd0, a_msb_index} + 10'd20 - {5'd0, dx_zeros};
  assign b_span = {5'd0, b_msb_index} + 10'd20 - {5'd0, dy_zeros};
  assign c_span = {5'd0, c_msb_index} + 10'd1;
  assign a_top = a_low + a_span;
  assign b_top = b_low + b_span;
  assign c_top = c_low + c_span;

  // Place each term against every other term's bound, beside the comparisons
  assign a_under_b = a_low + FLOOR_ANCHOR - b_top;
  assign a_under_c = a_low + FLOOR_ANCHOR - c_top;
  assign b_under_a = b_low + FLOOR_ANCHOR - a_top;
  assign b_under_c = b_low + FLOOR_ANCHOR - c_top;
  assign c_under_a = c_low + FLOOR_ANCHOR - a_top;
  assign c_under_b = c_low + FLOOR_ANCHOR - b_top;

  // Pick the term that sets the anchor, if any is above the floor
  assign a_over_b = b_term_zero | (a_top >= b_top);
  assign a_over_c = c_term_zero | (a_top >= c_top);
  assign b_over_c = c_term_zero | (b_top >= c_top);

  assign a_anchors = ~a_term_zero & a_over_b & a_over_c & (a_top > FLOOR_ANCHOR);
  assign b_anchors = ~b_term_zero & ~(~a_term_zero & a_over_b) & b_over_c & (b_top > FLOOR_ANCHOR);
  assign c_anchors = ~c_term_zero & ~(~a_term_zero & a_over_c) & ~(~b_term_zero & b_over_c) & (c_top > FLOOR_ANCHOR);

  assign excess = a_anchors ? 8'(a_top - FLOOR_ANCHOR)
                : (b_anchors ? 8'(b_top - FLOOR_ANCHOR)
                : (c_anchors ? 8'(c_top - FLOOR_ANCHOR) : 8'd0));

  // Place each term, bit 1 of the window weighing the anchor less 156
  assign a_own = 8'(FLOOR_ANCHOR - a_span);
  assign b_own = 8'(FLOOR_ANCHOR - b_span);
  assign c_own = 8'(FLOOR_ANCHOR - c_span);

  assign a_position = b_anchors ? a_under_b[7:0] : (c_anchors ? a_under_c[7:0] : (a_anchors ? a_own : a_exponent));
  assign b_position = a_anchors ? b_under_a[7:0] : (c_anchors ? b_under_c[7:0] : (b_anchors ? b_own : b_exponent));
  assign c_position = a_anchors ? c_under_a[7:0] : (b_anchors ? c_under_b[7:0] : (c_anchors ? c_own : c_low[7:0]));

  // Cut a nonzero term that starts below the window, which only a larger term can do
  assign a_cut = ~a_term_zero & ((~b_term_zero & (a_under_b[9] | (a_under_b == 10'd0)))
                               | (~c_term_zero & (a_under_c[9] | (a_under_c == 10'd0))));
  assign b_cut = ~b_term_zero & ((~a_term_zero & (b_under_a[9] | (b_under_a == 10'd0)))
                               | (~c_term_zero & (b_under_c[9] | (b_under_c == 10'd0))));
  assign c_cut = ~c_term_zero & ((~a_term_zero & (c_under_a[9] | (c_under_a == 10'd0)))
                               | (~b_term_zero & (c_under_b[9] | (c_under_b == 10'd0))));

  assign survivor_exponent = a_cut ? a_low[8:0] : (b_cut ? b_low[8:0] : c_low[8:0]);

endmodule
