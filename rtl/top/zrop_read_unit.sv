// Line read and fill

module zrop_read_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               account_rst_n,
  input  logic [20:0]        base,
  input  logic [20:0]        pitch,

  input  logic [7:0]         mq_miss,
  input  logic [7:0][18:0]   mq_tag,
  output logic [7:0]         mq_fill,
  output logic [3:0]         mq_fill_word,
  output logic [127:0]       fill_data,

  input  logic               held,
  input  logic               held_known,
  input  logic [23:0]        held_line,

  output logic               mem_rq_valid,
  input  logic               mem_rq_ready,
  output logic [31:0]        mem_rq_addr,
  output logic [3:0]         mem_rq_id,
  input  logic               mem_rd_valid,
  output logic               mem_rd_ready,
  input  logic [255:0]       mem_rd_data,
  input  logic [3:0]         mem_rd_id,

  output logic               missed,
  output logic               idle
);

  logic [7:0]        miss_wait;
  logic [7:0][18:0]  miss_tag;
  logic [2:0]        turn;
  logic [2:0]        choice;
  logic              pick;
  logic [7:0]        pick_vector;
  logic              pick_valid;
  logic [1:0]        pick_stage;
  logic              pick_known;
  logic [2:0]        pick_tile;
  logic [18:0]       pick_tag;
  logic              pick_move;
  logic [23:0]       pick_line;
  logic              request_valid;
  logic [2:0]        request_tile;
  logic [23:0]       request_line;
  logic              hazard;
  logic              draining;
  logic              issuable;
  logic              rq_enable;
  logic              rq_full;
  logic              rd_open;

  logic        epoch;
  logic        reset_seen;
  logic        rq_valid_seen;
  logic        rq_ready_seen;
  logic        rd_valid_seen;
  logic        rd_ready_seen;
  logic [6:0]  outstanding;

  logic [1:0]         entry_valid;
  logic [1:0][3:0]    entry_id;
  logic [1:0]         entry_owed;
  logic [1:0][255:0]  entry_data;
  logic               write_pointer;
  logic               head;
  logic               half;
  logic [2:0]         beat_count;
  logic               head_valid;
  logic               stale;
  logic               issue;
  logic [1:0]         take;
  logic [1:0]         pop;
  logic [1:0]         free_count;
  logic               word_valid;
  logic               word_entry;
  logic               word_half;
  logic               stage_valid;
  logic [127:0]       stage_data;

  // Note each miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_wait <= '0;
    end else begin
      miss_wait <= (miss_wait | mq_miss) & ~pick_vector;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (mq_miss[t]) begin
        miss_tag[t] <= mq_tag[t];
      end
    end
  end

  // Pick the next miss in turn
  assign pick_known = pick_stage[1];

  always_comb begin
    logic found;
    choice = turn;
    found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] candidate;
      candidate = turn + 3'(k);
      if (miss_wait[candidate] && !found) begin
        choice = candidate;
        found = 1'b1;
      end
    end
    pick_move = pick_valid & pick_known & ~request_valid;
    pick = found & (~pick_valid | pick_move);
    pick_vector = pick ? (8'b1 << choice) : 8'b0;
  end

  // Step the line address of the pick through its two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_stage <= '0;
      turn <= '0;
    end else if (pick) begin
      pick_valid <= 1'b1;
      pick_stage <= '0;
      turn <= choice + 3'd1;
    end else if (pick_move) begin
      pick_valid <= 1'b0;
      pick_stage <= '0;
    end else if (pick_valid && !pick_known) begin
      pick_stage <= pick_stage + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pick_tile <= choice;
      pick_tag <= miss_tag[choice];
    end
  end

  // Work out the line number
  zrop_line_address u_address (
    .clk           (clk),
    .load_product  (pick_valid & (pick_stage == 2'd0)),
    .load_sum      (pick_valid & (pick_stage == 2'd1)),
    .base          (base),
    .pitch         (pitch),
    .tile          (pick_tile),
    .tag           (pick_tag),
    .line          (pick_line)
  );

  always_ff @(posedge clk) begin
    if (pick_move) begin
      request_tile <= pick_tile;
      request_line <= pick_line;
    end
  end

  // Hold a read of the evicted line
  assign hazard = held & (~held_known | (held_line == request_line));
  assign issuable = request_valid & ~hazard & ~draining;

  // Issue the request
  // The request register acts as the skid entry of the link, so mem_rq_ready loads only it and the port registers.
  assign rq_enable = mem_rq_ready | ~rq_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      mem_rq_valid <= 1'b0;
      rq_full <= 1'b0;
    end else begin
      if (pick_move) begin
        request_valid <= 1'b1;
      end else if (rq_enable && issuable) begin
        request_valid <= 1'b0;
      end
      if (rq_enable) begin
        mem_rq_valid <= issuable;
        rq_full <= issuable;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rq_enable && issuable) begin
      mem_rq_addr <= {request_line, 8'h00};
      mem_rq_id <= {epoch, request_tile};
    end
  end

  // Count the beats owed
  // These registers see no core reset, so beats of reads made before a core reset are still counted
  // and dropped after it. They clear only while the core and APB resets are both asserted.
  always_ff @(posedge clk) begin
    if (!account_rst_n) begin
      epoch <= 1'b0;
      reset_seen <= 1'b1;
      rq_valid_seen <= 1'b0;
      rq_ready_seen <= 1'b0;
      rd_valid_seen <= 1'b0;
      rd_ready_seen <= 1'b0;
      outstanding <= '0;
    end else begin
      reset_seen <= ~rst_n;
      if (reset_seen && rst_n) begin
        epoch <= ~epoch;
      end
      rq_valid_seen <= rq_full;
      rq_ready_seen <= mem_rq_ready;
      rd_valid_seen <= mem_rd_valid;
      rd_ready_seen <= rd_open;
      outstanding <= outstanding + ((rq_valid_seen & rq_ready_seen) ? 7'd8 : 7'd0) - {6'b0, rd_valid_seen & rd_ready_seen};
    end
  end

  // Drain the owed beats after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b1;
    end else if (outstanding == 7'd0) begin
      draining <= 1'b0;
    end
  end

  // Take read beats into two entries
  assign take[0] = mem_rd_valid & rd_open & ~write_pointer;
  assign take[1] = mem_rd_valid & rd_open & write_pointer;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (take[j]) begin
        entry_id[j] <= mem_rd_id;
        entry_owed[j] <= draining;
        entry_data[j] <= mem_rd_data;
      end
    end
  end

  // Fill two words from each beat
  // Drop a beat of an older epoch, and every beat taken while owed beats drain. After two resets the
  // epoch of an owed beat can match again, so the epoch alone does not mark it.
  assign head_valid = entry_valid[head];
  assign stale = head_valid & (entry_owed[head] | (entry_id[head][3] != epoch));
  assign issue = head_valid & ~stale;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      pop[j] = (stale & (head == 1'(j))) | (word_valid & word_half & (word_entry == 1'(j)));
    end
  end

  // Keep ready while an entry is free
  assign free_count = {1'b0, ~entry_valid[0] | pop[0]} + {1'b0, ~entry_valid[1] | pop[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_ready <= 1'b0;
      rd_open <= 1'b0;
      entry_valid <= '0;
      write_pointer <= 1'b0;
      head <= 1'b0;
      half <= 1'b0;
      beat_count <= '0;
      mq_fill <= '0;
      word_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      mem_rd_ready <= free_count > {1'b0, rd_open};
      rd_open <= free_count > {1'b0, rd_open};
      entry_valid <= take | (entry_valid & ~pop);
      if (|take) begin
        write_pointer <= ~write_pointer;
      end
      if (stale || (issue && half)) begin
        head <= ~head;
      end
      if (issue) begin
        half <= ~half;
        if (half) begin
          beat_count <= beat_count + 3'd1;
        end
      end
      mq_fill <= issue ? (8'b1 << entry_id[head][2:0]) : 8'b0;
      word_valid <= issue;
      stage_valid <= word_valid;
    end
  end

  // Drive the fill bus two edges after the pulse
  always_ff @(posedge clk) begin
    if (issue) begin
      mq_fill_word <= {beat_count, half};
      word_entry <= head;
      word_half <= half;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      stage_data <= word_half ? entry_data[word_entry][255:128] : entry_data[word_entry][127:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      fill_data <= stage_data;
    end
  end

  assign missed = pick;
  assign idle = ~|miss_wait & ~pick_valid & ~request_valid & ~rq_full & (outstanding == 7'd0)
              & ~|entry_valid & ~word_valid & ~stage_valid;

endmodule
