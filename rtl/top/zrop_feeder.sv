// Quad feeder

module zrop_feeder (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          entry_fresh,
  input  logic [1:0]          entry_load,
  input  logic                entry0_older,
  input  logic [1:0][6:0]     entry_slot,
  input  logic [1:0][2:0]     entry_func,
  input  logic [1:0][51:0]    entry_qx,
  input  logic [1:0][51:0]    entry_qy,
  input  logic [1:0][15:0]    entry_cov,
  input  logic [1:0][3:0]     entry_pending,
  input  logic [1:0][127:0]   entry_plane,
  input  logic [127:0]        plane_rdata,
  output logic [1:0][3:0]     entry_sent,

  input  logic [7:0]          fd_credit,
  output logic [7:0]          fd_valid,
  output logic [7:0][12:0]    fd_qx,
  output logic [7:0][12:0]    fd_qy,
  output logic [7:0][3:0]     fd_cov,
  output logic [7:0][2:0]     fd_func,
  output logic [7:0][6:0]     fd_slot,
  output logic [7:0][127:0]   fd_plane,
  output logic                idle
);

  logic [1:0][3:0][2:0]  quad_tile;
  logic [7:0][7:0]       want;
  logic [7:0][7:0]       pick;
  logic [7:0]            pick_entry;
  logic [7:0]            send;
  logic [7:0][1:0]       credit;
  logic [7:0]            credit_back;
  logic [7:0]            plane_from_read;
  logic [7:0]            plane_from_entry0;
  logic [7:0]            plane_from_entry1;
  logic [7:0][12:0]      pick_qx;
  logic [7:0][12:0]      pick_qy;
  logic [7:0][3:0]       pick_cov;

  // Map each held quad to its tile
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 4; i++) begin
        quad_tile[j][i][2] = entry_qx[j][13*i + 1] ^ entry_qy[j][13*i + 1];
        quad_tile[j][i][1] = entry_qy[j][13*i] ^ entry_qx[j][13*i + 2];
        quad_tile[j][i][0] = entry_qx[j][13*i] ^ entry_qy[j][13*i + 2];
      end
    end
  end

  // Pick one quad per tile, older beat first, then lower quad
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [3:0] older_want;
      logic [3:0] younger_want;
      logic [3:0] choice;
      logic       found;

      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 4; i++) begin
          want[t][4*j + i] = entry_pending[j][i] & (quad_tile[j][i] == 3'(t));
        end
      end

      older_want = entry0_older ? want[t][3:0] : want[t][7:4];
      younger_want = entry0_older ? want[t][7:4] : want[t][3:0];

      choice = '0;
      found = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (older_want[i] && !found) begin
          choice[i] = 1'b1;
          found = 1'b1;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (younger_want[i] && !found) begin
          choice[i] = 1'b1;
          found = 1'b1;
        end
      end

      pick_entry[t] = (|older_want) ? ~entry0_older : entry0_older;
      pick[t] = pick_entry[t] ? {choice, 4'b0000} : {4'b0000, choice};
      send[t] = (|want[t]) & ((credit[t] != 2'd0) | credit_back[t]);
    end
  end

  // Report the quads sent back to the input stage
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 4; i++) begin
        entry_sent[j][i] = 1'b0;
        for (int t = 0; t < 8; t++) begin
          entry_sent[j][i] = entry_sent[j][i] | (pick[t][4*j + i] & send[t]);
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
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 4; i++) begin
          pick_qx[t] = pick_qx[t] | ({13{pick[t][4*j + i]}} & entry_qx[j][13*i +: 13]);
          pick_qy[t] = pick_qy[t] | ({13{pick[t][4*j + i]}} & entry_qy[j][13*i +: 13]);
          pick_cov[t] = pick_cov[t] | ({4{pick[t][4*j + i]}} & entry_cov[j][4*i +: 4]);
        end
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
        fd_func[t] <= entry_func[pick_entry[t]];
        fd_slot[t] <= entry_slot[pick_entry[t]];
      end
    end
  end

  // Choose the plane source
  // A quad sent in the cycle after its beat was taken gets the plane straight from the buffer read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fd_valid <= '0;
      plane_from_read <= '0;
      plane_from_entry0 <= '0;
      plane_from_entry1 <= '0;
    end else begin
      fd_valid <= send;
      for (int t = 0; t < 8; t++) begin
        logic direct;
        direct = entry_fresh[pick_entry[t]] & ~entry_load[pick_entry[t]];
        plane_from_read[t] <= send[t] & direct;
        plane_from_entry0[t] <= send[t] & ~direct & ~pick_entry[t];
        plane_from_entry1[t] <= send[t] & ~direct & pick_entry[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      fd_plane[t] = ({128{plane_from_read[t]}} & plane_rdata)
                  | ({128{plane_from_entry0[t]}} & entry_plane[0])
                  | ({128{plane_from_entry1[t]}} & entry_plane[1]);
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
