// Depth cache bank

module zrop_cache_bank (
  input  logic         clk,
  input  logic         ram_ce,
  input  logic         ram_we,
  input  logic         ram_fill,
  input  logic [7:0]   ram_addr,
  input  logic [127:0] ram_wdata,
  input  logic [127:0] fill_data,
  output logic [127:0] ram_rdata
);

  logic [127:0]  write_data;

  // Take the fill bus for fill writes
  assign write_data = ram_fill ? fill_data : ram_wdata;

  fakeram_256x128 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

endmodule
