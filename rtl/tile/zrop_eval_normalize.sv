// Normalization to binary32

module zrop_eval_normalize #(
  parameter int TOP = 158,
  parameter int COUNT_BITS = $clog2(TOP + 2)
) (
  input  logic [TOP:0]        magnitude,
  input  logic signed [9:0]   base_exponent,
  output logic                at_least_one,
  output logic [6:0]          exponent_field,
  output logic [23:0]         significand,
  output logic                round_bit,
  output logic                sticky_bit
);

  logic signed [10:0]    floor_index;
  logic [TOP:0]          floor_mark;
  logic [COUNT_BITS-1:0] shift;
  logic [COUNT_BITS-1:0] trailing;
  logic [TOP:0]          reversed;
  logic [TOP:0]          shifted;
  logic signed [10:0]    exponent;
  logic [COUNT_BITS:0]   sticky_reach;

  // Mark the bit of weight 2^-126, so the shift stops there for subnormal results
  assign floor_index = -11'sd126 - 11'(base_exponent);

  for (genvar bit_index = 0; bit_index <= TOP; bit_index++) begin : g_floor
    assign floor_mark[bit_index] = (floor_index == 11'(bit_index));
  end

  zrop_eval_lzc #(
    .WIDTH (TOP + 1)
  ) u_leading (
    .bits  (magnitude | floor_mark),
    .count (shift)
  );

  // Count trailing zeros for the sticky bit
  for (genvar bit_index = 0; bit_index <= TOP; bit_index++) begin : g_reverse
    assign reversed[bit_index] = magnitude[TOP - bit_index];
  end

  zrop_eval_lzc #(
    .WIDTH (TOP + 1)
  ) u_trailing (
    .bits  (reversed),
    .count (trailing)
  );

  // Shift the leading one, or the 2^-126 bit, to the top
  assign shifted = magnitude << shift;
  assign significand = shifted[TOP -: 24];
  assign round_bit = shifted[TOP - 24];

  // Take the sticky bit from every one that lands below the round bit
  assign sticky_reach = {1'b0, trailing} + {1'b0, shift};
  assign sticky_bit = sticky_reach <= (COUNT_BITS + 1)'(TOP - 25);

  // Exponent of the top bit after the shift
  assign exponent = 11'(base_exponent) + 11'(TOP) - 11'(shift);
  assign at_least_one = ~exponent[10];
  assign exponent_field = 7'(exponent + 11'sd126);

endmodule
