// Cache SRAM slot sequencer

module zrop_tile_sram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_edge,
  input  logic         read_request,
  input  logic [7:0]   read_address,
  input  logic         write_request,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         evict_request,
  input  logic [7:0]   evict_address,
  input  logic         fill_request,
  input  logic [7:0]   fill_address,
  input  logic         read_capture,
  output logic [127:0] read_data,
  output logic         ram_ce,
  output logic         ram_we,
  output logic         ram_fill,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,
  output logic         mq_evict_rd
);

  logic       quad_read;
  logic       quad_write;
  logic       access;
  logic [7:0] access_address;

  // Load reads on read edges and writes on the edges between
  assign quad_read  = read_request && read_edge;
  assign quad_write = write_request && !read_edge;
  assign access     = quad_read || quad_write || evict_request || fill_request;

  always_comb begin
    access_address = read_address;
    if (quad_write)
      access_address = write_address;
    else if (evict_request)
      access_address = evict_address;
    else if (fill_request)
      access_address = fill_address;
  end

  // Drive the SRAM port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce      <= 1'b0;
      ram_we      <= 1'b0;
      ram_fill    <= 1'b0;
      ram_addr    <= '0;
      mq_evict_rd <= 1'b0;
    end else begin
      ram_ce      <= access;
      ram_we      <= quad_write || fill_request;
      ram_fill    <= fill_request;
      mq_evict_rd <= evict_request;
      if (access)
        ram_addr <= access_address;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_write)
      ram_wdata <= write_data;
  end

  // Take read data two edges after the port was loaded
  always_ff @(posedge clk) begin
    if (read_capture)
      read_data <= ram_rdata;
  end

endmodule
