diff -ruN a/rtl/top/zrop.sv b/rtl/top/zrop.sv
--- a/rtl/top/zrop.sv
+++ b/rtl/top/zrop.sv
@@ -131,6 +131,7 @@
   logic          missed;
   logic          read_idle;
   logic          collector_idle;
+  logic [4:0]    samples_passed;
   logic          merger_idle;
 
   logic         bound_enable;
@@ -741,6 +742,7 @@
     .res_qy    (res_qy),
     .res_slot  (res_slot),
     .res_ready (res_ready),
+    .passed    (samples_passed),
     .idle      (collector_idle)
   );
 
@@ -810,7 +812,8 @@
     .memory_idle    (evict_idle & read_idle),
     .quads_taken    (quads_taken),
     .missed         (missed),
-    .evicted        (evicted)
+    .evicted        (evicted),
+    .passed         (samples_passed)
   );
 
   // Leave the scan outputs to the stitching after placement
diff -ruN a/rtl/top/zrop_apb.sv b/rtl/top/zrop_apb.sv
--- a/rtl/top/zrop_apb.sv
+++ b/rtl/top/zrop_apb.sv
@@ -96,7 +96,7 @@
   end
 
   // Decode the offset
-  assign mapped = (addr_seen[1:0] == 2'b00) & (addr_seen[7:2] <= 6'd8);
+  assign mapped = (addr_seen[1:0] == 2'b00) & (addr_seen[7:2] <= 6'd9);
 
   // Run the four-phase request
   // A request rises only while the acknowledge of the one before is low, so a reset on either side
diff -ruN a/rtl/top/zrop_registers.sv b/rtl/top/zrop_registers.sv
--- a/rtl/top/zrop_registers.sv
+++ b/rtl/top/zrop_registers.sv
@@ -25,7 +25,8 @@
   input  logic        memory_idle,
   input  logic [2:0]  quads_taken,
   input  logic        missed,
-  input  logic        evicted
+  input  logic        evicted,
+  input  logic [4:0]  passed
 );
 
   localparam logic [3:0] CONTROL   = 4'd0;
@@ -37,6 +38,7 @@
   localparam logic [3:0] HITS      = 4'd6;
   localparam logic [3:0] MISSES    = 4'd7;
   localparam logic [3:0] EVICTIONS = 4'd8;
+  localparam logic [3:0] SAMPLES_PASSED = 4'd9;
 
   logic        request_sync;
   logic        armed;
@@ -61,6 +63,9 @@
   logic [31:0]  misses;
   logic [31:0]  hits;
   logic [31:0]  evictions;
+  logic [31:0]  samples_passed;
+  logic [5:0]   passed_low;
+  logic [26:0]  passed_high;
 
   // Synchronize the request
   // The synchronizer sees no core reset, so it shows the APB side at once after one.
@@ -145,6 +150,7 @@
       HITS: read_data = hits;
       MISSES: read_data = misses;
       EVICTIONS: read_data = evictions;
+      SAMPLES_PASSED: read_data = samples_passed;
       default: read_data = '0;
     endcase
   end
