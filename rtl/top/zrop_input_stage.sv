// Quad input stage

module zrop_input_stage (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               quad_valid,
  output logic               quad_ready,
  input  logic [6:0]         quad_slot,
  input  logic [2:0]         quad_func,
  input  logic               quad_load,
  input  logic [127:0]       quad_plane,
  input  logic [51:0]        quad_qx,
  input  logic [51:0]        quad_qy,
  input  logic [15:0]        quad_cov,

  output logic [1:0]         entry_fresh,
  output logic [1:0]         entry_load,
  output logic               entry0_older,
  output logic [1:0][6:0]    entry_slot,
  output logic [1:0][2:0]    entry_func,
  output logic [1:0][51:0]   entry_qx,
  output logic [1:0][51:0]   entry_qy,
  output logic [1:0][15:0]   entry_cov,
  output logic [1:0][3:0]    entry_pending,
  output logic [1:0][127:0]  entry_plane,
  input  logic [1:0][3:0]    entry_sent,

  output logic               plane_ce,
  output logic               plane_we,
  output logic [6:0]         plane_addr,
  output logic [127:0]       plane_wdata,
  input  logic [127:0]       plane_rdata,

  output logic [2:0]         quads_taken,
  output logic               idle
);

  logic [1:0]       entry_valid;
  logic [1:0][3:0]  entry_unsent;
  logic [1:0]       capture;
  logic [1:0][3:0]  covered;
  logic [1:0]       stays;
  logic [1:0]       take;
  logic             write_entry;
  logic [1:0]       free_count;
  logic             ready_next;
  logic             fresh_entry;
  logic             ready;

  // Find covered quads still to be sent
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 4; i++) begin
        covered[j][i] = |entry_cov[j][4*i +: 4];
      end
      entry_pending[j] = {4{entry_valid[j]}} & entry_unsent[j] & covered[j];
      stays[j] = |(entry_pending[j] & ~entry_sent[j]);
    end
  end

  // Take a beat into the free entry, entry 0 first
  assign write_entry = entry_valid[0];
  assign take[0] = quad_valid & ready & ~write_entry;
  assign take[1] = quad_valid & ready & write_entry;

  // Keep ready while an entry is free
  // The beat that the current ready may bring counts as taken, so quad_valid stays out of the ready
  // logic. The port register drives the pin alone, and a copy of it feeds the logic.
  assign free_count = {1'b0, ~stays[0]} + {1'b0, ~stays[1]};
  assign ready_next = free_count > {1'b0, ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      ready <= 1'b0;
      entry_valid <= '0;
      entry_fresh <= '0;
      capture <= '0;
      entry0_older <= 1'b0;
    end else begin
      quad_ready <= ready_next;
      ready <= ready_next;
      entry_valid <= take | stays;
      entry_fresh <= take;
      capture <= entry_fresh & ~entry_load & stays;
      if (|take) begin
        entry0_older <= take[1];
      end
    end
  end

  // Store the beat fields
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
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
    for (int j = 0; j < 2; j++) begin
      if (take[j]) begin
        entry_unsent[j] <= 4'b1111;
      end else if (|entry_sent[j]) begin
        entry_unsent[j] <= entry_unsent[j] & ~entry_sent[j];
      end
    end
  end

  // Hold the plane
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (capture[j]) begin
        entry_plane[j] <= plane_rdata;
      end else if (take[j] && quad_load) begin
        entry_plane[j] <= quad_plane;
      end
    end
  end

  // Read or write the plane buffer
  assign fresh_entry = entry_fresh[1];
  assign plane_ce = |entry_fresh;
  assign plane_we = plane_ce & entry_load[fresh_entry];
  assign plane_addr = entry_slot[fresh_entry];
  assign plane_wdata = entry_plane[fresh_entry];

  // Count the covered quads
  always_comb begin
    quads_taken = '0;
    for (int j = 0; j < 2; j++) begin
      if (entry_fresh[j]) begin
        quads_taken = {2'b00, covered[j][0]} + {2'b00, covered[j][1]} + {2'b00, covered[j][2]} + {2'b00, covered[j][3]};
      end
    end
  end

  assign idle = ~|entry_valid;

endmodule
