// Depth cache SRAM, simulation model

// The platform's own model ORs write data into the old word, so a fill or a
// lowered depth reads back wrong. This one replaces the word. Read data is unknown
// after any cycle without a read, so that a design which relies on it holding
// shows in a four-state run.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {128{1'bx}};

    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

endmodule
