// Scan shift through every chain

`timescale 1ns/1ps

module zrop_scan_tb;

`ifdef ZROP_SCAN_TILE
  localparam int CHAINS = 1;
`else
  localparam int CHAINS = 10;
`endif
  localparam int COMPARED_BITS = 256;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Hold every functional input at 0, with both resets high
`ifdef ZROP_SCAN_TILE
  zrop_tile dut (
    .fd_valid       (1'b0),
    .fd_qx          ('0),
    .fd_qy          ('0),
    .fd_cov         ('0),
    .fd_func        ('0),
    .fd_slot        ('0),
    .fd_plane       ('0),
    .fd_credit      (),
    .ram_ce         (),
    .ram_we         (),
    .ram_fill       (),
    .ram_addr       (),
    .ram_wdata      (),
    .ram_rdata      ('0),
    .mq_evict       (),
    .mq_evict_tag   (),
    .mq_evict_grant (1'b0),
    .mq_evict_rd    (),
    .mq_miss        (),
    .mq_tag         (),
    .mq_fill        (1'b0),
    .mq_fill_word   ('0),
    .rs_valid       (),
    .rs_mask        (),
    .rs_qx          (),
    .rs_qy          (),
    .rs_slot        (),
    .rs_credit      (1'b0),
    .bd_valid       (),
    .bd_bx          (),
    .bd_by          (),
    .bd_zmin        (),
    .bd_zmax        (),
    .bd_credit      (1'b0),
    .ctl_flush      (1'b0),
    .ctl_invalidate (1'b0),
    .ctl_idle       (),
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0]),
    .scan_out       (scan_out[0])
  );
`else
  // Shift mode runs clk and pclk at the same 10 ns, so one clock drives both.
  zrop dut (
    .clk          (clk),
    .pclk         (clk),
    .rst_n        (rst_n),
    .presetn      (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .quad_valid   (1'b0),
    .quad_ready   (),
    .quad_slot    ('0),
    .quad_func    ('0),
    .quad_load    (1'b0),
    .quad_plane   ('0),
    .quad_qx      ('0),
    .quad_qy      ('0),
    .quad_cov     ('0),
    .res_valid    (),
    .res_mask     (),
    .res_qx       (),
    .res_qy       (),
    .res_slot     (),
    .res_ready    (1'b0),
    .mem_rq_valid (),
    .mem_rq_ready (1'b0),
    .mem_rq_addr  (),
    .mem_rq_id    (),
    .mem_rd_valid (1'b0),
    .mem_rd_ready (),
    .mem_rd_data  ('0),
    .mem_rd_id    ('0),
    .mem_wr_valid (),
    .mem_wr_ready (1'b0),
    .mem_wr_addr  (),
    .mem_wr_data  (),
    .zcull_valid  (),
    .zcull_ready  (1'b0),
    .zcull_bx     (),
    .zcull_by     (),
    .zcull_zmin   (),
    .zcull_zmax   (),
    .apb_addr     ('0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    ('0),
    .apb_rdata    (),
    .apb_ready    (),
    .apb_slverr   ()
  );
`endif

  // Shift clock, 10 ns
  initial begin
    clk = 1'b0;
    forever begin
      #5ns clk = 1'b1;
      #5ns clk = 1'b0;
    end
  end

  int length [CHAINS];
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  // Tap the tiles' scan_out pins, where a chain through a tile hands over to top flops
  int tile_length [CHAINS];
  int tile_compared [CHAINS];
  int tile_wrong [CHAINS];
  logic [CHAINS-1:0] tile_out;
  assign tile_out[0] = 1'b0;
`ifndef ZROP_SCAN_TILE
  assign tile_out[1] = 1'b0;
  assign tile_out[2] = dut.u_tile0.scan_out;
  assign tile_out[3] = dut.u_tile1.scan_out;
  assign tile_out[4] = dut.u_tile2.scan_out;
  assign tile_out[5] = dut.u_tile3.scan_out;
  assign tile_out[6] = dut.u_tile4.scan_out;
  assign tile_out[7] = dut.u_tile5.scan_out;
  assign tile_out[8] = dut.u_tile6.scan_out;
  assign tile_out[9] = dut.u_tile7.scan_out;
`endif

  initial begin
    int cycles;
    int passed;
    int failed;
    bit bit_in;
    bit expected;
    int seed;

    // Read the chain lengths
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c])) begin
        $error("no length given for chain %0d", c);
        length[c] = 0;
      end
      if (length[c] + COMPARED_BITS > cycles) cycles = length[c] + COMPARED_BITS;
      compared[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      first_wrong[c] = -1;
      if (!$value$plusargs($sformatf("tile%0d=%%d", c), tile_length[c])) tile_length[c] = 0;
      if (tile_length[c] >= length[c] && tile_length[c] > 0) begin
        $error("chain %0d leaves its tile after %0d flops but holds only %0d", c, tile_length[c], length[c]);
      end
      tile_compared[c] = 0;
      tile_wrong[c] = 0;
    end
    $display("zrop_scan_tb: %0d chains, shifting %0d cycles with scan_en high", CHAINS, cycles);

    // Shift random bits in and compare what leaves each chain
    // Every SDFH flop passes its scan input to QN inverted, so a chain of odd length inverts.
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] > 0 && t >= length[c]) begin
          expected = sent[c][t - length[c]] ^ length[c][0];
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = t;
          end else if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = t;
          end
        end
        // Check the hand-over too, so that the tile's part of the chain is known to come first
        if (tile_length[c] > 0 && t >= tile_length[c]) begin
          tile_compared[c]++;
          if (tile_out[c] !== (sent[c][t - tile_length[c]] ^ tile_length[c][0])) tile_wrong[c]++;
        end
        bit_in = 1'($urandom);
        sent[c].push_back(bit_in);
        scan_in[c] = bit_in;
      end
      if (t > 0 && t % 1000 == 0) $display("zrop_scan_tb: %0d of %0d cycles shifted", t, cycles);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (tile_length[c] > 0) begin
        $display("chain %0d: tile scan_out after %0d cycles, %0d bits compared, %0d wrong, %0d top flops follow",
                 c, tile_length[c], tile_compared[c], tile_wrong[c], length[c] - tile_length[c]);
      end
      if (compared[c] == 0 || wrong[c] > 0 || unknown[c] > 0
          || (tile_length[c] > 0 && (tile_compared[c] == 0 || tile_wrong[c] > 0))) begin
        $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown, first bad at cycle %0d, FAIL",
                 c, length[c], compared[c], wrong[c], unknown[c], first_wrong[c]);
        failed++;
      end else begin
        $display("chain %0d: length %0d, %0d bits compared, all out after exactly %0d cycles%s, PASS",
                 c, length[c], compared[c], length[c], length[c][0] ? " and inverted" : "");
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("%0d scan chains failed", failed);
    $finish;
  end

endmodule
