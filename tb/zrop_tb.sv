// Top-level testbench

// Each test task is compiled as a function of its own (no_inline_task), since
// the simulator's compiler otherwise inlines every test and helper into one
// function of 150,000 lines that takes over half an hour to compile. The tests
// drive and read this module's variables, which that warning (IMPURE) is
// about; their logs are the same with and without the pragma.
/* verilator lint_off IMPURE */
module zrop_tb;
  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;
  import zrop_traffic_pkg::*;
  import zrop_scoreboard_pkg::*;

  localparam int QUIET_LIMIT = 60000;
  localparam int BOUND_QUIET_EDGES = 64;

  // Rated pclk period, and the one near the clk period that apb_core_reset also runs at
  localparam int PCLK_RATED_PS = 5000;
  localparam int PCLK_NEAR_CLK_PS = 1013;

  // A rectangle of 4x4 regions fills every tile's 16 cache lines exactly
  localparam int AREA_X = 1024;
  localparam int AREA_Y = 512;
  localparam int AREA_WIDTH = 64;
  localparam int AREA_HEIGHT = 32;

  // Clocks, resets and scan
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // Quad link
  logic         quad_valid;
  logic         quad_ready;
  logic [6:0]   quad_slot;
  logic [2:0]   quad_func;
  logic         quad_load;
  logic [127:0] quad_plane;
  logic [51:0]  quad_qx;
  logic [51:0]  quad_qy;
  logic [15:0]  quad_cov;

  // Result link
  logic [3:0]   res_valid;
  logic [15:0]  res_mask;
  logic [51:0]  res_qx;
  logic [51:0]  res_qy;
  logic [27:0]  res_slot;
  logic         res_ready;

  // Memory links
  logic         mem_rq_valid;
  logic         mem_rq_ready;
  logic [31:0]  mem_rq_addr;
  logic [3:0]   mem_rq_id;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [255:0] mem_rd_data;
  logic [3:0]   mem_rd_id;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [31:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;

  // Bound port
  logic         zcull_valid;
  logic         zcull_ready;
  logic [10:0]  zcull_bx;
  logic [10:0]  zcull_by;
  logic [31:0]  zcull_zmin;
  logic [31:0]  zcull_zmax;

  // APB
  logic [7:0]   apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  zrop dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_slot    (quad_slot),
    .quad_func    (quad_func),
    .quad_load    (quad_load),
    .quad_plane   (quad_plane),
    .quad_qx      (quad_qx),
    .quad_qy      (quad_qy),
    .quad_cov     (quad_cov),
    .res_valid    (res_valid),
    .res_mask     (res_mask),
    .res_qx       (res_qx),
    .res_qy       (res_qy),
    .res_slot     (res_slot),
    .res_ready    (res_ready),
    .mem_rq_valid (mem_rq_valid),
    .mem_rq_ready (mem_rq_ready),
    .mem_rq_addr  (mem_rq_addr),
    .mem_rq_id    (mem_rq_id),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_ready (mem_rd_ready),
    .mem_rd_data  (mem_rd_data),
    .mem_rd_id    (mem_rd_id),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data),
    .zcull_valid  (zcull_valid),
    .zcull_ready  (zcull_ready),
    .zcull_bx     (zcull_bx),
    .zcull_by     (zcull_by),
    .zcull_zmin   (zcull_zmin),
    .zcull_zmax   (zcull_zmax),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr)
  );

  zrop_mem_model u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_rq_valid (mem_rq_valid),
    .mem_rq_ready (mem_rq_ready),
    .mem_rq_addr  (mem_rq_addr),
    .mem_rq_id    (mem_rq_id),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_ready (mem_rd_ready),
    .mem_rd_data  (mem_rd_data),
    .mem_rd_id    (mem_rd_id),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data)
  );

  zrop_apb_master u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr)
  );

  // Run settings and helpers
  string test_name;
  int unsigned seed;
  real period_ns;
  int pclk_period_ps;
  int pclk_shift_ps;
  int watchdog_extra_us = 0;
  zrop_traffic traffic;
  zrop_scoreboard sb;
  zrop_random random;
  zrop_ready_pattern result_ready;
  zrop_ready_pattern bound_ready;

  // Configuration the core holds
  logic [31:0] cfg_base;
  logic [31:0] cfg_pitch;

  // Monitor state
  longint edge_number;
  int core_low_edges;
  int core_high_edges;
  int core_reset_age;
  int apb_low_edges;
  bit core_reset_seen;
  bit monitors_on;
  bit link_noise;
  bit offering;
  int gap_count;
  beat_t current_beat;
  longint lane_shown[4];
  bit lane_fresh[4];
  int read_beat_index;
  longint last_report_edge;
  longint beats_taken;
  longint quad_stalls;
  longint result_beats;
  longint result_lanes;
  real measure_start_ns;
  real measure_end_ns;

  // Outputs offered but not taken at the last edge
  logic [3:0] held_res_valid;
  logic [51:0] held_res_qx;
  logic [51:0] held_res_qy;
  logic [27:0] held_res_slot;
  logic [15:0] held_res_mask;
  bit held_zcull;
  logic [85:0] held_zcull_data;
  bit held_request;
  logic [35:0] held_request_data;
  bit held_write;
  logic [287:0] held_write_data;

  // Line of the last write beat of each tile
  logic [23:0] written_line[8];

  // Read requests of each tile
  longint tile_reads[8];

  // Counter bases and read id epoch since the last core reset
  longint requests_base;
  longint lines_base;
  int last_epoch;
  int resets_since_request;

  // Idle window for the clock gate checks that the assertion build binds in
  bit gate_watch;
  int gates_watched;

  // Reads of SAMPLES_PASSED judged by their window
  int window_reads;
  int window_moved;
  int window_later;
  int window_refused;

  // Last read of SAMPLES_PASSED after idle since the last core reset
  bit query_open;
  logic [31:0] query_value;
  longint query_count;

  // Clocks

  task automatic wait_ps(input int amount);
    if (amount[12]) #4096ps;
    if (amount[11]) #2048ps;
    if (amount[10]) #1024ps;
    if (amount[9]) #512ps;
    if (amount[8]) #256ps;
    if (amount[7]) #128ps;
    if (amount[6]) #64ps;
    if (amount[5]) #32ps;
    if (amount[4]) #16ps;
    if (amount[3]) #8ps;
    if (amount[2]) #4ps;
    if (amount[1]) #2ps;
    if (amount[0]) #1ps;
  endtask

  // Use fixed delays at the specified period and build any other from powers of two
  initial begin
    int period_ps;
    int high_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      if (period_ps == 889) begin
        #444ps clk = 1'b1;
        #445ps clk = 1'b0;
      end else begin
        wait_ps(high_ps);
        clk = 1'b1;
        wait_ps(period_ps - high_ps);
        clk = 1'b0;
      end
    end
  end

  // Keep the specified pclk waveform at the rated period. A test can set another period, which takes
  // effect from the next low phase, and a shift stretches one low phase, which moves pclk against clk.
  initial begin
    int shift_ps;
    pclk = 1'b0;
    pclk_shift_ps = 0;
    pclk_period_ps = PCLK_RATED_PS;
    #1300ps;
    forever begin
      if (pclk_period_ps == PCLK_RATED_PS && pclk_shift_ps == 0) begin
        #2500ps pclk = 1'b1;
        #2500ps pclk = 1'b0;
      end else begin
        shift_ps = pclk_shift_ps;
        pclk_shift_ps = 0;
        wait_ps(pclk_period_ps - pclk_period_ps / 2 + shift_ps);
        pclk = 1'b1;
        wait_ps(pclk_period_ps / 2);
        pclk = 1'b0;
      end
    end
  end

  // Start-up values
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quad_valid = 1'b0;
    quad_slot = '0;
    quad_func = '0;
    quad_load = 1'b0;
    quad_plane = '0;
    quad_qx = '0;
    quad_qy = '0;
    quad_cov = '0;
    res_ready = 1'b1;
    zcull_ready = 1'b1;
    edge_number = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_age = 0;
    apb_low_edges = 0;
    core_reset_seen = 1'b0;
    monitors_on = 1'b0;
    link_noise = 1'b0;
    offering = 1'b0;
    gap_count = 0;
    current_beat = '0;
    read_beat_index = 0;
    last_report_edge = 0;
    beats_taken = 0;
    quad_stalls = 0;
    result_beats = 0;
    result_lanes = 0;
    measure_start_ns = 0.0;
    measure_end_ns = 0.0;
    held_res_valid = '0;
    held_res_qx = '0;
    held_res_qy = '0;
    held_res_slot = '0;
    held_res_mask = '0;
    held_zcull = 1'b0;
    held_zcull_data = '0;
    held_request = 1'b0;
    held_request_data = '0;
    held_write = 1'b0;
    held_write_data = '0;
    for (int t = 0; t < 8; t++) written_line[t] = '1;
    for (int t = 0; t < 8; t++) tile_reads[t] = 0;
    requests_base = 0;
    lines_base = 0;
    last_epoch = -1;
    resets_since_request = 0;
    gate_watch = 1'b0;
    gates_watched = 0;
    window_reads = 0;
    window_moved = 0;
    window_later = 0;
    window_refused = 0;
    query_open = 1'b0;
    query_value = '0;
    query_count = 0;
    cfg_base = '0;
    cfg_pitch = '0;
    for (int i = 0; i < 4; i++) begin
      lane_shown[i] = 0;
      lane_fresh[i] = 1'b1;
    end
  end

  // Progress lines carry the simulation time
  function automatic void progress(input string text);
    $display("zrop_tb %0.1f ns: %s", $realtime / 1ns, text);
  endfunction

  // Monitors

  // A line enters the reference at its first use since a reset or an invalidate.
  // The design holds no copy of it then, so memory holds the current depths.
  function automatic void take_beat(input beat_t beat);
    logic [12:0] qx;
    logic [12:0] qy;
    logic [21:0] key;
    for (int i = 0; i < 4; i++) begin
      if (beat.cov[4*i +: 4] == 4'd0) continue;
      qx = beat.qx[13*i +: 13];
      qy = beat.qy[13*i +: 13];
      key = line_key_of(qx, qy);
      if (!sb.model.has_line(key)) sb.model.set_line(key, u_memory.peek_line(line_address(cfg_base, cfg_pitch, key)));
    end
    if (beat.measure) begin
      if (sb.measure_beats == 0) measure_start_ns = $realtime / 1ns;
      measure_end_ns = $realtime / 1ns;
    end
    sb.accept_beat(beat, edge_number);
    beats_taken++;
  endfunction

  function automatic void check_reset_quiet();
    if (quad_ready !== 1'b0) bench_error("quad_ready is not 0 while the core is in reset");
    if (res_valid !== 4'd0) bench_error("res_valid is not 0 while the core is in reset");
    if (mem_rq_valid !== 1'b0) bench_error("mem_rq_valid is not 0 while the core is in reset");
    if (mem_rd_ready !== 1'b0) bench_error("mem_rd_ready is not 0 while the core is in reset");
    if (mem_wr_valid !== 1'b0) bench_error("mem_wr_valid is not 0 while the core is in reset");
    if (zcull_valid !== 1'b0) bench_error("zcull_valid is not 0 while the core is in reset");
  endfunction

  function automatic void monitor_results(input bit withdrawn);
    logic [3:0] valid;
    valid = res_valid;

    // Offered lanes are held until taken
    if (!withdrawn) begin
      for (int i = 0; i < 4; i++) begin
        if (held_res_valid[i] && (valid[i] !== 1'b1 || res_qx[13*i +: 13] !== held_res_qx[13*i +: 13] ||
                                  res_qy[13*i +: 13] !== held_res_qy[13*i +: 13] ||
                                  res_slot[7*i +: 7] !== held_res_slot[7*i +: 7] ||
                                  res_mask[4*i +: 4] !== held_res_mask[4*i +: 4]))
          bench_error($sformatf("result lane %0d changed before it was taken", i));
      end
    end

    for (int i = 0; i < 4; i++) begin
      if (valid[i] !== 1'b1) begin
        lane_fresh[i] = 1'b1;
      end else if (lane_fresh[i]) begin
        lane_shown[i] = edge_number - 1;
        lane_fresh[i] = 1'b0;
        if ($isunknown({res_qx[13*i +: 13], res_qy[13*i +: 13], res_slot[7*i +: 7], res_mask[4*i +: 4]}))
          bench_error($sformatf("result lane %0d is valid with unknown bits", i));
      end
    end

    if (res_ready) begin
      if (valid != 4'd0) begin
        result_beats++;
        result_lanes += longint'(popcount4(valid));
        sb.take_results(valid, res_qx, res_qy, res_slot, res_mask, lane_shown);
        sb.count_passed(valid, res_mask, now_ps());
        for (int i = 0; i < 4; i++) begin
          if (valid[i]) lane_fresh[i] = 1'b1;
        end
      end
      held_res_valid = '0;
    end else begin
      sb.res_ready_low_edge = edge_number;
      held_res_valid = valid;
      held_res_qx = res_qx;
      held_res_qy = res_qy;
      held_res_slot = res_slot;
      held_res_mask = res_mask;
    end
    sb.watch_results(edge_number, res_ready, valid != 4'd0);
  endfunction

  function automatic void monitor_bounds(input bit withdrawn);
    if (!withdrawn && held_zcull && (zcull_valid !== 1'b1 || {zcull_bx, zcull_by, zcull_zmin, zcull_zmax} !== held_zcull_data))
      bench_error("bound report changed before it was taken");
    held_zcull = 1'b0;
    if (zcull_valid === 1'b1) begin
      if ($isunknown({zcull_bx, zcull_by, zcull_zmin, zcull_zmax})) bench_error("bound report with unknown bits");
      if (zcull_ready) begin
        sb.take_report(zcull_bx, zcull_by, zcull_zmin, zcull_zmax);
        last_report_edge = edge_number;
      end else begin
        held_zcull = 1'b1;
        held_zcull_data = {zcull_bx, zcull_by, zcull_zmin, zcull_zmax};
      end
    end
    if (!zcull_ready) sb.bound_ready_low_edge = edge_number;
    sb.serve_bound(edge_number, zcull_ready);
  endfunction

  function automatic void monitor_memory(input bit withdrawn);
    logic [2:0] tile;

    // Requests and writes are held until taken
    if (!withdrawn && held_request && (mem_rq_valid !== 1'b1 || {mem_rq_addr, mem_rq_id} !== held_request_data))
      bench_error("read request changed before it was taken");
    if (!withdrawn && held_write && (mem_wr_valid !== 1'b1 || {mem_wr_addr, mem_wr_data} !== held_write_data))
      bench_error("write beat changed before it was taken");
    held_request = mem_rq_valid === 1'b1 && !mem_rq_ready;
    held_request_data = {mem_rq_addr, mem_rq_id};
    held_write = mem_wr_valid === 1'b1 && !mem_wr_ready;
    held_write_data = {mem_wr_addr, mem_wr_data};

    if (mem_rq_valid === 1'b1 && mem_rq_ready) begin
      if ($isunknown({mem_rq_addr, mem_rq_id})) bench_error("read request with unknown bits");
      tile = mem_rq_id[2:0];
      sb.take_request(tile, mem_rq_addr, cfg_base, cfg_pitch);
      sb.reads_outstanding[tile]++;
      tile_reads[tile]++;

      // The id's epoch changes at each release of the core reset
      if (last_epoch >= 0 && resets_since_request > 0 &&
          int'(mem_rq_id[3]) != (last_epoch ^ (resets_since_request % 2)))
        bench_error($sformatf("read id epoch %0d after %0d core resets, the last one before was %0d",
                              mem_rq_id[3], resets_since_request, last_epoch));
      last_epoch = int'(mem_rq_id[3]);
      resets_since_request = 0;
    end

    if (mem_rd_valid && mem_rd_ready === 1'b1) begin
      tile = mem_rd_id[2:0];
      read_beat_index++;
      if (read_beat_index == 8) begin
        read_beat_index = 0;
        if (sb.reads_outstanding[tile] > 0) sb.reads_outstanding[tile]--;
      end
    end

    if (mem_wr_valid === 1'b1 && mem_wr_ready) begin
      if ($isunknown({mem_wr_addr, mem_wr_data})) bench_error("write beat with unknown bits");
      written_line[mem_wr_addr[10:8]] = mem_wr_addr[31:8];
    end
  endfunction

  always @(posedge clk) begin
    int previous_low;
    bit reset_quiet;
    bit withdrawn;
    logic [31:0] noise;
    logic [31:0] noise_x;
    logic [31:0] noise_y;
    logic [127:0] noise_plane;

    edge_number++;

    // Count the edges of a core reset from the first that samples rst_n low
    previous_low = core_low_edges;
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges <= CORE_IDLE_AFTER_EDGES) core_high_edges++;
    end
    if (core_low_edges == 1) core_reset_age = 1;
    else if (core_reset_age > 0 && core_reset_age <= CORE_RESET_EDGES) core_reset_age++;

    // Forget the block's state at the edge after the one at which it dropped it
    // Transfers up to the fourth edge still come from before the reset, however short the reset was,
    // and this edge has none, so the order against the memory model's own edge does not matter.
    if (core_reset_age == CORE_RESET_EDGES) core_reset_taken();

    // Ports idle from the fifth edge until the release has passed the synchronizer and core_rst_n
    reset_quiet = core_reset_age >= CORE_RESET_EDGES && core_high_edges <= CORE_IDLE_AFTER_EDGES;
    withdrawn = core_reset_age == CORE_RESET_EDGES;
    if (reset_quiet) check_reset_quiet();

    // Judge the core's links only after a whole reset, because the start state means nothing
    if (core_low_edges == 0 && previous_low >= CORE_RESET_EDGES) begin
      core_reset_seen = 1'b1;
      sb.reset_seen = 1'b1;
    end

    if (monitors_on && core_reset_seen) begin
      if ($isunknown({quad_ready, res_valid, mem_rq_valid, mem_rd_ready, mem_wr_valid, zcull_valid}))
        bench_error("a valid or ready output is unknown");

      // Quad link
      if (offering && quad_ready === 1'b1) begin
        take_beat(current_beat);
        offering = 1'b0;
      end else if (offering) begin
        quad_stalls++;
      end

      monitor_results(withdrawn);
      monitor_bounds(withdrawn);
      monitor_memory(withdrawn);
    end

    // Offer the next beat after its gap
    if (!offering) begin
      if (traffic != null && traffic.beats.size() > 0 && gap_count >= int'(traffic.beats[0].gap)) begin
        current_beat = traffic.beats.pop_front();
        gap_count = 0;
        offering = 1'b1;
        quad_valid <= 1'b1;
        quad_slot <= current_beat.slot;
        quad_func <= current_beat.func;
        quad_load <= current_beat.load;
        quad_plane <= current_beat.plane;
        quad_qx <= current_beat.qx;
        quad_qy <= current_beat.qy;
        quad_cov <= current_beat.cov;
      end else begin
        gap_count++;
        quad_valid <= 1'b0;
        if (link_noise) begin
          noise = random.next();
          quad_slot <= noise[6:0];
          quad_func <= noise[9:7];
          quad_load <= noise[10];
          quad_cov <= noise[31:16];
          noise_x = random.next();
          noise_y = random.next();
          quad_qx <= {noise_x, noise[19:0]};
          quad_qy <= {noise_y, noise[31:12]};
          for (int i = 0; i < 4; i++) noise_plane[32*i +: 32] = random.next();
          quad_plane <= noise_plane;
        end
      end
    end

    res_ready <= result_ready.next(res_valid != 4'd0);
    zcull_ready <= bound_ready.next(zcull_valid === 1'b1);
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0) apb_low_edges++;
    else apb_low_edges = 0;
    if (apb_low_edges > APB_RESET_EDGES && apb_sel && apb_enable && apb_ready === 1'b1)
      bench_error("an APB transfer ended while presetn was low");

    // Answer only in an access phase
    if (u_apb.reset_seen && presetn === 1'b1 && apb_ready !== 1'b0 && (apb_sel !== 1'b1 || apb_enable !== 1'b1))
      bench_error($sformatf("apb_ready is %b at a pclk edge outside an access phase (apb_sel %b, apb_enable %b)", apb_ready,
                            apb_sel, apb_enable));
  end

  // Latest end of an APB access
  // An access is passed at the first pclk edge that samples its access phase, or once the previous
  // answer has cleared, decided at the fourth clk edge after and ended at the fourth pclk edge after
  // that. Each crossing may take one edge more when its clock has an edge at the same time. The
  // first access after an APB reset and every access near a core reset can wait longer, so they are
  // left out.
  localparam int CLK_HISTORY = 512;
  localparam int PCLK_HISTORY = 256;
  localparam longint EDGE_LATER = -1;
  localparam longint EDGE_OLDER = -2;

  longint clk_edges[$];
  longint pclk_edges[$];
  longint core_rise_ps = EDGE_OLDER;
  bit access_open = 1'b0;
  bit access_after_apb_reset = 1'b0;
  bit apb_reset_since = 1'b0;
  longint access_first_ps = 0;
  longint last_ready_ps = -1;
  longint prior_pclk_ps = -1;
  int latest_checked = 0;
  int latest_after_apb_reset = 0;
  int latest_near_core_reset = 0;
  int latest_on_edge = 0;

  always @(posedge clk) begin
    clk_edges.push_back(now_ps());
    if (clk_edges.size() > CLK_HISTORY) void'(clk_edges.pop_front());
  end

  always @(posedge rst_n) core_rise_ps = now_ps();

  // Time of the nth edge after at_ps, or one more if an edge falls at at_ps
  function automatic longint edge_count(input bit on_pclk, input longint at_ps, input int count);
    int size;
    int first;
    int wanted;
    if (at_ps < 0) return at_ps;
    size = on_pclk ? pclk_edges.size() : clk_edges.size();
    if (size == 0) return EDGE_LATER;
    if ((on_pclk ? pclk_edges[0] : clk_edges[0]) > at_ps) return EDGE_OLDER;
    first = size;
    while (first > 0 && (on_pclk ? pclk_edges[first - 1] : clk_edges[first - 1]) > at_ps) first--;
    wanted = count;
    if (first > 0 && (on_pclk ? pclk_edges[first - 1] : clk_edges[first - 1]) == at_ps) wanted++;
    if (first + wanted - 1 >= size) return EDGE_LATER;
    return on_pclk ? pclk_edges[first + wanted - 1] : clk_edges[first + wanted - 1];
  endfunction

  function automatic void judge_latest_end(input longint end_ps);
    longint window_ps;
    longint cleared_ps;
    longint passed_ps;
    longint decided_ps;
    longint latest_ps;
    if (access_after_apb_reset) begin
      latest_after_apb_reset++;
      return;
    end

    // Leave out an access that a core reset may hold
    window_ps = last_ready_ps >= 0 ? last_ready_ps : access_first_ps;
    cleared_ps = edge_count(1'b1, edge_count(1'b0, core_rise_ps, 8), 4);
    if (rst_n !== 1'b1 || core_rise_ps >= window_ps || cleared_ps == EDGE_LATER || cleared_ps >= access_first_ps) begin
      latest_near_core_reset++;
      return;
    end

    // Wait for the previous answer to clear
    passed_ps = access_first_ps;
    if (last_ready_ps >= 0) begin
      cleared_ps = edge_count(1'b1, edge_count(1'b0, last_ready_ps, 3), 3);
      if (cleared_ps == EDGE_LATER) return;
      if (cleared_ps > passed_ps) passed_ps = cleared_ps;
    end

    decided_ps = edge_count(1'b0, passed_ps, 4);
    latest_ps = edge_count(1'b1, decided_ps, 4);
    latest_checked++;
    if (latest_ps < 0) return;
    if (end_ps > latest_ps)
      bench_error($sformatf("an APB access first sampled at %0.3f ns ended at %0.3f ns, later than the pclk edge at %0.3f ns (passed at %0.3f ns, decided at %0.3f ns)",
                            real'(access_first_ps) / 1000.0, real'(end_ps) / 1000.0, real'(latest_ps) / 1000.0,
                            real'(passed_ps) / 1000.0, real'(decided_ps) / 1000.0));
    else if (end_ps == latest_ps)
      latest_on_edge++;
  endfunction

  // Follow each access at the pins
  always @(posedge pclk) begin
    longint now;
    now = now_ps();
    pclk_edges.push_back(now);
    if (pclk_edges.size() > PCLK_HISTORY) void'(pclk_edges.pop_front());
    if (presetn !== 1'b1) begin
      access_open = 1'b0;
      apb_reset_since = 1'b1;
    end else if (access_open) begin
      if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1) begin
        judge_latest_end(now);
        access_open = 1'b0;
        last_ready_ps = prior_pclk_ps;
        apb_reset_since = 1'b0;
      end else if (apb_sel !== 1'b1) begin
        access_open = 1'b0;
      end
    end else if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready !== 1'b1) begin
      access_open = 1'b1;
      access_first_ps = now;
      access_after_apb_reset = apb_reset_since;
    end
    prior_pclk_ps = now;
  end

  // APB helpers

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output int cycles);
    bit abandoned;
    u_apb.transfer(write, address, wdata, rdata, slverr, cycles, abandoned);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    register_access(1'b1, address, value, rdata, slverr, cycles);
    if (slverr) bench_error($sformatf("APB write of %h to %h ended with slverr", value, address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    bit slverr;
    int cycles;
    register_access(1'b0, address, 32'd0, value, slverr, cycles);
    if (slverr) bench_error($sformatf("APB read of %h ended with slverr", address));
    if ($isunknown(value)) bench_error($sformatf("APB read of %h returned unknown bits", address));
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] value, input logic [31:0] care = '1);
    logic [31:0] data;
    register_read(address, data);
    if ((data & care) !== (value & care))
      bench_error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, care));
  endtask

  task automatic register_expect_error(input bit write, input logic [7:0] address);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    register_access(write, address, 32'h5A5A_A5A5, rdata, slverr, cycles);
    if (slverr !== 1'b1) bench_error($sformatf("APB %s of %h ended without slverr", write ? "write" : "read", address));
  endtask

  task automatic configure(input logic [31:0] base, input logic [31:0] pitch);
    register_write(REG_BASE, base);
    register_write(REG_PITCH, pitch);
    cfg_base = {base[31:11], 11'd0};
    cfg_pitch = {pitch[31:11], 11'd0};
    register_expect(REG_BASE, cfg_base);
    register_expect(REG_PITCH, cfg_pitch);
    progress($sformatf("base %h, pitch %h", cfg_base, cfg_pitch));
  endtask

  task automatic set_bound_enable(input bit enable);
    register_write(REG_CONTROL, {31'd0, enable});
    register_expect(REG_CONTROL, {31'd0, enable}, 32'h1);
    sb.bound_enable = enable;
  endtask

  // Resets

  // Step a fixed, irregular fraction of a clock period
  task automatic clock_phase();
    case (random.below(8))
      0: #37ps;
      1: #113ps;
      2: #198ps;
      3: #263ps;
      4: #341ps;
      5: #512ps;
      6: #655ps;
      default: #788ps;
    endcase
  endtask

  task automatic apb_phase();
    case (random.below(4))
      0: #170ps;
      1: #1230ps;
      2: #2890ps;
      default: #4410ps;
    endcase
  endtask

  // The block dropped its state at the last edge, which ended the transfers from before the reset
  function automatic void core_reset_taken();
    if (monitors_on)
      progress($sformatf("core reset taken with %0d results, %0d line writes cut off and %0d reads outstanding",
                         sb.outstanding(), u_memory.write_progress.num(), u_memory.pending_reads()));
    sb.clear();
    sb.bound_enable = 1'b1;
    sb.model.forget_planes();
    traffic.end_primitive();
    u_memory.core_reset_taken();
    cfg_base = '0;
    cfg_pitch = '0;
    requests_base = u_memory.requests;
    lines_base = u_memory.lines_written;
    resets_since_request++;
    query_open = 1'b0;
  endfunction

  task automatic core_reset(input int low_cycles);
    @(negedge clk);
    clock_phase();
    rst_n = 1'b0;
    progress($sformatf("core reset for %0d cycles", low_cycles));
    repeat (low_cycles) @(negedge clk);
    clock_phase();
    rst_n = 1'b1;
  endtask

  // Hold rst_n low at exactly low_edges rising edges, from early or late in a cycle
  task automatic core_reset_edges(input int low_edges, input bit late);
    @(negedge clk);
    if (late) #655ps;
    else #37ps;
    rst_n = 1'b0;
    progress($sformatf("core reset at %0d edges", low_edges));
    repeat (low_edges) @(negedge clk);
    if (late) #655ps;
    else #37ps;
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    apb_phase();
    presetn = 1'b1;
    repeat (30) @(negedge clk);
    clock_phase();
    rst_n = 1'b1;
    resets_since_request = 0;
    monitors_on = 1'b1;
    u_memory.checks_enabled = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // Waiting for the design

  task automatic wait_results(input string phase);
    int waited;
    waited = 0;
    while (traffic.beats.size() != 0 || offering || sb.outstanding() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > QUIET_LIMIT) begin
        for (int t = 0; t < 8; t++) begin
          if (sb.expected[t].size() > 0)
            $display("  tile %0d: %0d results missing, oldest quad (%0d,%0d) taken at edge %0d", t,
                     sb.expected[t].size(), sb.expected[t][0].qx, sb.expected[t][0].qy, sb.expected[t][0].accept_edge);
        end
        bench_error($sformatf("%s: %0d beats unsent and %0d results missing after %0d cycles", phase,
                              traffic.beats.size(), sb.outstanding(), waited));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] care, input string phase);
    logic [31:0] status;
    int polls;
    polls = 0;
    register_read(REG_STATUS, status);
    while ((status & care) != (value & care)) begin
      polls++;
      if (polls > 2000) begin
        bench_error($sformatf("%s: STATUS stays %h", phase, status));
        return;
      end
      register_read(REG_STATUS, status);
    end
  endtask

  task automatic wait_quiet(input string phase);
    int waited;
    wait_results(phase);
    wait_status(32'h1, 32'h7, phase);
    waited = 0;
    while (edge_number - last_report_edge < longint'(BOUND_QUIET_EDGES) || u_memory.pending_reads() != 0 ||
           !u_memory.writes_complete()) begin
      @(negedge clk);
      waited++;
      if (waited > QUIET_LIMIT) begin
        bench_error($sformatf("%s: memory or bound port still busy", phase));
        return;
      end
    end
  endtask

  // Commands

  function automatic void compare_memory(input string phase);
    logic [2047:0] expected_line;
    logic [2047:0] actual_line;
    logic [31:0] address;
    logic [12:0] qx;
    logic [12:0] qy;
    int lines;
    lines = 0;
    foreach (sb.model.line[key]) begin
      address = line_address(cfg_base, cfg_pitch, key);
      expected_line = sb.model.line[key];
      actual_line = u_memory.peek_line(address);
      lines++;
      if (actual_line !== expected_line) begin
        for (int w = 0; w < 16; w++) begin
          if (actual_line[128*w +: 128] !== expected_line[128*w +: 128]) begin
            word_position(key, 4'(w), qx, qy);
            bench_error($sformatf("%s: memory at %h (quad (%0d,%0d), tile %0d, word %0d) holds %h, expected %h", phase,
                                  address + 32'(16 * w), qx, qy, key[21:19], w, actual_line[128*w +: 128],
                                  expected_line[128*w +: 128]));
            break;
          end
        end
      end
    end
    progress($sformatf("%s: memory image matches the reference on %0d lines", phase, lines));
  endfunction

  task automatic start_command(input logic [31:0] command);
    sb.command_active = 1'b1;
    register_write(REG_COMMAND, command);
  endtask

  task automatic end_command(input string phase);
    wait_status(32'h1, 32'h7, phase);
    sb.command_active = 1'b0;
    sb.command_end_edge = edge_number;
  endtask

  task automatic flush_and_compare(input string phase);
    wait_quiet(phase);
    progress($sformatf("%s: flush", phase));
    start_command(32'h1);
    end_command(phase);
    wait_quiet(phase);
    compare_memory(phase);
  endtask

  // Drop every line, dirty ones included; memory then holds the truth again
  task automatic invalidate(input string phase);
    longint writes_before;
    wait_quiet(phase);
    writes_before = u_memory.write_beats;
    progress($sformatf("%s: invalidate", phase));
    start_command(32'h2);
    end_command(phase);
    wait_quiet(phase);
    if (u_memory.write_beats != writes_before)
      bench_error($sformatf("%s: invalidate wrote %0d beats", phase, u_memory.write_beats - writes_before));
    sb.model.clear_lines();
  endtask

  task automatic check_counters();
    logic [31:0] quads;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] evictions;
    logic [31:0] samples;
    register_read(REG_QUADS, quads);
    register_read(REG_HITS, hits);
    register_read(REG_MISSES, misses);
    register_read(REG_EVICTIONS, evictions);
    progress($sformatf("counters: quads %0d, hits %0d, misses %0d, evictions %0d", quads, hits, misses, evictions));
    if (quads != 32'(sb.quads_taken))
      bench_error($sformatf("QUADS reads %0d, %0d covered quads were taken", quads, sb.quads_taken));
    if (misses != 32'(u_memory.requests - requests_base))
      bench_error($sformatf("MISSES reads %0d, %0d lines were read", misses, u_memory.requests - requests_base));
    if (evictions != 32'(u_memory.lines_written - lines_base))
      bench_error($sformatf("EVICTIONS reads %0d, %0d lines were written", evictions, u_memory.lines_written - lines_base));
    if (hits != quads - misses)
      bench_error($sformatf("HITS reads %0d with %0d quads and %0d misses", hits, quads, misses));
    register_read(REG_SAMPLES_PASSED, samples);
    progress($sformatf("counters: %0d samples passed", samples));
    if (samples != 32'(sb.samples_passed))
      bench_error($sformatf("SAMPLES_PASSED reads %0d, %0d samples passed at the result port", samples,
                            sb.samples_passed));
    if (window_reads + window_refused > 0)
      progress($sformatf("SAMPLES_PASSED read %0d times in traffic (%0d refused at a core reset), %0d windows saw the count move, %0d reads took a count from after the access edge",
               window_reads, window_refused, window_moved, window_later));
  endtask

  // Read SAMPLES_PASSED while results flow, and hold the value to the read's window
  task automatic samples_in_traffic(input string phase, input bit refusal_allowed, input bit report = 1'b0);
    logic [31:0] value;
    bit slverr;
    int cycles;
    bit moved;
    bit later;
    string problem;
    sb.watch_passed();
    register_access(1'b0, REG_SAMPLES_PASSED, 32'd0, value, slverr, cycles);
    if (slverr) begin
      sb.passed_watch = 1'b0;
      window_refused++;
      if (report) progress($sformatf("%s: read of SAMPLES_PASSED refused", phase));
      if (!refusal_allowed) bench_error($sformatf("%s: APB read of SAMPLES_PASSED ended with slverr", phase));
      return;
    end
    if ($isunknown(value)) bench_error($sformatf("%s: SAMPLES_PASSED reads unknown bits", phase));
    if (report)
      progress($sformatf("%s: SAMPLES_PASSED reads %0d, counts %0d to %0d in its window", phase, value,
                         sb.passed_total_at(u_apb.access_edge_ps), sb.passed_total_at(u_apb.ready_edge_ps - 1)));
    problem = sb.judge_passed_read(value, u_apb.access_edge_ps, u_apb.ready_edge_ps, moved, later);
    if (problem != "") bench_error($sformatf("%s: %s", phase, problem));
    window_reads++;
    if (moved) window_moved++;
    if (later) window_later++;
  endtask

  // Read SAMPLES_PASSED once STATUS.idle is set, which gives the count exactly
  task automatic samples_after_idle(input string phase, input bit try_write);
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    wait_results(phase);
    wait_status(32'h1, 32'h1, phase);
    register_read(REG_SAMPLES_PASSED, value);
    progress($sformatf("%s: SAMPLES_PASSED reads %0d after idle", phase, value));
    if (value != 32'(sb.samples_passed))
      bench_error($sformatf("%s: SAMPLES_PASSED reads %0d after idle, %0d samples passed at the result port", phase,
                            value, sb.samples_passed));

    // Take the traffic since the last read after idle as one query
    if (query_open) begin
      progress($sformatf("%s: %0d samples passed since the last read after idle", phase, value - query_value));
      if (value - query_value != 32'(sb.samples_passed - query_count))
        bench_error($sformatf("%s: SAMPLES_PASSED rose by %0d, %0d samples passed at the result port", phase,
                              value - query_value, sb.samples_passed - query_count));
    end
    query_open = 1'b1;
    query_value = value;
    query_count = sb.samples_passed;

    // Write the inverse, which the register ignores
    if (try_write) begin
      register_access(1'b1, REG_SAMPLES_PASSED, ~value, rdata, slverr, cycles);
      if (slverr !== 1'b0) bench_error($sformatf("%s: APB write to SAMPLES_PASSED ended with slverr", phase));
      register_expect(REG_SAMPLES_PASSED, value);
    end
  endtask

  task automatic all_ready();
    result_ready.set(READY_ALWAYS);
    bound_ready.set(READY_ALWAYS);
    u_memory.request_ready.set(READY_ALWAYS);
    u_memory.write_ready.set(READY_ALWAYS);
    u_memory.data_valid.set(READY_ALWAYS);
  endtask

  task automatic finish_run();
    progress("closing the run");
    all_ready();
    link_noise = 1'b0;
    flush_and_compare("final");
    sb.check_bounds_covered();

    // Watch every clock gate again once the run's traffic has settled
    gates_watched = 0;
    repeat (200) @(negedge clk);
    gate_watch = 1'b1;
    repeat (100) @(negedge clk);
    gate_watch = 1'b0;
    if (gates_watched > 0) progress($sformatf("final: %0d clock gates stayed closed after the traffic", gates_watched));
    check_counters();
    progress($sformatf("%0d beats, %0d results, %0d bound reports, %0d hit latencies checked (%0d within the bound, %0d beyond, %0d of them set aside for a bound-port wait and %0d for a result-port wait)",
             beats_taken, sb.results_seen, sb.reports_seen, sb.latency_checked, sb.latency_within_bound,
             sb.latency_checked - sb.latency_within_bound, sb.latency_bound_wait, sb.latency_result_wait));
    progress($sformatf("quad link stalled %0d cycles, %0d result beats carried %0d results",
             quad_stalls, result_beats, result_lanes));
    progress($sformatf("%0d APB accesses ended by the latest pclk edge of their count (%0d on that edge), %0d after an APB reset and %0d near a core reset left out",
             latest_checked, latest_on_edge, latest_after_apb_reset, latest_near_core_reset));
    if (sb.latency_within_bound > 0) $display("FIGURE hit_latency_cycles %0d", sb.max_latency_within_bound);
    if (error_count > 0) begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Quad placement

  // Quad of one tile in the line of region (region_x, region_y), regions being 16x8 quads
  function automatic void quad_at(input int tile, input int region_x, input int region_y, input int word,
                                  output int qx, output int qy);
    logic [12:0] x;
    logic [12:0] y;
    word_position({3'(tile), 9'(region_x), 10'(region_y)}, 4'(word), x, y);
    qx = int'(x);
    qy = int'(y);
  endfunction

  // Random quad of one tile in the lines of a block of regions
  function automatic void random_quad_at(input int tile, input int region_x, input int region_y, input int spread_x,
                                         input int spread_y, output int qx, output int qy);
    int x;
    int y;
    int word;
    x = region_x + int'(random.below(spread_x));
    y = region_y + int'(random.below(spread_y));
    word = int'(random.below(16));
    quad_at(tile, x, y, word, qx, qy);
  endfunction

  function automatic beat_t single_beat(input int qx, input int qy, input logic [3:0] coverage,
                                        input logic [2:0] func, input logic [127:0] plane);
    beat_t beat;
    beat = traffic.custom_beat(traffic.take_slot(), func, 1'b1, plane);
    traffic.set_quad(beat, 0, qx, qy, coverage);
    return beat;
  endfunction

  function automatic void warm_area(input int x0, input int y0);
    void'(traffic.walk(SHAPE_2X2, x0, y0, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    void'(traffic.walk(SHAPE_1X4, x0, y0, AREA_WIDTH, AREA_HEIGHT, 1'b1));
  endfunction

  function automatic void print_window();
    $display("FIGURE load_start_ns %0.3f", measure_start_ns);
    $display("FIGURE load_end_ns %0.3f", measure_end_ns);
  endfunction

  function automatic void require_latency_checks(input int minimum, input string phase);
    if (sb.latency_within_bound < minimum)
      bench_error($sformatf("%s: only %0d hit latencies within the bound were measured", phase, sb.latency_within_bound));
  endfunction

  // Replacement hazards in one tile. Rounds aim at the victim that LRU and FIFO
  // replacement would pick next, so that a quad updates the very line a following miss replaces.
  task automatic victim_rounds(input int tile, input int region_x, input int region_y, input int rounds,
                               input bit fill_case, input string phase);
    int lru[$];
    int fifo[$];
    int fresh;
    int target;
    int word;
    int qx;
    int qy;
    int mx;
    int my;
    int fx;
    int fy;
    logic [31:0] depth;
    logic [31:0] other;
    logic [3:0] coverage;

    invalidate(phase);
    progress($sformatf("%s: %0d rounds in tile %0d", phase, rounds, tile));

    // Fill sixteen lines in order, clean
    for (int j = 0; j < 16; j++) begin
      quad_at(tile, region_x + j, region_y, 0, qx, qy);
      traffic.push(single_beat(qx, qy, 4'hF, 3'd0, traffic.flat_plane(traffic.unit_depth(), 1'b0)));
      lru.push_back(j);
      fifo.push_back(j);
    end
    wait_results(phase);
    fresh = 16;

    for (int r = 0; r < rounds; r++) begin
      target = (r % 2 == 0) ? lru[0] : fifo[0];
      word = int'(random.below(16));
      depth = traffic.unit_depth();
      other = traffic.unit_depth();
      quad_at(tile, region_x + target, region_y, word, qx, qy);
      quad_at(tile, region_x + fresh, region_y, word, mx, my);
      quad_at(tile ^ 1, region_x + target, region_y, word, fx, fy);

      // Update the predicted victim, then miss right behind it
      traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(depth, 1'b1)));
      if (!fill_case) traffic.push(single_beat(fx, fy, 4'hF, 3'd0, traffic.flat_plane(other, 1'b0)));
      traffic.push(single_beat(mx, my, 4'hF, 3'd0, traffic.flat_plane(other, 1'b0)));
      if (fill_case) begin
        coverage = 4'(random.range(1, 15));
        traffic.push(single_beat(mx, my, coverage, 3'(random.range(1, 6)), traffic.flat_plane(other, 1'b1)));
        traffic.push(single_beat(qx, qy, 4'hF, 3'd2, traffic.flat_plane(depth, 1'b0)));
      end
      wait_results(phase);
      if (!fill_case) begin
        traffic.push(single_beat(qx, qy, 4'hF, 3'd2, traffic.flat_plane(depth, 1'b0)));
        wait_results(phase);
      end

      // Follow both replacement guesses
      foreach (lru[i]) begin
        if (lru[i] == target) begin
          lru.delete(i);
          break;
        end
      end
      lru.push_back(target);
      void'(lru.pop_front());
      lru.push_back(fresh);
      void'(fifo.pop_front());
      fifo.push_back(fresh);
      fresh++;
    end
  endtask

  // Victims of a full tile are taken round robin, and an invalidate leaves the order where it was.
  // Dirty lines make each victim show as the line written back.
  task automatic victim_order(input int tile, input int region_x, input int region_y, input string phase);
    int victim[2];
    int qx;
    int qy;
    logic [31:0] address;

    for (int pass = 0; pass < 2; pass++) begin
      invalidate(phase);
      written_line[tile] = '1;

      // Fill all sixteen lines, then miss once more
      for (int j = 0; j < 17; j++) begin
        quad_at(tile, region_x + 17 * pass + j, region_y, 0, qx, qy);
        traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
      end
      wait_quiet(phase);

      // Name the victim by its place in the fill order
      victim[pass] = -1;
      for (int j = 0; j < 16; j++) begin
        address = line_address(cfg_base, cfg_pitch, {3'(tile), 9'(region_x + 17 * pass + j), 10'(region_y)});
        if (address[31:8] == written_line[tile]) victim[pass] = j;
      end
    end

    progress($sformatf("%s: tile %0d evicted fill %0d, then fill %0d after the invalidate", phase, tile, victim[0],
                       victim[1]));
    if (victim[0] < 0 || victim[1] != (victim[0] + 1) % 16)
      bench_error($sformatf("%s: tile %0d evicted fill %0d after an invalidate, the one after fill %0d was due", phase,
                            tile, victim[1], victim[0]));
  endtask

  // A flush that arrives while misses wait for the eviction buffer, in every tile. Each miss still
  // fills the victim it named, so both victims named behind the held write link miss again.
  task automatic flush_behind_eviction(input int region_x, input int region_y, input string phase);
    int victim[8];
    int qx;
    int qy;
    longint requests_before;
    logic [31:0] address;

    // Fill sixteen dirty lines in each tile and miss once, which names the first victim
    invalidate(phase);
    for (int t = 0; t < 8; t++) begin
      written_line[t] = '1;
      for (int j = 0; j < 17; j++) begin
        quad_at(t, region_x + j, region_y, 0, qx, qy);
        traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
      end
    end
    wait_quiet(phase);
    for (int t = 0; t < 8; t++) begin
      victim[t] = -1;
      for (int j = 0; j < 16; j++) begin
        address = line_address(cfg_base, cfg_pitch, {3'(t), 9'(region_x + j), 10'(region_y)});
        if (address[31:8] == written_line[t]) victim[t] = j;
      end
      if (victim[t] < 0) bench_error($sformatf("%s: tile %0d wrote back none of its lines", phase, t));
    end

    // Hold the write link, so that one eviction fills the buffer and the next misses wait for it
    progress($sformatf("%s: two misses in every tile behind a held write link, then a flush", phase));
    u_memory.write_ready.set(READY_NEVER);
    for (int round = 17; round < 19; round++) begin
      for (int t = 0; t < 8; t++) begin
        quad_at(t, region_x + round, region_y, 0, qx, qy);
        traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
      end
    end
    repeat (300) @(negedge clk);
    start_command(32'h1);
    repeat (20) @(negedge clk);
    u_memory.write_ready.set(READY_ALWAYS);
    end_command(phase);
    wait_quiet(phase);

    // Look up both victims again, which must miss
    for (int t = 0; t < 8; t++) begin
      if (victim[t] < 0) continue;
      requests_before = u_memory.requests;
      for (int k = 1; k <= 2; k++) begin
        quad_at(t, region_x + (victim[t] + k) % 16, region_y, 0, qx, qy);
        traffic.push(single_beat(qx, qy, 4'hF, 3'd0, traffic.flat_plane(traffic.unit_depth(), 1'b0)));
      end
      wait_results(phase);
      if (u_memory.requests - requests_before != 2)
        bench_error($sformatf("%s: tile %0d read %0d lines for fills %0d and %0d, which the misses behind the flush replaced",
                              phase, t, u_memory.requests - requests_before, (victim[t] + 1) % 16,
                              (victim[t] + 2) % 16));
    end
    progress($sformatf("%s: every tile filled the victims it named before the flush", phase));
  endtask

  // Next free word of a row of lines, sample 0 delta_x and delta_y pixels past the plane origin
  function automatic void corner_beat(input int tile, input int region_x, input int region_y, inout int index,
                                      input int delta_x, input int delta_y, input logic [31:0] a,
                                      input logic [31:0] b, input logic [31:0] c);
    int qx;
    int qy;
    quad_at(tile, region_x + index / 16, region_y, index % 16, qx, qy);
    traffic.push(single_beat(qx, qy, 4'hF, 3'd7,
                             {3'b000, 1'b1, 14'(2 * qy - delta_y), 14'(2 * qx - delta_x), c, b, a}));
    index++;
  endfunction

  // Evaluator corners in both lanes of one tile. Lane 0 takes the even pixels of a row and lane 1
  // the odd ones. Every plane writes a word of its own, so the final image holds each depth.
  task automatic corner_planes(input int tile, input int region_x, input int region_y, input string phase);
    logic [31:0] nans[5] = '{32'h7FC0_0000, 32'h7F80_0001, 32'h7FFF_FFFF, 32'hFFC0_0000, 32'h7FA0_0000};
    logic [31:0] infinity;
    logic [31:0] b;
    int index;
    int exponent;
    index = 0;
    progress($sformatf("%s: evaluator corners in tile %0d", phase, tile));

    // NaN in each coefficient
    foreach (nans[i]) begin
      corner_beat(tile, region_x, region_y, index, 0, 0, traffic.slope(100, 114), traffic.slope(100, 114), nans[i]);
      corner_beat(tile, region_x, region_y, index, 0, 0, nans[i], traffic.slope(100, 114), traffic.unit_depth());
      corner_beat(tile, region_x, region_y, index, 0, 0, traffic.slope(100, 114), nans[i], traffic.unit_depth());
    end

    // Infinities with offsets of both signs in both lanes, alone and against each other
    for (int s = 0; s < 2; s++) begin
      infinity = {1'(s), 31'h7F80_0000};
      for (int d = -2; d <= 1; d++) begin
        corner_beat(tile, region_x, region_y, index, d, 0, infinity, traffic.slope(100, 114), traffic.unit_depth());
        corner_beat(tile, region_x, region_y, index, 0, d, traffic.slope(100, 114), infinity, traffic.unit_depth());
        corner_beat(tile, region_x, region_y, index, d, d, infinity, infinity ^ 32'h8000_0000, traffic.unit_depth());
      end
      corner_beat(tile, region_x, region_y, index, 0, 0, traffic.slope(100, 114), traffic.slope(100, 114), infinity);
      corner_beat(tile, region_x, region_y, index, 1, 0, infinity, 32'd0, infinity ^ 32'h8000_0000);
    end

    // Flat depths in every binade and subnormal length, so the sum's leading one takes every place
    for (int e = 1; e < 127; e++)
      corner_beat(tile, region_x, region_y, index, 0, 0, 32'd0, 32'd0, {1'b0, 8'(e), traffic.random.mantissa()});
    for (int k = 0; k < 23; k++)
      corner_beat(tile, region_x, region_y, index, 0, 0, 32'd0, 32'd0, {9'd0, 23'd1 << k});

    // a at 1.5 pixels cancels c exactly and leaves b, with the window anchored at every height:
    // a = -1.5 * 2^e and c = 1.125 * 2^(e+1) give an excess of e - 1
    for (int e = 1; e < 127; e++) begin
      for (int lane = 0; lane < 2; lane++) begin
        b = {1'b0, 8'd125, traffic.random.mantissa()};
        corner_beat(tile, region_x, region_y, index, 1 - lane, 0, {1'b1, 8'(e + 127), 23'h40_0000}, b,
                    {1'b0, 8'(e + 128), 23'h10_0000});
      end
    end

    // The same at half a pixel with b below the window, so b alone is the result
    for (int e = 20; e < 127; e += 4) begin
      for (int lane = 0; lane < 2; lane++) begin
        exponent = e - 2 - int'(traffic.random.below(40));
        if (exponent < 5) exponent = 5;
        b = {1'b0, 8'(exponent), traffic.random.mantissa()};
        corner_beat(tile, region_x, region_y, index, -lane, 0, {1'b1, 8'(e + 127), 23'd0}, b, {1'b0, 8'(e + 126), 23'd0});
      end
    end

    wait_results(phase);
    progress($sformatf("%s: %0d corner planes in tile %0d", phase, index, tile));
  endtask

  // Survivors just under one, in both lanes of every tile, since each tile's lanes are copies of
  // their own at the top. a at half a pixel cancels c, and b lies two binades below a, so b alone
  // is the result with an exponent at the top of the survivor range (b at 2^-15 to 2^-2).
  task automatic survivor_corners(input string phase);
    logic [31:0] b;
    int index;
    progress($sformatf("%s: survivors under one in every tile", phase));
    for (int tile = 0; tile < 8; tile++) begin
      index = 0;
      for (int exponent = 112; exponent < 126; exponent++) begin
        for (int lane = 0; lane < 2; lane++) begin
          b = {1'b0, 8'(exponent), traffic.random.mantissa()};
          corner_beat(tile, 300, 100, index, -lane, 0, {1'b1, 8'(exponent + 129), 23'd0}, b,
                      {1'b0, 8'(exponent + 128), 23'd0});
        end
      end
    end
    wait_results(phase);
  endtask

  // Window placement in both lanes of every tile. Each plane is given with the offset of the
  // lane's own sample, in whole pixels past the plane origin.
  typedef struct {
    int          delta_x;
    int          delta_y;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } window_plane_t;

  task automatic window_corners(input string phase);
    window_plane_t planes[$];
    int index;
    int exponent;
    progress($sformatf("%s: window anchors, cut terms and sign fill in every tile", phase));

    // c of 8 anchors while the other large term cancels all but 1/16 of it, so the small term
    // is placed against c (2^-10 at 0.5 pixel, the other at 63.5 pixels)
    planes.push_back('{0, 63, 32'h3A80_0000, 32'hBDFF_FFFF, 32'h4100_0000});
    planes.push_back('{63, 0, 32'hBDFF_FFFF, 32'h3A80_0000, 32'h4100_0000});

    // Terms above 2^30 whose bounds differ by 4 binades, so only the larger may anchor
    planes.push_back('{0, 0, 32'h5380_0000, 32'h5180_0000, 32'h0000_0000});
    planes.push_back('{0, 0, 32'h5380_0000, 32'h0000_0000, 32'h5180_0000});
    planes.push_back('{0, 0, 32'h0000_0000, 32'h5380_0000, 32'h5180_0000});

    // Two terms cancel exactly and the cut one below them is the result, for a, b and c
    planes.push_back('{0, 0, 32'h0080_0000, 32'hC180_0000, 32'h4100_0000});
    planes.push_back('{0, 0, 32'hC180_0000, 32'h0080_0000, 32'h4100_0000});
    planes.push_back('{0, 0, 32'h4480_0000, 32'hC480_0000, 32'h0000_0100});

    // Negative terms of 2^(e-128) under a depth of 2^(e-81) with no anchor, so the sign fill
    // above each term reaches bits of the result, at shifts of 3 to 75 bits in steps of 8
    for (exponent = 3; exponent < 80; exponent += 8) begin
      planes.push_back('{0, 0, {1'b1, 8'(exponent), 23'd0}, 32'd0, {1'b0, 8'(exponent + 46), 23'd0}});
      planes.push_back('{0, 0, 32'd0, {1'b1, 8'(exponent), 23'd0}, {1'b0, 8'(exponent + 46), 23'd0}});
    end

    // Bound of a word whose lower row is 2^-40 under an upper row of 2^-20 + 2^-40, so the
    // exponent bit 4 of sample 3 is set where the maximum's is clear. Both words of the block
    // take it, so a merged report keeps the same maximum.
    planes.push_back('{0, 0, 32'd0, 32'hB580_0000, 32'h35C0_0008});
    planes.push_back('{0, 0, 32'd0, 32'hB580_0000, 32'h35C0_0008});

    // Negative c of -0.25 under 0.5 from a, which every bit of c's significand reaches
    planes.push_back('{0, 0, 32'h3F80_0000, 32'd0, 32'hBE80_0000});

    // c of 1024 anchors above the top of a window placed at the floor, where it would be lost
    planes.push_back('{0, 0, 32'h3F00_0000, 32'd0, 32'h4480_0000});
    planes.push_back('{0, 0, 32'd0, 32'h3F00_0000, 32'h4480_0000});

    // Cut a of 2^-126 * (1 + 2^-14), left alone when b cancels c, with a product bit below
    // its leading one by 14
    planes.push_back('{0, 0, 32'h0080_0200, 32'hC180_0000, 32'h4100_0000});

    // Play each plane in both lanes of every tile
    for (int tile = 0; tile < 8; tile++) begin
      index = 0;
      for (int lane = 0; lane < 2; lane++)
        foreach (planes[p])
          corner_beat(tile, 320, 100, index, planes[p].delta_x - lane, planes[p].delta_y,
                      planes[p].a, planes[p].b, planes[p].c);
    end
    wait_results(phase);
  endtask

  // Tests

  task automatic test_workload();
    /* verilator no_inline_task */
    longint requests_before;
    longint cycles;
    real samples_per_cycle;
    configure(32'h4000_0000, 32'h0010_0000);
    traffic.write_percent = 90;
    traffic.primitive_min = 1;
    traffic.primitive_max = 12;

    progress($sformatf("workload: warming a %0dx%0d quad area", AREA_WIDTH, AREA_HEIGHT));
    warm_area(AREA_X, AREA_Y);
    wait_results("warm-up");

    progress("workload: all-hit stretch of 2x2, 4x1 and 1x4 serpentine walks");
    requests_before = u_memory.requests;
    traffic.end_primitive();
    traffic.measure = 1'b1;
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    void'(traffic.walk(SHAPE_4X1, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    void'(traffic.walk(SHAPE_1X4, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    void'(traffic.walk(SHAPE_4X1, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    void'(traffic.walk(SHAPE_1X4, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    traffic.measure = 1'b0;

    // Read the count while the stretch runs
    while (traffic.beats.size() != 0 || offering) samples_in_traffic("stretch", 1'b0);
    wait_results("stretch");

    cycles = sb.measure_last_edge - sb.measure_first_edge + 1;
    samples_per_cycle = real'(sb.measure_samples) / real'(cycles);
    progress($sformatf("workload: %0d beats, %0d samples in %0d cycles, %0d reads during the stretch",
             sb.measure_beats, sb.measure_samples, cycles, u_memory.requests - requests_before));
    progress($sformatf("workload: longest hit latency in the stretch %0d cycles", sb.max_latency_measured));
    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    print_window();
    require_latency_checks(1000, "workload");
    progress($sformatf("workload: SAMPLES_PASSED read %0d times in the stretch", window_reads));
    samples_after_idle("stretch", 1'b1);
  endtask

  task automatic test_quarter();
    /* verilator no_inline_task */
    longint cycles;
    configure(32'h4000_0000, 32'h0010_0000);
    progress("quarter: warming");
    warm_area(AREA_X, AREA_Y);
    wait_results("warm-up");

    progress("quarter: one beat every four cycles");
    traffic.end_primitive();
    traffic.gap = 3;
    traffic.measure = 1'b1;
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    void'(traffic.walk(SHAPE_4X1, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    traffic.measure = 1'b0;
    traffic.gap = 0;
    wait_results("quarter rate");
    cycles = sb.measure_last_edge - sb.measure_first_edge + 1;
    progress($sformatf("quarter: %0.3f samples per cycle", real'(sb.measure_samples) / real'(cycles)));
    print_window();
    require_latency_checks(500, "quarter");
  endtask

  task automatic test_idle();
    /* verilator no_inline_task */
    configure(32'h4000_0000, 32'h0010_0000);
    progress("idle: clock running, no traffic");
    measure_start_ns = $realtime / 1ns;
    for (int i = 0; i < 6; i++) begin
      repeat (600) @(negedge clk);

      // Watch every clock gate after the first stretch, by which time each tile has settled
      gate_watch = 1'b1;
      register_expect(REG_STATUS, 32'h1);
      register_expect(REG_QUADS, 32'h0);
    end
    gate_watch = 1'b0;
    measure_end_ns = $realtime / 1ns;
    if (gates_watched > 0) progress($sformatf("idle: %0d clock gates stayed closed", gates_watched));
    print_window();
  endtask

  task automatic test_misses();
    /* verilator no_inline_task */
    int qx;
    int qy;
    int mx;
    int my;
    logic [31:0] large_pitch[3] = '{32'hFFFF_F800, 32'h0200_0000, 32'h0BAD_C800};
    logic [31:0] low;
    int region_x[8][16];
    int region_y[8][16];
    bit repeated;
    longint reads_before[8];
    configure(32'h4000_0000, 32'h0010_0000);
    u_memory.latency_min = 10;
    u_memory.latency_max = 80;

    progress("misses: 40 lines per tile, dirty evictions");
    traffic.func_policy = FUNC_UNIFORM;
    traffic.write_percent = 100;
    traffic.partial_percent = 30;
    u_memory.write_ready.set(READY_RANDOM, 70);
    void'(traffic.walk(SHAPE_2X2, 2048, 1024, 160, 32, 1'b0));
    void'(traffic.walk(SHAPE_1X4, 2048, 1024, 160, 32, 1'b1));
    wait_results("evictions");
    u_memory.write_ready.set(READY_ALWAYS);
    flush_and_compare("evictions");

    // A hit to a clean slot two cycles ahead of a miss that may replace it
    victim_rounds(5, 256, 200, 32, 1'b0, "hit before miss");
    flush_and_compare("hit before miss");

    victim_order(0, 500, 230, "victim order");
    flush_behind_eviction(440, 250, "flush behind eviction");

    progress("misses: fill, lower, read back");
    for (int t = 0; t < 8; t++) begin
      low = {1'b0, 8'd120, random.mantissa()};
      quad_at(t, 300 + t, 210, int'(random.below(16)), qx, qy);
      traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(low, 1'b1)));
      traffic.push(single_beat(qx, qy, 4'hF, 3'd2, traffic.flat_plane(low, 1'b0)));
      traffic.push(single_beat(qx, qy, 4'hF, 3'd1, traffic.flat_plane(low, 1'b1)));
    end
    wait_results("fill and lower");

    // Cycle 17 dirty lines through one tile with slow writes, so a line is read again right after its eviction
    progress("misses: reads right behind evictions");
    u_memory.write_ready.set(READY_RANDOM, 20);
    for (int pass = 0; pass < 3; pass++) begin
      for (int j = 0; j < 17; j++) begin
        quad_at(2, 400 + j, 220, int'(random.below(16)), qx, qy);
        traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.make_plane(2 * qx, 2 * qy, 1'b1)));
      end
    end
    wait_results("same line");
    u_memory.write_ready.set(READY_ALWAYS);
    flush_and_compare("same line");

    // Lines whose tags differ in one bit, each read back after the other was written
    progress("misses: tags one bit apart in every tile");
    for (int t = 0; t < 8; t++) begin
      for (int b = 0; b < 19; b++) begin
        int other_x;
        int other_y;
        int word;
        logic [31:0] first;
        logic [31:0] second;
        other_x = (b >= 10) ? 300 ^ (1 << (b - 10)) : 300;
        other_y = (b < 10) ? 300 ^ (1 << b) : 300;
        word = int'(random.below(16));
        first = traffic.unit_depth();
        second = traffic.unit_depth();
        quad_at(t, 300, 300, word, qx, qy);
        quad_at(t, other_x, other_y, word, mx, my);
        traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(first, 1'b1)));
        traffic.push(single_beat(mx, my, 4'hF, 3'd7, traffic.flat_plane(second, 1'b1)));
        traffic.push(single_beat(qx, qy, 4'hF, 3'd2, traffic.flat_plane(first, 1'b0)));
        traffic.push(single_beat(mx, my, 4'hF, 3'd2, traffic.flat_plane(second, 1'b0)));
      end
    end
    wait_results("tags one bit apart");
    flush_and_compare("tags one bit apart");

    // Large pitches, so that the row product reaches the top bits of the line number
    foreach (large_pitch[p]) begin
      invalidate("large pitch");
      configure(random.next() & 32'hFFFF_F800, large_pitch[p]);
      for (int t = 0; t < 8; t++) begin
        for (int j = 0; j < 20; j++) begin
          quad_at(t, 100 + 7 * j, 32 * p + j + 1, int'(random.below(16)), qx, qy);
          traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
        end
      end
      wait_results("large pitch");
      flush_and_compare("large pitch");
    end
    invalidate("large pitch");
    configure(32'h4000_0000, 32'h0010_0000);

    // Fill the sixteen invalid lines of every tile with new tags, then look each up again. The victim is the
    // lowest invalid line, so each tag must be read exactly once, whichever line holds it. Random tags set every
    // tag bit both ways.
    progress("misses: sixteen lines per tile after an invalidate, each read once");
    for (int t = 0; t < 8; t++) begin
      for (int j = 0; j < 16; j++) begin
        do begin
          region_x[t][j] = int'(random.below(512));
          region_y[t][j] = int'(random.below(1024));
          repeated = 1'b0;
          for (int i = 0; i < j; i++)
            if (region_x[t][i] == region_x[t][j] && region_y[t][i] == region_y[t][j]) repeated = 1'b1;
        end while (repeated);
      end
      reads_before[t] = tile_reads[t];
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int j = 0; j < 16; j++) begin
        for (int t = 0; t < 8; t++) begin
          quad_at(t, region_x[t][j], region_y[t][j], int'(random.below(16)), qx, qy);
          traffic.push(single_beat(qx, qy, 4'hF, 3'(random.range(1, 6)), traffic.flat_plane(traffic.unit_depth(), 1'b0)));
        end
      end
      wait_results("sixteen lines");
      for (int t = 0; t < 8; t++) begin
        if (tile_reads[t] - reads_before[t] != 16)
          bench_error($sformatf("misses: tile %0d read %0d lines for 16 new lines after an invalidate (pass %0d)", t,
                                tile_reads[t] - reads_before[t], pass + 1));
      end
    end
    progress("misses: every tile read its sixteen lines once");
  endtask

  // Same-word sequences W,W / W,V,W / W,V,U,W in one tile for one function
  task automatic forwarding_sequence(input logic [2:0] func, input int distance, input int spacing);
    int tile;
    int words[3];
    int regions[3];
    int step;
    int qx;
    int qy;
    int fx;
    int fy;
    int pick;
    logic [31:0] depths[4];
    logic [127:0] plane;
    beat_t beat;

    tile = int'(random.below(8));
    for (int i = 0; i < 3; i++) begin
      words[i] = int'(random.below(16));
      regions[i] = int'(random.below(16));
    end
    depths[0] = traffic.unit_depth();
    depths[1] = depths[0] + 32'd1;
    depths[2] = traffic.unit_depth();
    depths[3] = depths[0] - 32'd1;

    for (int n = 0; n < 12; n++) begin
      step = n % (distance + 1);
      pick = (step == 0 || step == distance) ? 0 : step;
      quad_at(tile, AREA_X / 16 + regions[pick] % 4, AREA_Y / 8 + regions[pick] / 4, words[pick], qx, qy);
      if (random.chance(30)) plane = traffic.make_plane(2 * qx, 2 * qy, random.chance(90));
      else begin
        pick = int'(random.below(4));
        plane = traffic.flat_plane(depths[pick], random.chance(90));
      end
      beat = single_beat(qx, qy, 4'(random.range(1, 15)), func, plane);

      // Quads of the other tiles fill the beat
      for (int i = 1; i < 4; i++) begin
        random_quad_at((tile + i) % 8, AREA_X / 16, AREA_Y / 8, 4, 4, fx, fy);
        traffic.set_quad(beat, i, fx, fy, 4'(random.below(16)));
      end
      traffic.push(beat);

      if (spacing == 2) begin
        beat = traffic.custom_beat(traffic.take_slot(), func, 1'b1, traffic.flat_plane(traffic.unit_depth(), 1'b1));
        for (int i = 0; i < 4; i++) begin
          random_quad_at((tile + 4 + i) % 8, AREA_X / 16, AREA_Y / 8, 4, 4, fx, fy);
          traffic.set_quad(beat, i, fx, fy, 4'(random.below(16)));
        end
        traffic.push(beat);
      end
    end
  endtask

  task automatic test_functions();
    /* verilator no_inline_task */
    configure(32'h4000_0000, 32'h0010_0000);
    warm_area(AREA_X, AREA_Y);
    wait_results("warm-up");

    progress("functions: same word one, two and three quads apart, every function");
    for (int func = 0; func < 8; func++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        forwarding_sequence(3'(func), distance, 1);
        forwarding_sequence(3'(func), distance, 2);
      end
    end
    wait_results("forwarding");

    progress("functions: random stamps at full rate");
    traffic.func_policy = FUNC_UNIFORM;
    traffic.partial_percent = 40;
    traffic.primitive_max = 3;
    for (int i = 0; i < 1500; i++) traffic.random_stamp(AREA_X, AREA_Y, 16, 8);
    wait_results("stamps");
    flush_and_compare("functions");

    // A fill of a slot right after an update to it
    victim_rounds(6, 400, 300, 32, 1'b1, "fill after update");
  endtask

  task automatic test_planes();
    /* verilator no_inline_task */
    beat_t beat;
    logic [6:0] slot;
    int x;
    int y;
    configure(32'h4000_0000, 32'h0010_0000);
    traffic.func_policy = FUNC_UNIFORM;
    traffic.partial_percent = 20;

    progress("planes: one slot reloaded by every primitive");
    traffic.fixed_slot_enable = 1'b1;
    traffic.fixed_slot = 7'd9;
    traffic.primitive_min = 1;
    traffic.primitive_max = 4;
    warm_area(AREA_X, AREA_Y);
    traffic.fixed_slot_enable = 1'b0;
    wait_results("reloads");

    progress("planes: load-only beats");
    traffic.end_primitive();
    for (int i = 0; i < 60; i++) begin
      slot = 7'(random.below(128));
      traffic.push(traffic.custom_beat(slot, 3'(random.below(8)), 1'b1, traffic.make_plane(2 * AREA_X, 2 * AREA_Y, 1'b1)));
      if (random.chance(30))
        traffic.push(traffic.custom_beat(slot, 3'(random.below(8)), 1'b1, traffic.make_plane(2 * AREA_X, 2 * AREA_Y, 1'b1)));
      if (random.chance(10)) traffic.push(traffic.custom_beat(7'(random.below(128)), 3'd7, 1'b0, '0));
      for (int j = random.range(1, 3); j > 0; j--) begin
        beat = traffic.custom_beat(slot, 3'(random.below(8)), 1'b0, '0);
        for (int q = 0; q < 4; q++) begin
          x = AREA_X + int'(random.below(AREA_WIDTH));
          y = AREA_Y + int'(random.below(AREA_HEIGHT));
          traffic.set_quad(beat, q, x, y, traffic.pick_coverage());
        end
        traffic.push(beat);
      end
    end
    wait_results("load-only");

    progress("planes: mixed primitive sizes with loads between them");
    traffic.primitive_min = 1;
    traffic.primitive_max = 20;
    for (int i = 0; i < 1200; i++) begin
      traffic.random_stamp(AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT);
      if (random.chance(10))
        traffic.push(traffic.custom_beat(traffic.take_slot(), 3'd7, 1'b1, traffic.make_plane(2 * AREA_X, 2 * AREA_Y, 1'b1)));
    end
    wait_results("mixed sizes");

    progress("planes: every slot loaded, then used in reverse order");
    traffic.end_primitive();
    for (int s = 0; s < 128; s++)
      traffic.push(traffic.custom_beat(7'(s), 3'd0, 1'b1, traffic.make_plane(2 * AREA_X + s, 2 * AREA_Y, 1'b1)));
    for (int s = 127; s >= 0; s--) begin
      beat = traffic.custom_beat(7'(s), 3'(random.below(8)), 1'b0, '0);
      for (int q = 0; q < 4; q++) begin
        x = AREA_X + int'(random.below(AREA_WIDTH));
        y = AREA_Y + int'(random.below(AREA_HEIGHT));
        traffic.set_quad(beat, q, x, y, traffic.pick_coverage());
      end
      traffic.push(beat);
    end
    wait_results("all slots");

    corner_planes(0, 200, 100, "corners");
    survivor_corners("survivors");
    window_corners("window");
  endtask

  task automatic test_apb();
    /* verilator no_inline_task */
    logic [31:0] status;
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    logic [7:0] unmapped[10] = '{8'h28, 8'h2C, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h06, 8'h13};

    progress("apb: reset values");
    register_expect(REG_CONTROL, 32'h1);
    register_expect(REG_STATUS, 32'h1);
    register_expect(REG_BASE, 32'h0);
    register_expect(REG_PITCH, 32'h0);
    register_expect(REG_COMMAND, 32'h0);
    register_expect(REG_QUADS, 32'h0);
    register_expect(REG_HITS, 32'h0);
    register_expect(REG_MISSES, 32'h0);
    register_expect(REG_EVICTIONS, 32'h0);
    register_expect(REG_SAMPLES_PASSED, 32'h0);

    progress("apb: read and write");
    register_write(REG_BASE, 32'hFFFF_FFFF);
    register_expect(REG_BASE, 32'hFFFF_F800);
    register_write(REG_BASE, 32'h1234_5678);
    register_expect(REG_BASE, 32'h1234_5000);
    register_write(REG_PITCH, 32'hFFFF_FFFF);
    register_expect(REG_PITCH, 32'hFFFF_F800);
    register_write(REG_PITCH, 32'h8765_4321);
    register_expect(REG_PITCH, 32'h8765_4000);
    register_write(REG_CONTROL, 32'hFFFF_FFFE);
    register_expect(REG_CONTROL, 32'h0, 32'h1);
    register_write(REG_CONTROL, 32'h1);
    register_expect(REG_CONTROL, 32'h1, 32'h1);
    register_write(REG_COMMAND, 32'h0);
    register_expect(REG_COMMAND, 32'h0);

    progress("apb: writes to read-only registers");
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_QUADS, 32'h0000_5555);
    register_write(REG_HITS, 32'h0000_5555);
    register_write(REG_MISSES, 32'h0000_5555);
    register_write(REG_EVICTIONS, 32'h0000_5555);
    register_write(REG_SAMPLES_PASSED, 32'h0000_5555);
    register_expect(REG_STATUS, 32'h1);
    register_expect(REG_QUADS, 32'h0);
    register_expect(REG_HITS, 32'h0);
    register_expect(REG_MISSES, 32'h0);
    register_expect(REG_EVICTIONS, 32'h0);
    register_expect(REG_SAMPLES_PASSED, 32'h0);

    // The transfer set up first is carried out and answered, the one set up over it is not
    progress("apb: a second set-up phase before the access phase");
    register_write(REG_BASE, 32'h0);
    register_write(REG_PITCH, 32'h0);
    u_apb.repeated_setup(1'b1, REG_BASE, 32'hABCD_E800, 1'b1, REG_PITCH, 32'h1357_9800, rdata, slverr, cycles);
    if (slverr !== 1'b0) bench_error("a repeated set-up phase ended with slverr");
    register_expect(REG_BASE, 32'hABCD_E800);
    register_expect(REG_PITCH, 32'h0);
    u_apb.repeated_setup(1'b0, REG_BASE, 32'd0, 1'b0, REG_PITCH, 32'd0, rdata, slverr, cycles);
    if (slverr !== 1'b0 || rdata !== 32'hABCD_E800)
      bench_error($sformatf("a read of BASE set up under a read of PITCH returned %h with slverr %b", rdata, slverr));
    u_apb.repeated_setup(1'b1, REG_PITCH, 32'h2468_A800, 1'b0, REG_BASE, 32'd0, rdata, slverr, cycles);
    if (slverr !== 1'b0) bench_error("a repeated set-up phase ended with slverr");
    register_expect(REG_PITCH, 32'h2468_A800);
    register_expect(REG_BASE, 32'hABCD_E800);
    u_apb.repeated_setup(1'b0, REG_PITCH, 32'd0, 1'b1, REG_BASE, 32'h0BAD_F800, rdata, slverr, cycles);
    if (slverr !== 1'b0 || rdata !== 32'h2468_A800)
      bench_error($sformatf("a read of PITCH set up under a write of BASE returned %h with slverr %b", rdata, slverr));
    register_expect(REG_BASE, 32'hABCD_E800);
    register_write(REG_BASE, 32'h1234_5678);
    register_write(REG_PITCH, 32'h8765_4321);

    progress("apb: unmapped offsets");
    foreach (unmapped[i]) begin
      register_expect_error(1'b0, unmapped[i]);
      register_expect_error(1'b1, unmapped[i]);
    end
    register_expect(REG_BASE, 32'h1234_5000);

    progress("apb: flush with commands refused while it runs");
    configure(32'h8000_0000, 32'h0004_0000);
    traffic.write_percent = 100;
    warm_area(AREA_X, AREA_Y);
    warm_area(AREA_X + AREA_WIDTH, AREA_Y);
    wait_quiet("dirty lines");
    u_memory.write_ready.set(READY_RANDOM, 3);
    start_command(32'h1);
    register_read(REG_STATUS, status);
    if (status[1] !== 1'b1 || status[0] !== 1'b0)
      bench_error($sformatf("STATUS reads %h during a flush of dirty lines", status));
    register_expect_error(1'b1, REG_COMMAND);
    register_expect_error(1'b1, REG_COMMAND);
    u_memory.write_ready.set(READY_ALWAYS);
    end_command("flush");
    wait_quiet("flush");
    compare_memory("flush");

    // The invalidate of a write that sets both bits waits for the flush, so both show busy
    progress("apb: flush and invalidate in one write");
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    wait_quiet("dirty lines again");
    u_memory.write_ready.set(READY_RANDOM, 3);
    start_command(32'h3);
    register_read(REG_STATUS, status);
    if (status[2:0] !== 3'b110)
      bench_error($sformatf("STATUS reads %h while a flush runs ahead of its invalidate", status));
    u_memory.write_ready.set(READY_ALWAYS);
    end_command("flush and invalidate");
    wait_quiet("flush and invalidate");
    compare_memory("flush and invalidate");
    sb.model.clear_lines();

    progress("apb: bound reports off");
    set_bound_enable(1'b0);
    void'(traffic.walk(SHAPE_4X1, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    wait_quiet("bounds off");
    set_bound_enable(1'b1);
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    wait_quiet("bounds on");

    progress("apb: invalidate with dirty lines");
    void'(traffic.walk(SHAPE_1X4, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    invalidate("invalidate");
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    flush_and_compare("after invalidate");

    progress("apb: new base and pitch");
    invalidate("new surface");
    configure(32'h1234_5800, 32'h0010_0000);
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y + 256, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    wait_results("new surface");
  endtask

  // Keep the quad link busy until told to stop
  bit background_stop;
  int background_x0;
  int background_y0;
  int background_width;
  int background_height;

  task automatic background_traffic();
    while (!background_stop) begin
      if (traffic.beats.size() < 4)
        traffic.random_stamp(background_x0, background_y0, background_width, background_height);
      @(negedge clk);
    end
  endtask

  task automatic start_background(input int x0, input int y0, input int width, input int height);
    background_x0 = x0;
    background_y0 = y0;
    background_width = width;
    background_height = height;
    background_stop = 1'b0;
    fork
      background_traffic();
    join_none
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    @(negedge clk);
  endtask

  // Access in the first pclk cycle after a core reset: refused, or served with reset values.
  // SAMPLES_PASSED counts from zero once the reset is taken, and results taken since fall in its window.
  task automatic apb_after_core_reset(input bit samples = 1'b0);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    if (samples) begin
      samples_in_traffic("after a core reset", 1'b1, 1'b1);
      return;
    end
    register_access(1'b0, REG_CONTROL, 32'd0, rdata, slverr, cycles);
    if (!slverr && rdata !== 32'h1) bench_error($sformatf("CONTROL reads %h right after a core reset", rdata));
  endtask

  task automatic apb_during_core_reset();
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    register_access(1'b0, REG_STATUS, 32'd0, rdata, slverr, cycles);
    if (slverr !== 1'b1 || cycles > 2)
      bench_error($sformatf("APB read during core reset: slverr %b after %0d cycles", slverr, cycles));
    register_access(1'b1, REG_BASE, 32'hFFFF_F800, rdata, slverr, cycles);
    if (slverr !== 1'b1 || cycles > 2)
      bench_error($sformatf("APB write during core reset: slverr %b after %0d cycles", slverr, cycles));
  endtask

  // Queue a 2x2 stamp whose samples all pass and write nothing
  function automatic void push_passing_stamp(input int x, input int y);
    beat_t beat;
    beat = traffic.custom_beat(traffic.take_slot(), 3'd7, 1'b1, traffic.make_plane(2 * x, 2 * y, 1'b0));
    for (int q = 0; q < 4; q++) traffic.set_quad(beat, q, x + q % 2, y + q / 2, 4'hF);
    traffic.push(beat);
  endfunction

  // Stream 128 beats over a warm area, in which every sample passes, until 100 results are out
  task automatic stream_warm_area();
    longint results;
    warm_area(AREA_X, AREA_Y);
    wait_results("warm-up");
    for (int i = 0; i < 128; i++) push_passing_stamp(AREA_X + 2 * (i % 32), AREA_Y + 2 * (i / 32));
    results = sb.results_seen;
    while (sb.results_seen < results + 100) @(negedge clk);
  endtask

  // Stream over the first eight rows of the area with only its four lines per tile warmed
  // A 4x4 block of quads reaches all eight tiles, so one block per region fills every line the stream
  // uses, and the stream keeps every tile issuing at each read edge. Nothing is written, so the rows
  // need no PITCH and a reset leaves no dirty line behind.
  task automatic stream_warm_row(input int beats, input longint results_out);
    longint results;
    for (int i = 0; i < 16; i++) push_passing_stamp(AREA_X + 16 * (i / 4) + 2 * (i % 2), AREA_Y + 2 * ((i / 2) % 2));
    wait_results("row warm-up");
    for (int i = 0; i < beats; i++) push_passing_stamp(AREA_X + 2 * (i % 32), AREA_Y + 2 * ((i / 32) % 4));
    results = sb.results_seen;
    while (sb.results_seen < results + results_out) @(negedge clk);
  endtask

  task automatic test_core_reset();
    /* verilator no_inline_task */
    longint requests;
    configure(32'h0, 32'h0010_0000);
    traffic.load_every_beat = 1'b1;
    traffic.write_percent = 100;
    traffic.func_policy = FUNC_UNIFORM;
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;

    // Reset while results stream
    // Every sample of a warm area passes at full rate, so that the reset meets counts still on their
    // way to SAMPLES_PASSED. The planes write nothing, because the reset clears PITCH and rows then share lines.
    progress("core_reset: reset while every sample passes at full rate");
    stream_warm_area();

    // Use fixed phases, which leave the random draws of the resets below as they are
    @(negedge clk);
    #263ps;
    rst_n = 1'b0;
    progress("core reset for 12 cycles, result port held from the third");
    repeat (3) @(negedge clk);
    result_ready.set(READY_NEVER);
    repeat (9) @(negedge clk);
    #113ps;
    rst_n = 1'b1;
    apb_after_core_reset(1'b1);
    register_expect(REG_SAMPLES_PASSED, 32'h0);
    result_ready.set(READY_ALWAYS);
    wait_results("stream reset");

    // Resets that end before the block takes them, which it must still take whole
    // Every tile holds quads at each of them, so that a tile left out of a short reset shows. The
    // result port is held for the even lengths, so that its offers must stand up to the fourth edge.
    progress("core_reset: resets low at one to four edges at full rate");
    for (int edges = 1; edges <= 4; edges++) begin
      configure(32'h0, 32'h0010_0000);
      stream_warm_area();
      if (!edges[0]) result_ready.set(READY_NEVER);
      core_reset_edges(edges, edges[0]);
      apb_after_core_reset(1'b1);
      result_ready.set(READY_ALWAYS);
      wait_results("short reset");
    end

    // Sweep one- and two-edge resets over consecutive edges of a steady stream
    // A tile sees a one-edge reset as a single edge of its own reset, which meets an issue step at
    // one parity and a second step at the other, and the sweep takes both in every tile. The traffic
    // after each reset misses in every tile and fills its queue, so a stray credit or queue pop shows
    // in the results, and the read after idle checks SAMPLES_PASSED.
    progress("core_reset: one- and two-edge resets swept over a steady stream");
    for (int edges = 1; edges <= 2; edges++) begin
      for (int offset = 0; offset < 8; offset++) begin
        stream_warm_row(96, 60);
        repeat (offset) @(negedge clk);
        core_reset_edges(edges, edges == 2);
        apb_after_core_reset(1'b1);
        samples_after_idle("swept reset", 1'b0);
      end
    end

    // One row of regions, so that the pitch a reset clears does not matter
    start_background(0, 0, 320, 8);

    progress("core_reset: resets at random phases in mid-traffic");
    for (int i = 0; i < 4; i++) begin
      repeat (random.range(300, 700)) @(negedge clk);
      core_reset(random.range(2, 30));
      apb_after_core_reset(i[0]);
      register_expect(REG_PITCH, 32'h0);
    end

    // Short resets in mid-traffic, with reads and writes in flight
    progress("core_reset: resets low at one to four edges in mid-traffic");
    for (int edges = 1; edges <= 4; edges++) begin
      repeat (200) @(negedge clk);
      core_reset_edges(edges, edges[0]);
      apb_after_core_reset(1'b1);
      register_expect(REG_PITCH, 32'h0);
    end

    progress("core_reset: APB during a core reset");
    repeat (400) @(negedge clk);
    @(negedge clk);
    clock_phase();
    rst_n = 1'b0;
    repeat (30) @(negedge clk);
    apb_during_core_reset();

    // Hold the result port through the release, so that SAMPLES_PASSED must read zero
    result_ready.set(READY_NEVER);
    repeat (5) @(negedge clk);
    clock_phase();
    rst_n = 1'b1;
    apb_after_core_reset();
    register_expect(REG_BASE, 32'h0);
    register_expect(REG_SAMPLES_PASSED, 32'h0);
    result_ready.set(READY_ALWAYS);

    progress("core_reset: reset between a read request and its first beat");
    u_memory.latency_min = 150;
    u_memory.latency_max = 200;
    repeat (100) @(negedge clk);
    requests = u_memory.requests;
    while (u_memory.requests == requests) @(negedge clk);
    core_reset(10);
    apb_after_core_reset(1'b1);
    repeat (600) @(negedge clk);

    progress("core_reset: reset in the middle of a write");
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;
    u_memory.write_ready.set(READY_PULSE);
    while (u_memory.writes_complete()) @(negedge clk);
    repeat (2) @(negedge clk);
    core_reset(8);
    u_memory.write_ready.set(READY_ALWAYS);
    apb_after_core_reset();
    repeat (600) @(negedge clk);

    progress("core_reset: two resets before a slow read returns");
    u_memory.latency_min = 400;
    u_memory.latency_max = 450;
    repeat (100) @(negedge clk);
    requests = u_memory.requests;
    while (u_memory.requests == requests) @(negedge clk);
    core_reset(6);
    repeat (20) @(negedge clk);
    core_reset(6);
    apb_after_core_reset(1'b1);
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;
    repeat (1200) @(negedge clk);

    stop_background();
    wait_results("core reset");
  endtask

  task automatic test_apb_reset();
    /* verilator no_inline_task */
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    bit abandoned;
    configure(32'h2000_0000, 32'h0008_0000);
    set_bound_enable(1'b1);
    traffic.write_percent = 100;
    start_background(AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT);

    for (int i = 0; i < 3; i++) begin
      repeat (random.range(300, 800)) @(negedge clk);
      progress("apb_reset: presetn low in mid-traffic, with an access in progress");

      // Cut an access off with the reset and hold it through part of the reset
      fork
        u_apb.transfer(1'b0, REG_QUADS, 32'd0, rdata, slverr, cycles, abandoned);
      join_none
      repeat (2) @(posedge pclk);
      apb_phase();
      presetn = 1'b0;
      repeat (8) @(posedge pclk);
      u_apb.abandon = 1'b1;
      while (u_apb.busy) @(posedge pclk);
      u_apb.abandon = 1'b0;
      repeat (random.range(2, 12)) @(posedge pclk);
      apb_phase();
      presetn = 1'b1;

      // First cycle after the reset: the core kept its configuration and its count
      if (i == 1) samples_in_traffic("after an APB reset", 1'b0, 1'b1);
      register_expect(REG_BASE, cfg_base);
      register_expect(REG_PITCH, cfg_pitch);
      register_expect(REG_CONTROL, 32'h1, 32'h1);
    end

    stop_background();
    wait_results("apb reset");
  endtask

  // APB accesses around a core reset

  typedef struct packed {
    logic        write;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        slverr;
    logic [63:0] access_ps;
    logic [63:0] ready_ps;
  } apb_access_t;

  // Accesses of one reset, the reads after every window from apb_window_finals on
  apb_access_t apb_window_plan[$];
  apb_access_t apb_window_log[$];
  int apb_window_finals;

  // Edges of the reset, in ps
  longint apb_window_fall_ps;
  longint apb_window_first_edge_ps;
  longint apb_window_edge4_ps;
  longint apb_window_run_ps;
  int apb_window_low_edges;

  // Registers before the reset, and whether misses are held in the tiles
  bit apb_window_held;
  logic apb_window_control_before;
  logic [31:0] apb_window_base_before;
  logic [1:0] apb_window_busy_before;

  int apb_window_phase_jitter;
  int apb_window_fall_jitter;

  // Outcomes of the accesses in the windows
  int apb_window_resets;
  int apb_window_refused;
  int apb_window_before;
  int apb_window_after;
  int apb_window_commands_after;
  int apb_window_commands_busy;

  function automatic int clock_ps();
    return int'(period_ns * 1000.0);
  endfunction

  // Time since the last rising edge of clk, which rises half a period after time 0 and then once a period
  function automatic int clock_phase_ps(input longint at_ps);
    longint offset;
    offset = (at_ps - longint'(clock_ps()) / 2) % longint'(clock_ps());
    if (offset < 0) offset += longint'(clock_ps());
    return int'(offset);
  endfunction

  task automatic wait_long_ps(input longint amount);
    while (amount > 4096) begin
      #4096ps;
      amount -= 4096;
    end
    wait_ps(int'(amount));
  endtask

  // Phases of pclk against clk at which the resets start, moved by the seed
  function automatic int pclk_phase_target(input int index);
    return clock_ps() * (2 * index + 1) / 8 + apb_window_phase_jitter;
  endfunction

  // Stretch pclk once, so that its next rising edge comes phase_ps after a rising edge of clk
  task automatic align_pclk(input int phase_ps, output longint edge_ps);
    longint now;
    int shift;
    @(posedge pclk);
    now = now_ps();
    shift = (phase_ps - clock_phase_ps(now + longint'(pclk_period_ps))) % clock_ps();
    if (shift < 0) shift += clock_ps();
    pclk_shift_ps = shift;
    edge_ps = now + longint'(pclk_period_ps) + longint'(shift);
  endtask

  // Place the fall of rst_n about fall_ps after the pclk edge at start_ps, clear of every clk and pclk edge
  function automatic void plan_fall(input longint start_ps, input int fall_ps, output longint fall_at,
                                    output longint first_edge);
    int pclk_offset;
    fall_at = start_ps + longint'(fall_ps);
    for (int i = 0; i < 64; i++) begin
      pclk_offset = int'((fall_at - start_ps) % longint'(pclk_period_ps));
      if (clock_phase_ps(fall_at) >= 40 && clock_phase_ps(fall_at) <= clock_ps() - 40 && pclk_offset >= 40 &&
          pclk_offset <= pclk_period_ps - 40)
        break;
      fall_at += 37;
    end
    first_edge = fall_at + longint'(clock_ps()) - longint'(clock_phase_ps(fall_at));
  endfunction

  // Number of the first clk edge after the given pclk edge that follows the fall, edge 1 being the first
  // with rst_n low
  function automatic int release_edge(input int phase_ps, input int fall_ps, input int access_edge);
    longint start_ps;
    longint fall_at;
    longint first_edge;
    start_ps = longint'(clock_ps()) / 2 + longint'(phase_ps) + 100 * longint'(clock_ps());
    plan_fall(start_ps, fall_ps, fall_at, first_edge);
    return int'((start_ps + longint'(access_edge) * longint'(pclk_period_ps) - first_edge) / longint'(clock_ps())) + 2;
  endfunction

  // Hold rst_n low at low_edges clk edges from the planned fall
  task automatic apb_window_reset(input longint fall_delay_ps, input int low_edges);
    @(posedge pclk);
    wait_long_ps(fall_delay_ps);
    rst_n = 1'b0;
    @(posedge clk);
    if (now_ps() != apb_window_first_edge_ps)
      bench_error($sformatf("testbench: clk edge 1 of the reset at %0d ps, planned at %0d ps", now_ps(),
                            apb_window_first_edge_ps));
    repeat (low_edges - 1) @(posedge clk);
    @(negedge clk);
    #100ps;
    rst_n = 1'b1;
  endtask

  function automatic void plan_access(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    apb_access_t entry;
    entry = '0;
    entry.write = write;
    entry.address = address;
    entry.wdata = wdata;
    apb_window_plan.push_back(entry);
  endfunction

  task automatic apb_window_access(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    apb_access_t entry;
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    bit abandoned;
    u_apb.transfer(write, address, wdata, rdata, slverr, cycles, abandoned);
    entry.write = write;
    entry.address = address;
    entry.wdata = wdata;
    entry.rdata = rdata;
    entry.slverr = slverr;
    entry.access_ps = 64'(u_apb.access_edge_ps);
    entry.ready_ps = 64'(u_apb.ready_edge_ps);
    apb_window_log.push_back(entry);
  endtask

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_BASE: return "BASE";
      REG_PITCH: return "PITCH";
      REG_COMMAND: return "COMMAND";
      REG_QUADS: return "QUADS";
      REG_HITS: return "HITS";
      REG_MISSES: return "MISSES";
      REG_EVICTIONS: return "EVICTIONS";
      REG_SAMPLES_PASSED: return "SAMPLES_PASSED";
      default: return $sformatf("offset %h", address);
    endcase
  endfunction

  function automatic real since_fall_ns(input logic [63:0] at_ps);
    return real'(longint'(at_ps) - apb_window_fall_ps) / 1000.0;
  endfunction

  function automatic string apb_window_describe(input int index);
    apb_access_t entry;
    string what;
    entry = apb_window_log[index];
    if (entry.write) what = $sformatf("write of %h to %s", entry.wdata, register_name(entry.address));
    else what = $sformatf("read of %s returning %h", register_name(entry.address), entry.rdata);
    return $sformatf("%s, access phase first sampled at %0.3f ns, apb_ready launched at %0.3f ns, slverr %b", what,
                     since_fall_ns(entry.access_ps), since_fall_ns(entry.ready_ps), entry.slverr);
  endfunction

  function automatic void apb_window_dump();
    string note;
    $display("  rst_n fell at %0.3f ns and was low at %0d clk edges; times from the fall: edge 1 %0.3f ns, edge 4 %0.3f ns, edge %0d (L + 7) %0.3f ns",
             real'(apb_window_fall_ps) / 1000.0, apb_window_low_edges, since_fall_ns(64'(apb_window_first_edge_ps)),
             since_fall_ns(64'(apb_window_edge4_ps)), apb_window_low_edges + 7, since_fall_ns(64'(apb_window_run_ps)));
    foreach (apb_window_log[i]) begin
      note = "";
      if (i >= apb_window_finals) note = " (after every window)";
      $display("  access %0d%s: %s", i, note, apb_window_describe(i));
    end
  endfunction

  // Carry out the accesses that ended without the error, those ahead of split before the reset and the
  // others after it, and name the first read that returns other data
  function automatic string apb_window_replay(input int split);
    logic control;
    logic [31:0] base;
    logic [1:0] busy;
    logic [31:0] expected;
    logic [31:0] care;
    bit after;
    string order;
    control = apb_window_control_before;
    base = apb_window_base_before;
    busy = apb_window_busy_before;
    after = 1'b0;
    foreach (apb_window_log[i]) begin
      if (apb_window_log[i].slverr) continue;
      if (i >= split && !after) begin
        after = 1'b1;
        control = 1'b1;
        base = 32'd0;
        busy = 2'b00;
      end
      if (apb_window_log[i].write) begin
        case (apb_window_log[i].address)
          REG_CONTROL: control = apb_window_log[i].wdata[0];
          REG_BASE: base = apb_window_log[i].wdata & 32'hFFFF_F800;
          REG_COMMAND: busy = busy | apb_window_log[i].wdata[1:0];
          default: ;
        endcase
        continue;
      end

      // STATUS may show a command that was carried out as busy or done, and held misses keep idle low
      care = 32'hFFFF_FFFF;
      case (apb_window_log[i].address)
        REG_CONTROL: expected = {31'd0, control};
        REG_BASE: expected = base;
        REG_STATUS: begin
          expected = 32'h1;
          care = {29'h1FFF_FFFF, ~busy[1], ~busy[0], !apb_window_held && busy == 2'b00};
        end
        default: expected = 32'd0;
      endcase
      if ((apb_window_log[i].rdata & care) !== (expected & care)) begin
        order = "the reset taken after it";
        if (after) order = "the reset taken before it";
        return $sformatf("the read of %s (access %0d) ended without the error and returned %h, expected %h (mask %h) with %s",
                         register_name(apb_window_log[i].address), i, apb_window_log[i].rdata, expected, care, order);
      end
    end
    return "";
  endfunction

  // Find an order of the reset among the accesses that explains every outcome and every read
  task automatic apb_window_judge(input string label);
    int chosen;
    bit possible;
    string problem;
    string first_problem;

    // Reads after every window complete
    for (int i = apb_window_finals; i < apb_window_log.size(); i++) begin
      if (apb_window_log[i].slverr) begin
        apb_window_dump();
        bench_error($sformatf("apb_core_reset: %s: the read of %s (access %0d) after every window ended with apb_slverr",
                              label, register_name(apb_window_log[i].address), i));
        return;
      end
    end

    // An access that the core answered was carried out before clk edge 4 or from edge L + 7 on
    foreach (apb_window_log[i]) begin
      if (!apb_window_log[i].slverr && longint'(apb_window_log[i].access_ps) >= apb_window_edge4_ps &&
          longint'(apb_window_log[i].ready_ps) <= apb_window_run_ps) begin
        apb_window_dump();
        bench_error($sformatf("apb_core_reset: %s: access %0d ended without the error while the core was in reset from its access phase to its answer",
                              label, i));
        return;
      end
    end

    chosen = -1;
    first_problem = "";
    for (int split = 0; split <= apb_window_log.size(); split++) begin
      possible = 1'b1;
      foreach (apb_window_log[i]) begin
        if (apb_window_log[i].slverr) continue;
        if (i < split && longint'(apb_window_log[i].access_ps) >= apb_window_edge4_ps) possible = 1'b0;
        if (i >= split && longint'(apb_window_log[i].ready_ps) <= apb_window_run_ps) possible = 1'b0;
      end
      if (!possible) continue;
      problem = apb_window_replay(split);
      if (problem == "") begin
        chosen = split;
        break;
      end
      if (first_problem == "") first_problem = problem;
    end
    if (chosen < 0) begin
      apb_window_dump();
      bench_error($sformatf("apb_core_reset: %s: %s", label, first_problem));
      return;
    end

    // Count the outcomes, and whether a command carried out after the reset still showed busy at the end
    apb_window_resets++;
    for (int i = 0; i < apb_window_finals; i++) begin
      if (apb_window_log[i].slverr) begin
        apb_window_refused++;
      end else if (i < chosen) begin
        apb_window_before++;
      end else begin
        apb_window_after++;
        if (apb_window_log[i].write && apb_window_log[i].address == REG_COMMAND && apb_window_log[i].wdata[1:0] != 2'b00) begin
          apb_window_commands_after++;
          if (apb_window_log[apb_window_finals + 1].rdata[2:1] != 2'b00) apb_window_commands_busy++;
        end
      end
    end
  endtask

  // Drive one reset under the planned accesses, then read back once every window has passed
  // The accesses start lead_edges pclk edges after the one before the fall. With until_windows set, they
  // stop once the windows have passed; otherwise the first must be first sampled at pclk edge
  // lead_edges + 2 after the fall.
  task automatic apb_window_sample(input string label, input int phase_ps, input int fall_ps, input int low_edges,
                                   input int lead_edges, input bit until_windows);
    longint start_ps;
    apb_window_log.delete();
    apb_window_low_edges = low_edges;
    align_pclk(phase_ps, start_ps);
    plan_fall(start_ps, fall_ps, apb_window_fall_ps, apb_window_first_edge_ps);
    apb_window_edge4_ps = apb_window_first_edge_ps + 3 * longint'(clock_ps());
    apb_window_run_ps = apb_window_first_edge_ps + (longint'(low_edges) + 6) * longint'(clock_ps());
    fork
      apb_window_reset(apb_window_fall_ps - start_ps, low_edges);
    join_none
    if (lead_edges > 0) repeat (lead_edges) @(posedge pclk);
    foreach (apb_window_plan[i]) begin
      if (until_windows && now_ps() > apb_window_run_ps + 3 * longint'(pclk_period_ps)) break;
      apb_window_access(apb_window_plan[i].write, apb_window_plan[i].address, apb_window_plan[i].wdata);
    end
    if (!until_windows &&
        longint'(apb_window_log[0].access_ps) != start_ps + (longint'(lead_edges) + 2) * longint'(pclk_period_ps))
      bench_error($sformatf("testbench: %s: access phase first sampled %0d ps after the pclk edge before the fall",
                            label, longint'(apb_window_log[0].access_ps) - start_ps));

    apb_window_finals = apb_window_log.size();
    while (now_ps() < apb_window_run_ps + 2 * longint'(clock_ps())) @(negedge clk);
    repeat (4) @(posedge pclk);
    apb_window_access(1'b0, REG_CONTROL, 32'd0);
    apb_window_access(1'b0, REG_STATUS, 32'd0);
    if (!apb_window_held) apb_window_access(1'b0, REG_BASE, 32'd0);
    apb_window_access(1'b0, REG_EVICTIONS, 32'd0);
    apb_window_judge(label);
  endtask

  // Registers as the reset will find them
  task automatic apb_window_preamble(input logic control, input logic [31:0] base);
    logic [31:0] status;
    register_write(REG_CONTROL, {31'd0, control});
    apb_window_control_before = control;
    apb_window_base_before = 32'd0;
    if (!apb_window_held) begin
      register_write(REG_BASE, base);
      cfg_base = base & 32'hFFFF_F800;
      apb_window_base_before = cfg_base;
    end
    register_read(REG_STATUS, status);
    apb_window_busy_before = {status[2], status[1]};
  endtask

  function automatic void apb_window_counts_clear();
    apb_window_resets = 0;
    apb_window_refused = 0;
    apb_window_before = 0;
    apb_window_after = 0;
    apb_window_commands_after = 0;
    apb_window_commands_busy = 0;
  endfunction

  function automatic void apb_window_summary(input string phase);
    progress($sformatf("apb_core_reset: %s: %0d resets, %0d accesses ended with the error, %0d were carried out before the reset and %0d after it",
                       phase, apb_window_resets, apb_window_refused, apb_window_before, apb_window_after));
    if (apb_window_held)
      progress($sformatf("apb_core_reset: %s: %0d of %0d commands carried out after the reset still showed busy behind the held misses",
                         phase, apb_window_commands_busy, apb_window_commands_after));
    apb_window_counts_clear();
  endfunction

  // A write whose access phase is first sampled at the second pclk edge after rst_n falls, with the core
  // running again from two clk edges before to two after that pclk edge
  // A pclk near the clk period reaches that edge before any reset can end. There the write also comes at
  // the sixth and the tenth pclk edge, with rst_n rising from a clk edge before to three after that pclk
  // edge, which puts the write in and just after the window that follows the rise.
  task automatic release_window_sweep(input logic [7:0] address);
    int phase_ps;
    int fall_ps;
    int access_edges;
    int first_after;
    int low_edges;
    int last_low;
    logic [31:0] value;
    access_edges = (pclk_period_ps < 2 * clock_ps()) ? 3 : 1;
    for (int p = 0; p < 4; p++) begin
      phase_ps = pclk_phase_target(p);
      for (int f = 0; f < 4; f++) begin
        fall_ps = pclk_period_ps * (1 + 2 * f) / 10;
        for (int access_edge = 2; access_edge < 2 + 4 * access_edges; access_edge += 4) begin
          first_after = release_edge(phase_ps, fall_ps, access_edge);
          last_low = 0;
          for (int offset = -2; offset <= 2; offset++) begin
            if (access_edge == 2) low_edges = first_after + offset - 7;
            else low_edges = first_after + offset - 2;
            if (low_edges < 1) low_edges = 1;
            if (low_edges == last_low) continue;
            last_low = low_edges;
            value = (address == REG_CONTROL) ? 32'h0 : 32'(1 + f % 2);
            apb_window_preamble(1'b1, 32'h0);
            apb_window_plan.delete();
            plan_access(1'b1, address, value);
            apb_window_sample($sformatf("%s write of %0h first sampled at pclk edge %0d after rst_n fell, L %0d, core running from clk edge %0d, the first edge after that pclk edge being %0d",
                                        register_name(address), value, access_edge, low_edges, low_edges + 7,
                                        first_after),
                              phase_ps, fall_ps, low_edges, access_edge - 2, 1'b0);
          end
        end
      end
    end
  endtask

  // Back-to-back reads and writes with rst_n low at one to three edges
  // The fall steps over about one access, from before the first access phase to after it, and the list
  // turns by three places at each step, so that every kind of access meets clk edge 4 and the release.
  // A pclk near the clk period takes twice the steps, because an access then spans more clk edges.
  // The accesses stop once the windows have passed.
  task automatic short_reset_sweep();
    int phase_ps;
    int step_ps;
    int fall_ps;
    int lead_edges;
    int steps;
    logic [31:0] command;
    apb_access_t ring[$];
    steps = 24;
    step_ps = pclk_period_ps * 17 / 48;
    if (24 * step_ps < 14 * clock_ps()) begin
      steps = 48;
      step_ps = pclk_period_ps * 11 / 40;
    end
    lead_edges = (clock_ps() * 7 / 2 + 3 * pclk_period_ps) / pclk_period_ps - 2;
    for (int edges = 1; edges <= 3; edges++) begin
      for (int j = 0; j < steps; j++) begin
        phase_ps = pclk_phase_target(j % 4);
        fall_ps = apb_window_fall_jitter + j * step_ps + (edges - 1) * step_ps / 3;
        command = 32'(1 + j % 3);
        apb_window_preamble(1'((j / 2) % 2), 32'h1357_9800);
        apb_window_plan.delete();
        plan_access(1'b1, REG_CONTROL, 32'h0);
        plan_access(1'b0, REG_CONTROL, 32'd0);
        plan_access(1'b0, REG_EVICTIONS, 32'd0);
        plan_access(1'b1, REG_COMMAND, command);
        plan_access(1'b0, REG_STATUS, 32'd0);
        plan_access(1'b1, REG_CONTROL, 32'h1);
        plan_access(1'b0, REG_CONTROL, 32'd0);
        if (apb_window_held) begin
          plan_access(1'b0, REG_EVICTIONS, 32'd0);
        end else begin
          plan_access(1'b1, REG_BASE, 32'h7E5A_9FFF);
          plan_access(1'b0, REG_BASE, 32'd0);
          plan_access(1'b0, REG_COMMAND, 32'd0);
        end
        ring = apb_window_plan;
        apb_window_plan.delete();
        foreach (ring[i]) apb_window_plan.push_back(ring[(i + 3 * j + edges) % ring.size()]);
        apb_window_sample($sformatf("L %0d, rst_n falling %0.3f ns after the pclk edge before it, accesses from pclk edge %0d",
                                    edges, real'(fall_ps) / 1000.0, lead_edges),
                          phase_ps, fall_ps, edges, lead_edges, 1'b1);
      end
    end
  endtask

  // A second set-up phase before the access phase

  typedef enum int {
    FIRST_REFUSED,
    FIRST_CARRIED_OUT,
    FIRST_EITHER
  } first_outcome_t;

  // Registers as the repeated set-up steps expect them
  logic        repeat_control;
  logic [31:0] repeat_base;
  logic [31:0] repeat_pitch;

  // Access a register and check that the answer is its own
  // The core loads an answer at least four clk edges after the access phase is first sampled, and the
  // acknowledge then passes two pclk flops, so an apb_ready launched earlier answers another request.
  task automatic own_answer(input string label, input bit write, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    longint earliest_ps;
    string what;
    if (write) what = $sformatf("write of %h to %s", value, register_name(address));
    else what = $sformatf("read of %s", register_name(address));
    register_access(write, address, value, rdata, slverr, cycles);
    earliest_ps = 3 * longint'(clock_ps()) + 2 * longint'(pclk_period_ps);
    if (slverr !== 1'b0) bench_error($sformatf("%s: the %s ended with apb_slverr", label, what));
    if (u_apb.ready_edge_ps - u_apb.access_edge_ps <= earliest_ps)
      bench_error($sformatf("%s: the %s ended on an apb_ready launched %0.3f ns after its access phase was first sampled, its own answer takes more than %0.3f ns",
                            label, what, real'(u_apb.ready_edge_ps - u_apb.access_edge_ps) / 1000.0,
                            real'(earliest_ps) / 1000.0));
    if (!write && rdata !== value)
      bench_error($sformatf("%s: the %s returned %h, expected %h", label, what, rdata, value));
  endtask

  function automatic logic [31:0] repeat_expected(input logic [7:0] address);
    case (address)
      REG_CONTROL: return {31'd0, repeat_control};
      REG_STATUS: return 32'h1;
      REG_BASE: return repeat_base;
      REG_PITCH: return repeat_pitch;
      default: return 32'd0;
    endcase
  endfunction

  // One repeated set-up phase, then at once a write of BASE (after a second write) or a read of STATUS
  // (after a second read), then reads of the registers. The second transfer must never be carried out.
  task automatic repeated_setup_step(input string label, input first_outcome_t outcome, input bit first_write,
                                     input logic [7:0] first_address, input logic [31:0] first_wdata,
                                     input bit second_write, input logic [7:0] second_address,
                                     input logic [31:0] second_wdata);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    logic [31:0] value;
    string name;
    name = {"apb_core_reset: ", label};
    u_apb.repeated_setup(first_write, first_address, first_wdata, second_write, second_address, second_wdata, rdata,
                         slverr, cycles);
    progress($sformatf("%s: the first transfer ended after %0d cycles with apb_slverr %b", name, cycles, slverr));

    // Judge the first transfer by its own fields
    if (slverr !== 1'b1 && slverr !== 1'b0) bench_error($sformatf("%s: apb_slverr unknown", name));
    if (outcome == FIRST_REFUSED && slverr !== 1'b1)
      bench_error($sformatf("%s: the first transfer ended without apb_slverr", name));
    if (outcome == FIRST_CARRIED_OUT && slverr !== 1'b0)
      bench_error($sformatf("%s: the first transfer ended with apb_slverr", name));
    if (slverr === 1'b0 && first_write) begin
      case (first_address)
        REG_CONTROL: repeat_control = first_wdata[0];
        REG_BASE: repeat_base = first_wdata & 32'hFFFF_F800;
        REG_PITCH: repeat_pitch = first_wdata & 32'hFFFF_F800;
        default: ;
      endcase
    end
    if (slverr === 1'b0 && !first_write && rdata !== repeat_expected(first_address))
      bench_error($sformatf("%s: the read of %s returned %h, expected %h", name, register_name(first_address), rdata,
                            repeat_expected(first_address)));

    // Follow at once with an access of another register
    if (second_write) begin
      value = random.next();
      own_answer(name, 1'b1, REG_BASE, value);
      repeat_base = value & 32'hFFFF_F800;
    end else begin
      own_answer(name, 1'b0, REG_STATUS, 32'h1);
    end

    // Read back, CONTROL included, which only the second transfer would have changed
    own_answer(name, 1'b0, REG_BASE, repeat_base);
    own_answer(name, 1'b0, REG_CONTROL, {31'd0, repeat_control});
    own_answer(name, 1'b0, REG_STATUS, 32'h1);
    own_answer(name, 1'b0, REG_PITCH, repeat_pitch);
    own_answer(name, 1'b0, REG_COMMAND, 32'd0);
  endtask

  // Hold rst_n low from a third of a pclk period after this edge to half a period after the edge rise_edge
  // edges later, clear of every pclk edge
  task automatic repeated_setup_reset(input int rise_edge);
    wait_ps(pclk_period_ps / 3);
    rst_n = 1'b0;
    repeat (rise_edge) @(posedge pclk);
    wait_ps(pclk_period_ps / 2);
    rst_n = 1'b1;
  endtask

  // Repeated set-up phases over refused and accepted transfers, at the present pclk period
  task automatic repeated_setup_steps();
    logic [31:0] value;
    progress($sformatf("apb_core_reset: a second set-up phase before the access phase, pclk %0d ps", pclk_period_ps));
    register_write(REG_CONTROL, 32'h1);
    value = random.next();
    register_write(REG_BASE, value);
    repeat_base = value & 32'hFFFF_F800;
    value = random.next();
    register_write(REG_PITCH, value);
    repeat_pitch = value & 32'hFFFF_F800;
    repeat_control = 1'b1;

    // First refused at once for its offset
    value = random.next();
    repeated_setup_step("read of 0x38 under a write of CONTROL", FIRST_REFUSED, 1'b0, 8'h38, 32'd0, 1'b1, REG_CONTROL,
                        {value[31:1], ~repeat_control});

    // First mapped, carried out with its own fields
    // It follows the last read at once, so with pclk near the clk period it waits for that read's
    // acknowledge to fall while the second set-up phase is sampled.
    value = random.next();
    repeated_setup_step("write of PITCH under a write of CONTROL", FIRST_CARRIED_OUT, 1'b1, REG_PITCH, random.next(),
                        1'b1, REG_CONTROL, {value[31:1], ~repeat_control});

    // Second a read of CONTROL, which then differs from STATUS
    register_write(REG_CONTROL, 32'h0);
    repeat_control = 1'b0;
    repeated_setup_step("write of 0x26 under a read of CONTROL", FIRST_REFUSED, 1'b1, 8'h26, random.next(), 1'b0,
                        REG_CONTROL, 32'd0);
    repeated_setup_step("read of BASE under a read of CONTROL", FIRST_CARRIED_OUT, 1'b0, REG_BASE, 32'd0, 1'b0,
                        REG_CONTROL, 32'd0);

    // Around a core reset, by the pclk edge that samples the second set-up phase, counted from the rise of
    // rst_n (1 is the first edge after it, 0 the last before it). Up to edge 1 the access phase that follows
    // is in the refusal window too. At edge 2 only the second set-up phase is, so the first transfer may go
    // either way, and its outcome must match its effect. From edge 3 the first transfer must be carried out,
    // and it can still wait for the core's blocked flag to fall while the second set-up phase is sampled.
    for (int setup_edge = -1; setup_edge <= 6; setup_edge++) begin
      if (setup_edge == 0) continue;
      @(posedge pclk);
      fork
        repeated_setup_reset(4);
      join_none
      repeat_control = 1'b1;
      repeat_base = 32'd0;
      repeat_pitch = 32'd0;
      repeat (setup_edge + 1) @(posedge pclk);
      repeated_setup_step($sformatf("write of PITCH under a write of CONTROL, second set-up phase at pclk edge %0d from the rise of rst_n",
                                    setup_edge),
                          (setup_edge < 2) ? FIRST_REFUSED : (setup_edge == 2) ? FIRST_EITHER : FIRST_CARRIED_OUT,
                          1'b1, REG_PITCH, random.next(), 1'b1, REG_CONTROL, 32'h0);
    end

    configure(32'h0, 32'h0);
    set_bound_enable(1'b1);
  endtask

  // One pass of the sweeps at the present pclk period, from a core reset
  task automatic apb_core_reset_pass();
    apb_window_phase_jitter = random.range(-clock_ps() / 16, clock_ps() / 16);
    apb_window_fall_jitter = int'(random.below(32'(pclk_period_ps / 3)));
    apb_window_counts_clear();
    apb_window_held = 1'b0;
    progress($sformatf("apb_core_reset: clk %0d ps, pclk %0d ps", clock_ps(), pclk_period_ps));

    // Check the counts so far and clear them with a core reset, since reads before the first window
    // expect EVICTIONS at 0
    check_counters();
    core_reset(20);
    repeat (20) @(negedge clk);
    repeat (4) @(posedge pclk);
    configure(32'h0, 32'h0);
    register_expect(REG_EVICTIONS, 32'h0);
    repeated_setup_steps();
    traffic.load_every_beat = 1'b1;
    traffic.write_percent = 0;

    progress("apb_core_reset: CONTROL written at the second pclk edge after rst_n falls");
    release_window_sweep(REG_CONTROL);
    apb_window_summary("CONTROL near the release");

    progress("apb_core_reset: back-to-back accesses over resets of one to three edges");
    short_reset_sweep();
    apb_window_summary("short resets");
    configure(32'h0, 32'h0);

    // Withhold read data, so that a command which reaches a tile behind a miss stays busy until the end
    progress("apb_core_reset: misses held in every tile from here on");
    apb_window_held = 1'b1;
    sb.command_active = 1'b1;
    u_memory.data_valid.set(READY_NEVER);
    start_background(0, 0, 320, 8);
    repeat (200) @(negedge clk);

    progress("apb_core_reset: COMMAND written at the second pclk edge after rst_n falls");
    release_window_sweep(REG_COMMAND);
    apb_window_summary("COMMAND near the release");

    progress("apb_core_reset: back-to-back accesses over short resets with misses held");
    short_reset_sweep();
    apb_window_summary("short resets, misses held");

    stop_background();
    u_memory.data_valid.set(READY_ALWAYS);
    wait_results("held misses");
    wait_status(32'h1, 32'h7, "held misses");
    sb.command_active = 1'b0;
    sb.command_end_edge = edge_number;
    set_bound_enable(1'b1);
  endtask

  // Set the pclk period in a high phase, between accesses
  task automatic set_pclk_period(input int period_ps);
    @(posedge pclk);
    #100ps;
    pclk_period_ps = period_ps;
    repeat (2) @(posedge pclk);
  endtask

  // The sweeps at the rated pclk and then with pclk near the clk period
  // The two passes take about 140 us of their own, so the test adds 150 us to the watchdog's limit.
  task automatic test_apb_core_reset();
    /* verilator no_inline_task */
    watchdog_extra_us += 150;
    apb_core_reset_pass();
    set_pclk_period(PCLK_NEAR_CLK_PS);
    apb_core_reset_pass();
    set_pclk_period(PCLK_RATED_PS);
  endtask

  task automatic test_backpressure();
    /* verilator no_inline_task */
    int qx;
    int qy;
    int x0;
    int y0;
    int width;
    int height;
    int columns;
    int column;
    int x;
    int y;
    int miss_tile;
    int hits_before;
    int held;
    longint taken;
    longint lines_before;
    beat_t beat;
    configure(32'h4000_0000, 32'h0010_0000);
    traffic.func_policy = FUNC_UNIFORM;
    traffic.write_percent = 80;
    traffic.partial_percent = 20;
    u_memory.data_valid.set(READY_RANDOM, 70);

    for (int phase = 0; phase < 4; phase++) begin
      case (phase)
        0: begin
          result_ready.set(READY_RANDOM, 50);
          bound_ready.set(READY_RANDOM, 50);
          u_memory.request_ready.set(READY_RANDOM, 50);
          u_memory.write_ready.set(READY_RANDOM, 50);
        end
        1: begin
          result_ready.set(READY_PULSE);
          bound_ready.set(READY_PULSE);
          u_memory.request_ready.set(READY_PULSE);
          u_memory.write_ready.set(READY_PULSE);
        end
        2: begin
          result_ready.set(READY_LONG);
          bound_ready.set(READY_LONG);
          u_memory.request_ready.set(READY_LONG);
          u_memory.write_ready.set(READY_LONG);
        end
        default: begin
          result_ready.set(READY_MIXED);
          bound_ready.set(READY_MIXED);
          u_memory.request_ready.set(READY_MIXED);
          u_memory.write_ready.set(READY_MIXED);
          u_memory.data_valid.set(READY_MIXED);
        end
      endcase
      progress($sformatf("backpressure: stall pattern %0d", phase));
      void'(traffic.walk(phase % 3, 2048, 1024 + 32 * phase, 96, 32, phase[0]));
      wait_results("stalls");
    end

    // Raise every ready only in the cycle after its valid, as a partner may. The block must not wait for
    // ready before it raises valid, or the links stop. The new area misses over dirty lines in every tile.
    progress("backpressure: every ready follows its valid");
    result_ready.set(READY_ANSWER);
    bound_ready.set(READY_ANSWER);
    u_memory.request_ready.set(READY_ANSWER);
    u_memory.write_ready.set(READY_ANSWER);
    lines_before = u_memory.lines_written;
    void'(traffic.walk(SHAPE_2X2, 2048, 1152, 32, 16, 1'b0));
    wait_quiet("ready after valid");
    progress($sformatf("backpressure: %0d lines written back while every ready followed its valid",
                       u_memory.lines_written - lines_before));
    if (u_memory.lines_written == lines_before)
      bench_error("no line was written back while every ready followed its valid");
    result_ready.set(READY_MIXED);
    bound_ready.set(READY_MIXED);
    u_memory.request_ready.set(READY_MIXED);
    u_memory.write_ready.set(READY_MIXED);

    // Single updates in separate blocks, so that a repeated or lost report shows
    progress("backpressure: single bound reports under pulses");
    bound_ready.set(READY_PULSE);
    traffic.gap = 6;
    for (int i = 0; i < 64; i++) begin
      traffic.push(single_beat(AREA_X + 4 * (i % 16), AREA_Y + 4 * (i / 16), 4'hF, 3'd7,
                               traffic.make_plane(2 * AREA_X, 2 * AREA_Y, 1'b1)));
    end
    traffic.gap = 0;
    wait_quiet("single reports");

    // A miss in one tile while walks of aligned stamps hit in the other seven
    progress("backpressure: hits in other tiles pass a miss");
    all_ready();
    warm_area(AREA_X, AREA_Y);
    wait_quiet("warm-up");
    u_memory.latency_min = 300;
    u_memory.latency_max = 320;
    hits_before = sb.latency_within_bound;
    miss_tile = 3;
    quad_at(miss_tile, 400, 700, 0, qx, qy);
    traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));

    // Walk each stamp shape over its own part of the warm area, leaving out the quads of the miss tile
    for (int shape = SHAPE_2X2; shape <= SHAPE_1X4; shape++) begin
      case (shape)
        SHAPE_2X2: begin
          x0 = AREA_X;
          y0 = AREA_Y;
          width = AREA_WIDTH / 2;
          height = AREA_HEIGHT / 2;
        end
        SHAPE_4X1: begin
          x0 = AREA_X + AREA_WIDTH / 2;
          y0 = AREA_Y;
          width = AREA_WIDTH / 2;
          height = AREA_HEIGHT / 4;
        end
        default: begin
          x0 = AREA_X + AREA_WIDTH / 2;
          y0 = AREA_Y + AREA_HEIGHT / 2;
          width = AREA_WIDTH / 4;
          height = AREA_HEIGHT / 2;
        end
      endcase
      columns = width / traffic.shape_width(shape);
      for (int row = 0; row < height / traffic.shape_height(shape); row++) begin
        for (int c = 0; c < columns; c++) begin
          column = (row % 2 == 0) ? c : columns - 1 - c;
          x = x0 + column * traffic.shape_width(shape);
          y = y0 + row * traffic.shape_height(shape);
          beat = traffic.custom_beat(traffic.take_slot(), 3'd6, 1'b1, traffic.make_plane(2 * x, 2 * y, 1'b1));

          // Start each walk after two idle cycles, because the last stamp of the walk before may share tiles with the first
          if (row == 0 && c == 0) beat.gap = 8'd2;
          for (int q = 0; q < 4; q++) begin
            qx = x + ((shape == SHAPE_2X2) ? q % 2 : (shape == SHAPE_4X1) ? q : 0);
            qy = y + ((shape == SHAPE_2X2) ? q / 2 : (shape == SHAPE_1X4) ? q : 0);
            traffic.set_quad(beat, q, qx, qy, (int'(tile_of(13'(qx), 13'(qy))) == miss_tile) ? 4'h0 : 4'hF);
          end
          traffic.push(beat);
        end
      end
    end

    // Check that the last hit was taken while the miss still waited for its fill
    while (traffic.beats.size() != 0 || offering) @(negedge clk);
    if (sb.reads_outstanding[miss_tile] == 0)
      bench_error($sformatf("the read for the miss in tile %0d ended before the hits behind it were all taken", miss_tile));
    wait_results("miss and hits");
    progress($sformatf("backpressure: %0d hits checked behind the miss", sb.latency_within_bound - hits_before));
    if (sb.latency_within_bound - hits_before < 500)
      bench_error($sformatf("only %0d hits in other tiles were checked against the bound", sb.latency_within_bound - hits_before));
    u_memory.latency_min = 8;
    u_memory.latency_max = 40;

    // Never-pass quads with the write bit may not wait for bound credits. With the bound port held,
    // each updater in tile 1 is followed by such a quad on its line, so the tile must stop at an updater.
    progress("backpressure: never-pass writes in tile 1 while the bound port is held");
    bound_ready.set(READY_NEVER);
    for (int j = 0; j < 32; j++) begin
      quad_at(1, 600 + j, 500, 0, qx, qy);
      traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
      quad_at(1, 600 + j, 500, 9, qx, qy);
      traffic.push(single_beat(qx, qy, 4'hF, 3'd0, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
    end

    // Wait until tile 1 has given no result for 400 cycles
    held = -1;
    taken = beats_taken;
    for (int quiet = 0; quiet < 400; quiet++) begin
      @(negedge clk);
      if (sb.expected[1].size() != held || beats_taken != taken) begin
        held = sb.expected[1].size();
        taken = beats_taken;
        quiet = 0;
      end
    end
    if (sb.expected[1].size() == 0) begin
      bench_error("tile 1 held no quad for bound credits while the bound port was held");
    end else begin
      progress($sformatf("backpressure: tile 1 holds %0d quads, oldest (%0d,%0d)", sb.expected[1].size(),
                         sb.expected[1][0].qx, sb.expected[1][0].qy));
      if (sb.expected[1][0].qx[3:2] == 2'd2)
        bench_error($sformatf("tile 1 holds never-pass quad (%0d,%0d) for a bound credit", sb.expected[1][0].qx,
                              sb.expected[1][0].qy));
    end
    bound_ready.set(READY_ALWAYS);
    wait_quiet("bound port held");
  endtask

  task automatic test_random();
    /* verilator no_inline_task */
    logic [31:0] base;
    int shape;
    logic [2:0] func;
    int choice;
    int x0;
    int y0;
    int width;
    int height;
    int qx;
    int qy;
    int tile;
    beat_t beat;
    base = random.next();
    configure({1'b0, base[30:11], 11'd0}, 32'h0010_0000);
    traffic.func_policy = FUNC_UNIFORM;
    traffic.special_percent = 5;
    traffic.partial_percent = 30;
    traffic.empty_quad_percent = 10;
    traffic.steep_percent = 10;
    traffic.primitive_max = 16;
    link_noise = 1'b1;
    result_ready.set(READY_MIXED);
    bound_ready.set(READY_MIXED);
    u_memory.request_ready.set(READY_MIXED);
    u_memory.write_ready.set(READY_MIXED);
    u_memory.data_valid.set(READY_MIXED);
    u_memory.latency_min = 5;
    u_memory.latency_max = 150;

    for (int segment = 0; segment < 24; segment++) begin
      choice = int'(random.below(10));
      x0 = 16 * int'(random.below(500));
      y0 = 8 * int'(random.below(1000));
      width = 16 * random.range(1, 4);
      height = 8 * random.range(1, 4);
      case (choice)
        0, 1, 2: begin
          progress($sformatf("random: walk at (%0d,%0d)", x0, y0));
          shape = int'(random.below(3));
          void'(traffic.walk(shape, x0, y0, width, height, random.coin()));
        end
        3, 4: begin
          progress($sformatf("random: stamps at (%0d,%0d)", x0, y0));
          for (int i = 0; i < 200; i++) traffic.random_stamp(x0, y0, width, height);
        end
        5: begin
          progress("random: groups on one tile");
          for (int i = 0; i < 60; i++) begin
            tile = int'(random.below(8));
            func = 3'(random.below(8));
            beat = traffic.custom_beat(traffic.take_slot(), func, 1'b1, traffic.make_plane(2 * x0, 2 * y0, random.chance(80)));
            for (int q = 0; q < 4; q++) begin
              random_quad_at(tile, x0 / 16, y0 / 8, 2, 1, qx, qy);
              traffic.set_quad(beat, q, qx, qy, traffic.pick_coverage());
            end
            traffic.push(beat);
          end
        end
        6: begin
          progress("random: flush while quads flow");
          for (int i = 0; i < 100; i++) traffic.random_stamp(x0, y0, width, height);
          repeat (20) @(negedge clk);
          start_command(32'h1);
          end_command("flush in traffic");
        end
        7: begin
          flush_and_compare("random");
          samples_after_idle("random", 1'b1);
        end
        8: begin
          invalidate("random");
          samples_after_idle("random", 1'b0);
        end
        default: begin
          progress("random: repeated stamps");
          for (int i = 0; i < 40; i++) begin
            traffic.random_stamp(x0, y0, width, height);
            for (int r = random.range(0, 4); r > 0; r--) traffic.push(traffic.beats[traffic.beats.size() - 1]);
          end
        end
      endcase
      samples_in_traffic("random", 1'b0);
      while (traffic.beats.size() > 50) samples_in_traffic("random", 1'b0);
    end
    wait_results("random");
  endtask

  task automatic test_latency();
    /* verilator no_inline_task */
    int x;
    int y;
    int tile;
    int qx;
    int qy;
    beat_t beat;
    configure(32'h4000_0000, 32'h0010_0000);
    warm_area(AREA_X, AREA_Y);
    wait_results("warm-up");

    progress("latency: serpentine walks at full rate");
    void'(traffic.walk(SHAPE_4X1, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    void'(traffic.walk(SHAPE_1X4, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
    void'(traffic.walk(SHAPE_2X2, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
    wait_results("walks");

    progress("latency: repeated stamps");
    for (int i = 0; i < 80; i++) begin
      traffic.random_stamp(AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT);
      for (int r = random.range(1, 5); r > 0; r--) traffic.push(traffic.beats[traffic.beats.size() - 1]);
    end
    wait_results("repeats");

    // Diagonals put three quads on one tile; explicit groups put two to four there
    progress("latency: diagonal groups");
    for (int i = 0; i < 150; i++) begin
      x = AREA_X + 4 * int'(random.below(AREA_WIDTH / 4));
      y = AREA_Y + 4 * int'(random.below(AREA_HEIGHT / 4));
      beat = traffic.custom_beat(traffic.take_slot(), 3'd6, 1'b1, traffic.make_plane(2 * x, 2 * y, 1'b1));
      if (random.chance(50)) begin
        for (int q = 0; q < 4; q++) traffic.set_quad(beat, q, random.coin() ? x + q : x + 3 - q, y + q, 4'hF);
      end else begin
        tile = int'(random.below(8));
        for (int q = random.range(1, 3); q >= 0; q--) begin
          random_quad_at(tile, AREA_X / 16, AREA_Y / 8, 4, 4, qx, qy);
          traffic.set_quad(beat, q, qx, qy, 4'hF);
        end
      end
      traffic.push(beat);
      if (random.chance(60)) traffic.random_stamp(AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT);
      if (random.chance(30)) traffic.random_stamp(AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT);
    end
    wait_results("diagonals");
    require_latency_checks(2000, "latency");
    progress($sformatf("latency: %0d quads beyond the bound checked with their extra cycles",
             sb.latency_checked - sb.latency_within_bound - sb.latency_bound_wait - sb.latency_result_wait));
  endtask

  // Wake-up after long idle stretches
  // Each step below is called from one place, because the simulator inlines a task at every call.

  localparam int WAKE_IDLE = 200;

  bit busy_stop;
  int busy_tile;
  int wake_next_x;
  int wake_resident_x;

  // Keep every tile but one busy with reads of a few lines each, without depth writes, so no bound report waits
  task automatic busy_traffic();
    beat_t beat;
    int qx;
    int qy;
    int tile;
    while (!busy_stop) begin
      if (traffic.beats.size() < 4) begin
        beat = traffic.custom_beat(traffic.take_slot(), 3'(random.below(8)), 1'b1,
                                   traffic.make_plane(2 * AREA_X, 2 * AREA_Y, 1'b0));
        for (int q = 0; q < 4; q++) begin
          tile = (busy_tile + 1 + int'(random.below(7))) % 8;
          random_quad_at(tile, AREA_X / 16, AREA_Y / 8, 2, 2, qx, qy);
          traffic.set_quad(beat, q, qx, qy, 4'hF);
        end
        traffic.push(beat);
      end
      @(negedge clk);
    end
  endtask

  // Results of the one tile that the busy traffic leaves out
  task automatic wait_tile(input int tile, input string phase);
    int waited;
    waited = 0;
    while (sb.expected[tile].size() != 0 || traffic.beats.size() > 4) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        bench_error($sformatf("%s: tile %0d still owes %0d results after %0d cycles", phase, tile,
                              sb.expected[tile].size(), waited));
        return;
      end
    end
  endtask

  // Offer one quad ahead of the busy traffic, and wait for it to be taken if asked
  task automatic offer_quad(input int tile, input int region_x, input int region_y, input bit update, input bit wait_taken,
                            input string phase);
    int qx;
    int qy;
    int waited;
    int pending;
    beat_t beat;
    quad_at(tile, region_x, region_y, int'(random.below(16)), qx, qy);
    if (update) beat = single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1));
    else beat = single_beat(qx, qy, 4'hF, 3'(random.below(8)), traffic.flat_plane(traffic.unit_depth(), 1'b0));
    pending = sb.expected[tile].size();
    traffic.beats.push_front(beat);
    waited = 0;
    while (wait_taken && sb.expected[tile].size() == pending) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        bench_error($sformatf("%s: quad for tile %0d not taken in %0d cycles", phase, tile, waited));
        return;
      end
    end
  endtask

  // Lines filled with updates, so that the tile is full and its next miss has a dirty victim
  task automatic fill_tile(input int tile, input int region_y, input int count, input string phase);
    for (int j = 0; j < count; j++) begin
      offer_quad(tile, wake_next_x, region_y, 1'b1, 1'b1, phase);
      wake_resident_x = wake_next_x;
      wake_next_x++;
    end
    wait_tile(tile, phase);
  endtask

  // First quad after the tile has been quiet; a hit on a resident line must meet the latency bound
  task automatic wake_quad(input int tile, input int region_x, input int region_y, input bit hit, input string phase);
    int judged;
    repeat (WAKE_IDLE) @(negedge clk);
    judged = sb.tile_hits_within_bound[tile];
    offer_quad(tile, region_x, region_y, 1'b0, 1'b1, phase);
    wait_tile(tile, phase);
    if (hit) begin
      if (sb.tile_hits_within_bound[tile] != judged + 1)
        bench_error($sformatf("%s: the hit in tile %0d was not judged against the latency bound", phase, tile));
      else
        progress($sformatf("%s: hit in tile %0d after %0d idle cycles took %0d cycles", phase, tile, WAKE_IDLE,
                           sb.tile_last_latency[tile]));
    end
  endtask

  // Hit, miss, slow fill, held result port and held bound port, each after the tile was idle
  task automatic wake_quads(input int tile, input int region_y, input string phase);
    longint lines_before;
    bit hit;
    for (int step = 0; step < 6; step++) begin
      hit = 1'b1;
      case (step)
        0: progress($sformatf("%s: hit in tile %0d", phase, tile));
        1: begin
          progress($sformatf("%s: miss in tile %0d", phase, tile));
          lines_before = u_memory.lines_written;
          wake_resident_x = wake_next_x;
          wake_next_x++;
          hit = 1'b0;
        end
        2: begin
          progress($sformatf("%s: %0d lines written back; fill after a %0d-cycle memory delay", phase,
                             u_memory.lines_written - lines_before, 3 * WAKE_IDLE));
          u_memory.latency_min = 3 * WAKE_IDLE;
          u_memory.latency_max = 3 * WAKE_IDLE;
          wake_resident_x = wake_next_x;
          wake_next_x++;
          hit = 1'b0;
        end
        3: begin
          // Results wait for credits while res_ready is held low
          progress($sformatf("%s: result port held for %0d cycles", phase, WAKE_IDLE));
        end
        4: begin
          // Updates wait for bound credits while zcull_ready is held low
          progress($sformatf("%s: bound port held for %0d cycles", phase, WAKE_IDLE));
        end
        default: progress($sformatf("%s: hit after the ports are free again", phase));
      endcase

      // Hold the port with more quads behind it than the tile has credits for
      // The quads are offered ahead of the busy traffic in the cycle the port is held, because a held
      // result port stops the busy tiles within a few cycles, and the quad link with them.
      if (step == 3 || step == 4) begin
        for (int i = 0; i < ((step == 3) ? 10 : 24); i++)
          offer_quad(tile, wake_resident_x - i % 4, region_y, step == 4, 1'b0, phase);
        if (step == 3) result_ready.set(READY_NEVER);
        else bound_ready.set(READY_NEVER);
        repeat (WAKE_IDLE) @(negedge clk);
        progress($sformatf("%s: %0d results owed, %0d beats unsent, zcull_valid %b at the release", phase,
                           sb.expected[tile].size(), traffic.beats.size(), zcull_valid));
        if (sb.expected[tile].size() == 0 || (step == 4 && zcull_valid !== 1'b1))
          bench_error($sformatf("%s: nothing waited for credits while the port was held", phase));
        result_ready.set(READY_ALWAYS);
        bound_ready.set(READY_ALWAYS);
        wait_tile(tile, phase);
      end

      wake_quad(tile, wake_resident_x, region_y, hit, phase);
      u_memory.latency_min = 8;
      u_memory.latency_max = 40;
    end
  endtask

  // presetn alone, while the core runs on
  task automatic apb_reset_idle(input string phase);
    progress($sformatf("%s: APB reset", phase));
    @(posedge pclk);
    apb_phase();
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    apb_phase();
    presetn = 1'b1;
  endtask

  // Flush, then invalidate, each from the registers to a block idle for a while
  task automatic wake_commands(input int tile, input int region_y, input bit after_apb_reset, input string phase);
    longint writes_before;
    for (int command = 1; command <= 2; command++) begin
      if (command == 2) offer_quad(tile, wake_resident_x, region_y, 1'b1, 1'b1, phase);
      wait_quiet(phase);
      repeat (WAKE_IDLE) @(negedge clk);

      // The flush is the first access after the APB reset, when there is one
      if (after_apb_reset && command == 1) apb_reset_idle(phase);
      progress($sformatf("%s: %s after %0d idle cycles", phase, (command == 1) ? "flush" : "invalidate", WAKE_IDLE));
      writes_before = u_memory.write_beats;
      start_command(32'(command));
      end_command(phase);
      wait_quiet(phase);
      if (command == 1) begin
        compare_memory(phase);
      end else begin
        if (u_memory.write_beats != writes_before)
          bench_error($sformatf("%s: invalidate wrote %0d beats", phase, u_memory.write_beats - writes_before));
        sb.model.clear_lines();
      end
    end

    // The dropped line comes back from memory
    wake_quad(tile, wake_resident_x, region_y, 1'b0, phase);
  endtask

  // The first quad that the link takes after a core reset
  task automatic quad_at_reset_release(input int tile, input string phase);
    int qx;
    int qy;
    longint taken;
    wait_quiet(phase);
    repeat (WAKE_IDLE) @(negedge clk);
    core_reset(12);
    quad_at(tile, wake_next_x, 0, int'(random.below(16)), qx, qy);
    traffic.push(single_beat(qx, qy, 4'hF, 3'd7, traffic.flat_plane(traffic.unit_depth(), 1'b1)));
    taken = beats_taken;
    while (quad_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    if (beats_taken != taken + 1 || offering)
      bench_error($sformatf("%s: the quad offered at the release was not taken when quad_ready first rose", phase));
    else
      progress($sformatf("%s: quad taken at the first edge with quad_ready high", phase));
    wake_resident_x = wake_next_x;
    wake_next_x++;
    wait_tile(tile, phase);
  endtask

  // Three rounds: tile 5 idle beside seven busy tiles, then after a core reset, then after an APB reset,
  // where the commands come first. The core reset clears PITCH, so its rounds keep to one row of regions.
  task automatic test_wake();
    /* verilator no_inline_task */
    int tiles[3] = '{5, 2, 6};
    string phases[3] = '{"mid-traffic", "after core reset", "after APB reset"};
    int tile;
    int region_y;
    u_memory.latency_min = 8;
    u_memory.latency_max = 40;
    configure(32'h4000_0000, 32'h0010_0000);

    for (int round = 0; round < 3; round++) begin
      tile = tiles[round];
      region_y = (round == 0) ? 100 : 0;
      wake_next_x = (round == 0) ? 200 : (round == 1) ? 0 : 100;
      progress($sformatf("wake: %s, tile %0d", phases[round], tile));
      if (round == 0) begin
        busy_tile = tile;
        busy_stop = 1'b0;
        fork
          busy_traffic();
        join_none
      end
      if (round == 1) quad_at_reset_release(tile, phases[round]);
      fill_tile(tile, region_y, (round == 1) ? 15 : 16, phases[round]);

      for (int part = 0; part < 2; part++) begin
        if ((part == 0) == (round == 2)) begin
          if (round == 0) begin
            busy_stop = 1'b1;
            wait_results(phases[round]);
          end
          wake_commands(tile, region_y, round == 2, phases[round]);
        end else begin
          wake_quads(tile, region_y, phases[round]);
        end
      end
    end
  endtask

  // Watchdog

  initial begin
    int limit_us;
    int elapsed_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 150;
    elapsed_us = 0;
    while (elapsed_us < limit_us + watchdog_extra_us) begin
      #1us;
      elapsed_us++;
    end
    $display("ERROR: watchdog: the run did not end within %0d us", elapsed_us);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  task automatic run_test(input string name);
    /* verilator no_inline_task */
    case (name)
      "workload": test_workload();
      "quarter": test_quarter();
      "idle": test_idle();
      "misses": test_misses();
      "functions": test_functions();
      "planes": test_planes();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb_core_reset": test_apb_core_reset();
      "backpressure": test_backpressure();
      "random": test_random();
      "latency": test_latency();
      "wake": test_wake();
      default: bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Main

  initial begin
    int limit;
    string then_name;
    string names[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("max_errors=%d", limit)) error_limit = limit;
    random = new(seed);
    traffic = new(seed * 7 + 3);
    sb = new();
    result_ready = new(seed * 7 + 4);
    bound_ready = new(seed * 7 + 5);
    background_stop = 1'b1;
    busy_stop = 1'b1;
    background_x0 = 0;
    background_y0 = 0;
    background_width = 0;
    background_height = 0;
    progress($sformatf("test %s, seed %0d", test_name, seed));

    power_on_reset();
    names.push_back(test_name);
    if ($value$plusargs("then=%s", then_name)) names.push_back(then_name);

    // A second test runs on the same block from an empty cache. The loop keeps one call of each test.
    foreach (names[i]) begin
      if (i > 0) begin
        progress($sformatf("then %s", names[i]));
        all_ready();
        link_noise = 1'b0;
        flush_and_compare(names[i - 1]);
        invalidate(names[i - 1]);
      end
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
