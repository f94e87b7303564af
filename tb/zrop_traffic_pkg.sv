// Quad traffic generator

package zrop_traffic_pkg;
  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;

  localparam int SHAPE_2X2 = 0;
  localparam int SHAPE_4X1 = 1;
  localparam int SHAPE_1X4 = 2;

  localparam int FUNC_REVERSED_Z = 0;
  localparam int FUNC_UNIFORM = 1;

  class zrop_traffic;
    zrop_random random;
    beat_t beats[$];

    // Settings
    int func_policy;
    int write_percent;
    int special_percent;
    int steep_percent;
    int partial_percent;
    int empty_quad_percent;
    int primitive_min;
    int primitive_max;
    int gap;
    bit load_every_beat;
    bit measure;
    bit fixed_slot_enable;
    logic [6:0] fixed_slot;

    // Current primitive
    int primitive_left;
    logic [6:0] primitive_slot;
    logic [2:0] primitive_func;
    logic [127:0] primitive_plane;
    logic [6:0] next_slot;

    function new(input int unsigned seed);
      random = new(seed);
      func_policy = FUNC_REVERSED_Z;
      write_percent = 90;
      special_percent = 0;
      steep_percent = 5;
      partial_percent = 0;
      empty_quad_percent = 0;
      primitive_min = 1;
      primitive_max = 12;
      gap = 0;
      load_every_beat = 1'b0;
      measure = 1'b0;
      fixed_slot_enable = 1'b0;
      fixed_slot = 7'd0;
      primitive_left = 0;
      primitive_slot = 7'd0;
      primitive_func = 3'd0;
      primitive_plane = '0;
      next_slot = 7'd0;
    endfunction

    // Depth values and planes

    // One draw per statement keeps the sequence the same in every simulator
    function logic [31:0] unit_depth();
      logic [22:0] mantissa;
      logic half;
      int choice;
      choice = int'(random.below(8));
      half = random.coin();
      mantissa = random.mantissa();
      case (choice)
        0: return {1'b0, 8'd124, mantissa};
        1: return {1'b0, 8'd125, mantissa};
        default: return {1'b0, 7'h3F, half, mantissa};
      endcase
    endfunction

    function logic [31:0] slope(input int low_exponent, input int high_exponent);
      logic sign;
      logic [7:0] exponent;
      sign = random.coin();
      exponent = 8'(random.range(low_exponent, high_exponent));
      return {sign, exponent, random.mantissa()};
    endfunction

    function logic [31:0] special_value();
      logic sign;
      logic [7:0] exponent;
      sign = random.coin();
      exponent = 8'(random.range(130, 200));
      case (random.below(10))
        0: return 32'h7F80_0000;
        1: return 32'hFF80_0000;
        2: return 32'h7FC0_0000;
        3: return 32'hFF80_0001;
        4: return {sign, 8'd0, random.mantissa()};
        5: return 32'h8000_0000;
        6: return 32'h0000_0000;
        7: return 32'h7F7F_FFFF;
        8: return 32'h3F80_0000;
        default: return {sign, exponent, random.mantissa()};
      endcase
    endfunction

    function logic [127:0] make_plane(input int pixel_x, input int pixel_y, input bit write_enable);
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [13:0] origin_x;
      logic [13:0] origin_y;

      a = slope(100, 114);
      b = slope(100, 114);
      c = unit_depth();
      if (random.chance(steep_percent)) begin
        a = slope(114, 124);
        b = slope(114, 124);
      end
      if (random.chance(special_percent)) begin
        case (random.below(3))
          0: a = special_value();
          1: b = special_value();
          default: c = special_value();
        endcase
      end
      origin_x = 14'(pixel_x + random.range(-24, 24));
      origin_y = 14'(pixel_y + random.range(-24, 24));
      return {3'b000, write_enable, origin_y, origin_x, c, b, a};
    endfunction

    function logic [127:0] flat_plane(input logic [31:0] depth, input bit write_enable);
      return {3'b000, write_enable, 14'd0, 14'd0, depth, 32'd0, 32'd0};
    endfunction

    function logic [2:0] pick_func();
      if (func_policy == FUNC_UNIFORM) return 3'(random.below(8));
      case (random.below(20))
        0: return 3'd0;
        1: return 3'd1;
        2: return 3'd2;
        3: return 3'd3;
        4: return 3'd5;
        5, 6: return 3'd7;
        7, 8, 9, 10, 11, 12: return 3'd6;
        default: return 3'd4;
      endcase
    endfunction

    function logic [6:0] take_slot();
      if (fixed_slot_enable) return fixed_slot;
      next_slot = next_slot + 7'd1;
      return next_slot;
    endfunction

    function logic [3:0] pick_coverage();
      logic [3:0] value;
      if (random.chance(empty_quad_percent)) return 4'd0;
      if (!random.chance(partial_percent)) return 4'hF;
      value = 4'(random.below(15)) + 4'd1;
      return value;
    endfunction

    // Start a beat, opening a new primitive when the last one is used up
    function beat_t open_beat(input int qx, input int qy);
      beat_t beat;
      beat = '0;
      if (primitive_left == 0 || load_every_beat) begin
        primitive_slot = take_slot();
        primitive_func = pick_func();
        primitive_plane = make_plane(2 * qx, 2 * qy, random.chance(write_percent));
        primitive_left = random.range(primitive_min, primitive_max);
        beat.load = 1'b1;
        beat.plane = primitive_plane;
      end else begin
        beat.plane = 128'(random.next());
      end
      primitive_left--;
      beat.slot = primitive_slot;
      beat.func = primitive_func;
      beat.gap = 8'(gap);
      beat.measure = measure;
      return beat;
    endfunction

    function void end_primitive();
      primitive_left = 0;
    endfunction

    function void set_quad(inout beat_t beat, input int index, input int qx, input int qy,
                           input logic [3:0] coverage);
      beat.qx[13*index +: 13] = 13'(qx);
      beat.qy[13*index +: 13] = 13'(qy);
      beat.cov[4*index +: 4] = coverage;
    endfunction

    // Stamps and walks

    function int shape_width(input int shape);
      return (shape == SHAPE_2X2) ? 2 : (shape == SHAPE_4X1) ? 4 : 1;
    endfunction

    function int shape_height(input int shape);
      return (shape == SHAPE_2X2) ? 2 : (shape == SHAPE_4X1) ? 1 : 4;
    endfunction

    function void stamp(input int shape, input int qx, input int qy);
      beat_t beat;
      int x;
      int y;
      beat = open_beat(qx, qy);
      for (int i = 0; i < 4; i++) begin
        case (shape)
          SHAPE_2X2: begin
            x = qx + (i & 1);
            y = qy + (i >> 1);
          end
          SHAPE_4X1: begin
            x = qx + i;
            y = qy;
          end
          default: begin
            x = qx;
            y = qy + i;
          end
        endcase
        set_quad(beat, i, x, y, pick_coverage());
      end
      beats.push_back(beat);
    endfunction

    // Serpentine walk of aligned stamps over a rectangle of quads
    function int walk(input int shape, input int x0, input int y0, input int width, input int height,
                      input bit column_major);
      int columns;
      int rows;
      int count;
      int column;
      columns = width / shape_width(shape);
      rows = height / shape_height(shape);
      count = 0;
      if (!column_major) begin
        for (int r = 0; r < rows; r++) begin
          for (int c = 0; c < columns; c++) begin
            column = (r % 2 == 0) ? c : columns - 1 - c;
            stamp(shape, x0 + column * shape_width(shape), y0 + r * shape_height(shape));
            count++;
          end
        end
      end else begin
        for (int c = 0; c < columns; c++) begin
          for (int r = 0; r < rows; r++) begin
            column = (c % 2 == 0) ? r : rows - 1 - r;
            stamp(shape, x0 + c * shape_width(shape), y0 + column * shape_height(shape));
            count++;
          end
        end
      end
      return count;
    endfunction

    // A stamp of random shape at a random aligned place in a rectangle
    function void random_stamp(input int x0, input int y0, input int width, input int height);
      int shape;
      int x;
      int y;
      shape = int'(random.below(3));
      x = x0 + shape_width(shape) * int'(random.below(width / shape_width(shape)));
      y = y0 + shape_height(shape) * int'(random.below(height / shape_height(shape)));
      stamp(shape, x, y);
    endfunction

    // A beat built quad by quad; unused quads carry no coverage
    function beat_t custom_beat(input logic [6:0] slot, input logic [2:0] func, input bit load,
                                input logic [127:0] plane);
      beat_t beat;
      int x;
      int y;
      beat = '0;
      beat.slot = slot;
      beat.func = func;
      beat.load = load;
      beat.plane = plane;
      beat.gap = 8'(gap);
      beat.measure = measure;
      for (int i = 0; i < 4; i++) begin
        x = int'(random.below(8192));
        y = int'(random.below(8192));
        set_quad(beat, i, x, y, 4'd0);
      end
      return beat;
    endfunction

    function void push(input beat_t beat);
      beats.push_back(beat);
    endfunction
  endclass

endpackage
