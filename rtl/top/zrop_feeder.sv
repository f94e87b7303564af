// Quad feeder

module zrop_feeder #(
  parameter int ENTRIES = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [ENTRIES-1:0]                entry_fresh,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,
  input  logic [ENTRIES-1:0][6:0]           entry_slot,
  input  logic [ENTRIES-1:0][2:0]           entry_func,
  input  logic [ENTRIES-1:0][51:0]          entry_qx,
  input  logic [ENTRIES-1:0][51:0]          entry_qy,
  input  logic [ENTRIES-1:0][15:0]          entry_cov,
  input  logic [ENTRIES-1:0][3:0]           entry_pending,
  input  logic [ENTRIES-1:0][127:0]         entry_plane,
  output logic [ENTRIES-1:0][3:0]           entry_sent,

  input  logic [7:0]                        fd_credit,
  output logic [7:0]                        fd_valid,
  output logic [7:0][12:0]                  fd_qx,
  output logic [7:0][12:0]                  fd_qy,
  output logic [7:0][3:0]                   fd_cov,
  output logic [7:0][2:0]                   fd_func,
  output logic [7:0][6:0]                   fd_slot,
  output logic [7:0][127:0]                 fd_plane,
  output logic                              idle
);

  logic [ENTRIES-1:0][3:0]               ready_quads;
  logic [ENTRIES-1:0][3:0][2:0]          quad_tile;
  logic [7:0][ENTRIES-1:0][3:0]          want;
  logic [7:0][ENTRIES-1:0]               want_entry;
  logic [7:0][ENTRIES-1:0]               pick_entry;
  logic [7:0][ENTRIES-1:0][3:0]          pick;
  logic [7:0]                            send;
  logic [7:0][1:0]                       credit;
  logic [7:0]                            credit_back;
  logic [7:0][ENTRIES-1:0]               plane_from;
  logic [7:0][12:0]                      pick_qx;
  logic [7:0][12:0]                      pick_qy;
  logic [7:0][3:0]                       pick_cov;
  logic [7:0][2:0]                       pick_func;
  logic [7:0][6:0]                       pick_slot;

  // Hold back every beat for one cycle, while the plane buffer is read
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      ready_quads[j] = entry_pending[j] & {4{~entry_fresh[j]}};
    end
  end

  // Map each held quad to its tile
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < 4; i++) begin
        quad_tile[j][i][2] = entry_qx[j][13*i + 1] ^ entry_qy[j][13*i + 1];
        quad_tile[j][i][1] = entry_qy[j][13*i] ^ entry_qx[j][13*i + 2];
        quad_tile[j][i][0] = entry_qx[j][13*i] ^ entry_qy[j][13*i + 2];
      end
    end
  end

  // Pick one quad per tile, oldest beat first, then lower quad
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        for (int i = 0; i < 4; i++) begin
          want[t][j][i] = ready_quads[j][i] & (quad_tile[j][i] == 3'(t));
        end
        want_entry[t][j] = |want[t][j];
      end

      for (int j = 0; j < ENTRIES; j++) begin
        logic older_wants;
        logic found;
        older_wants = 1'b0;
        for (int k = 0; k < ENTRIES; k++) begin
          if (k != j) begin
            older_wants = older_wants | (want_entry[t][k] & entry_older[k][j]);
          end
        end
        pick_entry[t][j] = want_entry[t][j] & ~older_wants;

        found = 1'b0;
        for (int i = 0; i < 4; i++) begin
          pick[t][j][i] = pick_entry[t][j] & want[t][j][i] & ~found;
          found = found | want[t][j][i];
        end
      end

      send[t] = (|want_entry[t]) & ((credit[t] != 2'd0) | credit_back[t]);
    end
  end

  // Report the quads sent back to the input stage
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < 4; i++) begin
        entry_sent[j][i] = 1'b0;
        for (int t = 0; t < 8; t++) begin
          entry_sent[j][i] = entry_sent[j][i] | (pick[t][j][i] & send[t]);
        end
      end
    end
  end

  // Select the picked quad for each tile
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      pick_qx[t] = '0;
      pick_qy[t] = '0;
      pick_cov[t] = '0;
      pick_func[t] = '0;
      pick_slot[t] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        for (int i = 0; i < 4; i++) begin
          pick_qx[t] = pick_qx[t] | ({13{pick[t][j][i]}} & entry_qx[j][13*i +: 13]);
          pick_qy[t] = pick_qy[t] | ({13{pick[t][j][i]}} & entry_qy[j][13*i +: 13]);
          pick_cov[t] = pick_cov[t] | ({4{pick[t][j][i]}} & entry_cov[j][4*i +: 4]);
        end
        pick_func[t] = pick_func[t] | ({3{pick_entry[t][j]}} & entry_func[j]);
        pick_slot[t] = pick_slot[t] | ({7{pick_entry[t][j]}} & entry_slot[j]);
      end
    end
  end

  // Load the tile port registers
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (send[t]) begin
        fd_qx[t] <= pick_qx[t];
        fd_qy[t] <= pick_qy[t];
        fd_cov[t] <= pick_cov[t];
        fd_func[t] <= pick_func[t];
        fd_slot[t] <= pick_slot[t];
      end
    end
  end

  // Take the plane from the register of the entry that sent the quad
  // The entry holds it until the tile has taken it, because an entry is freed only after its last
  // quad is sent and is loaded again one edge later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= '0;
      plane_from <= '0;
    end else begin
      fd_valid <= send;
      for (int t = 0; t < 8; t++) begin
        plane_from[t] <= {ENTRIES{send[t]}} & pick_entry[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      fd_plane[t] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        fd_plane[t] = fd_plane[t] | ({128{plane_from[t][j]}} & entry_plane[j]);
      end
    end
  end

  // Count the queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= '0;
      for (int t = 0; t < 8; t++) begin
        credit[t] <= 2'd3;
      end
    end else begin
      credit_back <= fd_credit;
      for (int t = 0; t < 8; t++) begin
        credit[t] <= credit[t] + {1'b0, credit_back[t]} - {1'b0, send[t]};
      end
    end
  end

  assign idle = ~|fd_valid;

endmodule
