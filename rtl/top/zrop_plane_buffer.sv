// Plane buffer

module zrop_plane_buffer (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram7_128x64 u_ram_lo (
    .rd_out  (rdata[63:0]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_128x64 u_ram_hi (
    .rd_out  (rdata[127:64]),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[127:64]),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
