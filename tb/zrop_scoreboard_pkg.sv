// Testbench scoreboard

package zrop_scoreboard_pkg;
  import zrop_ref_pkg::*;
  import zrop_tb_pkg::*;

  localparam int HIT_LATENCY_LIMIT = 16;

  // Quads accepted this soon after their tile's last fill beat may still wait for the fill
  localparam int FILL_MARGIN = 48;

  // Quads accepted this soon after a low ready may still queue behind results held by it
  localparam int READY_MARGIN = 32;

  typedef struct packed {
    logic [12:0] qx;
    logic [12:0] qy;
    logic [6:0]  slot;
    logic [3:0]  mask;
    logic [31:0] accept_edge;
    logic [15:0] excess;
    logic [15:0] bound_wait;
    logic        measured;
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
    longint tile_activity[8];
    int reads_outstanding[8];

    // Edge from which the bound port is free again, served at one report a cycle
    longint bound_virtual;

    longint res_ready_low_edge;
    longint bound_ready_low_edge;
    bit command_active;
    longint command_end_edge;

    // Counts since the last core reset
    longint quads_taken;

    // Statistics
    longint results_seen;
    longint reports_seen;
    int latency_checked;
    int latency_within_bound;
    int latency_bound_wait;
    int max_latency_within_bound;
    int max_latency_checked;
    int max_latency_measured;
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
      bound_ready_low_edge = -100;
      for (int t = 0; t < 8; t++) reads_outstanding[t] = 0;
      clear();
    endfunction

    // Forget everything that a core reset empties
    function void clear();
      for (int t = 0; t < 8; t++) begin
        expected[t].delete();
        tile_virtual[t] = -100;
        tile_activity[t] = -1;
      end
      bound_virtual = -100;
      blocks.delete();
      model.clear_lines();
      quads_taken = 0;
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
      bit reached[logic [21:0]];

      if (!reset_seen) return;
      if (beat.load) model.load_plane(beat.slot, beat.plane);
      if (beat.measure) begin
        if (measure_first_edge < 0) measure_first_edge = at_edge;
        measure_last_edge = at_edge;
        measure_beats++;
      end

      // Count the reports of earlier beats that the bound port cannot have sent yet
      bound_wait = (bound_virtual > at_edge) ? bound_virtual - at_edge : 0;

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
        entry.measured = beat.measure;
        expected[tile].push_back(entry);
        quads_taken++;
        if (beat.measure) measure_samples += longint'(popcount4(coverage));

        if (outcome.update && bound_enable) begin
          block = block_key_of(qx, qy);
          if (!blocks.exists(block)) blocks[block] = new();
          blocks[block].add(outcome.zmin, outcome.zmax);
          reached[block] = 1'b1;
        end
      end

      // Queue one report for each block that the beat's updates reach
      bound_virtual = ((bound_virtual > at_edge) ? bound_virtual : at_edge) + longint'(reached.size());
    endfunction

    // Latency of one result against the rule for hits
    function void check_latency(input expected_t entry, input logic [2:0] tile, input longint shown_edge);
      longint latency;
      int limit;
      latency = shown_edge - longint'(entry.accept_edge);
      if (tile_activity[tile] >= longint'(entry.accept_edge)) return;
      if (reads_outstanding[tile] != 0) return;
      if (res_ready_low_edge + longint'(READY_MARGIN) >= longint'(entry.accept_edge)) return;
      if (bound_ready_low_edge + longint'(READY_MARGIN) >= longint'(entry.accept_edge)) return;
      if (command_active || command_end_edge >= longint'(entry.accept_edge)) return;

      latency_checked++;
      if (int'(latency) > max_latency_checked) max_latency_checked = int'(latency);

      // Set aside quads taken while bound reports waited, because the tiles may hold them for bound credits
      if (entry.bound_wait != 0) begin
        latency_bound_wait++;
        return;
      end

      limit = HIT_LATENCY_LIMIT + 2 * int'(entry.excess);
      if (entry.excess == 0) begin
        latency_within_bound++;
        if (int'(latency) > max_latency_within_bound) max_latency_within_bound = int'(latency);
        if (entry.measured && int'(latency) > max_latency_measured) max_latency_measured = int'(latency);
      end
      if (latency > longint'(limit))
        bench_error($sformatf("hit latency %0d cycles exceeds %0d: quad (%0d,%0d) tile %0d taken at edge %0d, tile quiet since edge %0d",
                              latency, limit, entry.qx, entry.qy, tile, entry.accept_edge, tile_activity[tile]));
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
      expected_t entry;

      if (!reset_seen) return;
      for (int t = 0; t < 8; t++) begin
        count[t] = 0;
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
      end

      for (int t = 0; t < 8; t++) begin
        for (int j = 0; j < count[t]; j++) begin
          if (expected[t].size() > 0) void'(expected[t].pop_front());
        end
      end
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
