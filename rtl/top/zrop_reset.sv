// Reset synchronizers

module zrop_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_rst_n,
  output logic tile_rst_n,
  output logic account_rst_n,
  output logic apb_rst_n,
  output logic core_in_apb_n
);

  logic        core_sync_n;
  logic        apb_in_core_n;
  logic [1:0]  core_delay_n;

  // Synchronize both edges of each reset
  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_sync_n)
  );

  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (apb_rst_n)
  );

  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_apb_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_in_apb_n)
  );

  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_apb_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (apb_in_core_n)
  );

  // Release the top after the tiles
  // A tile registers its reset once more, so it enters reset one edge after the top and leaves it one
  // edge before. No transfer that the top starts reaches a tile still in reset.
  always_ff @(posedge clk) begin
    core_delay_n <= {core_delay_n[0], core_sync_n};
    tile_rst_n <= core_sync_n;
    core_rst_n <= core_sync_n & core_delay_n[0] & core_delay_n[1];
  end

  // Combine both resets
  // Only the reset of both sides clears the count of beats owed and the core's side of the
  // register exchange, since each outlasts a reset of either side alone.
  always_ff @(posedge clk) begin
    account_rst_n <= core_sync_n | apb_in_core_n;
  end

endmodule
