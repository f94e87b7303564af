// Quad input stage

module zrop_input_stage #(
  parameter int ENTRIES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              quad_valid,
  output logic                              quad_ready,
  input  logic [6:0]                        quad_slot,
  input  logic [2:0]                        quad_func,
  input  logic                              quad_load,
  input  logic [127:0]                      quad_plane,
  input  logic [51:0]                       quad_qx,
  input  logic [51:0]                       quad_qy,
  input  logic [15:0]                       quad_cov,

  output logic [ENTRIES-1:0]                entry_fresh,
  output logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,
  output logic [ENTRIES-1:0][6:0]           entry_slot,
  output logic [ENTRIES-1:0][2:0]           entry_func,
  output logic [ENTRIES-1:0][51:0]          entry_qx,
  output logic [ENTRIES-1:0][51:0]          entry_qy,
  output logic [ENTRIES-1:0][15:0]          entry_cov,
  output logic [ENTRIES-1:0][3:0]           entry_pending,
  output logic [ENTRIES-1:0][127:0]         entry_plane,
  input  logic [ENTRIES-1:0][3:0]           entry_sent,

  output logic                              plane_ce,
  output logic                              plane_we,
  output logic [6:0]                        plane_addr,
  output logic [127:0]                      plane_wdata,
  input  logic [127:0]                      plane_rdata,

  output logic [2:0]                        quads_taken,
  output logic                              idle
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]         entry_valid;
  logic [ENTRIES-1:0]         entry_load;
  logic [ENTRIES-1:0][3:0]    entry_unsent;
  logic [ENTRIES-1:0]         capture;
  logic [ENTRIES-1:0][3:0]    covered;
  logic [ENTRIES-1:0]         stays;
  logic [ENTRIES-1:0]         free_entry;
  logic [ENTRIES-1:0]         take;
  logic [COUNT_BITS-1:0]      free_count;
  logic                       ready_next;
  logic                       ready;

  // Find covered quads still to be sent
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < 4; i++) begin
        covered[j][i] = |entry_cov[j][4*i +: 4];
      end
      entry_pending[j] = {4{entry_valid[j]}} & entry_unsent[j] & covered[j];
      stays[j] = |(entry_pending[j] & ~entry_sent[j]);
    end
  end

  // Take a beat into the lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      free_entry[j] = ~entry_valid[j] & ~found;
      found = found | ~entry_valid[j];
    end
  end

  assign take = {ENTRIES{quad_valid & ready}} & free_entry;

  // Keep ready while two entries will be free
  // A beat that the current ready brings in takes one of them, so quad_valid stays out of the ready
  // logic. Asking for two also keeps new beats out while beats wait for busy tiles, which bounds the
  // wait of a quad taken behind them. The port register drives the pin alone, and a copy of it feeds
  // the logic.
  always_comb begin
    free_count = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (!stays[j]) begin
        free_count = free_count + 1'b1;
      end
    end
  end

  assign ready_next = free_count >= COUNT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      ready <= 1'b0;
      entry_valid <= '0;
      entry_fresh <= '0;
      capture <= '0;
    end else begin
      quad_ready <= ready_next;
      ready <= ready_next;
      entry_valid <= take | stays;
      entry_fresh <= take;
      capture <= entry_fresh & ~entry_load & stays;
    end
  end

  // Order the entries by age
  // A new beat is younger than every beat held, and only held entries are compared.
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (take[k]) begin
          entry_older[j][k] <= j != k;
        end else if (take[j]) begin
          entry_older[j][k] <= 1'b0;
        end
      end
    end
  end

  // Store the beat fields
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (take[j]) begin
        entry_slot[j] <= quad_slot;
        entry_func[j] <= quad_func;
        entry_load[j] <= quad_load;
        entry_qx[j] <= quad_qx;
        entry_qy[j] <= quad_qy;
        entry_cov[j] <= quad_cov;
      end
    end
  end

  // Track the quads sent
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (take[j]) begin
        entry_unsent[j] <= 4'b1111;
      end else if (|entry_sent[j]) begin
        entry_unsent[j] <= entry_unsent[j] & ~entry_sent[j];
      end
    end
  end

  // Hold the plane
  // A beat without a plane takes it from the buffer read, one edge after the read. The feeder sends
  // no quad of a beat in the cycle of that read, so every tile input comes from a register.
  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (capture[j]) begin
        entry_plane[j] <= plane_rdata;
      end else if (take[j] && quad_load) begin
        entry_plane[j] <= quad_plane;
      end
    end
  end

  // Read or write the plane buffer
  always_comb begin
    plane_addr = '0;
    plane_wdata = '0;
    plane_we = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      plane_addr = plane_addr | ({7{entry_fresh[j]}} & entry_slot[j]);
      plane_wdata = plane_wdata | ({128{entry_fresh[j]}} & entry_plane[j]);
      plane_we = plane_we | (entry_fresh[j] & entry_load[j]);
    end
  end

  assign plane_ce = |entry_fresh;

  // Count the covered quads
  always_comb begin
    quads_taken = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_fresh[j]) begin
        quads_taken = {2'b00, covered[j][0]} + {2'b00, covered[j][1]} + {2'b00, covered[j][2]} + {2'b00, covered[j][3]};
      end
    end
  end

  assign idle = ~|entry_valid;

endmodule
