// Testbench types and helpers

package zrop_tb_pkg;
  import zrop_ref_pkg::*;

  // Register offsets
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_BASE = 8'h08;
  localparam logic [7:0] REG_PITCH = 8'h0C;
  localparam logic [7:0] REG_COMMAND = 8'h10;
  localparam logic [7:0] REG_QUADS = 8'h14;
  localparam logic [7:0] REG_HITS = 8'h18;
  localparam logic [7:0] REG_MISSES = 8'h1C;
  localparam logic [7:0] REG_EVICTIONS = 8'h20;
  localparam logic [7:0] REG_SAMPLES_PASSED = 8'h24;

  // Edges from the first that samples a reset low to the one at which every flop of its domain has
  // loaded its reset value
  // rst_n passes the two flops of u_core_sync, then tile_rst_n and the tile's own input register, so the
  // tile's flops load at the fifth clk edge (the top's, behind core_rst_n, at the fourth) however short
  // the reset is. The core ports still make transfers from the state before the reset up to the fourth
  // edge and are idle from the fifth. presetn passes the two flops of u_apb_sync, so the APB flops load
  // at the third pclk edge. The testbench judges no output of a domain before a first reset this long.
  localparam int CORE_RESET_EDGES = 5;
  localparam int APB_RESET_EDGES = 3;

  // Edges that sample rst_n high again through which every core port is still idle
  // core_rst_n rises three edges after the synchronizer output, so the top's flops load their reset
  // value up to the fifth of these edges and the ports show nothing before the seventh.
  localparam int CORE_IDLE_AFTER_EDGES = 6;

  // One beat of the quad link, with the idle cycles the driver leaves ahead of it
  typedef struct packed {
    logic         measure;
    logic [7:0]   gap;
    logic [6:0]   slot;
    logic [2:0]   func;
    logic         load;
    logic [127:0] plane;
    logic [51:0]  qx;
    logic [51:0]  qy;
    logic [15:0]  cov;
  } beat_t;

  // Error reporting

  int unsigned error_count = 0;
  int unsigned error_limit = 1;

  function automatic void bench_error(input string message);
    error_count++;
    $display("ERROR at %0.3f ns: %s", $realtime / 1ns, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL");
      $error("%s", message);
      $finish;
    end
  endfunction

  // Repeatable random numbers, the same in every simulator
  class zrop_random;
    logic [63:0] state;

    function new(input int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 64'd0) state = 64'd1;
      void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0) return 0;
      return next() % limit;
    endfunction

    function int range(input int low, input int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit chance(input int percent);
      return int'(below(100)) < percent;
    endfunction

    function logic [22:0] mantissa();
      logic [31:0] value;
      value = next();
      return value[22:0];
    endfunction

    function logic coin();
      logic [31:0] value;
      value = next();
      return value[31];
    endfunction
  endclass

  // Patterns for ready inputs and read data gaps
  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_PULSE,
    READY_LONG,
    READY_MIXED,
    READY_ANSWER
  } ready_mode_t;

  class zrop_ready_pattern;
    ready_mode_t mode;
    ready_mode_t current;
    int percent;
    int run_left;
    bit run_level;
    int mixed_left;
    bit answered;
    zrop_random random;

    function new(input int unsigned seed);
      random = new(seed);
      mode = READY_ALWAYS;
      current = READY_ALWAYS;
      percent = 50;
      run_left = 0;
      run_level = 1'b0;
      mixed_left = 0;
      answered = 1'b0;
    endfunction

    function void set(input ready_mode_t value, input int chance_percent = 50);
      mode = value;
      current = value;
      percent = chance_percent;
      run_left = 0;
      mixed_left = 0;
      answered = 1'b0;
    endfunction

    // valid is the link's valid as this edge samples it
    function bit next(input bit valid = 1'b0);
      if (mode == READY_MIXED) begin
        if (mixed_left == 0) begin
          mixed_left = random.range(100, 400);
          case (random.below(4))
            0: current = READY_RANDOM;
            1: current = READY_PULSE;
            2: current = READY_LONG;
            default: current = READY_ALWAYS;
          endcase
          run_left = 0;
        end
        mixed_left--;
      end

      case (current)
        READY_ALWAYS: return 1'b1;
        READY_NEVER: return 1'b0;
        READY_ANSWER: begin
          // High for one cycle after each edge that samples valid without ready
          answered = valid && !answered;
          return answered;
        end
        READY_RANDOM: return random.chance(percent);
        READY_PULSE: begin
          // One-cycle highs between lows of one to six cycles
          if (run_left == 0) begin
            run_left = random.range(2, 7);
            return 1'b1;
          end
          run_left--;
          return 1'b0;
        end
        default: begin
          // Long highs with shorter lows between them
          if (run_left == 0) begin
            run_level = !run_level;
            run_left = run_level ? random.range(20, 200) : random.range(4, 60);
          end
          run_left--;
          return run_level;
        end
      endcase
    endfunction
  endclass

  // Initial image of the depth surface: valid depths, mostly in [0.25, 1)
  function automatic logic [31:0] pattern_depth(input logic [31:0] address, input int sample);
    logic [31:0] hash;
    hash = address ^ (32'(sample) * 32'h9E37_79B9);
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB_352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846C_A68B;
    hash = hash ^ (hash >> 16);
    case (hash[3:0])
      4'd0: return 32'd0;
      4'd1: return DEPTH_ONE;
      4'd2: return {9'd0, hash[26:4]};
      4'd3: return {2'b00, 3'b111, hash[26:0]} & 32'h3F7F_FFFF;
      default: return 32'h3E80_0000 + {8'd0, hash[31:8]};
    endcase
  endfunction

  function automatic logic [255:0] pattern_beat(input logic [31:0] address);
    logic [255:0] beat;
    for (int word = 0; word < 2; word++) begin
      for (int k = 0; k < 4; k++) begin
        beat[128*word + 32*k +: 32] = pattern_depth(address + 32'(16 * word), k);
      end
    end
    return beat;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic int popcount4(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

endpackage
