// Control outputs known after reset

`timescale 1ns/1ps

module zrop_xcheck_tb;

  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RUN_CLK_CYCLES = 200;
  localparam int TILES = 8;
  localparam int TILE_CONTROLS = 10;
  localparam int CORE_CONTROLS = 6;
  localparam int APB_CONTROLS = 2;
  localparam int SIGNALS = CORE_CONTROLS + APB_CONTROLS + TILES * TILE_CONTROLS;

  // Reset acts within two synchronizer edges, one distribution edge and one register edge.
  // Checking starts two edges later still, so that an output register behind a reset register counts.
  localparam int CORE_ACT_EDGES = 6;
  localparam int APB_ACT_EDGES = 5;

  // Clocks, resets and scan
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // Quad link
  logic         quad_valid;
  logic         quad_ready;
  logic [6:0]   quad_slot;
  logic [2:0]   quad_func;
  logic         quad_load;
  logic [127:0] quad_plane;
  logic [51:0]  quad_qx;
  logic [51:0]  quad_qy;
  logic [15:0]  quad_cov;

  // Result link
  logic [3:0]   res_valid;
  logic [15:0]  res_mask;
  logic [51:0]  res_qx;
  logic [51:0]  res_qy;
  logic [27:0]  res_slot;
  logic         res_ready;

  // Memory links
  logic         mem_rq_valid;
  logic         mem_rq_ready;
  logic [31:0]  mem_rq_addr;
  logic [3:0]   mem_rq_id;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [255:0] mem_rd_data;
  logic [3:0]   mem_rd_id;
  logic         mem_wr_valid;
  logic         mem_wr_ready;
  logic [31:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;

  // Bound port
  logic         zcull_valid;
  logic         zcull_ready;
  logic [10:0]  zcull_bx;
  logic [10:0]  zcull_by;
  logic [31:0]  zcull_zmin;
  logic [31:0]  zcull_zmax;

  // APB
  logic [7:0]   apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  zrop dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_slot    (quad_slot),
    .quad_func    (quad_func),
    .quad_load    (quad_load),
    .quad_plane   (quad_plane),
    .quad_qx      (quad_qx),
    .quad_qy      (quad_qy),
    .quad_cov     (quad_cov),
    .res_valid    (res_valid),
    .res_mask     (res_mask),
    .res_qx       (res_qx),
    .res_qy       (res_qy),
    .res_slot     (res_slot),
    .res_ready    (res_ready),
    .mem_rq_valid (mem_rq_valid),
    .mem_rq_ready (mem_rq_ready),
    .mem_rq_addr  (mem_rq_addr),
    .mem_rq_id    (mem_rq_id),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_ready (mem_rd_ready),
    .mem_rd_data  (mem_rd_data),
    .mem_rd_id    (mem_rd_id),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_data  (mem_wr_data),
    .zcull_valid  (zcull_valid),
    .zcull_ready  (zcull_ready),
    .zcull_bx     (zcull_bx),
    .zcull_by     (zcull_by),
    .zcull_zmin   (zcull_zmin),
    .zcull_zmax   (zcull_zmax),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr)
  );

  // Tile control outputs, in the order of tile_names
`define ZROP_TILE_CONTROLS(k) \
  assign tile_control[k] = {dut.u_tile``k.fd_credit, dut.u_tile``k.ram_ce, dut.u_tile``k.ram_we, \
                            dut.u_tile``k.ram_fill, dut.u_tile``k.mq_evict, dut.u_tile``k.mq_evict_rd, \
                            dut.u_tile``k.mq_miss, dut.u_tile``k.rs_valid, dut.u_tile``k.bd_valid, \
                            dut.u_tile``k.ctl_idle};

  logic [TILE_CONTROLS-1:0] tile_control [TILES];
  `ZROP_TILE_CONTROLS(0)
  `ZROP_TILE_CONTROLS(1)
  `ZROP_TILE_CONTROLS(2)
  `ZROP_TILE_CONTROLS(3)
  `ZROP_TILE_CONTROLS(4)
  `ZROP_TILE_CONTROLS(5)
  `ZROP_TILE_CONTROLS(6)
  `ZROP_TILE_CONTROLS(7)

  string core_names [CORE_CONTROLS] = '{"quad_ready", "res_valid", "mem_rq_valid", "mem_rd_ready",
                                        "mem_wr_valid", "zcull_valid"};
  string apb_names [APB_CONTROLS] = '{"apb_ready", "apb_slverr"};
  string tile_names [TILE_CONTROLS] = '{"fd_credit", "ram_ce", "ram_we", "ram_fill", "mq_evict",
                                        "mq_evict_rd", "mq_miss", "rs_valid", "bd_valid", "ctl_idle"};

  // Results per signal
  string  signal_name [SIGNALS];
  int     unknown_cycles [SIGNALS];
  int     checked_cycles [SIGNALS];
  realtime first_unknown [SIGNALS];

  bit core_checking;
  bit apb_checking;
  int core_edges;
  int apb_edges;

  function automatic void note(input int index, input logic [3:0] value);
    checked_cycles[index]++;
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) first_unknown[index] = $realtime;
      unknown_cycles[index]++;
    end
  endfunction

  // Clocks at the functional periods
  initial begin
    clk = 1'b0;
    forever begin
      #444ps clk = 1'b1;
      #445ps clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #1300ps;
    forever begin
      #2500ps pclk = 1'b1;
      #2500ps pclk = 1'b0;
    end
  end

  // Drive every input to its idle value
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    quad_valid = 1'b0;
    quad_slot = '0;
    quad_func = '0;
    quad_load = 1'b0;
    quad_plane = '0;
    quad_qx = '0;
    quad_qy = '0;
    quad_cov = '0;
    res_ready = 1'b1;
    mem_rq_ready = 1'b1;
    mem_rd_valid = 1'b0;
    mem_rd_data = '0;
    mem_rd_id = '0;
    mem_wr_ready = 1'b1;
    zcull_ready = 1'b1;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
    core_checking = 1'b0;
    apb_checking = 1'b0;
    core_edges = 0;
    apb_edges = 0;
    for (int i = 0; i < CORE_CONTROLS; i++) signal_name[i] = core_names[i];
    for (int i = 0; i < APB_CONTROLS; i++) signal_name[CORE_CONTROLS + i] = apb_names[i];
    for (int k = 0; k < TILES; k++)
      for (int i = 0; i < TILE_CONTROLS; i++)
        signal_name[CORE_CONTROLS + APB_CONTROLS + k * TILE_CONTROLS + i] = $sformatf("u_tile%0d.%s", k, tile_names[i]);
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_cycles[i] = 0;
      checked_cycles[i] = 0;
      first_unknown[i] = 0;
    end
  end

  // Start checking once reset has acted in each domain
  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges + 1 == CORE_ACT_EDGES) core_checking <= 1'b1;
  end

  always @(posedge pclk) begin
    apb_edges <= apb_edges + 1;
    if (apb_edges + 1 == APB_ACT_EDGES) apb_checking <= 1'b1;
  end

  // Sample in the middle of each cycle
  always @(negedge clk) begin
    if (core_checking) begin
      note(0, {3'b000, quad_ready});
      note(1, res_valid);
      note(2, {3'b000, mem_rq_valid});
      note(3, {3'b000, mem_rd_ready});
      note(4, {3'b000, mem_wr_valid});
      note(5, {3'b000, zcull_valid});
      for (int k = 0; k < TILES; k++)
        for (int i = 0; i < TILE_CONTROLS; i++)
          note(CORE_CONTROLS + APB_CONTROLS + k * TILE_CONTROLS + i, {3'b000, tile_control[k][TILE_CONTROLS - 1 - i]});
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      note(CORE_CONTROLS, {3'b000, apb_ready});
      note(CORE_CONTROLS + 1, {3'b000, apb_slverr});
    end
  end

  // Reset, release, run idle and judge
  initial begin
    int passed;
    int failed;
    $display("zrop_xcheck_tb: both resets low for %0d pclk cycles, clocks running, inputs idle", RESET_PCLK_CYCLES);
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    if (!core_checking || !apb_checking) $error("reset too short for the checks to start");
    #1ns;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("zrop_xcheck_tb: resets released at %0.3f ns, %0d clk and %0d pclk edges so far",
             $realtime / 1ns, core_edges, apb_edges);
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge clk);

    passed = 0;
    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (checked_cycles[i] == 0) begin
        $display("FAIL %s was never checked", signal_name[i]);
        failed++;
      end else if (unknown_cycles[i] > 0) begin
        $display("FAIL %s unknown in %0d of %0d cycles, first at %0.3f ns", signal_name[i],
                 unknown_cycles[i], checked_cycles[i], first_unknown[i] / 1ns);
        failed++;
      end else begin
        passed++;
      end
    end
    $display("zrop_xcheck_tb: %0d clk and %0d pclk cycles checked", checked_cycles[0], checked_cycles[CORE_CONTROLS]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("%0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
