// Result collector

module zrop_result_collector (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [7:0]         rs_valid,
  input  logic [7:0][3:0]    rs_mask,
  input  logic [7:0][12:0]   rs_qx,
  input  logic [7:0][12:0]   rs_qy,
  input  logic [7:0][6:0]    rs_slot,
  output logic [7:0]         rs_credit,

  output logic [3:0]         res_valid,
  output logic [15:0]        res_mask,
  output logic [51:0]        res_qx,
  output logic [51:0]        res_qy,
  output logic [27:0]        res_slot,
  input  logic               res_ready,

  output logic [4:0]         passed,
  output logic               idle
);

  localparam int WIDTH = 37;
  localparam int DEPTH = 6;
  localparam int POINTER_BITS = $clog2(DEPTH - 1);

  logic [7:0]                        first_valid;
  logic [7:0][WIDTH-1:0]             first;
  logic [7:0][DEPTH-2:0][WIDTH-1:0]  queue;
  logic [7:0][WIDTH-1:0]             head;
  logic [7:0][POINTER_BITS-1:0]      write_pointer;
  logic [7:0][POINTER_BITS-1:0]      read_pointer;
  logic [7:0][2:0]                   queue_count;
  logic [7:0][WIDTH-1:0]             incoming;
  logic [7:0][WIDTH-1:0]             candidate;
  logic [15:0]                       offered;
  logic [15:0][3:0]                  ahead;
  logic [15:0]                       selected;
  logic [3:0][7:0]                   lane_tile;
  logic [3:0]                        group_valid;
  logic [3:0][WIDTH-1:0]             group_data;
  logic [7:0]                        refill;
  logic [7:0]                        to_first;
  logic [7:0]                        to_queue;
  logic                              out_enable;
  logic                              out_full;
  logic                              skid_valid;
  logic [3:0]                        skid_lanes;
  logic [3:0][WIDTH-1:0]             skid_data;
  logic [3:0]                        next_lanes;
  logic [3:0][WIDTH-1:0]             next_data;
  logic [3:0][2:0]                   lane_passed;
  logic [3:0][2:0]                   sent_lanes;
  logic [4:0]                        sent_total;
  logic                              sent_phase;
  logic                              counted_phase;

  // Offer one result per tile
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      incoming[t] = {rs_slot[t], rs_qy[t], rs_qx[t], rs_mask[t]};
      candidate[t] = first_valid[t] ? first[t] : incoming[t];
    end
    offered = {rs_valid & ~first_valid, first_valid};
  end

  // Give four offers a lane each
  // Stored results go ahead of new ones, and nothing is offered while the skid entry is full.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      ahead[p] = '0;
      for (int q = 0; q < p; q++) begin
        ahead[p] = ahead[p] + {3'b000, offered[q]};
      end
      selected[p] = offered[p] & (ahead[p] < 4'd4) & ~skid_valid;
    end
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < 8; t++) begin
        lane_tile[l][t] = (selected[t] & (ahead[t][1:0] == 2'(l)))
                        | (selected[8 + t] & (ahead[8 + t][1:0] == 2'(l)));
      end
      group_valid[l] = |lane_tile[l];
      group_data[l] = '0;
      for (int t = 0; t < 8; t++) begin
        group_data[l] = group_data[l] | ({WIDTH{lane_tile[l][t]}} & candidate[t]);
      end
    end
  end

  // Queue six results per tile
  // The queue is empty whenever the register of the oldest is, so the queue count alone picks its source.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      refill[t] = selected[t] & (queue_count[t] != 3'd0);
      to_first[t] = rs_valid[t] & ((~first_valid[t] & ~selected[8 + t]) | (selected[t] & (queue_count[t] == 3'd0)));
      to_queue[t] = rs_valid[t] & first_valid[t] & (~selected[t] | (queue_count[t] != 3'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      rs_credit <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        first_valid[t] <= refill[t] | to_first[t] | (first_valid[t] & ~selected[t]);
        if (to_queue[t]) begin
          write_pointer[t] <= (write_pointer[t] == POINTER_BITS'(DEPTH - 2)) ? '0 : write_pointer[t] + 1'b1;
        end
        if (refill[t]) begin
          read_pointer[t] <= (read_pointer[t] == POINTER_BITS'(DEPTH - 2)) ? '0 : read_pointer[t] + 1'b1;
        end
        queue_count[t] <= queue_count[t] + {2'b00, to_queue[t]} - {2'b00, refill[t]};
      end
      rs_credit <= selected[7:0] | selected[15:8];
    end
  end

  // Read the oldest queued result
  // The queue has no power-of-two depth, so only entries that exist are selected.
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      head[t] = '0;
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (read_pointer[t] == POINTER_BITS'(k)) begin
          head[t] = queue[t][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (refill[t] || to_first[t]) begin
        first[t] <= (queue_count[t] != 3'd0) ? head[t] : incoming[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < DEPTH - 1; k++) begin
        if (to_queue[t] && write_pointer[t] == POINTER_BITS'(k)) begin
          queue[t][k] <= incoming[t];
        end
      end
    end
  end

  // Load the lane and skid registers
  // res_ready reaches only these loads, and a copy of the lane valids keeps the port registers free of others.
  assign out_enable = res_ready | ~out_full;
  assign next_lanes = skid_valid ? skid_lanes : group_valid;
  assign next_data = skid_valid ? skid_data : group_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      out_full <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_enable) begin
        res_valid <= next_lanes;
        out_full <= |next_lanes;
      end
      if (skid_valid) begin
        if (out_enable) begin
          skid_valid <= 1'b0;
        end
      end else if (|group_valid && !out_enable) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (out_enable && next_lanes[l]) begin
        res_mask[4*l +: 4] <= next_data[l][3:0];
        res_qx[13*l +: 13] <= next_data[l][16:4];
        res_qy[13*l +: 13] <= next_data[l][29:17];
        res_slot[7*l +: 7] <= next_data[l][36:30];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && !out_enable) begin
      skid_lanes <= group_valid;
      for (int l = 0; l < 4; l++) begin
        if (group_valid[l]) begin
          skid_data[l] <= group_data[l];
        end
      end
    end
  end

  // Count the samples that leave
  // Each lane's count is loaded with the output register, and a phase bit that toggles on each
  // load of a full register tells the next edge that a transfer happened, so res_ready still
  // drives only load enables. The lane counts are summed at that next edge, which splits the
  // count between the two edges.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_passed[l] = '0;
      for (int b = 0; b < 4; b++) begin
        lane_passed[l] = lane_passed[l] + {2'b00, res_valid[l] & res_mask[4*l + b]};
      end
    end
    sent_total = '0;
    for (int l = 0; l < 4; l++) begin
      sent_total = sent_total + {2'b00, sent_lanes[l]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_phase <= 1'b0;
      sent_lanes <= '0;
    end else if (out_enable) begin
      sent_phase <= sent_phase ^ out_full;
      sent_lanes <= lane_passed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_phase <= 1'b0;
      passed <= '0;
    end else begin
      counted_phase <= sent_phase;
      passed <= (sent_phase != counted_phase) ? sent_total : 5'd0;
    end
  end

  assign idle = ~|first_valid & ~skid_valid & ~out_full & (sent_phase == counted_phase);

endmodule
