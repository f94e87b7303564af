// APB master

module zrop_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [7:0]  apb_addr,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);
  import zrop_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 500;

  bit busy;
  bit abandon;
  int reset_low_edges;
  bit reset_seen;

  // Edges of the last transfer, in ps: the first to sample the access phase, and the one that raised apb_ready
  longint access_edge_ps;
  longint ready_edge_ps;

  // Time at which the last transfer ended, a little after its last edge
  longint end_ps;

  initial begin
    busy = 1'b0;
    abandon = 1'b0;
    reset_low_edges = 0;
    reset_seen = 1'b0;
    access_edge_ps = 0;
    ready_edge_ps = 0;
    end_ps = -1;
    apb_addr = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = '0;
  end

  // Follow presetn, so that no access starts before the APB side has been through a whole reset
  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      reset_low_edges++;
    end else begin
      if (reset_low_edges >= APB_RESET_EDGES) reset_seen = 1'b1;
      reset_low_edges = 0;
    end
  end

  // One transfer from the next pclk edge; cycles counts the access phase
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit slverr, output int cycles,
                          output bit abandoned);
    longint previous_ps;
    wait (reset_seen && !busy);
    busy = 1'b1;
    abandoned = 1'b0;
    cycles = 0;
    rdata = '0;
    slverr = 1'b0;

    // Set-up phase, driven a little after the edge
    @(posedge pclk);
    #100ps;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_addr = address;
    apb_write = write;
    apb_wdata = write ? wdata : 32'hDEAD_BEEF;

    // Access phase until ready
    @(posedge pclk);
    previous_ps = now_ps();
    #100ps;
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (cycles == 1) access_edge_ps = now_ps();
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        ready_edge_ps = previous_ps;
        if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1)
          bench_error($sformatf("apb_slverr unknown at the end of an access to %h", address));
        break;
      end
      previous_ps = now_ps();
      if (abandon) begin
        abandoned = 1'b1;
        break;
      end
      if (cycles >= TIMEOUT_CYCLES) begin
        bench_error($sformatf("APB access to %h did not end in %0d cycles", address, TIMEOUT_CYCLES));
        break;
      end
    end
    #100ps;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    end_ps = now_ps();
    busy = 1'b0;
  endtask

  // A second set-up phase with other fields in place of the first access phase, which the protocol
  // forbids. The access phase that follows keeps the second transfer's fields until ready.
  task automatic repeated_setup(input bit first_write, input logic [7:0] first_address, input logic [31:0] first_wdata,
                                input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit slverr, output int cycles);
    wait (reset_seen && !busy);
    busy = 1'b1;
    cycles = 0;
    rdata = '0;
    slverr = 1'b0;

    // First set-up phase, at once right behind a transfer that has just ended, with no idle cycle
    if (now_ps() != end_ps) begin
      @(posedge pclk);
      #100ps;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_addr = first_address;
    apb_write = first_write;
    apb_wdata = first_write ? first_wdata : 32'hDEAD_BEEF;

    // Second set-up phase
    @(posedge pclk);
    #100ps;
    apb_addr = address;
    apb_write = write;
    apb_wdata = write ? wdata : 32'hDEAD_BEEF;

    // Access phase until ready
    @(posedge pclk);
    #100ps;
    apb_enable = 1'b1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (apb_ready === 1'b1) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        break;
      end
      if (cycles >= TIMEOUT_CYCLES) begin
        bench_error($sformatf("APB access to %h after a repeated set-up did not end in %0d cycles", address,
                              TIMEOUT_CYCLES));
        break;
      end
    end
    #100ps;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    busy = 1'b0;
  endtask

endmodule