@@ -189,7 +195,7 @@
       end else if (settled && command_guard == 3'd0) begin
         invalidate_busy <= 1'b0;
       end
-      status_idle <= settled & top_idle & (send_guard == 3'd0) & ~flush_busy & ~invalidate_busy;
+      status_idle <= settled & top_idle & (passed == 5'd0) & (send_guard == 3'd0) & ~flush_busy & ~invalidate_busy;
     end
   end
 
@@ -212,4 +218,18 @@
     end
   end
 
+  // Count samples that passed
+  // The upper bits take an increment chosen by the carry of the low five, so that the count
+  // from the collector, which crosses the die, meets only a five-bit adder.
+  assign passed_low = {1'b0, samples_passed[4:0]} + {1'b0, passed};
+  assign passed_high = samples_passed[31:5] + 27'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      samples_passed <= '0;
+    end else if (passed != 5'd0) begin
+      samples_passed <= {passed_low[5] ? passed_high : samples_passed[31:5], passed_low[4:0]};
+    end
+  end
+
 endmodule
diff -ruN a/rtl/top/zrop_result_collector.sv b/rtl/top/zrop_result_collector.sv
--- a/rtl/top/zrop_result_collector.sv
+++ b/rtl/top/zrop_result_collector.sv
@@ -18,6 +18,7 @@
   output logic [27:0]        res_slot,
   input  logic               res_ready,
 
+  output logic [4:0]         passed,
   output logic               idle
 );
 
@@ -50,6 +51,11 @@
   logic [3:0][WIDTH-1:0]             skid_data;
   logic [3:0]                        next_lanes;
   logic [3:0][WIDTH-1:0]             next_data;
+  logic [3:0][2:0]                   lane_passed;
+  logic [3:0][2:0]                   sent_lanes;
+  logic [4:0]                        sent_total;
+  logic                              sent_phase;
+  logic                              counted_phase;
 
   // Offer one result per tile
   always_comb begin
@@ -194,6 +200,44 @@
     end
   end
 
-  assign idle = ~|first_valid & ~skid_valid & ~out_full;
+  // Count the samples that leave
+  // Each lane's count is loaded with the output register, and a phase bit that toggles on each
+  // load of a full register tells the next edge that a transfer happened, so res_ready still
+  // drives only load enables. The lane counts are summed at that next edge, which splits the
+  // count between the two edges.
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      lane_passed[l] = '0;
+      for (int b = 0; b < 4; b++) begin
+        lane_passed[l] = lane_passed[l] + {2'b00, res_valid[l] & res_mask[4*l + b]};
+      end
+    end
+    sent_total = '0;
+    for (int l = 0; l < 4; l++) begin
+      sent_total = sent_total + {2'b00, sent_lanes[l]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sent_phase <= 1'b0;
+      sent_lanes <= '0;
+    end else if (out_enable) begin
+      sent_phase <= sent_phase ^ out_full;
+      sent_lanes <= lane_passed;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      counted_phase <= 1'b0;
+      passed <= '0;
+    end else begin
+      counted_phase <= sent_phase;
+      passed <= (sent_phase != counted_phase) ? sent_total : 5'd0;
+    end
+  end
+
+  assign idle = ~|first_valid & ~skid_valid & ~out_full & (sent_phase == counted_phase);
 
 endmodule
diff --git a/model/zrop_ref_pkg.sv b/model/zrop_ref_pkg.sv
index c20bd3a..43bbbd4 100644
--- a/model/zrop_ref_pkg.sv
+++ b/model/zrop_ref_pkg.sv
@@ -238,6 +238,18 @@ package zrop_ref_pkg;
     endcase
   endfunction
 
+  // Samples that passed in one result beat, over the valid lanes
+  function automatic int beat_samples_passed(input logic [3:0] valid, input logic [15:0] mask);
+    int count;
+    count = 0;
+    for (int l = 0; l < 4; l++) begin
+      for (int b = 0; b < 4; b++) begin
+        if (valid[l] && mask[4*l + b]) count++;
+      end
+    end
+    return count;
+  endfunction
+
   function automatic void word_bounds(input logic [127:0] word, output logic [31:0] zmin,
                                       output logic [31:0] zmax);
     zmin = word[31:0];
diff --git a/tb/zrop_apb_master.sv b/tb/zrop_apb_master.sv
index 4d998b8..5e43a27 100644
--- a/tb/zrop_apb_master.sv
+++ b/tb/zrop_apb_master.sv
@@ -21,11 +21,17 @@ module zrop_apb_master (
   int reset_low_edges;
   bit reset_seen;
 
+  // Edges of the last transfer, in ps: the first to sample the access phase, and the one that raised apb_ready
+  longint access_edge_ps;
+  longint ready_edge_ps;
+
   initial begin
     busy = 1'b0;
     abandon = 1'b0;
     reset_low_edges = 0;
     reset_seen = 1'b0;
+    access_edge_ps = 0;
+    ready_edge_ps = 0;
     apb_addr = '0;
     apb_sel = 1'b0;
     apb_enable = 1'b0;
@@ -47,6 +53,7 @@ module zrop_apb_master (
   task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit slverr, output int cycles,
                           output bit abandoned);
+    longint previous_ps;
     wait (reset_seen && !busy);
     busy = 1'b1;
     abandoned = 1'b0;
@@ -65,18 +72,22 @@ module zrop_apb_master (
 
     // Access phase until ready
     @(posedge pclk);
+    previous_ps = now_ps();
     #100ps;
     apb_enable = 1'b1;
     forever begin
       @(posedge pclk);
       cycles++;
+      if (cycles == 1) access_edge_ps = now_ps();
       if (apb_ready === 1'b1) begin
         rdata = apb_rdata;
         slverr = apb_slverr;
+        ready_edge_ps = previous_ps;
         if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
           bench_error($sformatf("apb_slverr unknown at the end of an access to %h", address));
         break;
       end
+      previous_ps = now_ps();
       if (abandon) begin
         abandoned = 1'b1;
         break;
diff --git a/tb/zrop_scoreboard_pkg.sv b/tb/zrop_scoreboard_pkg.sv
index c065f44..edf7a15 100644
--- a/tb/zrop_scoreboard_pkg.sv
+++ b/tb/zrop_scoreboard_pkg.sv
@@ -82,6 +82,13 @@ package zrop_scoreboard_pkg;
 
     // Counts since the last core reset
     longint quads_taken;
+    longint samples_passed;
+
+    // Running count at each clk edge that moved it, while a read is watched
+    bit passed_watch;
+    longint passed_watch_base;
+    longint passed_edge_ps[$];
+    longint passed_edge_total[$];
 
     // Statistics
     longint results_seen;
@@ -119,6 +126,7 @@ package zrop_scoreboard_pkg;
       command_end_edge = -1;
       res_ready_low_edge = -100;
       bound_ready_low_edge = -100;
+      passed_watch = 1'b0;
       for (int t = 0; t < 8; t++) begin
         reads_outstanding[t] = 0;
         tile_hits_within_bound[t] = 0;
@@ -138,6 +146,10 @@ package zrop_scoreboard_pkg;
       blocks.delete();
       model.clear_lines();
       quads_taken = 0;
+      samples_passed = 0;
+      passed_watch_base = 0;
+      passed_edge_ps.delete();
+      passed_edge_total.delete();
     endfunction
 
     function int outstanding();
@@ -303,6 +315,69 @@ package zrop_scoreboard_pkg;
       end
     endfunction
 
+    // Samples passed in one result beat taken at the clk edge at_ps
+    function void count_passed(input logic [3:0] valid, input logic [15:0] res_mask, input longint at_ps);
+      int count;
+      if (!reset_seen) return;
+      count = beat_samples_passed(valid, res_mask);
+      if (count == 0) return;
+      samples_passed += longint'(count);
+      if (passed_watch) begin
+        passed_edge_ps.push_back(at_ps);
+        passed_edge_total.push_back(samples_passed);
+      end
+    endfunction
+
+    function void watch_passed();
+      passed_watch = 1'b1;
+      passed_watch_base = samples_passed;
+      passed_edge_ps.delete();
+      passed_edge_total.delete();
+    endfunction
+
+    // Running count over the transfers at clk edges up to and including at_ps
+    function longint passed_total_at(input longint at_ps);
+      longint total;
+      total = passed_watch_base;
+      foreach (passed_edge_ps[i]) begin
+        if (passed_edge_ps[i] <= at_ps) total = passed_edge_total[i];
+      end
+      return total;
+    endfunction
+
+    // Judge a read of SAMPLES_PASSED by its window
+    // The value must be the running count at one clk edge from the access edge, where the interface
+    // first sampled the access phase, up to but not including the edge that raised apb_ready.
+    function string judge_passed_read(input logic [31:0] value, input longint access_ps, input longint ready_ps,
+                                      output bit moved, output bit later);
+      longint low;
+      longint high;
+      longint offset;
+      bit found;
+      low = passed_total_at(access_ps);
+      high = passed_total_at(ready_ps - 1);
+      moved = high != low;
+      later = 1'b0;
+      passed_watch = 1'b0;
+      offset = longint'($signed(value - 32'(low)));
+      if (offset < 0)
+        return $sformatf("SAMPLES_PASSED reads %0d, below the count %0d at the access edge %0d ps", value, low, access_ps);
+      if (offset > high - low)
+        return $sformatf("SAMPLES_PASSED reads %0d, above the count %0d just before the ready edge %0d ps", value, high,
+                         ready_ps);
+      found = offset == 0;
+      foreach (passed_edge_ps[i]) begin
+        if (passed_edge_ps[i] > access_ps && passed_edge_ps[i] < ready_ps && passed_edge_total[i] == low + offset) begin
+          found = 1'b1;
+          later = 1'b1;
+        end
+      end
+      if (!found)
+        return $sformatf("SAMPLES_PASSED reads %0d, which is no clk edge's count between %0d at %0d ps and %0d before %0d ps",
+                         value, low, access_ps, high, ready_ps);
+      return "";
+    endfunction
+
     // Bound report: exactly the extremes of a set of this block's unreported updates
     function void take_report(input logic [10:0] bx, input logic [10:0] by, input logic [31:0] zmin,
                               input logic [31:0] zmax);
diff --git a/tb/zrop_tb.sv b/tb/zrop_tb.sv
index c124b5c..ddeb363 100644
--- a/tb/zrop_tb.sv
+++ b/tb/zrop_tb.sv
@@ -223,6 +223,17 @@ module zrop_tb;
   bit gate_watch;
   int gates_watched;
 
+  // Reads of SAMPLES_PASSED judged by their window
+  int window_reads;
+  int window_moved;
+  int window_later;
+  int window_refused;
+
+  // Last read of SAMPLES_PASSED after idle since the last core reset
+  bit query_open;
+  logic [31:0] query_value;
+  longint query_count;
+
   // Clocks
 
   task automatic wait_ps(input int amount);
@@ -322,6 +333,13 @@ module zrop_tb;
     resets_since_request = 0;
     gate_watch = 1'b0;
     gates_watched = 0;
+    window_reads = 0;
+    window_moved = 0;
+    window_later = 0;
+    window_refused = 0;
+    query_open = 1'b0;
+    query_value = '0;
+    query_count = 0;
     cfg_base = '0;
     cfg_pitch = '0;
     for (int i = 0; i < 4; i++) begin
@@ -402,6 +420,7 @@ module zrop_tb;
         result_beats++;
         result_lanes += longint'(popcount4(valid));
         sb.take_results(valid, res_qx, res_qy, res_slot, res_mask, lane_shown);
+        sb.count_passed(valid, res_mask, now_ps());
         for (int i = 0; i < 4; i++) begin
           if (valid[i]) lane_fresh[i] = 1'b1;
         end
@@ -662,6 +681,7 @@ module zrop_tb;
     requests_base = u_memory.requests;
     lines_base = u_memory.lines_written;
     resets_since_request++;
+    query_open = 1'b0;
   endfunction
 
   task automatic core_reset(input int low_cycles);
@@ -812,6 +832,7 @@ module zrop_tb;
     logic [31:0] hits;
     logic [31:0] misses;
     logic [31:0] evictions;
+    logic [31:0] samples;
     register_read(REG_QUADS, quads);
     register_read(REG_HITS, hits);
     register_read(REG_MISSES, misses);
@@ -825,6 +846,75 @@ module zrop_tb;
       bench_error($sformatf("EVICTIONS reads %0d, %0d lines were written", evictions, u_memory.lines_written - lines_base));
     if (hits != quads - misses)
       bench_error($sformatf("HITS reads %0d with %0d quads and %0d misses", hits, quads, misses));
+    register_read(REG_SAMPLES_PASSED, samples);
+    progress($sformatf("counters: %0d samples passed", samples));
+    if (samples != 32'(sb.samples_passed))
+      bench_error($sformatf("SAMPLES_PASSED reads %0d, %0d samples passed at the result port", samples,
+                            sb.samples_passed));
+    if (window_reads + window_refused > 0)
+      progress($sformatf("SAMPLES_PASSED read %0d times in traffic (%0d refused at a core reset), %0d windows saw the count move, %0d reads took a count from after the access edge",
+               window_reads, window_refused, window_moved, window_later));
+  endtask
+
+  // Read SAMPLES_PASSED while results flow, and hold the value to the read's window
+  task automatic samples_in_traffic(input string phase, input bit refusal_allowed, input bit report = 1'b0);
+    logic [31:0] value;
+    bit slverr;
+    int cycles;
+    bit moved;
+    bit later;
+    string problem;
+    sb.watch_passed();
+    register_access(1'b0, REG_SAMPLES_PASSED, 32'd0, value, slverr, cycles);
+    if (slverr) begin
+      sb.passed_watch = 1'b0;
+      window_refused++;
+      if (report) progress($sformatf("%s: read of SAMPLES_PASSED refused", phase));
+      if (!refusal_allowed) bench_error($sformatf("%s: APB read of SAMPLES_PASSED ended with slverr", phase));
+      return;
+    end
+    if ($isunknown(value)) bench_error($sformatf("%s: SAMPLES_PASSED reads unknown bits", phase));
+    if (report)
+      progress($sformatf("%s: SAMPLES_PASSED reads %0d, counts %0d to %0d in its window", phase, value,
+                         sb.passed_total_at(u_apb.access_edge_ps), sb.passed_total_at(u_apb.ready_edge_ps - 1)));
+    problem = sb.judge_passed_read(value, u_apb.access_edge_ps, u_apb.ready_edge_ps, moved, later);
+    if (problem != "") bench_error($sformatf("%s: %s", phase, problem));
+    window_reads++;
+    if (moved) window_moved++;
+    if (later) window_later++;
+  endtask
+
+  // Read SAMPLES_PASSED once STATUS.idle is set, which gives the count exactly
+  task automatic samples_after_idle(input string phase, input bit try_write);
+    logic [31:0] value;
+    logic [31:0] rdata;
+    bit slverr;
+    int cycles;
+    wait_results(phase);
+    wait_status(32'h1, 32'h1, phase);
+    register_read(REG_SAMPLES_PASSED, value);
+    progress($sformatf("%s: SAMPLES_PASSED reads %0d after idle", phase, value));
+    if (value != 32'(sb.samples_passed))
+      bench_error($sformatf("%s: SAMPLES_PASSED reads %0d after idle, %0d samples passed at the result port", phase,
+                            value, sb.samples_passed));
+
+    // Take the traffic since the last read after idle as one query
+    if (query_open) begin
+      progress($sformatf("%s: %0d samples passed since the last read after idle", phase, value - query_value));
+      if (value - query_value != 32'(sb.samples_passed - query_count))
+        bench_error($sformatf("%s: SAMPLES_PASSED rose by %0d, %0d samples passed at the result port", phase,
+                              value - query_value, sb.samples_passed - query_count));
+    end
+    query_open = 1'b1;
+    query_value = value;
+    query_count = sb.samples_passed;
+
+    // Write the inverse, which the register ignores
+    if (try_write) begin
+      register_access(1'b1, REG_SAMPLES_PASSED, ~value, rdata, slverr, cycles);
+      if (slverr !== 1'b0) bench_error($sformatf("%s: APB write to SAMPLES_PASSED ended with slverr", phase));
+      register_expect(REG_SAMPLES_PASSED, value);
+    end
   endtask
 
   task automatic all_ready();
@@ -1129,6 +1219,9 @@ module zrop_tb;
     void'(traffic.walk(SHAPE_4X1, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b1));
     void'(traffic.walk(SHAPE_1X4, AREA_X, AREA_Y, AREA_WIDTH, AREA_HEIGHT, 1'b0));
     traffic.measure = 1'b0;
+
+    // Read the count while the stretch runs
+    while (traffic.beats.size() != 0 || offering) samples_in_traffic("stretch", 1'b0);
     wait_results("stretch");
 
     cycles = sb.measure_last_edge - sb.measure_first_edge + 1;
@@ -1139,6 +1232,8 @@ module zrop_tb;
     $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
     print_window();
     require_latency_checks(1000, "workload");
+    progress($sformatf("workload: SAMPLES_PASSED read %0d times in the stretch", window_reads));
+    samples_after_idle("stretch", 1'b1);
   endtask
 
   task automatic test_quarter();
@@ -1432,7 +1527,7 @@ module zrop_tb;
     logic [31:0] rdata;
     bit slverr;
     int cycles;
-    logic [7:0] unmapped[10] = '{8'h24, 8'h28, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h06, 8'h13};
+    logic [7:0] unmapped[10] = '{8'h28, 8'h2C, 8'h3C, 8'h40, 8'h80, 8'hFC, 8'h01, 8'h02, 8'h06, 8'h13};
 
     progress("apb: reset values");
     register_expect(REG_CONTROL, 32'h1);
@@ -1444,6 +1539,7 @@ module zrop_tb;
     register_expect(REG_HITS, 32'h0);
     register_expect(REG_MISSES, 32'h0);
     register_expect(REG_EVICTIONS, 32'h0);
+    register_expect(REG_SAMPLES_PASSED, 32'h0);
 
     progress("apb: read and write");
     register_write(REG_BASE, 32'hFFFF_FFFF);
@@ -1467,11 +1563,13 @@ module zrop_tb;
     register_write(REG_HITS, 32'h0000_5555);
     register_write(REG_MISSES, 32'h0000_5555);
     register_write(REG_EVICTIONS, 32'h0000_5555);
+    register_write(REG_SAMPLES_PASSED, 32'h0000_5555);
     register_expect(REG_STATUS, 32'h1);
     register_expect(REG_QUADS, 32'h0);
     register_expect(REG_HITS, 32'h0);
     register_expect(REG_MISSES, 32'h0);
     register_expect(REG_EVICTIONS, 32'h0);
+    register_expect(REG_SAMPLES_PASSED, 32'h0);
 
     // The transfer set up first is carried out and answered, the one set up over it is not
     progress("apb: a second set-up phase before the access phase");
@@ -1572,11 +1670,16 @@ module zrop_tb;
     @(negedge clk);
   endtask
 
-  // Access in the first pclk cycle after a core reset: refused, or served with reset values
-  task automatic apb_after_core_reset();
+  // Access in the first pclk cycle after a core reset: refused, or served with reset values.
+  // SAMPLES_PASSED counts from zero at the release, and results taken since fall in its window.
+  task automatic apb_after_core_reset(input bit samples = 1'b0);
     logic [31:0] rdata;
     bit slverr;
     int cycles;
+    if (samples) begin
+      samples_in_traffic("after a core reset", 1'b1, 1'b1);
+      return;
+    end
     register_access(1'b0, REG_CONTROL, 32'd0, rdata, slverr, cycles);
     if (!slverr && rdata !== 32'h1) bench_error($sformatf("CONTROL reads %h right after a core reset", rdata));
   endtask
@@ -1596,6 +1699,10 @@ module zrop_tb;
   task automatic test_core_reset();
     /* verilator no_inline_task */
     longint requests;
+    longint results;
+    int x;
+    int y;
+    beat_t beat;
     configure(32'h0, 32'h0010_0000);
     traffic.load_every_beat = 1'b1;
     traffic.write_percent = 100;
@@ -1603,6 +1710,38 @@ module zrop_tb;
     u_memory.latency_min = 10;
     u_memory.latency_max = 60;
 
+    // Reset while results stream
+    // Every sample of a warm area passes at full rate, so that the reset meets counts still on their
+    // way to SAMPLES_PASSED. The planes write nothing, because the reset clears PITCH and rows then share lines.
+    progress("core_reset: reset while every sample passes at full rate");
+    warm_area(AREA_X, AREA_Y);
+    wait_results("warm-up");
+    for (int i = 0; i < 128; i++) begin
+      x = AREA_X + 2 * (i % 32);
+      y = AREA_Y + 2 * (i / 32);
+      beat = traffic.custom_beat(traffic.take_slot(), 3'd7, 1'b1, traffic.make_plane(2 * x, 2 * y, 1'b0));
+      for (int q = 0; q < 4; q++) traffic.set_quad(beat, q, x + q % 2, y + q / 2, 4'hF);
+      traffic.push(beat);
+    end
+    results = sb.results_seen;
+    while (sb.results_seen < results + 100) @(negedge clk);
+
+    // Use fixed phases, which leave the random draws of the resets below as they are
+    @(negedge clk);
+    #263ps;
+    rst_n = 1'b0;
+    progress("core reset for 12 cycles, result port held from the third");
+    repeat (3) @(negedge clk);
+    result_ready.set(READY_NEVER);
+    repeat (9) @(negedge clk);
+    #113ps;
+    rst_n = 1'b1;
+    core_reset_released();
+    apb_after_core_reset(1'b1);
+    register_expect(REG_SAMPLES_PASSED, 32'h0);
+    result_ready.set(READY_ALWAYS);
+    wait_results("stream reset");
+
     // One row of regions, so that the pitch a reset clears does not matter
     start_background(0, 0, 320, 8);
 
@@ -1610,7 +1749,7 @@ module zrop_tb;
     for (int i = 0; i < 4; i++) begin
       repeat (random.range(300, 700)) @(negedge clk);
       core_reset(random.range(2, 30));
-      apb_after_core_reset();
+      apb_after_core_reset(i[0]);
       register_expect(REG_PITCH, 32'h0);
     end
 
@@ -1621,12 +1760,17 @@ module zrop_tb;
     rst_n = 1'b0;
     repeat (30) @(negedge clk);
     apb_during_core_reset();
+
+    // Hold the result port through the release, so that SAMPLES_PASSED must read zero
+    result_ready.set(READY_NEVER);
     repeat (5) @(negedge clk);
     clock_phase();
     rst_n = 1'b1;
     core_reset_released();
     apb_after_core_reset();
     register_expect(REG_BASE, 32'h0);
+    register_expect(REG_SAMPLES_PASSED, 32'h0);
+    result_ready.set(READY_ALWAYS);
 
     progress("core_reset: reset between a read request and its first beat");
     u_memory.latency_min = 150;
@@ -1635,7 +1779,7 @@ module zrop_tb;
     requests = u_memory.requests;
     while (u_memory.requests == requests) @(negedge clk);
     core_reset(10);
-    apb_after_core_reset();
+    apb_after_core_reset(1'b1);
     repeat (600) @(negedge clk);
 
     progress("core_reset: reset in the middle of a write");
@@ -1658,7 +1802,7 @@ module zrop_tb;
     core_reset(6);
     repeat (20) @(negedge clk);
     core_reset(6);
-    apb_after_core_reset();
+    apb_after_core_reset(1'b1);
     u_memory.latency_min = 10;
     u_memory.latency_max = 60;
     repeat (1200) @(negedge clk);
@@ -1697,7 +1841,8 @@ module zrop_tb;
       apb_phase();
       presetn = 1'b1;
 
-      // First cycle after the reset: the core kept its configuration
+      // First cycle after the reset: the core kept its configuration and its count
+      if (i == 1) samples_in_traffic("after an APB reset", 1'b0, 1'b1);
       register_expect(REG_BASE, cfg_base);
       register_expect(REG_PITCH, cfg_pitch);
       register_expect(REG_CONTROL, 32'h1, 32'h1);
@@ -1943,9 +2088,11 @@ module zrop_tb;
         end
         7: begin
           flush_and_compare("random");
+          samples_after_idle("random", 1'b1);
         end
         8: begin
           invalidate("random");
+          samples_after_idle("random", 1'b0);
         end
         default: begin
           progress("random: repeated stamps");
@@ -1955,7 +2102,8 @@ module zrop_tb;
           end
         end
       endcase
-      while (traffic.beats.size() > 50) @(negedge clk);
+      samples_in_traffic("random", 1'b0);
+      while (traffic.beats.size() > 50) samples_in_traffic("random", 1'b0);
     end
     wait_results("random");
   endtask
diff --git a/tb/zrop_tb_pkg.sv b/tb/zrop_tb_pkg.sv
index e0badf7..ba503e4 100644
--- a/tb/zrop_tb_pkg.sv
+++ b/tb/zrop_tb_pkg.sv
@@ -13,6 +13,7 @@ package zrop_tb_pkg;
   localparam logic [7:0] REG_HITS = 8'h18;
   localparam logic [7:0] REG_MISSES = 8'h1C;
   localparam logic [7:0] REG_EVICTIONS = 8'h20;
+  localparam logic [7:0] REG_SAMPLES_PASSED = 8'h24;
 
   // Edges a reset must be low at its port before every flop of its domain has loaded its reset value
   // rst_n passes the two flops of u_core_sync, then tile_rst_n and the tile's own input register, so the
@@ -201,6 +202,10 @@ package zrop_tb_pkg;
     return beat;
   endfunction
 
+  function automatic longint now_ps();
+    return longint'($realtime / 1ps);
+  endfunction
+
   function automatic int popcount4(input logic [3:0] value);
     return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
   endfunction
