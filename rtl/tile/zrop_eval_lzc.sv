// Leading zero count

module zrop_eval_lzc #(
  parameter int WIDTH = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int SPAN = 1 << COUNT_BITS;
  localparam int HALF = COUNT_BITS - 1;

  // Pad with ones below, so an all-zero word counts WIDTH. Node 0 of every level
  // then always holds a one and needs no found flag, nor the lowest pad bit.
  logic [SPAN-1:1] padded;

  if (SPAN - WIDTH > 1) begin : g_pad
    assign padded = {bits, {(SPAN - WIDTH - 1){1'b1}}};
  end else begin : g_pad
    assign padded = bits;
  end

  // Join pairs of nodes, the upper one first
  for (genvar level = 1; level <= HALF; level++) begin : g_level
    localparam int NODES = SPAN >> level;

    logic [NODES-1:1]            found;
    logic [NODES-1:0][level-1:0] zeros;

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 1) begin : g_join
        assign zeros[node] = ~padded[2 * node + 1];
        if (node > 0) begin : g_found
          assign found[node] = padded[2 * node + 1] | padded[2 * node];
        end
      end else begin : g_join
        logic upper_found;

        assign upper_found = g_level[level - 1].found[2 * node + 1];
        assign zeros[node] = upper_found ? {1'b0, g_level[level - 1].zeros[2 * node + 1]}
                                         : {1'b1, g_level[level - 1].zeros[2 * node]};
        if (node > 0) begin : g_found
          assign found[node] = upper_found | g_level[level - 1].found[2 * node];
        end
      end
    end
  end

  // Join the two halves at the root
  logic upper_half_found;

  assign upper_half_found = g_level[HALF].found[1];
  assign count = upper_half_found ? {1'b0, g_level[HALF].zeros[1]} : {1'b1, g_level[HALF].zeros[0]};

endmodule
