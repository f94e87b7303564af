// Rounding and clamp

module zrop_eval_round (
  input  logic        force_zero,
  input  logic        force_one,
  input  logic [6:0]  exponent_field,
  input  logic [23:0] significand,
  input  logic        round_bit,
  input  logic        sticky_bit,
  output logic [31:0] depth
);

  localparam logic [31:0] DEPTH_ONE = 32'h3F80_0000;

  logic        increment;
  logic [29:0] rounded;

  // Round to nearest even; the hidden bit adds one to the exponent field
  assign increment = round_bit & (sticky_bit | significand[0]);
  assign rounded = {exponent_field, 23'd0} + {6'd0, significand} + {29'd0, increment};

  // Clamp to [0, 1]
  assign depth = force_zero ? 32'd0 : (force_one ? DEPTH_ONE : {2'b00, rounded});

endmodule
