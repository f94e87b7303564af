// Queue miter for changed head selects

module queue_pointer_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fd_valid,
  input  logic [12:0]  fd_qx,
  input  logic [12:0]  fd_qy,
  input  logic [3:0]   fd_cov,
  input  logic [2:0]   fd_func,
  input  logic [6:0]   fd_slot,
  input  logic [124:0] fd_plane,
  input  logic         pop
);

  localparam int DEPTH = 3;

  logic         gold_head_valid;
  logic [12:0]  gold_head_qx;
  logic [12:0]  gold_head_qy;
  logic [3:0]   gold_head_cov;
  logic [2:0]   gold_head_func;
  logic [6:0]   gold_head_slot;
  logic [124:0] gold_head_plane;
  logic         gold_empty;
  logic         gold_fd_credit;

  logic         changed_head_valid;
  logic [12:0]  changed_head_qx;
  logic [12:0]  changed_head_qy;
  logic [3:0]   changed_head_cov;
  logic [2:0]   changed_head_func;
  logic [6:0]   changed_head_slot;
  logic [124:0] changed_head_plane;
  logic         changed_empty;
  logic         changed_fd_credit;

  logic         first_cycle = 1'b1;
  logic         reset_seen  = 1'b0;

  // Queue as written
  zrop_tile_queue gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .fd_valid   (fd_valid),
    .fd_qx      (fd_qx),
    .fd_qy      (fd_qy),
    .fd_cov     (fd_cov),
    .fd_func    (fd_func),
    .fd_slot    (fd_slot),
    .fd_plane   (fd_plane),
    .pop        (pop),
    .head_valid (gold_head_valid),
    .head_qx    (gold_head_qx),
    .head_qy    (gold_head_qy),
    .head_cov   (gold_head_cov),
    .head_func  (gold_head_func),
    .head_slot  (gold_head_slot),
    .head_plane (gold_head_plane),
    .empty      (gold_empty),
    .fd_credit  (gold_fd_credit)
  );

  // Queue with the changed select
  zrop_tile_queue_changed changed (
    .clk        (clk),
    .rst_n      (rst_n),
    .fd_valid   (fd_valid),
    .fd_qx      (fd_qx),
    .fd_qy      (fd_qy),
    .fd_cov     (fd_cov),
    .fd_func    (fd_func),
    .fd_slot    (fd_slot),
    .fd_plane   (fd_plane),
    .pop        (pop),
    .head_valid (changed_head_valid),
    .head_qx    (changed_head_qx),
    .head_qy    (changed_head_qy),
    .head_cov   (changed_head_cov),
    .head_func  (changed_head_func),
    .head_slot  (changed_head_slot),
    .head_plane (changed_head_plane),
    .empty      (changed_empty),
    .fd_credit  (changed_fd_credit)
  );

  // Track the first cycle and the first reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Start both copies from one arbitrary state
  // Both copies stand for the same flops, since the change is in the head select alone, so they
  // must start alike. The state is otherwise free, and the entries, which have no reset, keep
  // whatever they held before the reset.
  always_comb begin
    if (first_cycle) begin
      assume (changed.entry_valid == gold.entry_valid);
      assume (changed.write_pointer == gold.write_pointer);
      assume (changed.read_pointer == gold.read_pointer);
      assume (changed.fd_credit == gold.fd_credit);
      for (int i = 0; i < DEPTH; i++) begin
        assume (changed.entry_qx[i] == gold.entry_qx[i]);
        assume (changed.entry_qy[i] == gold.entry_qy[i]);
        assume (changed.entry_cov[i] == gold.entry_cov[i]);
        assume (changed.entry_func[i] == gold.entry_func[i]);
        assume (changed.entry_slot[i] == gold.entry_slot[i]);
        assume (changed.entry_plane[i] == gold.entry_plane[i]);
      end
    end
  end

  // Compare every output once a reset has been seen
  always_comb begin
    if (reset_seen) begin
      output_head_valid: assert (changed_head_valid == gold_head_valid);
      output_head_qx: assert (changed_head_qx == gold_head_qx);
      output_head_qy: assert (changed_head_qy == gold_head_qy);
      output_head_cov: assert (changed_head_cov == gold_head_cov);
      output_head_func: assert (changed_head_func == gold_head_func);
      output_head_slot: assert (changed_head_slot == gold_head_slot);
      output_head_plane: assert (changed_head_plane == gold_head_plane);
      output_empty: assert (changed_empty == gold_empty);
      output_fd_credit: assert (changed_fd_credit == gold_fd_credit);
    end
  end

  // Strengthen the induction
  // Without these the induction step starts from states that no run reaches, such as a read
  // pointer of 3 or entries that differ between the copies, and does not close. They are proved
  // along with the outputs.
  always_comb begin
    if (reset_seen)
      state_pointer_range: assert (gold.read_pointer != 2'd3);
    state_entry_valid: assert (changed.entry_valid == gold.entry_valid);
    state_write_pointer: assert (changed.write_pointer == gold.write_pointer);
    state_read_pointer: assert (changed.read_pointer == gold.read_pointer);
    state_fd_credit: assert (changed.fd_credit == gold.fd_credit);
    for (int i = 0; i < DEPTH; i++) begin
      assert (changed.entry_qx[i] == gold.entry_qx[i]);
      assert (changed.entry_qy[i] == gold.entry_qy[i]);
      assert (changed.entry_cov[i] == gold.entry_cov[i]);
      assert (changed.entry_func[i] == gold.entry_func[i]);
      assert (changed.entry_slot[i] == gold.entry_slot[i]);
      assert (changed.entry_plane[i] == gold.entry_plane[i]);
    end
  end

endmodule
