// Plane buffer SRAM, simulation model

// The platform ships only an empty stub for this macro. Read
// data is unknown after any cycle without a read, so that a design which
// relies on it holding shows in a four-state run.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};

    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

endmodule
