// Testbench scoreboard

package zrop_scoreboard_pkg;
  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;

  localparam int HIT_LATENCY_LIMIT = 16;

  // Edges of res_ready history kept for the latency rule
  localparam int READY_HISTORY = 4096;

  // Edges after the bound port's wait has fallen to zero in which quads are still beyond the bound
  localparam int BOUND_TAIL = 16;

  typedef struct packed {
    logic [12:0] qx;
    logic [12:0] qy;
    logic [6:0]  slot;
    logic [3:0]  mask;
    logic [31:0] accept_edge;
    logic [15:0] excess;
    logic [15:0] bound_wait;
    logic        result_wait;
    logic        measured;
    logic        miss;
    logic        behind;
    logic [31:0] drain_due;
  } expected_t;

  // Updates of one bound block since the last core reset
  class zrop_bound_block;
    logic [31:0] update_min[$];
    logic [31:0] update_max[$];
    bit          used_min[$];
    bit          used_max[$];
    logic [31:0] reported_min[$];
    logic [31:0] reported_max[$];
    logic [31:0] reference_min;
    logic [31:0] reference_max;
    logic [31:0] report_min;
    logic [31:0] report_max;
    int          updates;
    int          reports;

    function new();
      updates = 0;
      reports = 0;
      reference_min = '1;
      reference_max = '0;
      report_min = '1;
      report_max = '0;
    endfunction

    function void add(input logic [31:0] zmin, input logic [31:0] zmax);
      update_min.push_back(zmin);
      update_max.push_back(zmax);
      used_min.push_back(1'b0);
      used_max.push_back(1'b0);
      if (zmin < reference_min) reference_min = zmin;
      if (zmax > reference_max) reference_max = zmax;
      updates++;
    endfunction
  endclass

  class zrop_scoreboard;
    zrop_depth_model model;
    expected_t expected[8][$];
    zrop_bound_block blocks[logic [21:0]];
    bit bound_enable;

    // Set by the testbench once the core reset has been asserted long enough and released
    bit reset_seen;

    // Tile history for the latency rule
    longint tile_virtual[8];

    // Misses whose quad has not had its result taken, and the edge by which the quads they held are done
    int misses_open[8];
    longint miss_done_edge[8];
    longint drain_due[8];

    // Reads of each tile not filled yet
    int reads_outstanding[8];

    // Bound reports counted and not yet sent, one sent at each edge with zcull_ready high
    longint bound_pending;
    longint bound_busy_edge;

    // Result port history: res_ready low at each recent edge, and whether the port has been empty
    // at an edge since it last held a result back
    longint res_ready_low_edge;
    bit res_ready_low[READY_HISTORY];
    longint res_ready_watched_edge;
    bit result_port_clear;
    longint bound_ready_low_edge;
    bit command_active;
    longint command_end_edge;

    // Counts since the last core reset
    longint quads_taken;
    longint samples_passed;

    // Running count at each clk edge that moved it, while a read is watched
    bit passed_watch;
    longint passed_watch_base;
    longint passed_edge_ps[$];
    longint passed_edge_total[$];

    // Statistics
    longint results_seen;
    longint reports_seen;
    int latency_checked;
    int latency_within_bound;
    int latency_bound_wait;
    int latency_result_wait;
    int max_latency_within_bound;
    int max_latency_checked;
    int max_latency_measured;
    int tile_hits_within_bound[8];
    int tile_last_latency[8];
    longint measure_first_edge;
    longint measure_last_edge;
    longint measure_samples;
    longint measure_beats;

    function new();
      model = new();
      bound_enable = 1'b1;
      reset_seen = 1'b0;
      results_seen = 0;
      reports_seen = 0;
      latency_checked = 0;
      latency_within_bound = 0;
      latency_bound_wait = 0;
      latency_result_wait = 0;
      max_latency_within_bound = 0;
      max_latency_checked = 0;
      max_latency_measured = 0;
      measure_first_edge = -1;
      measure_last_edge = -1;
      measure_samples = 0;
      measure_beats = 0;
      command_active = 1'b0;
      command_end_edge = -1;
      res_ready_low_edge = -100;
      res_ready_watched_edge = -1;
      result_port_clear = 1'b1;
      bound_ready_low_edge = -100;
      passed_watch = 1'b0;
      for (int t = 0; t < 8; t++) begin
        reads_outstanding[t] = 0;
        tile_hits_within_bound[t] = 0;
        tile_last_latency[t] = -1;
      end
      clear();
    endfunction

    // Forget everything that a core reset empties
    function void clear();
      for (int t = 0; t < 8; t++) begin
        expected[t].delete();
        tile_virtual[t] = -100;
        misses_open[t] = 0;
        miss_done_edge[t] = -1;
        drain_due[t] = -100;
      end
      bound_pending = 0;
      bound_busy_edge = -100;
      result_port_clear = 1'b1;
      blocks.delete();
      model.clear_lines();
      quads_taken = 0;
      samples_passed = 0;
      passed_watch_base = 0;
      passed_edge_ps.delete();
      passed_edge_total.delete();
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int t = 0; t < 8; t++) total += expected[t].size();
      return total;
    endfunction

    // Beat taken on the quad link, in link order
    function void accept_beat(input beat_t beat, input longint at_edge);
      logic [12:0] qx;
      logic [12:0] qy;
      logic [3:0] coverage;
      logic [2:0] tile;
      logic [21:0] block;
      quad_outcome_t outcome;
      expected_t entry;
      longint start;
      longint waiting;
      longint bound_wait;
      longint own_reports;
      bit reached[logic [21:0]];

      if (!reset_seen) return;
      if (beat.load) model.load_plane(beat.slot, beat.plane);
      if (beat.measure) begin
        if (measure_first_edge < 0) measure_first_edge = at_edge;
        measure_last_edge = at_edge;
        measure_beats++;
      end

      // Count the reports of earlier beats that the bound port has not sent yet
      bound_wait = bound_pending;
      own_reports = 0;

      for (int i = 0; i < 4; i++) begin
        coverage = beat.cov[4*i +: 4];
        if (coverage == 4'd0) continue;
        qx = beat.qx[13*i +: 13];
        qy = beat.qy[13*i +: 13];
        if (!model.plane_known[beat.slot]) bench_error($sformatf("testbench sent slot %0d before any plane", beat.slot));
        outcome = model.test_quad(beat.slot, beat.func, qx, qy, coverage);
        tile = tile_of(qx, qy);

        // Serve each tile at one quad every two cycles to find the quads beyond the bound
        start = (tile_virtual[tile] + 2 > at_edge) ? tile_virtual[tile] + 2 : at_edge;
        tile_virtual[tile] = start;
        waiting = start - at_edge;

        entry.qx = qx;
        entry.qy = qy;
        entry.slot = beat.slot;
        entry.mask = outcome.mask;
        entry.accept_edge = 32'(at_edge);
        entry.excess = (waiting <= 2) ? 16'd0 : 16'((waiting - 1) / 2);
        entry.bound_wait = (bound_wait > 65535) ? 16'hFFFF : 16'(bound_wait);
        if (at_edge - bound_busy_edge <= longint'(BOUND_TAIL)) entry.bound_wait = 16'hFFFF;
        entry.result_wait = !result_port_clear;
        entry.measured = beat.measure;
        entry.miss = 1'b0;
        entry.behind = misses_open[tile] != 0;

        // Follow the quads that a finished miss held, two cycles apart
        entry.drain_due = '0;
        if (!entry.behind && drain_due[tile] >= at_edge) begin
          drain_due[tile] += 2;
          entry.drain_due = 32'(drain_due[tile]);
        end
        expected[tile].push_back(entry);
        quads_taken++;
        if (beat.measure) measure_samples += longint'(popcount4(coverage));

        if (outcome.update && bound_enable) begin
          block = block_key_of(qx, qy);
          if (!blocks.exists(block)) blocks[block] = new();
          blocks[block].add(outcome.zmin, outcome.zmax);

          // A quad served late, or taken while reports wait, reaches the merger apart from its beat
          if (bound_wait != 0 || waiting > 2) own_reports++;
          else reached[block] = 1'b1;
        end
      end

      // Queue one report for each block that the beat's other updates reach
      bound_pending += longint'(reached.size()) + own_reports;
    endfunction

    // Slot of an edge in the res_ready history
    // The slot is unsigned, since a 12-bit cast of the remainder is negative from 2048 up.
    function bit [11:0] history_slot(input longint at_edge);
      return 12'(at_edge % longint'(READY_HISTORY));
    endfunction

    // Result port edge, after the results taken at it
    function void watch_results(input longint at_edge, input bit ready, input bit shown);
      res_ready_low[history_slot(at_edge)] = !ready;
      res_ready_watched_edge = at_edge;
      if (shown && !ready) result_port_clear = 1'b0;
      else if (!shown) result_port_clear = 1'b1;
    endfunction

    // Find a low res_ready from the beat's edge up to the edge before the result's load
    // Edges older than the history count as low if any low came since.
    function bit res_ready_low_between(input longint first, input longint shown_edge);
      if (res_ready_watched_edge - first >= longint'(READY_HISTORY)) return res_ready_low_edge >= first;
      for (longint at = first; at < shown_edge; at++) begin
        if (res_ready_low[history_slot(at)]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Bound port edge, after the beat of that edge
    function void serve_bound(input longint at_edge, input bit ready);
      if (ready && bound_pending > 0) bound_pending--;
      if (bound_pending > 0) bound_busy_edge = at_edge;
    endfunction

    // Read request of a tile, taken at the memory link
    // The miss quad is the oldest quad of the tile on the requested line, and every later quad of the tile is behind it.
    function void take_request(input logic [2:0] tile, input logic [31:0] address, input logic [31:0] base,
                               input logic [31:0] pitch);
      expected_t entry;
      int found;
      if (!reset_seen) return;
      found = -1;
      for (int j = 0; j < expected[tile].size() && found < 0; j++) begin
        entry = expected[tile][j];
        if (line_address(base, pitch, line_key_of(entry.qx, entry.qy)) == address) found = j;
      end

      if (found < 0) begin
        bench_error($sformatf("read request of tile %0d for line %h matches no waiting quad of the tile", tile, address));
        return;
      end
      for (int j = found; j < expected[tile].size(); j++) begin
        entry = expected[tile][j];
        if (j == found) entry.miss = 1'b1;
        else entry.behind = 1'b1;
        expected[tile][j] = entry;
      end
      misses_open[tile]++;
    endfunction

    // Latency of one result against the rule for hits
    function void check_latency(input expected_t entry, input logic [2:0] tile, input longint shown_edge);
      longint latency;
      int limit;
      latency = shown_edge - longint'(entry.accept_edge);
      if (entry.miss || entry.behind) return;
      if (res_ready_low_between(longint'(entry.accept_edge), shown_edge)) return;
      if (bound_ready_low_edge >= longint'(entry.accept_edge)) return;
      if (command_active || command_end_edge >= longint'(entry.accept_edge)) return;

      latency_checked++;
      if (int'(latency) > max_latency_checked) max_latency_checked = int'(latency);

      // Set aside quads taken while bound reports waited or soon after, because the tiles may hold them for bound credits
      if (entry.bound_wait != 0) begin
        latency_bound_wait++;
        return;
      end

      // Set aside quads taken before the result buffers were seen empty after a held result,
      // because they queue behind the results and quads that the held port left
      if (entry.result_wait) begin
        latency_result_wait++;
        return;
      end

      limit = HIT_LATENCY_LIMIT + 2 * int'(entry.excess);
      if (entry.drain_due != 0 && longint'(entry.drain_due) - longint'(entry.accept_edge) > longint'(limit))
        limit = int'(longint'(entry.drain_due) - longint'(entry.accept_edge));
      if (limit == HIT_LATENCY_LIMIT) begin
        latency_within_bound++;
        tile_hits_within_bound[tile]++;
        tile_last_latency[tile] = int'(latency);
        if (int'(latency) > max_latency_within_bound) max_latency_within_bound = int'(latency);
        if (entry.measured && int'(latency) > max_latency_measured) max_latency_measured = int'(latency);
      end
      if (latency > longint'(limit))
        bench_error($sformatf("hit latency %0d cycles exceeds %0d: quad (%0d,%0d) tile %0d taken at edge %0d, last miss of the tile done at edge %0d",
                              latency, limit, entry.qx, entry.qy, tile, entry.accept_edge, miss_done_edge[tile]));
    endfunction

    // Result lanes taken at one edge
    function void take_results(input logic [3:0] valid, input logic [51:0] res_qx, input logic [51:0] res_qy,
                               input logic [27:0] res_slot, input logic [15:0] res_mask,
                               input longint shown_edge[4]);
      logic [12:0] qx;
      logic [12:0] qy;
      logic [6:0] slot;
      logic [3:0] mask;
      logic [2:0] tile;
      int count[8];
      int found;
      bit used[8][4];
      bit miss_done[8];
      longint miss_shown[8];
      expected_t entry;

      if (!reset_seen) return;
      for (int t = 0; t < 8; t++) begin
        count[t] = 0;
        miss_done[t] = 1'b0;
        for (int j = 0; j < 4; j++) used[t][j] = 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        if (valid[i]) count[tile_of(res_qx[13*i +: 13], res_qy[13*i +: 13])]++;
      end

      // Results of one tile leave in order, so lanes of one tile match its oldest entries
      for (int i = 0; i < 4; i++) begin
        if (!valid[i]) continue;
        qx = res_qx[13*i +: 13];
        qy = res_qy[13*i +: 13];
        slot = res_slot[7*i +: 7];
        mask = res_mask[4*i +: 4];
        tile = tile_of(qx, qy);
        results_seen++;
        if (expected[tile].size() < count[tile]) begin
          bench_error($sformatf("unexpected result on lane %0d: quad (%0d,%0d) slot %0d mask %b, tile %0d has %0d pending",
                                i, qx, qy, slot, mask, tile, expected[tile].size()));
          continue;
        end
        found = -1;
        for (int j = 0; j < count[tile]; j++) begin
          entry = expected[tile][j];
          if (!used[tile][j] && found < 0 && entry.qx == qx && entry.qy == qy && entry.slot == slot && entry.mask == mask)
            found = j;
        end
        if (found < 0) begin
          entry = expected[tile][0];
          bench_error($sformatf("result on lane %0d: quad (%0d,%0d) slot %0d mask %b, expected quad (%0d,%0d) slot %0d mask %b",
                                i, qx, qy, slot, mask, entry.qx, entry.qy, entry.slot, entry.mask));
          continue;
        end
        used[tile][found] = 1'b1;
        check_latency(expected[tile][found], tile, shown_edge[i]);
        if (expected[tile][found].miss) begin
          miss_done[tile] = 1'b1;
          miss_shown[tile] = shown_edge[i];
        end
      end

      for (int t = 0; t < 8; t++) begin
        for (int j = 0; j < count[t]; j++) begin
          if (expected[t].size() > 0) void'(expected[t].pop_front());
        end

        // Close the miss and let the quads it held follow its quad two cycles apart
        if (miss_done[t]) begin
          if (misses_open[t] > 0) misses_open[t]--;
          miss_done_edge[t] = miss_shown[t];
          drain_due[t] = miss_shown[t] + 2 * longint'(expected[t].size());
        end
      end
    endfunction

    // Samples passed in one result beat taken at the clk edge at_ps
    function void count_passed(input logic [3:0] valid, input logic [15:0] res_mask, input longint at_ps);
      int count;
      if (!reset_seen) return;
      count = beat_samples_passed(valid, res_mask);
      if (count == 0) return;
      samples_passed += longint'(count);
      if (passed_watch) begin
        passed_edge_ps.push_back(at_ps);
        passed_edge_total.push_back(samples_passed);
      end
    endfunction

    function void watch_passed();
      passed_watch = 1'b1;
      passed_watch_base = samples_passed;
      passed_edge_ps.delete();
      passed_edge_total.delete();
    endfunction

    // Running count over the transfers at clk edges up to and including at_ps
    function longint passed_total_at(input longint at_ps);
      longint total;
      total = passed_watch_base;
      foreach (passed_edge_ps[i]) begin
        if (passed_edge_ps[i] <= at_ps) total = passed_edge_total[i];
      end
      return total;
    endfunction

    // Judge a read of SAMPLES_PASSED by its window
    // The value must be the running count at one clk edge from the access edge, where the interface
    // first sampled the access phase, up to but not including the edge that raised apb_ready.
    function string judge_passed_read(input logic [31:0] value, input longint access_ps, input longint ready_ps,
                                      output bit moved, output bit later);
      longint low;
      longint high;
      longint offset;
      bit found;
      low = passed_total_at(access_ps);
      high = passed_total_at(ready_ps - 1);
      moved = high != low;
      later = 1'b0;
      passed_watch = 1'b0;
      offset = longint'($signed(value - 32'(low)));
      if (offset < 0)
        return $sformatf("SAMPLES_PASSED reads %0d, below the count %0d at the access edge %0d ps", value, low, access_ps);
      if (offset > high - low)
        return $sformatf("SAMPLES_PASSED reads %0d, above the count %0d just before the ready edge %0d ps", value, high,
                         ready_ps);
      found = offset == 0;
      foreach (passed_edge_ps[i]) begin
        if (passed_edge_ps[i] > access_ps && passed_edge_ps[i] < ready_ps && passed_edge_total[i] == low + offset) begin
          found = 1'b1;
          later = 1'b1;
        end
      end
      if (!found)
        return $sformatf("SAMPLES_PASSED reads %0d, which is no clk edge's count between %0d at %0d ps and %0d before %0d ps",
                         value, low, access_ps, high, ready_ps);
      return "";
    endfunction

    // Bound report: exactly the extremes of a set of this block's unreported updates
    function void take_report(input logic [10:0] bx, input logic [10:0] by, input logic [31:0] zmin,
                              input logic [31:0] zmax);
      zrop_bound_block block;
      logic [21:0] key;
      int min_witness;
      int max_witness;

      if (!reset_seen) return;
      reports_seen++;
      key = {bx, by};
      if (!blocks.exists(key)) begin
        bench_error($sformatf("bound report for block (%0d,%0d), which had no update", bx, by));
        return;
      end
      block = blocks[key];

      min_witness = -1;
      max_witness = -1;
      for (int i = 0; i < block.updates; i++) begin
        if (!block.used_min[i] && block.update_min[i] == zmin && block.update_max[i] <= zmax) begin
          if (min_witness < 0 || block.update_max[i] > block.update_max[min_witness]) min_witness = i;
        end
        if (!block.used_max[i] && block.update_max[i] == zmax && block.update_min[i] >= zmin) begin
          if (max_witness < 0 || block.update_min[i] < block.update_min[max_witness]) max_witness = i;
        end
      end
      if (min_witness < 0 || max_witness < 0) begin
        bench_error($sformatf("bound report block (%0d,%0d) zmin %h zmax %h is no set of its %0d updates (%0d reports before)",
                              bx, by, zmin, zmax, block.updates, block.reports));
        return;
      end
      block.used_min[min_witness] = 1'b1;
      block.used_max[max_witness] = 1'b1;
      block.reports++;
      block.reported_min.push_back(zmin);
      block.reported_max.push_back(zmax);
      if (zmin < block.report_min) block.report_min = zmin;
      if (zmax > block.report_max) block.report_max = zmax;
    endfunction

    // Every update covered once the block is quiet
    function void check_bounds_covered();
      zrop_bound_block block;
      bit covered;
      foreach (blocks[key]) begin
        block = blocks[key];
        for (int i = 0; i < block.updates; i++) begin
          covered = 1'b0;
          for (int r = 0; r < block.reports; r++) begin
            if (block.reported_min[r] <= block.update_min[i] && block.update_max[i] <= block.reported_max[r]) covered = 1'b1;
          end
          if (!covered)
            bench_error($sformatf("block (%0d,%0d) update %h..%h lies in no report", key[21:11], key[10:0],
                                  block.update_min[i], block.update_max[i]));
        end
        if (block.reports == 0) begin
          bench_error($sformatf("block (%0d,%0d) had %0d updates and no report", key[21:11], key[10:0], block.updates));
        end else if (block.report_min != block.reference_min || block.report_max != block.reference_max) begin
          bench_error($sformatf("block (%0d,%0d) reports span %h..%h, updates span %h..%h", key[21:11], key[10:0],
                                block.report_min, block.report_max, block.reference_min, block.reference_max));
        end
      end
    endfunction
  endclass

endpackage
