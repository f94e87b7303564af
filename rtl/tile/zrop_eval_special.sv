// Special operand rules

module zrop_eval_special (
  input  logic a_nan,
  input  logic b_nan,
  input  logic c_nan,
  input  logic a_infinite,
  input  logic b_infinite,
  input  logic c_infinite,
  input  logic a_term_sign,
  input  logic b_term_sign,
  input  logic c_sign,
  input  logic dx_zero,
  input  logic dy_zero,
  output logic force_zero,
  output logic force_one
);

  logic any_nan;
  logic infinity_times_zero;
  logic a_term_infinite;
  logic b_term_infinite;
  logic plus_infinity;
  logic minus_infinity;

  assign any_nan = a_nan | b_nan | c_nan;
  assign infinity_times_zero = (a_infinite & dx_zero) | (b_infinite & dy_zero);

  // Collect the signs of the infinite terms
  assign a_term_infinite = a_infinite & ~dx_zero;
  assign b_term_infinite = b_infinite & ~dy_zero;
  assign plus_infinity = (a_term_infinite & ~a_term_sign) | (b_term_infinite & ~b_term_sign) | (c_infinite & ~c_sign);
  assign minus_infinity = (a_term_infinite & a_term_sign) | (b_term_infinite & b_term_sign) | (c_infinite & c_sign);

  // Apply the rules in order: NaN, inf times zero, inf less inf, then the sign of inf
  assign force_zero = any_nan | infinity_times_zero | minus_infinity;
  assign force_one = ~force_zero & plus_infinity;

endmodule
