// Tile tag array

module zrop_tile_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] lookup_tag,
  output logic        hit,
  output logic [3:0]  hit_line,
  output logic [3:0]  replace_line,
  input  logic        replace_take,
  output logic        dirty_any,
  output logic [3:0]  dirty_line,
  input  logic [3:0]  victim_line,
  output logic [18:0] victim_tag,
  output logic        victim_dirty,
  input  logic        allocate,
  input  logic        validate,
  input  logic        clean,
  input  logic        mark_dirty,
  input  logic [3:0]  mark_line,
  input  logic        invalidate
);

  localparam int LINES = 16;

  logic [18:0]      line_tag [LINES];
  logic [LINES-1:0] line_valid;
  logic [LINES-1:0] line_dirty;
  logic [3:0]       replace_pointer;
  logic [LINES-1:0] line_match;

  // Write the tag of an allocated line
  for (genvar i = 0; i < LINES; i++) begin : g_line
    always_ff @(posedge clk) begin
      if (allocate && victim_line == 4'(i))
        line_tag[i] <= lookup_tag;
    end

    assign line_match[i] = line_valid[i] && line_tag[i] == lookup_tag;
  end

  // Update valid and dirty bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
    end else if (invalidate) begin
      line_valid <= '0;
      line_dirty <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (allocate && victim_line == 4'(i)) begin
          line_valid[i] <= 1'b0;
          line_dirty[i] <= 1'b0;
        end else if (validate && victim_line == 4'(i)) begin
          line_valid[i] <= 1'b1;
        end else if (clean && victim_line == 4'(i)) begin
          line_dirty[i] <= 1'b0;
        end else if (mark_dirty && mark_line == 4'(i)) begin
          line_dirty[i] <= 1'b1;
        end
      end
    end
  end

  // Advance the round-robin pointer when it names the victim
  always_ff @(posedge clk) begin
    if (!rst_n)
      replace_pointer <= '0;
    else if (replace_take && &line_valid)
      replace_pointer <= replace_pointer + 4'd1;
  end

  // Look up the head
  always_comb begin
    hit_line = '0;
    for (int i = 0; i < LINES; i++)
      if (line_match[i])
        hit_line = hit_line | 4'(i);
  end

  assign hit = |line_match;

  // Choose a victim, an invalid line first, else round robin. The control takes it only with
  // the pipeline empty, so no quad in flight can use the line it names.
  always_comb begin
    replace_line = replace_pointer;
    for (int i = LINES - 1; i >= 0; i--)
      if (!line_valid[i])
        replace_line = 4'(i);
  end

  // Find the lowest dirty line for a flush
  always_comb begin
    dirty_line = '0;
    for (int i = LINES - 1; i >= 0; i--)
      if (line_dirty[i])
        dirty_line = 4'(i);
  end

  assign dirty_any    = |line_dirty;
  assign victim_tag   = line_tag[victim_line];
  assign victim_dirty = line_valid[victim_line] && line_dirty[victim_line];

endmodule
