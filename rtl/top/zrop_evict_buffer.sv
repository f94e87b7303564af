// Eviction buffer

module zrop_evict_buffer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [20:0]         base,
  input  logic [20:0]         pitch,

  input  logic [7:0]          mq_evict,
  input  logic [7:0][18:0]    mq_evict_tag,
  input  logic [7:0]          mq_evict_rd,
  output logic [7:0]          mq_evict_grant,
  input  logic [7:0][127:0]   ram_rdata,

  output logic                mem_wr_valid,
  input  logic                mem_wr_ready,
  output logic [31:0]         mem_wr_addr,
  output logic [255:0]        mem_wr_data,

  output logic                held,
  output logic                held_known,
  output logic [23:0]         held_line,
  output logic                evicted,
  output logic                idle
);

  logic [7:0]          evict_wait;
  logic [7:0][18:0]    evict_tag;
  logic [7:0]          read_seen;
  logic [2:0]          turn;
  logic [2:0]          choice;
  logic                grant;
  logic [7:0]          grant_vector;
  logic [2:0]          owner;
  logic [18:0]         owner_tag;
  logic [1:0]          address_stage;
  logic [4:0]          word_count;
  logic [3:0]          beat;
  logic [15:0][127:0]  words;
  logic [127:0]        read_word;
  logic                store;
  logic                beat_ready;
  logic                wr_enable;
  logic                wr_full;
  logic [2:0]          beat_index;

  // Note each eviction request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_wait <= '0;
      read_seen <= '0;
    end else begin
      evict_wait <= (evict_wait | mq_evict) & ~grant_vector;
      read_seen <= mq_evict_rd;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (mq_evict[t]) begin
        evict_tag[t] <= mq_evict_tag[t];
      end
    end
  end

  // Grant the free buffer in turn
  always_comb begin
    logic found;
    choice = turn;
    found = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [2:0] candidate;
      candidate = turn + 3'(k);
      if (evict_wait[candidate] && !found) begin
        choice = candidate;
        found = 1'b1;
      end
    end
    grant = found & ~held;
  end

  assign grant_vector = grant ? (8'b1 << choice) : 8'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mq_evict_grant <= '0;
      held <= 1'b0;
      held_known <= 1'b0;
      address_stage <= '0;
      turn <= '0;
    end else begin
      mq_evict_grant <= grant_vector;
      if (grant) begin
        held <= 1'b1;
        held_known <= 1'b0;
        address_stage <= '0;
        turn <= choice + 3'd1;
      end else if (held && beat == 4'd8 && !wr_full) begin
        held <= 1'b0;
      end else if (held) begin
        if (!address_stage[1]) begin
          address_stage <= address_stage + 2'd1;
        end
        held_known <= |address_stage;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      owner <= choice;
      owner_tag <= evict_tag[choice];
    end
  end

  // Work out the line number
  // Its sum stage loads at the edge that sets held_known, and the line then holds until the next grant.
  zrop_line_address u_address (
    .clk           (clk),
    .load_product  (held & (address_stage == 2'd0)),
    .load_sum      (held & (address_stage == 2'd1)),
    .base          (base),
    .pitch         (pitch),
    .tile          (owner),
    .tag           (owner_tag),
    .line          (held_line)
  );

  // Store the read words
  assign read_word = ram_rdata[owner];
  assign store = held & read_seen[owner] & ~word_count[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (grant) begin
      word_count <= '0;
    end else if (store) begin
      word_count <= word_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (store && word_count[3:0] == 4'(w)) begin
        words[w] <= read_word;
      end
    end
  end

  // Send each beat once its words are in
  // The beat counter acts as the skid entry of the write link, so mem_wr_ready loads only it and the port registers.
  assign beat_index = beat[2:0];
  assign beat_ready = held & held_known & ~beat[3] & (word_count > {1'b0, beat_index, 1'b1});
  assign wr_enable = mem_wr_ready | ~wr_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
      wr_full <= 1'b0;
      beat <= '0;
    end else if (grant) begin
      beat <= '0;
    end else if (wr_enable) begin
      mem_wr_valid <= beat_ready;
      wr_full <= beat_ready;
      if (beat_ready) begin
        beat <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_enable && beat_ready) begin
      mem_wr_addr <= {held_line, beat_index, 5'b00000};
      mem_wr_data <= {words[2*beat_index + 1], words[2*beat_index]};
    end
  end

  assign evicted = |mq_evict_grant;
  assign idle = ~held & ~|evict_wait;

endmodule
