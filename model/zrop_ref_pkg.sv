// Depth test reference model

package zrop_ref_pkg;

  localparam logic [31:0] DEPTH_ONE = 32'h3F80_0000;

  // Exact sums sit on a grid of 2^-153, the weight of the smallest subnormal
  // times the 1/16 of an offset. The largest finite product needs 296 bits.
  localparam int GRID_SHIFT = 153;
  localparam int SUM_WIDTH = 320;

  typedef logic [SUM_WIDTH-1:0] grid_t;

  typedef struct packed {
    logic [3:0]  mask;
    logic        update;
    logic [31:0] zmin;
    logic [31:0] zmax;
  } quad_outcome_t;

  // Screen mapping

  function automatic logic [2:0] tile_of(input logic [12:0] qx, input logic [12:0] qy);
    return {qx[1] ^ qy[1], qy[0] ^ qx[2], qx[0] ^ qy[2]};
  endfunction

  function automatic logic [18:0] tag_of(input logic [12:0] qx, input logic [12:0] qy);
    return {qx[12:4], qy[12:3]};
  endfunction

  function automatic logic [3:0] word_of(input logic [12:0] qx, input logic [12:0] qy);
    return {qx[3:2], qy[2:1]};
  endfunction

  function automatic logic [21:0] line_key_of(input logic [12:0] qx, input logic [12:0] qy);
    return {tile_of(qx, qy), tag_of(qx, qy)};
  endfunction

  function automatic logic [21:0] block_key_of(input logic [12:0] qx, input logic [12:0] qy);
    return {qx[12:2], qy[12:2]};
  endfunction

  function automatic logic [31:0] line_address(input logic [31:0] base, input logic [31:0] pitch,
                                               input logic [21:0] line_key);
    logic [31:0] row;
    logic [31:0] column;
    logic [31:0] tile;
    row = 32'(line_key[9:0]);
    column = 32'(line_key[18:10]);
    tile = 32'(line_key[21:19]);
    return {base[31:11], 11'd0} + row * {pitch[31:11], 11'd0} + column * 32'd2048 + tile * 32'd256;
  endfunction

  // Find the quad that holds one word of a line
  function automatic void word_position(input logic [21:0] line_key, input logic [3:0] word,
                                        output logic [12:0] qx, output logic [12:0] qy);
    logic [2:0] tile;
    tile = line_key[21:19];
    qx[12:4] = line_key[18:10];
    qy[12:3] = line_key[9:0];
    qx[3:2] = word[3:2];
    qy[2:1] = word[1:0];
    qx[1] = tile[2] ^ qy[1];
    qy[0] = tile[1] ^ qx[2];
    qx[0] = tile[0] ^ qy[2];
  endfunction

  // Plane word fields

  function automatic logic [31:0] plane_a(input logic [127:0] plane);
    return plane[31:0];
  endfunction

  function automatic logic [31:0] plane_b(input logic [127:0] plane);
    return plane[63:32];
  endfunction

  function automatic logic [31:0] plane_c(input logic [127:0] plane);
    return plane[95:64];
  endfunction

  function automatic logic [13:0] plane_origin_x(input logic [127:0] plane);
    return plane[109:96];
  endfunction

  function automatic logic [13:0] plane_origin_y(input logic [127:0] plane);
    return plane[123:110];
  endfunction

  function automatic logic plane_write_enable(input logic [127:0] plane);
    return plane[124];
  endfunction

  function automatic logic [18:0] sample_offset(input logic [13:0] pixel, input logic [13:0] origin);
    int difference;
    difference = int'({18'd0, pixel}) - int'({18'd0, origin});
    return 19'(difference * 16 + 8);
  endfunction

  // Evaluator

  function automatic bit is_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic bit is_infinite(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 23'd0;
  endfunction

  // Place |coefficient| (times |offset|/16 when scaled) on the sum grid
  function automatic grid_t grid_magnitude(input logic [31:0] coefficient, input logic [18:0] offset,
                                           input bit scaled);
    grid_t magnitude;
    logic [18:0] offset_magnitude;
    int exponent;
    int shift;

    if (coefficient[30:23] == 8'd0) begin
      magnitude = grid_t'(coefficient[22:0]);
      exponent = -149;
    end else begin
      magnitude = grid_t'({1'b1, coefficient[22:0]});
      exponent = int'(coefficient[30:23]) - 150;
    end

    if (scaled) begin
      offset_magnitude = offset[18] ? 19'(-offset) : offset;
      magnitude = magnitude * grid_t'(offset_magnitude);
      shift = exponent + GRID_SHIFT - 4;
    end else begin
      shift = exponent + GRID_SHIFT;
    end
    return magnitude << shift;
  endfunction

  function automatic grid_t signed_term(input logic [31:0] coefficient, input logic [18:0] offset,
                                        input bit scaled);
    grid_t magnitude;
    bit negative;
    magnitude = grid_magnitude(coefficient, offset, scaled);
    negative = coefficient[31] ^ (scaled && offset[18]);
    return negative ? -magnitude : magnitude;
  endfunction

  // Round a positive grid value below one to binary32, nearest even
  function automatic logic [31:0] round_to_single(input grid_t sum);
    int top;
    int shift;
    grid_t quotient;
    grid_t remainder;
    grid_t half;
    logic [31:0] bits;

    top = 0;
    for (int i = GRID_SHIFT - 1; i >= 0; i--) begin
      if (sum[i] && top == 0) top = i;
    end

    // Subnormals share the quantum of the smallest normal binade
    shift = (top >= 27) ? top - 23 : 4;
    quotient = sum >> shift;
    remainder = sum & ((grid_t'(1) << shift) - grid_t'(1));
    half = grid_t'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + grid_t'(1);

    // A carry out of the significand moves into the exponent field by itself
    bits = 32'(shift - 4) << 23;
    bits = bits + quotient[31:0];
    return bits;
  endfunction

  function automatic logic [31:0] evaluate(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                           input logic [18:0] dx, input logic [18:0] dy);
    bit positive_infinity;
    bit negative_infinity;
    grid_t sum;
    logic [31:0] rounded;

    if (is_nan(a) || is_nan(b) || is_nan(c)) return 32'd0;
    if (is_infinite(a) && dx == 19'd0) return 32'd0;
    if (is_infinite(b) && dy == 19'd0) return 32'd0;

    positive_infinity = 1'b0;
    negative_infinity = 1'b0;
    if (is_infinite(a)) begin
      if (a[31] ^ dx[18]) negative_infinity = 1'b1;
      else positive_infinity = 1'b1;
    end
    if (is_infinite(b)) begin
      if (b[31] ^ dy[18]) negative_infinity = 1'b1;
      else positive_infinity = 1'b1;
    end
    if (is_infinite(c)) begin
      if (c[31]) negative_infinity = 1'b1;
      else positive_infinity = 1'b1;
    end
    if (positive_infinity && negative_infinity) return 32'd0;
    if (positive_infinity) return DEPTH_ONE;
    if (negative_infinity) return 32'd0;

    sum = signed_term(c, 19'd0, 1'b0) + signed_term(a, dx, 1'b1) + signed_term(b, dy, 1'b1);

    // Clamp on the sign, so that -0 and every negative sum store +0
    if (sum[SUM_WIDTH-1] || sum == grid_t'(0)) return 32'd0;
    if (sum >= (grid_t'(1) << GRID_SHIFT)) return DEPTH_ONE;
    rounded = round_to_single(sum);
    return (rounded >= DEPTH_ONE) ? DEPTH_ONE : rounded;
  endfunction

  // Four sample depths of a quad, sample k at bits [32k+31:32k]
  function automatic logic [127:0] quad_depths(input logic [127:0] plane, input logic [12:0] qx,
                                               input logic [12:0] qy);
    logic [127:0] depths;
    logic [13:0] px;
    logic [13:0] py;
    for (int k = 0; k < 4; k++) begin
      px = {qx, k[0]};
      py = {qy, k[1]};
      depths[32*k +: 32] = evaluate(plane_a(plane), plane_b(plane), plane_c(plane),
                                    sample_offset(px, plane_origin_x(plane)),
                                    sample_offset(py, plane_origin_y(plane)));
    end
    return depths;
  endfunction

  // Depth test
  function automatic bit depth_test(input logic [2:0] func, input logic [31:0] new_depth,
                                    input logic [31:0] stored);
    case (func)
      3'd0: return 1'b0;
      3'd1: return new_depth < stored;
      3'd2: return new_depth == stored;
      3'd3: return new_depth <= stored;
      3'd4: return new_depth > stored;
      3'd5: return new_depth != stored;
      3'd6: return new_depth >= stored;
      default: return 1'b1;
    endcase
  endfunction

  // Samples that passed in one result beat, over the valid lanes
  function automatic int beat_samples_passed(input logic [3:0] valid, input logic [15:0] mask);
    int count;
    count = 0;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (valid[l] && mask[4*l + b]) count++;
      end
    end
    return count;
  endfunction

  function automatic void word_bounds(input logic [127:0] word, output logic [31:0] zmin,
                                      output logic [31:0] zmax);
    zmin = word[31:0];
    zmax = word[31:0];
    for (int k = 1; k < 4; k++) begin
      if (word[32*k +: 32] < zmin) zmin = word[32*k +: 32];
      if (word[32*k +: 32] > zmax) zmax = word[32*k +: 32];
    end
  endfunction

  // Depth buffer in link order

  class zrop_depth_model;
    logic [127:0]  plane [128];
    bit            plane_known [128];
    logic [2047:0] line [logic [21:0]];

    function new();
      forget_planes();
    endfunction

    function void forget_planes();
      for (int s = 0; s < 128; s++) begin
        plane[s] = '0;
        plane_known[s] = 1'b0;
      end
    endfunction

    function void load_plane(input logic [6:0] slot, input logic [127:0] value);
      plane[slot] = value;
      plane_known[slot] = 1'b1;
    endfunction

    function bit has_line(input logic [21:0] key);
      return line.exists(key);
    endfunction

    function void set_line(input logic [21:0] key, input logic [2047:0] value);
      line[key] = value;
    endfunction

    function logic [2047:0] get_line(input logic [21:0] key);
      return line[key];
    endfunction

    function void clear_lines();
      line.delete();
    endfunction

    function logic [127:0] read_word(input logic [12:0] qx, input logic [12:0] qy);
      logic [2047:0] value;
      value = line[line_key_of(qx, qy)];
      return value[128*word_of(qx, qy) +: 128];
    endfunction

    // Test one covered quad against the buffer and apply its update
    function quad_outcome_t test_quad(input logic [6:0] slot, input logic [2:0] func,
                                      input logic [12:0] qx, input logic [12:0] qy,
                                      input logic [3:0] coverage);
      quad_outcome_t outcome;
      logic [21:0] key;
      logic [2047:0] value;
      logic [127:0] stored;
      logic [127:0] fresh;
      logic [127:0] merged;
      logic [3:0] word;

      key = line_key_of(qx, qy);
      word = word_of(qx, qy);
      value = line[key];
      stored = value[128*word +: 128];
      fresh = quad_depths(plane[slot], qx, qy);

      merged = stored;
      for (int k = 0; k < 4; k++) begin
        outcome.mask[k] = coverage[k] && depth_test(func, fresh[32*k +: 32], stored[32*k +: 32]);
        if (outcome.mask[k]) merged[32*k +: 32] = fresh[32*k +: 32];
      end

      outcome.update = plane_write_enable(plane[slot]) && outcome.mask != 4'd0;
      word_bounds(merged, outcome.zmin, outcome.zmax);
      if (outcome.update) begin
        value[128*word +: 128] = merged;
        line[key] = value;
      end
      return outcome;
    endfunction
  endclass

endpackage
