// Depth test array top

module zrop (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [6:0]   quad_slot,
  input  logic [2:0]   quad_func,
  input  logic         quad_load,
  input  logic [127:0] quad_plane,
  input  logic [51:0]  quad_qx,
  input  logic [51:0]  quad_qy,
  input  logic [15:0]  quad_cov,

  output logic [3:0]   res_valid,
  output logic [15:0]  res_mask,
  output logic [51:0]  res_qx,
  output logic [51:0]  res_qy,
  output logic [27:0]  res_slot,
  input  logic         res_ready,

  output logic         mem_rq_valid,
  input  logic         mem_rq_ready,
  output logic [31:0]  mem_rq_addr,
  output logic [3:0]   mem_rq_id,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [255:0] mem_rd_data,
  input  logic [3:0]   mem_rd_id,
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [31:0]  mem_wr_addr,
  output logic [255:0] mem_wr_data,

  output logic         zcull_valid,
  input  logic         zcull_ready,
  output logic [10:0]  zcull_bx,
  output logic [10:0]  zcull_by,
  output logic [31:0]  zcull_zmin,
  output logic [31:0]  zcull_zmax,

  input  logic [7:0]   apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr
);

  logic  core_rst_n;
  logic  tile_rst_n;
  logic  account_rst_n;
  logic  apb_rst_n;
  logic  core_in_apb_n;

  logic [2:0]         entry_fresh;
  logic [2:0][2:0]    entry_older;
  logic [2:0][6:0]    entry_slot;
  logic [2:0][2:0]    entry_func;
  logic [2:0][51:0]   entry_qx;
  logic [2:0][51:0]   entry_qy;
  logic [2:0][15:0]   entry_cov;
  logic [2:0][3:0]    entry_pending;
  logic [2:0][127:0]  entry_plane;
  logic [2:0][3:0]    entry_sent;
  logic               plane_ce;
  logic               plane_we;
  logic [6:0]         plane_addr;
  logic [127:0]       plane_wdata;
  logic [127:0]       plane_rdata;
  logic [2:0]         quads_taken;
  logic               input_idle;
  logic               feeder_idle;

  logic [7:0]         fd_valid;
  logic [7:0][12:0]   fd_qx;
  logic [7:0][12:0]   fd_qy;
  logic [7:0][3:0]    fd_cov;
  logic [7:0][2:0]    fd_func;
  logic [7:0][6:0]    fd_slot;
  logic [7:0][127:0]  fd_plane;
  logic [7:0]         fd_credit;
  logic [7:0]         ram_ce;
  logic [7:0]         ram_we;
  logic [7:0]         ram_fill;
  logic [7:0][7:0]    ram_addr;
  logic [7:0][127:0]  ram_wdata;
  logic [7:0][127:0]  ram_rdata;
  logic [7:0]         mq_evict;
  logic [7:0][18:0]   mq_evict_tag;
  logic [7:0]         mq_evict_grant;
  logic [7:0]         mq_evict_rd;
  logic [7:0]         mq_miss;
  logic [7:0][18:0]   mq_tag;
  logic [7:0]         mq_fill;
  logic [3:0]         mq_fill_word;
  logic [7:0]         rs_valid;
  logic [7:0][3:0]    rs_mask;
  logic [7:0][12:0]   rs_qx;
  logic [7:0][12:0]   rs_qy;
  logic [7:0][6:0]    rs_slot;
  logic [7:0]         rs_credit;
  logic [7:0]         bd_valid;
  logic [7:0][10:0]   bd_bx;
  logic [7:0][10:0]   bd_by;
  logic [7:0][31:0]   bd_zmin;
  logic [7:0][31:0]   bd_zmax;
  logic [7:0]         bd_credit;
  logic               ctl_flush;
  logic               ctl_invalidate;
  logic [7:0]         ctl_idle;
  logic [7:0]         tile_scan_out;

  logic [127:0]  fill_data;
  logic          held;
  logic          held_known;
  logic [23:0]   held_line;
  logic          evicted;
  logic          evict_idle;
  logic          missed;
  logic          read_idle;
  logic          collector_idle;
  logic [4:0]    samples_passed;
  logic          merger_idle;

  logic         bound_enable;
  logic [20:0]  base;
  logic [20:0]  pitch;
  logic         request;
  logic [3:0]   request_index;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic         response_error;
  logic         blocked;

  // Synchronize the resets
  zrop_reset u_reset (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .core_rst_n    (core_rst_n),
    .tile_rst_n    (tile_rst_n),
    .account_rst_n (account_rst_n),
    .apb_rst_n     (apb_rst_n),
    .core_in_apb_n (core_in_apb_n)
  );

  // Take beats and hold up to three
  zrop_input_stage u_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_slot     (quad_slot),
    .quad_func     (quad_func),
    .quad_load     (quad_load),
    .quad_plane    (quad_plane),
    .quad_qx       (quad_qx),
    .quad_qy       (quad_qy),
    .quad_cov      (quad_cov),
    .entry_fresh   (entry_fresh),
    .entry_older   (entry_older),
    .entry_slot    (entry_slot),
    .entry_func    (entry_func),
    .entry_qx      (entry_qx),
    .entry_qy      (entry_qy),
    .entry_cov     (entry_cov),
    .entry_pending (entry_pending),
    .entry_plane   (entry_plane),
    .entry_sent    (entry_sent),
    .plane_ce      (plane_ce),
    .plane_we      (plane_we),
    .plane_addr    (plane_addr),
    .plane_wdata   (plane_wdata),
    .plane_rdata   (plane_rdata),
    .quads_taken   (quads_taken),
    .idle          (input_idle)
  );

  zrop_plane_buffer u_plane (
    .clk   (clk),
    .ce    (plane_ce),
    .we    (plane_we),
    .addr  (plane_addr),
    .wdata (plane_wdata),
    .rdata (plane_rdata)
  );

  // Send quads to their tiles
  zrop_feeder u_feeder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .entry_fresh   (entry_fresh),
    .entry_older   (entry_older),
    .entry_slot    (entry_slot),
    .entry_func    (entry_func),
    .entry_qx      (entry_qx),
    .entry_qy      (entry_qy),
    .entry_cov     (entry_cov),
    .entry_pending (entry_pending),
    .entry_plane   (entry_plane),
    .entry_sent    (entry_sent),
    .fd_credit     (fd_credit),
    .fd_valid      (fd_valid),
    .fd_qx         (fd_qx),
    .fd_qy         (fd_qy),
    .fd_cov        (fd_cov),
    .fd_func       (fd_func),
    .fd_slot       (fd_slot),
    .fd_plane      (fd_plane),
    .idle          (feeder_idle)
  );

  // Tiles

  zrop_tile u_tile0 (
    .fd_valid       (fd_valid[0]),
    .fd_qx          (fd_qx[0]),
    .fd_qy          (fd_qy[0]),
    .fd_cov         (fd_cov[0]),
    .fd_func        (fd_func[0]),
    .fd_slot        (fd_slot[0]),
    .fd_plane       (fd_plane[0]),
    .fd_credit      (fd_credit[0]),
    .ram_ce         (ram_ce[0]),
    .ram_we         (ram_we[0]),
    .ram_fill       (ram_fill[0]),
    .ram_addr       (ram_addr[0]),
    .ram_wdata      (ram_wdata[0]),
    .ram_rdata      (ram_rdata[0]),
    .mq_evict       (mq_evict[0]),
    .mq_evict_tag   (mq_evict_tag[0]),
    .mq_evict_grant (mq_evict_grant[0]),
    .mq_evict_rd    (mq_evict_rd[0]),
    .mq_miss        (mq_miss[0]),
    .mq_tag         (mq_tag[0]),
    .mq_fill        (mq_fill[0]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[0]),
    .rs_mask        (rs_mask[0]),
    .rs_qx          (rs_qx[0]),
    .rs_qy          (rs_qy[0]),
    .rs_slot        (rs_slot[0]),
    .rs_credit      (rs_credit[0]),
    .bd_valid       (bd_valid[0]),
    .bd_bx          (bd_bx[0]),
    .bd_by          (bd_by[0]),
    .bd_zmin        (bd_zmin[0]),
    .bd_zmax        (bd_zmax[0]),
    .bd_credit      (bd_credit[0]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[0]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2]),
    .scan_out       (tile_scan_out[0])
  );

  zrop_tile u_tile1 (
    .fd_valid       (fd_valid[1]),
    .fd_qx          (fd_qx[1]),
    .fd_qy          (fd_qy[1]),
    .fd_cov         (fd_cov[1]),
    .fd_func        (fd_func[1]),
    .fd_slot        (fd_slot[1]),
    .fd_plane       (fd_plane[1]),
    .fd_credit      (fd_credit[1]),
    .ram_ce         (ram_ce[1]),
    .ram_we         (ram_we[1]),
    .ram_fill       (ram_fill[1]),
    .ram_addr       (ram_addr[1]),
    .ram_wdata      (ram_wdata[1]),
    .ram_rdata      (ram_rdata[1]),
    .mq_evict       (mq_evict[1]),
    .mq_evict_tag   (mq_evict_tag[1]),
    .mq_evict_grant (mq_evict_grant[1]),
    .mq_evict_rd    (mq_evict_rd[1]),
    .mq_miss        (mq_miss[1]),
    .mq_tag         (mq_tag[1]),
    .mq_fill        (mq_fill[1]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[1]),
    .rs_mask        (rs_mask[1]),
    .rs_qx          (rs_qx[1]),
    .rs_qy          (rs_qy[1]),
    .rs_slot        (rs_slot[1]),
    .rs_credit      (rs_credit[1]),
    .bd_valid       (bd_valid[1]),
    .bd_bx          (bd_bx[1]),
    .bd_by          (bd_by[1]),
    .bd_zmin        (bd_zmin[1]),
    .bd_zmax        (bd_zmax[1]),
    .bd_credit      (bd_credit[1]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[1]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3]),
    .scan_out       (tile_scan_out[1])
  );

  zrop_tile u_tile2 (
    .fd_valid       (fd_valid[2]),
    .fd_qx          (fd_qx[2]),
    .fd_qy          (fd_qy[2]),
    .fd_cov         (fd_cov[2]),
    .fd_func        (fd_func[2]),
    .fd_slot        (fd_slot[2]),
    .fd_plane       (fd_plane[2]),
    .fd_credit      (fd_credit[2]),
    .ram_ce         (ram_ce[2]),
    .ram_we         (ram_we[2]),
    .ram_fill       (ram_fill[2]),
    .ram_addr       (ram_addr[2]),
    .ram_wdata      (ram_wdata[2]),
    .ram_rdata      (ram_rdata[2]),
    .mq_evict       (mq_evict[2]),
    .mq_evict_tag   (mq_evict_tag[2]),
    .mq_evict_grant (mq_evict_grant[2]),
    .mq_evict_rd    (mq_evict_rd[2]),
    .mq_miss        (mq_miss[2]),
    .mq_tag         (mq_tag[2]),
    .mq_fill        (mq_fill[2]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[2]),
    .rs_mask        (rs_mask[2]),
    .rs_qx          (rs_qx[2]),
    .rs_qy          (rs_qy[2]),
    .rs_slot        (rs_slot[2]),
    .rs_credit      (rs_credit[2]),
    .bd_valid       (bd_valid[2]),
    .bd_bx          (bd_bx[2]),
    .bd_by          (bd_by[2]),
    .bd_zmin        (bd_zmin[2]),
    .bd_zmax        (bd_zmax[2]),
    .bd_credit      (bd_credit[2]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[2]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4]),
    .scan_out       (tile_scan_out[2])
  );

  zrop_tile u_tile3 (
    .fd_valid       (fd_valid[3]),
    .fd_qx          (fd_qx[3]),
    .fd_qy          (fd_qy[3]),
    .fd_cov         (fd_cov[3]),
    .fd_func        (fd_func[3]),
    .fd_slot        (fd_slot[3]),
    .fd_plane       (fd_plane[3]),
    .fd_credit      (fd_credit[3]),
    .ram_ce         (ram_ce[3]),
    .ram_we         (ram_we[3]),
    .ram_fill       (ram_fill[3]),
    .ram_addr       (ram_addr[3]),
    .ram_wdata      (ram_wdata[3]),
    .ram_rdata      (ram_rdata[3]),
    .mq_evict       (mq_evict[3]),
    .mq_evict_tag   (mq_evict_tag[3]),
    .mq_evict_grant (mq_evict_grant[3]),
    .mq_evict_rd    (mq_evict_rd[3]),
    .mq_miss        (mq_miss[3]),
    .mq_tag         (mq_tag[3]),
    .mq_fill        (mq_fill[3]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[3]),
    .rs_mask        (rs_mask[3]),
    .rs_qx          (rs_qx[3]),
    .rs_qy          (rs_qy[3]),
    .rs_slot        (rs_slot[3]),
    .rs_credit      (rs_credit[3]),
    .bd_valid       (bd_valid[3]),
    .bd_bx          (bd_bx[3]),
    .bd_by          (bd_by[3]),
    .bd_zmin        (bd_zmin[3]),
    .bd_zmax        (bd_zmax[3]),
    .bd_credit      (bd_credit[3]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[3]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5]),
    .scan_out       (tile_scan_out[3])
  );

  zrop_tile u_tile4 (
    .fd_valid       (fd_valid[4]),
    .fd_qx          (fd_qx[4]),
    .fd_qy          (fd_qy[4]),
    .fd_cov         (fd_cov[4]),
    .fd_func        (fd_func[4]),
    .fd_slot        (fd_slot[4]),
    .fd_plane       (fd_plane[4]),
    .fd_credit      (fd_credit[4]),
    .ram_ce         (ram_ce[4]),
    .ram_we         (ram_we[4]),
    .ram_fill       (ram_fill[4]),
    .ram_addr       (ram_addr[4]),
    .ram_wdata      (ram_wdata[4]),
    .ram_rdata      (ram_rdata[4]),
    .mq_evict       (mq_evict[4]),
    .mq_evict_tag   (mq_evict_tag[4]),
    .mq_evict_grant (mq_evict_grant[4]),
    .mq_evict_rd    (mq_evict_rd[4]),
    .mq_miss        (mq_miss[4]),
    .mq_tag         (mq_tag[4]),
    .mq_fill        (mq_fill[4]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[4]),
    .rs_mask        (rs_mask[4]),
    .rs_qx          (rs_qx[4]),
    .rs_qy          (rs_qy[4]),
    .rs_slot        (rs_slot[4]),
    .rs_credit      (rs_credit[4]),
    .bd_valid       (bd_valid[4]),
    .bd_bx          (bd_bx[4]),
    .bd_by          (bd_by[4]),
    .bd_zmin        (bd_zmin[4]),
    .bd_zmax        (bd_zmax[4]),
    .bd_credit      (bd_credit[4]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[4]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6]),
    .scan_out       (tile_scan_out[4])
  );

  zrop_tile u_tile5 (
    .fd_valid       (fd_valid[5]),
    .fd_qx          (fd_qx[5]),
    .fd_qy          (fd_qy[5]),
    .fd_cov         (fd_cov[5]),
    .fd_func        (fd_func[5]),
    .fd_slot        (fd_slot[5]),
    .fd_plane       (fd_plane[5]),
    .fd_credit      (fd_credit[5]),
    .ram_ce         (ram_ce[5]),
    .ram_we         (ram_we[5]),
    .ram_fill       (ram_fill[5]),
    .ram_addr       (ram_addr[5]),
    .ram_wdata      (ram_wdata[5]),
    .ram_rdata      (ram_rdata[5]),
    .mq_evict       (mq_evict[5]),
    .mq_evict_tag   (mq_evict_tag[5]),
    .mq_evict_grant (mq_evict_grant[5]),
    .mq_evict_rd    (mq_evict_rd[5]),
    .mq_miss        (mq_miss[5]),
    .mq_tag         (mq_tag[5]),
    .mq_fill        (mq_fill[5]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[5]),
    .rs_mask        (rs_mask[5]),
    .rs_qx          (rs_qx[5]),
    .rs_qy          (rs_qy[5]),
    .rs_slot        (rs_slot[5]),
    .rs_credit      (rs_credit[5]),
    .bd_valid       (bd_valid[5]),
    .bd_bx          (bd_bx[5]),
    .bd_by          (bd_by[5]),
    .bd_zmin        (bd_zmin[5]),
    .bd_zmax        (bd_zmax[5]),
    .bd_credit      (bd_credit[5]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[5]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7]),
    .scan_out       (tile_scan_out[5])
  );

  zrop_tile u_tile6 (
    .fd_valid       (fd_valid[6]),
    .fd_qx          (fd_qx[6]),
    .fd_qy          (fd_qy[6]),
    .fd_cov         (fd_cov[6]),
    .fd_func        (fd_func[6]),
    .fd_slot        (fd_slot[6]),
    .fd_plane       (fd_plane[6]),
    .fd_credit      (fd_credit[6]),
    .ram_ce         (ram_ce[6]),
    .ram_we         (ram_we[6]),
    .ram_fill       (ram_fill[6]),
    .ram_addr       (ram_addr[6]),
    .ram_wdata      (ram_wdata[6]),
    .ram_rdata      (ram_rdata[6]),
    .mq_evict       (mq_evict[6]),
    .mq_evict_tag   (mq_evict_tag[6]),
    .mq_evict_grant (mq_evict_grant[6]),
    .mq_evict_rd    (mq_evict_rd[6]),
    .mq_miss        (mq_miss[6]),
    .mq_tag         (mq_tag[6]),
    .mq_fill        (mq_fill[6]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[6]),
    .rs_mask        (rs_mask[6]),
    .rs_qx          (rs_qx[6]),
    .rs_qy          (rs_qy[6]),
    .rs_slot        (rs_slot[6]),
    .rs_credit      (rs_credit[6]),
    .bd_valid       (bd_valid[6]),
    .bd_bx          (bd_bx[6]),
    .bd_by          (bd_by[6]),
    .bd_zmin        (bd_zmin[6]),
    .bd_zmax        (bd_zmax[6]),
    .bd_credit      (bd_credit[6]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[6]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8]),
    .scan_out       (tile_scan_out[6])
  );

  zrop_tile u_tile7 (
    .fd_valid       (fd_valid[7]),
    .fd_qx          (fd_qx[7]),
    .fd_qy          (fd_qy[7]),
    .fd_cov         (fd_cov[7]),
    .fd_func        (fd_func[7]),
    .fd_slot        (fd_slot[7]),
    .fd_plane       (fd_plane[7]),
    .fd_credit      (fd_credit[7]),
    .ram_ce         (ram_ce[7]),
    .ram_we         (ram_we[7]),
    .ram_fill       (ram_fill[7]),
    .ram_addr       (ram_addr[7]),
    .ram_wdata      (ram_wdata[7]),
    .ram_rdata      (ram_rdata[7]),
    .mq_evict       (mq_evict[7]),
    .mq_evict_tag   (mq_evict_tag[7]),
    .mq_evict_grant (mq_evict_grant[7]),
    .mq_evict_rd    (mq_evict_rd[7]),
    .mq_miss        (mq_miss[7]),
    .mq_tag         (mq_tag[7]),
    .mq_fill        (mq_fill[7]),
    .mq_fill_word   (mq_fill_word),
    .rs_valid       (rs_valid[7]),
    .rs_mask        (rs_mask[7]),
    .rs_qx          (rs_qx[7]),
    .rs_qy          (rs_qy[7]),
    .rs_slot        (rs_slot[7]),
    .rs_credit      (rs_credit[7]),
    .bd_valid       (bd_valid[7]),
    .bd_bx          (bd_bx[7]),
    .bd_by          (bd_by[7]),
    .bd_zmin        (bd_zmin[7]),
    .bd_zmax        (bd_zmax[7]),
    .bd_credit      (bd_credit[7]),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle[7]),
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9]),
    .scan_out       (tile_scan_out[7])
  );

  // Depth cache banks, read data straight to the tiles and the eviction buffer

  zrop_cache_bank u_cache0 (
    .clk       (clk),
    .ram_ce    (ram_ce[0]),
    .ram_we    (ram_we[0]),
    .ram_fill  (ram_fill[0]),
    .ram_addr  (ram_addr[0]),
    .ram_wdata (ram_wdata[0]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[0])
  );

  zrop_cache_bank u_cache1 (
    .clk       (clk),
    .ram_ce    (ram_ce[1]),
    .ram_we    (ram_we[1]),
    .ram_fill  (ram_fill[1]),
    .ram_addr  (ram_addr[1]),
    .ram_wdata (ram_wdata[1]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[1])
  );

  zrop_cache_bank u_cache2 (
    .clk       (clk),
    .ram_ce    (ram_ce[2]),
    .ram_we    (ram_we[2]),
    .ram_fill  (ram_fill[2]),
    .ram_addr  (ram_addr[2]),
    .ram_wdata (ram_wdata[2]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[2])
  );

  zrop_cache_bank u_cache3 (
    .clk       (clk),
    .ram_ce    (ram_ce[3]),
    .ram_we    (ram_we[3]),
    .ram_fill  (ram_fill[3]),
    .ram_addr  (ram_addr[3]),
    .ram_wdata (ram_wdata[3]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[3])
  );

  zrop_cache_bank u_cache4 (
    .clk       (clk),
    .ram_ce    (ram_ce[4]),
    .ram_we    (ram_we[4]),
    .ram_fill  (ram_fill[4]),
    .ram_addr  (ram_addr[4]),
    .ram_wdata (ram_wdata[4]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[4])
  );

  zrop_cache_bank u_cache5 (
    .clk       (clk),
    .ram_ce    (ram_ce[5]),
    .ram_we    (ram_we[5]),
    .ram_fill  (ram_fill[5]),
    .ram_addr  (ram_addr[5]),
    .ram_wdata (ram_wdata[5]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[5])
  );

  zrop_cache_bank u_cache6 (
    .clk       (clk),
    .ram_ce    (ram_ce[6]),
    .ram_we    (ram_we[6]),
    .ram_fill  (ram_fill[6]),
    .ram_addr  (ram_addr[6]),
    .ram_wdata (ram_wdata[6]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[6])
  );

  zrop_cache_bank u_cache7 (
    .clk       (clk),
    .ram_ce    (ram_ce[7]),
    .ram_we    (ram_we[7]),
    .ram_fill  (ram_fill[7]),
    .ram_addr  (ram_addr[7]),
    .ram_wdata (ram_wdata[7]),
    .fill_data (fill_data),
    .ram_rdata (ram_rdata[7])
  );

  // Write back evicted lines
  zrop_evict_buffer u_evict (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .base           (base),
    .pitch          (pitch),
    .mq_evict       (mq_evict),
    .mq_evict_tag   (mq_evict_tag),
    .mq_evict_rd    (mq_evict_rd),
    .mq_evict_grant (mq_evict_grant),
    .ram_rdata      (ram_rdata),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_ready   (mem_wr_ready),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_data    (mem_wr_data),
    .held           (held),
    .held_known     (held_known),
    .held_line      (held_line),
    .evicted        (evicted),
    .idle           (evict_idle)
  );

  // Read missing lines and fill them
  zrop_read_unit u_read (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .account_rst_n (account_rst_n),
    .base          (base),
    .pitch         (pitch),
    .mq_miss       (mq_miss),
    .mq_tag        (mq_tag),
    .mq_fill       (mq_fill),
    .mq_fill_word  (mq_fill_word),
    .fill_data     (fill_data),
    .held          (held),
    .held_known    (held_known),
    .held_line     (held_line),
    .mem_rq_valid  (mem_rq_valid),
    .mem_rq_ready  (mem_rq_ready),
    .mem_rq_addr   (mem_rq_addr),
    .mem_rq_id     (mem_rq_id),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_data   (mem_rd_data),
    .mem_rd_id     (mem_rd_id),
    .missed        (missed),
    .idle          (read_idle)
  );

  // Collect results into four lanes
  zrop_result_collector u_results (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rs_valid  (rs_valid),
    .rs_mask   (rs_mask),
    .rs_qx     (rs_qx),
    .rs_qy     (rs_qy),
    .rs_slot   (rs_slot),
    .rs_credit (rs_credit),
    .res_valid (res_valid),
    .res_mask  (res_mask),
    .res_qx    (res_qx),
    .res_qy    (res_qy),
    .res_slot  (res_slot),
    .res_ready (res_ready),
    .passed    (samples_passed),
    .idle      (collector_idle)
  );

  // Merge bound updates per block
  zrop_bound_merger u_bounds (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .bound_enable (bound_enable),
    .bd_valid     (bd_valid),
    .bd_bx        (bd_bx),
    .bd_by        (bd_by),
    .bd_zmin      (bd_zmin),
    .bd_zmax      (bd_zmax),
    .bd_credit    (bd_credit),
    .zcull_valid  (zcull_valid),
    .zcull_ready  (zcull_ready),
    .zcull_bx     (zcull_bx),
    .zcull_by     (zcull_by),
    .zcull_zmin   (zcull_zmin),
    .zcull_zmax   (zcull_zmax),
    .idle         (merger_idle)
  );

  // Answer APB on pclk
  zrop_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_in_apb_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .blocked        (blocked)
  );

  // Keep the registers on clk
  zrop_registers u_registers (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .link_rst_n     (account_rst_n),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .blocked        (blocked),
    .bound_enable   (bound_enable),
    .base           (base),
    .pitch          (pitch),
    .ctl_flush      (ctl_flush),
    .ctl_invalidate (ctl_invalidate),
    .ctl_idle       (ctl_idle),
    .sending        (~feeder_idle),
    .top_idle       (input_idle & feeder_idle & collector_idle & merger_idle),
    .memory_idle    (evict_idle & read_idle),
    .quads_taken    (quads_taken),
    .missed         (missed),
    .evicted        (evicted),
    .passed         (samples_passed)
  );

  // Leave the scan outputs to the stitching after placement
  assign scan_out = {tile_scan_out, 2'b00};

endmodule
