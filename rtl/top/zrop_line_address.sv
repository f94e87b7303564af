// Line number

module zrop_line_address (
  input  logic        clk,
  input  logic        load,
  input  logic [20:0] base,
  input  logic [20:0] pitch,
  input  logic [2:0]  tile,
  input  logic [18:0] tag,
  output logic [23:0] line
);

  logic [20:0]  row_offset;
  logic [20:0]  column_offset;
  logic [2:0]   line_tile;

  // Add the row, column and base
  // BASE and PITCH are multiples of 2048, so only their bits 31:11 enter the sum. The product is
  // registered, so the line number is ready two edges after its tile and tag.
  always_ff @(posedge clk) begin
    if (load) begin
      row_offset <= {11'b0, tag[9:0]} * pitch;
      column_offset <= base + {12'b0, tag[18:10]};
      line_tile <= tile;
    end
  end

  assign line = {row_offset + column_offset, line_tile};

endmodule
