// Term placement in the sum window

module zrop_eval_align #(
  parameter int FIELD = 44
) (
  input  logic [FIELD-1:0] field,
  input  logic [7:0]       position,
  input  logic             cut,
  output logic [159:0]     window
);

  logic [8:0][159:0] shifted;

  // Shift left by the low position bits first, so the sign fill stays narrow
  assign shifted[0] = {{(160 - FIELD){field[FIELD-1]}}, field};

  for (genvar level = 0; level < 8; level++) begin : g_shift
    assign shifted[level + 1] = position[level] ? {shifted[level][159 - (1 << level):0], {(1 << level){1'b0}}}
                                                : shifted[level];
  end

  // A cut term only steers the rounding, so it stands in as plus or minus the half bit
  // below the window
  assign window = cut ? {{159{field[FIELD-1]}}, 1'b1} : shifted[8];

endmodule
