// Depth evaluator lane

module zrop_eval_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  input  logic [18:0] in_dx,
  input  logic [18:0] in_dy,
  output logic        out_valid,
  output logic [31:0] out_depth,
  output logic        busy
);

  logic gated_clk;
  logic lane_busy;
  logic gate_enable;

  logic operand_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  // Lane clock gate, open while a sample is in flight and during reset
  assign gate_enable = in_valid | lane_busy | ~rst_n;

  zrop_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage valids; lane_busy is the OR of them, one edge early
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      out_valid <= 1'b0;
      lane_busy <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      stage1_valid <= operand_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      out_valid <= stage3_valid;
      lane_busy <= in_valid | operand_valid | stage1_valid | stage2_valid | stage3_valid;
    end
  end

  assign busy = lane_busy;

  // Operand registers, held while the lane is idle

  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [18:0] operand_dx;
  logic [18:0] operand_dy;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      operand_a <= in_a;
      operand_b <= in_b;
      operand_c <= in_c;
      operand_dx <= in_dx;
      operand_dy <= in_dy;
    end
  end

  // Stage 1: products, exponents and window anchor

  logic               a_sign;
  logic               b_sign;
  logic               c_sign;
  logic [23:0]        a_significand;
  logic [23:0]        b_significand;
  logic [23:0]        c_significand;
  logic [7:0]         a_exponent;
  logic [7:0]         b_exponent;
  logic [7:0]         c_exponent;
  logic [4:0]         a_msb_index;
  logic [4:0]         b_msb_index;
  logic [4:0]         c_msb_index;
  logic               a_zero;
  logic               b_zero;
  logic               c_zero;
  logic               a_infinite;
  logic               b_infinite;
  logic               c_infinite;
  logic               a_nan;
  logic               b_nan;
  logic               c_nan;
  logic signed [43:0] a_field;
  logic signed [43:0] b_field;
  logic [24:0]        c_field;
  logic [4:0]         dx_zeros;
  logic [4:0]         dy_zeros;
  logic               dx_zero;
  logic               dy_zero;
  logic [7:0]         a_position;
  logic [7:0]         b_position;
  logic [7:0]         c_position;
  logic               a_cut;
  logic               b_cut;
  logic               c_cut;
  logic [7:0]         excess;
  logic [8:0]         survivor_exponent;
  logic               force_zero;
  logic               force_one;

  zrop_eval_unpack u_unpack_a (
    .value       (operand_a),
    .sign        (a_sign),
    .significand (a_significand),
    .exponent    (a_exponent),
    .msb_index   (a_msb_index),
    .is_zero     (a_zero),
    .is_infinite (a_infinite),
    .is_nan      (a_nan)
  );

  zrop_eval_unpack u_unpack_b (
    .value       (operand_b),
    .sign        (b_sign),
    .significand (b_significand),
    .exponent    (b_exponent),
    .msb_index   (b_msb_index),
    .is_zero     (b_zero),
    .is_infinite (b_infinite),
    .is_nan      (b_nan)
  );

  zrop_eval_unpack u_unpack_c (
    .value       (operand_c),
    .sign        (c_sign),
    .significand (c_significand),
    .exponent    (c_exponent),
    .msb_index   (c_msb_index),
    .is_zero     (c_zero),
    .is_infinite (c_infinite),
    .is_nan      (c_nan)
  );

  zrop_eval_product u_product_a (
    .coefficient_sign (a_sign),
    .significand      (a_significand),
    .offset           (operand_dx),
    .field            (a_field),
    .offset_zeros     (dx_zeros),
    .offset_zero      (dx_zero)
  );

  zrop_eval_product u_product_b (
    .coefficient_sign (b_sign),
    .significand      (b_significand),
    .offset           (operand_dy),
    .field            (b_field),
    .offset_zeros     (dy_zeros),
    .offset_zero      (dy_zero)
  );

  // Sign the constant term
  assign c_field = c_sign ? -{1'b0, c_significand} : {1'b0, c_significand};

  zrop_eval_anchor u_anchor (
    .a_exponent        (a_exponent),
    .b_exponent        (b_exponent),
    .c_exponent        (c_exponent),
    .a_msb_index       (a_msb_index),
    .b_msb_index       (b_msb_index),
    .c_msb_index       (c_msb_index),
    .dx_zeros          (dx_zeros),
    .dy_zeros          (dy_zeros),
    .a_term_zero       (a_zero | dx_zero),
    .b_term_zero       (b_zero | dy_zero),
    .c_term_zero       (c_zero),
    .a_position        (a_position),
    .b_position        (b_position),
    .c_position        (c_position),
    .a_cut             (a_cut),
    .b_cut             (b_cut),
    .c_cut             (c_cut),
    .excess            (excess),
    .survivor_exponent (survivor_exponent)
  );

  zrop_eval_special u_special (
    .a_nan       (a_nan),
    .b_nan       (b_nan),
    .c_nan       (c_nan),
    .a_infinite  (a_infinite),
    .b_infinite  (b_infinite),
    .c_infinite  (c_infinite),
    .a_term_sign (a_sign ^ operand_dx[18]),
    .b_term_sign (b_sign ^ operand_dy[18]),
    .c_sign      (c_sign),
    .dx_zero     (dx_zero),
    .dy_zero     (dy_zero),
    .force_zero  (force_zero),
    .force_one   (force_one)
  );

  logic signed [43:0] stage1_a_field;
  logic signed [43:0] stage1_b_field;
  logic [24:0]        stage1_c_field;
  logic [7:0]         stage1_a_position;
  logic [7:0]         stage1_b_position;
  logic [7:0]         stage1_c_position;
  logic               stage1_a_cut;
  logic               stage1_b_cut;
  logic               stage1_c_cut;
  logic [7:0]         stage1_excess;
  logic [8:0]         stage1_survivor_exponent;
  logic               stage1_force_zero;
  logic               stage1_force_one;

  always_ff @(posedge gated_clk) begin
    if (operand_valid) begin
      stage1_a_field <= a_field;
      stage1_b_field <= b_field;
      stage1_c_field <= c_field;
      stage1_a_position <= a_position;
      stage1_b_position <= b_position;
      stage1_c_position <= c_position;
      stage1_a_cut <= a_cut;
      stage1_b_cut <= b_cut;
      stage1_c_cut <= c_cut;
      stage1_excess <= excess;
      stage1_survivor_exponent <= survivor_exponent;
      stage1_force_zero <= force_zero;
      stage1_force_one <= force_one;
    end
  end

  // Stage 2: exact sum in the window, and the cut term on its own

  logic [159:0]       a_window;
  logic [159:0]       b_window;
  logic [159:0]       c_window;
  logic [159:0]       window_sum;
  logic [42:0]        survivor_field;
  logic signed [9:0]  survivor_base;
  logic               survivor_at_least_one;
  logic [6:0]         survivor_exponent_field;
  logic [23:0]        survivor_significand;
  logic               survivor_round;
  logic               survivor_sticky;

  zrop_eval_align #(
    .FIELD (44)
  ) u_align_a (
    .field    (stage1_a_field),
    .position (stage1_a_position),
    .cut      (stage1_a_cut),
    .window   (a_window)
  );

  zrop_eval_align #(
    .FIELD (44)
  ) u_align_b (
    .field    (stage1_b_field),
    .position (stage1_b_position),
    .cut      (stage1_b_cut),
    .window   (b_window)
  );

  zrop_eval_align #(
    .FIELD (25)
  ) u_align_c (
    .field    (stage1_c_field),
    .position (stage1_c_position),
    .cut      (stage1_c_cut),
    .window   (c_window)
  );

  assign window_sum = a_window + b_window + c_window;

  // Normalize the cut term alone, which is the result when the other two cancel exactly
  assign survivor_field = stage1_a_cut ? stage1_a_field[42:0]
                        : (stage1_b_cut ? stage1_b_field[42:0] : {{18{stage1_c_field[24]}}, stage1_c_field});
  assign survivor_base = $signed({1'b0, stage1_survivor_exponent}) - 10'sd154;

  zrop_eval_normalize #(
    .TOP (42)
  ) u_survivor_normalize (
    .magnitude      (survivor_field),
    .base_exponent  (survivor_base),
    .at_least_one   (survivor_at_least_one),
    .exponent_field (survivor_exponent_field),
    .significand    (survivor_significand),
    .round_bit      (survivor_round),
    .sticky_bit     (survivor_sticky)
  );

  logic [159:0] stage2_sum;
  logic [7:0]   stage2_excess;
  logic         stage2_survivor_at_least_one;
  logic [6:0]   stage2_survivor_exponent_field;
  logic [23:0]  stage2_survivor_significand;
  logic         stage2_survivor_round;
  logic         stage2_survivor_sticky;
  logic         stage2_force_zero;
  logic         stage2_force_one;

  always_ff @(posedge gated_clk) begin
    if (stage1_valid) begin
      stage2_sum <= window_sum;
      stage2_excess <= stage1_excess;
      stage2_survivor_at_least_one <= survivor_at_least_one;
      stage2_survivor_exponent_field <= survivor_exponent_field;
      stage2_survivor_significand <= survivor_significand;
      stage2_survivor_round <= survivor_round;
      stage2_survivor_sticky <= survivor_sticky;
      stage2_force_zero <= stage1_force_zero;
      stage2_force_one <= stage1_force_one;
    end
  end

  // Stage 3: normalization

  logic              sum_negative;
  logic              sum_upper_zero;
  logic              survivor_taken;
  logic signed [9:0] sum_base;
  logic              sum_at_least_one;
  logic [6:0]        sum_exponent_field;
  logic [23:0]       sum_significand;
  logic              sum_round;
  logic              sum_sticky;
  logic              result_zero;
  logic              result_one;

  // A sum of exactly the half bit means that the two terms in the window cancelled
  assign sum_negative = stage2_sum[159];
  assign sum_upper_zero = ~|stage2_sum[159:1];
  assign survivor_taken = sum_upper_zero & stage2_sum[0];

  assign sum_base = $signed({2'b00, stage2_excess}) - 10'sd154;

  zrop_eval_normalize #(
    .TOP (158)
  ) u_sum_normalize (
    .magnitude      (stage2_sum[158:0]),
    .base_exponent  (sum_base),
    .at_least_one   (sum_at_least_one),
    .exponent_field (sum_exponent_field),
    .significand    (sum_significand),
    .round_bit      (sum_round),
    .sticky_bit     (sum_sticky)
  );

  // Clamp negative and zero sums to +0 and sums of one or more to 1.0
  assign result_zero = stage2_force_zero
                     | (~stage2_force_one & ~survivor_taken & (sum_negative | sum_upper_zero));
  assign result_one = stage2_force_one
                    | (~stage2_force_zero & (survivor_taken ? stage2_survivor_at_least_one
                                                            : (~sum_negative & ~sum_upper_zero & sum_at_least_one)));

  logic        stage3_zero;
  logic        stage3_one;
  logic [6:0]  stage3_exponent_field;
  logic [23:0] stage3_significand;
  logic        stage3_round;
  logic        stage3_sticky;

  always_ff @(posedge gated_clk) begin
    if (stage2_valid) begin
      stage3_zero <= result_zero;
      stage3_one <= result_one;
      stage3_exponent_field <= survivor_taken ? stage2_survivor_exponent_field : sum_exponent_field;
      stage3_significand <= survivor_taken ? stage2_survivor_significand : sum_significand;
      stage3_round <= survivor_taken ? stage2_survivor_round : sum_round;
      stage3_sticky <= survivor_taken ? stage2_survivor_sticky : sum_sticky;
    end
  end

  // Stage 4: rounding into the result register

  logic [31:0] depth;

  zrop_eval_round u_round (
    .force_zero     (stage3_zero),
    .force_one      (stage3_one),
    .exponent_field (stage3_exponent_field),
    .significand    (stage3_significand),
    .round_bit      (stage3_round),
    .sticky_bit     (stage3_sticky),
    .depth          (depth)
  );

  always_ff @(posedge gated_clk) begin
    if (stage3_valid) begin
      out_depth <= depth;
    end
  end

endmodule
