// Coefficient unpack

module zrop_eval_unpack (
  input  logic [31:0] value,
  output logic        sign,
  output logic [23:0] significand,
  output logic [7:0]  exponent,
  output logic [4:0]  msb_index,
  output logic        is_zero,
  output logic        is_infinite,
  output logic        is_nan
);

  logic       hidden;
  logic       fraction_zero;
  logic       exponent_full;
  logic [4:0] fraction_zeros;

  assign sign = value[31];
  assign hidden = |value[30:23];
  assign fraction_zero = ~|value[22:0];
  assign exponent_full = &value[30:23];
  assign significand = {hidden, value[22:0]};

  // Give subnormals the exponent of the smallest normal
  assign exponent = {value[30:24], value[23] | ~hidden};

  // Find the leading one of a subnormal
  zrop_eval_lzc #(
    .WIDTH (23)
  ) u_fraction_lzc (
    .bits  (value[22:0]),
    .count (fraction_zeros)
  );

  assign msb_index = hidden ? 5'd23 : 5'd22 - fraction_zeros;

  // Classify
  assign is_zero = ~hidden & fraction_zero;
  assign is_infinite = exponent_full & fraction_zero;
  assign is_nan = exponent_full & ~fraction_zero;

endmodule
