// Output port trace

module zrop_port_trace (
  input logic         clk,
  input logic         quad_ready,
  input logic [3:0]   res_valid,
  input logic [15:0]  res_mask,
  input logic [51:0]  res_qx,
  input logic [51:0]  res_qy,
  input logic [27:0]  res_slot,
  input logic         mem_rq_valid,
  input logic [31:0]  mem_rq_addr,
  input logic [3:0]   mem_rq_id,
  input logic         mem_rd_ready,
  input logic         mem_wr_valid,
  input logic [31:0]  mem_wr_addr,
  input logic [255:0] mem_wr_data,
  input logic         zcull_valid,
  input logic [10:0]  zcull_bx,
  input logic [10:0]  zcull_by,
  input logic [31:0]  zcull_zmin,
  input logic [31:0]  zcull_zmax,
  input logic [31:0]  apb_rdata,
  input logic         apb_ready,
  input logic         apb_slverr,
  input logic [9:0]   scan_out
);

  localparam int PORTS = 22;

  string names[PORTS] = '{"quad_ready", "res_valid", "res_mask", "res_qx", "res_qy", "res_slot", "mem_rq_valid",
                          "mem_rq_addr", "mem_rq_id", "mem_rd_ready", "mem_wr_valid", "mem_wr_addr", "mem_wr_data",
                          "zcull_valid", "zcull_bx", "zcull_by", "zcull_zmin", "zcull_zmax", "apb_rdata", "apb_ready",
                          "apb_slverr", "scan_out"};
  string last[PORTS];
  string now[PORTS];
  string path;
  int file;
  longint cycle;
  logic [15:0] mask_seen;

  initial begin
    file = 0;
    cycle = 0;
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "zrop_port_trace: cannot open %s", path);
      for (int i = 0; i < PORTS; i++) last[i] = "";
    end
  end

  // Sample at the falling edge, where every registered output has settled
  always @(negedge clk) begin
    if (file != 0) begin
      cycle++;
      mask_seen = res_mask;
`ifdef ZROP_TRACE_CORRUPT_AT
      // Flip one bit from a given cycle on, to see the comparison fail
      if (cycle >= `ZROP_TRACE_CORRUPT_AT) mask_seen[0] = ~mask_seen[0];
`endif
      now[0] = $sformatf("%b", quad_ready);
      now[1] = $sformatf("%h", res_valid);
      now[2] = $sformatf("%h", mask_seen);
      now[3] = $sformatf("%h", res_qx);
      now[4] = $sformatf("%h", res_qy);
      now[5] = $sformatf("%h", res_slot);
      now[6] = $sformatf("%b", mem_rq_valid);
      now[7] = $sformatf("%h", mem_rq_addr);
      now[8] = $sformatf("%h", mem_rq_id);
      now[9] = $sformatf("%b", mem_rd_ready);
      now[10] = $sformatf("%b", mem_wr_valid);
      now[11] = $sformatf("%h", mem_wr_addr);
      now[12] = $sformatf("%h", mem_wr_data);
      now[13] = $sformatf("%b", zcull_valid);
      now[14] = $sformatf("%h", zcull_bx);
      now[15] = $sformatf("%h", zcull_by);
      now[16] = $sformatf("%h", zcull_zmin);
      now[17] = $sformatf("%h", zcull_zmax);
      now[18] = $sformatf("%h", apb_rdata);
      now[19] = $sformatf("%b", apb_ready);
      now[20] = $sformatf("%b", apb_slverr);
      now[21] = $sformatf("%h", scan_out);

      // Write a port only when it changes
      for (int i = 0; i < PORTS; i++) begin
        if (now[i] != last[i]) begin
          $fdisplay(file, "%0d %0d %s %s", cycle, i, names[i], now[i]);
          last[i] = now[i];
        end
      end
    end
  end

  final begin
    if (file != 0) begin
      $fdisplay(file, "%0d end", cycle);
      $fclose(file);
    end
  end

endmodule

bind zrop zrop_port_trace u_port_trace (.*);
