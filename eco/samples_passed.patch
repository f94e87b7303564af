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
