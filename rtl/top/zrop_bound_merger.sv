// Bound merger

module zrop_bound_merger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               bound_enable,

  input  logic [7:0]         bd_valid,
  input  logic [7:0][10:0]   bd_bx,
  input  logic [7:0][10:0]   bd_by,
  input  logic [7:0][31:0]   bd_zmin,
  input  logic [7:0][31:0]   bd_zmax,
  output logic [7:0]         bd_credit,

  output logic               zcull_valid,
  input  logic               zcull_ready,
  output logic [10:0]        zcull_bx,
  output logic [10:0]        zcull_by,
  output logic [31:0]        zcull_zmin,
  output logic [31:0]        zcull_zmax,

  output logic               idle
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH - 1);

  logic [7:0]                    first_valid;
  logic [7:0][21:0]              first_block;
  logic [7:0][31:0]              first_min;
  logic [7:0][31:0]              first_max;
  logic [7:0][DEPTH-2:0][21:0]   queue_block;
  logic [7:0][DEPTH-2:0][31:0]   queue_min;
  logic [7:0][DEPTH-2:0][31:0]   queue_max;
  logic [7:0][POINTER_BITS-1:0]  write_pointer;
  logic [7:0][POINTER_BITS-1:0]  read_pointer;
  logic [7:0][2:0]               queue_count;
  logic [7:0]                    passed;
  logic [7:0][21:0]              head_block;
  logic [7:0][31:0]              head_min;
  logic [7:0][31:0]              head_max;

  logic [7:0]   refill;
  logic [7:0]   to_first;
  logic [7:0]   to_queue;
  logic [7:0]   first_pick;
  logic [7:0]   lead;
  logic [2:0]   lead_tile;
  logic [2:0]   turn;
  logic [21:0]  lead_block;
  logic [7:0]   match;
  logic [7:0]   take;
  logic         stall;

  logic [3:0]        pair_valid;
  logic [3:0][31:0]  pair_min;
  logic [3:0][31:0]  pair_max;
  logic [3:0]        pair_stage_valid;
  logic [3:0][31:0]  pair_stage_min;
  logic [3:0][31:0]  pair_stage_max;
  logic [21:0]       pair_stage_block;

  logic [31:0]       group_min;
  logic [31:0]       group_max;
  logic              group_stage_valid;
  logic [21:0]       group_stage_block;
  logic [31:0]       group_stage_min;
  logic [31:0]       group_stage_max;

  logic         report_valid;
  logic [21:0]  report_block;
  logic [31:0]  report_min;
  logic [31:0]  report_max;
  logic         same_block;
  logic         out_open;
  logic         emit;

  logic         out_enable;
  logic         out_full;
  logic         skid_valid;
  logic [21:0]  skid_block;
  logic [31:0]  skid_min;
  logic [31:0]  skid_max;

  // Take every update of the lead block
  // An update that was passed over once leads before the others, so none waits long.
  always_comb begin
    logic [7:0] candidates;
    logic       found;
    candidates = (|(first_valid & passed)) ? (first_valid & passed) : first_valid;
    lead = '0;
    found = 1'b0;
    lead_tile = turn;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] t;
      t = turn + 3'(k);
      if (candidates[t] && !found) begin
        lead[t] = 1'b1;
        lead_tile = t;
        found = 1'b1;
      end
    end
    lead_block = '0;
    for (int t = 0; t < 8; t++) begin
      lead_block = lead_block | ({22{lead[t]}} & first_block[t]);
    end
    for (int t = 0; t < 8; t++) begin
      match[t] = first_valid[t] & (first_block[t] == lead_block);
      first_pick[t] = bound_enable ? match[t] : first_valid[t];
      take[t] = first_pick[t] & ~stall;
    end
  end

  // Start the search after the last lead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (!stall && |first_valid) begin
      turn <= lead_tile + 3'd1;
    end
  end

  // Merge pairs of tiles
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic a;
      logic b;
      a = match[2*p];
      b = match[2*p + 1];
      pair_valid[p] = bound_enable & (a | b);
      pair_min[p] = (a && (!b || first_min[2*p] < first_min[2*p + 1])) ? first_min[2*p] : first_min[2*p + 1];
      pair_max[p] = (a && (!b || first_max[2*p] > first_max[2*p + 1])) ? first_max[2*p] : first_max[2*p + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_stage_valid <= '0;
    end else if (!stall) begin
      pair_stage_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && |pair_valid) begin
      pair_stage_block <= lead_block;
      for (int p = 0; p < 4; p++) begin
        if (pair_valid[p]) begin
          pair_stage_min[p] <= pair_min[p];
          pair_stage_max[p] <= pair_max[p];
        end
      end
    end
  end

  // Merge the four pairs
  // The six comparisons run side by side, so the group costs one compare and a select. Of equal
  // values the lower pair is taken.
  always_comb begin
    logic [3:0][3:0] below;
    logic [3:0][3:0] above;
    logic [3:0]      min_pick;
    logic [3:0]      max_pick;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        below[i][j] = pair_stage_min[i] < pair_stage_min[j];
        above[i][j] = pair_stage_max[i] > pair_stage_max[j];
      end
    end
    group_min = '0;
    group_max = '0;
    for (int i = 0; i < 4; i++) begin
      min_pick[i] = pair_stage_valid[i];
      max_pick[i] = pair_stage_valid[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          min_pick[i] = min_pick[i] & (~pair_stage_valid[j] | below[i][j]);
          max_pick[i] = max_pick[i] & (~pair_stage_valid[j] | above[i][j]);
        end else if (j > i) begin
          min_pick[i] = min_pick[i] & (~pair_stage_valid[j] | ~below[j][i]);
          max_pick[i] = max_pick[i] & (~pair_stage_valid[j] | ~above[j][i]);
        end
      end
      group_min = group_min | ({32{min_pick[i]}} & pair_stage_min[i]);
      group_max = group_max | ({32{max_pick[i]}} & pair_stage_max[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_stage_valid <= 1'b0;
    end else if (!stall) begin
      group_stage_valid <= |pair_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && |pair_stage_valid) begin
      group_stage_block <= pair_stage_block;
      group_stage_min <= group_min;
      group_stage_max <= group_max;
    end
  end

  // Merge into the open report
  // The report is sent when an update of another block arrives, or when a cycle brings none.
  assign same_block = group_stage_block == report_block;
  assign out_open = ~skid_valid;
  assign stall = group_stage_valid & report_valid & ~same_block & ~out_open;
  assign emit = report_valid & out_open & (~group_stage_valid | ~same_block);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
    end else if (group_stage_valid && !stall) begin
      report_valid <= 1'b1;
    end else if (emit) begin
      report_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_stage_valid && report_valid && same_block) begin
      if (group_stage_min < report_min) begin
        report_min <= group_stage_min;
      end
      if (group_stage_max > report_max) begin
        report_max <= group_stage_max;
      end
    end else if (group_stage_valid && !stall) begin
      report_block <= group_stage_block;
      report_min <= group_stage_min;
      report_max <= group_stage_max;
    end
  end

  // Load the port and skid registers
  // zcull_ready reaches only these loads, and a copy of the valid keeps the port register free of others.
  assign out_enable = zcull_ready | ~out_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zcull_valid <= 1'b0;
      out_full <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_enable) begin
        zcull_valid <= skid_valid | emit;
        out_full <= skid_valid | emit;
      end
      if (skid_valid) begin
        if (out_enable) begin
          skid_valid <= 1'b0;
        end
      end else if (emit && !out_enable) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_enable && (skid_valid || emit)) begin
      zcull_bx <= skid_valid ? skid_block[10:0] : report_block[10:0];
      zcull_by <= skid_valid ? skid_block[21:11] : report_block[21:11];
      zcull_zmin <= skid_valid ? skid_min : report_min;
      zcull_zmax <= skid_valid ? skid_max : report_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && emit && !out_enable) begin
      skid_block <= report_block;
      skid_min <= report_min;
      skid_max <= report_max;
    end
  end

  // Queue eight updates per tile
  // The oldest sits in a register of its own, which keeps the queue pointers out of the merge path.
  // The queue is empty whenever that register is, so the queue count alone picks its source.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      refill[t] = take[t] & (queue_count[t] != 3'd0);
      to_first[t] = bd_valid[t] & (~first_valid[t] | (take[t] & (queue_count[t] == 3'd0)));
      to_queue[t] = bd_valid[t] & first_valid[t] & (~take[t] | (queue_count[t] != 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      passed <= '0;
      bd_credit <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        first_valid[t] <= refill[t] | to_first[t] | (first_valid[t] & ~take[t]);
        if (to_queue[t]) begin
          write_pointer[t] <= (write_pointer[t] == POINTER_BITS'(DEPTH - 2)) ? '0 : write_pointer[t] + 1'b1;
        end
        if (refill[t]) begin
          read_pointer[t] <= (read_pointer[t] == POINTER_BITS'(DEPTH - 2)) ? '0 : read_pointer[t] + 1'b1;
        end
        queue_count[t] <= queue_count[t] + {2'b00, to_queue[t]} - {2'b00, refill[t]};
        if (!stall) begin
          passed[t] <= first_valid[t] & ~take[t];
        end
      end
      bd_credit <= take;
    end
  end

  // Read the oldest queued update
  // The queue has no power-of-two depth, so only entries that exist are selected.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      head_block[t] = '0;
      head_min[t] = '0;
      head_max[t] = '0;
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (read_pointer[t] == POINTER_BITS'(k)) begin
          head_block[t] = queue_block[t][k];
          head_min[t] = queue_min[t][k];
          head_max[t] = queue_max[t][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (refill[t] || to_first[t]) begin
        first_block[t] <= (queue_count[t] != 3'd0) ? head_block[t] : {bd_by[t], bd_bx[t]};
        first_min[t] <= (queue_count[t] != 3'd0) ? head_min[t] : bd_zmin[t];
        first_max[t] <= (queue_count[t] != 3'd0) ? head_max[t] : bd_zmax[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (to_queue[t] && write_pointer[t] == POINTER_BITS'(k)) begin
          queue_block[t][k] <= {bd_by[t], bd_bx[t]};
          queue_min[t][k] <= bd_zmin[t];
          queue_max[t][k] <= bd_zmax[t];
        end
      end
    end
  end

  assign idle = ~|first_valid & ~|pair_stage_valid & ~group_stage_valid & ~report_valid & ~skid_valid & ~out_full;

endmodule
