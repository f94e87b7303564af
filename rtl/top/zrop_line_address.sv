// Line number

module zrop_line_address (
  input  logic        clk,
  input  logic        load_product,
  input  logic        load_sum,
  input  logic [20:0] base,
  input  logic [20:0] pitch,
  input  logic [2:0]  tile,
  input  logic [18:0] tag,
  output logic [23:0] line
);

  logic [20:0]  low_product;
  logic [15:0]  high_product;
  logic [20:0]  column_offset;
  logic [2:0]   product_tile;
  logic [20:0]  line_number;
  logic [2:0]   line_tile;

  // Multiply each half of the row by the pitch
  // BASE and PITCH are multiples of 2048, so only their bits 31:11 enter the sum. The row product is
  // split in two halves of five bits and summed a cycle later, because the whole product misses the clock.
  always_ff @(posedge clk) begin
    if (load_product) begin
      low_product <= {16'b0, tag[4:0]} * pitch;
      high_product <= {11'b0, tag[9:5]} * pitch[15:0];
      column_offset <= base + {12'b0, tag[18:10]};
      product_tile <= tile;
    end
  end

  // Add the halves, the column and the base
  always_ff @(posedge clk) begin
    if (load_sum) begin
      line_number <= low_product + {high_product, 5'b0} + column_offset;
      line_tile <= product_tile;
    end
  end

  assign line = {line_number, line_tile};

endmodule
