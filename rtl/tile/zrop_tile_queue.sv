// Tile input queue

module zrop_tile_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fd_valid,
  input  logic [12:0]  fd_qx,
  input  logic [12:0]  fd_qy,
  input  logic [3:0]   fd_cov,
  input  logic [2:0]   fd_func,
  input  logic [6:0]   fd_slot,
  input  logic [124:0] fd_plane,
  input  logic         pop,
  output logic         head_valid,
  output logic [12:0]  head_qx,
  output logic [12:0]  head_qy,
  output logic [3:0]   head_cov,
  output logic [2:0]   head_func,
  output logic [6:0]   head_slot,
  output logic [124:0] head_plane,
  output logic         empty,
  output logic         fd_credit
);

  localparam int DEPTH = 3;

  logic [DEPTH-1:0] entry_valid;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;

  logic [12:0]      entry_qx    [DEPTH];
  logic [12:0]      entry_qy    [DEPTH];
  logic [3:0]       entry_cov   [DEPTH];
  logic [2:0]       entry_func  [DEPTH];
  logic [6:0]       entry_slot  [DEPTH];
  logic [124:0]     entry_plane [DEPTH];

  // Write entries straight from the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (fd_valid && write_pointer == 2'(i)) begin
        entry_qx[i]    <= fd_qx;
        entry_qy[i]    <= fd_qy;
        entry_cov[i]   <= fd_cov;
        entry_func[i]  <= fd_func;
        entry_slot[i]  <= fd_slot;
        entry_plane[i] <= fd_plane;
      end
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      fd_credit     <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (fd_valid && write_pointer == 2'(i))
          entry_valid[i] <= 1'b1;
        else if (pop && read_pointer == 2'(i))
          entry_valid[i] <= 1'b0;
      end
      if (fd_valid)
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      fd_credit <= pop;
    end
  end

  // Select the head
  always_comb begin
    head_valid = 1'b0;
    head_qx    = entry_qx[0];
    head_qy    = entry_qy[0];
    head_cov   = entry_cov[0];
    head_func  = entry_func[0];
    head_slot  = entry_slot[0];
    head_plane = entry_plane[0];
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        head_valid = entry_valid[i];
        head_qx    = entry_qx[i];
        head_qy    = entry_qy[i];
        head_cov   = entry_cov[i];
        head_func  = entry_func[i];
        head_slot  = entry_slot[i];
        head_plane = entry_plane[i];
      end
    end
  end

  assign empty = ~|entry_valid;

endmodule
