// Coefficient times offset

module zrop_eval_product (
  input  logic               coefficient_sign,
  input  logic [23:0]        significand,
  input  logic [18:0]        offset,
  output logic signed [43:0] field,
  output logic [4:0]         offset_zeros,
  output logic               offset_zero
);

  logic [24:0] significand_flipped;
  logic [18:0] correction;
  logic [18:0] offset_magnitude;

  // Fold the coefficient sign into the product, as -(m*x) = (~m)*x + x, off the offset's
  // path, which the multiplier recodes first
  assign significand_flipped = {1'b0, significand} ^ {25{coefficient_sign}};
  assign correction = coefficient_sign ? offset : 19'd0;
  assign field = $signed(significand_flipped) * $signed(offset) + $signed({{25{correction[18]}}, correction});

  // Size the offset by the ones' complement, which is |x| - 1 for negative x
  assign offset_magnitude = offset ^ {19{offset[18]}};

  zrop_eval_lzc #(
    .WIDTH (19)
  ) u_offset_lzc (
    .bits  (offset_magnitude),
    .count (offset_zeros)
  );

  assign offset_zero = ~|offset;

endmodule
