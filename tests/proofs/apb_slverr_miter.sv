// APB interface miter for a changed error register enable

module apb_slverr_miter #(
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        blocked
);

  typedef struct packed {
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic        request;
    logic [3:0]  request_index;
    logic        request_write;
    logic [31:0] request_wdata;
  } outputs_t;

  outputs_t gold_out;
  outputs_t changed_out;

  logic first_cycle = 1'b1;
  logic reset_seen  = 1'b0;

  // Interface as written
  zrop_apb gold (
    .pclk           (pclk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (gold_out.apb_rdata),
    .apb_ready      (gold_out.apb_ready),
    .apb_slverr     (gold_out.apb_slverr),
    .request        (gold_out.request),
    .request_index  (gold_out.request_index),
    .request_write  (gold_out.request_write),
    .request_wdata  (gold_out.request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .blocked        (blocked)
  );

  // Interface with the changed enable
  zrop_apb_changed changed (
    .pclk           (pclk),
    .rst_n          (rst_n),
    .core_rst_n     (core_rst_n),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (changed_out.apb_rdata),
    .apb_ready      (changed_out.apb_ready),
    .apb_slverr     (changed_out.apb_slverr),
    .request        (changed_out.request),
    .request_index  (changed_out.request_index),
    .request_write  (changed_out.request_write),
    .request_wdata  (changed_out.request_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .blocked        (blocked)
  );

  // Track the first cycle and the first reset
  always_ff @(posedge pclk) begin
    first_cycle <= 1'b0;
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // Start both copies from one arbitrary state
  // The controls' runs begin in reset, so that each counterexample is one that the design can reach.
  always_comb begin
    if (first_cycle) begin
      if (!STRENGTHEN)
        assume (!rst_n);
      assume (changed.sel_seen == gold.sel_seen);
      assume (changed.enable_seen == gold.enable_seen);
      assume (changed.setup_seen == gold.setup_seen);
      assume (changed.write_seen == gold.write_seen);
      assume (changed.addr_seen == gold.addr_seen);
      assume (changed.wdata_seen == gold.wdata_seen);
      assume (changed.u_acknowledge_sync.stage1 == gold.u_acknowledge_sync.stage1);
      assume (changed.u_acknowledge_sync.stage2 == gold.u_acknowledge_sync.stage2);
      assume (changed.u_blocked_sync.stage1 == gold.u_blocked_sync.stage1);
      assume (changed.u_blocked_sync.stage2 == gold.u_blocked_sync.stage2);
      assume (changed.done == gold.done);
      assume (changed.state == gold.state);
      assume (changed.request == gold.request);
      assume (changed.apb_ready == gold.apb_ready);
      assume (changed.apb_slverr == gold.apb_slverr);
      assume (changed.apb_rdata == gold.apb_rdata);
      assume (changed.request_index == gold.request_index);
      assume (changed.request_write == gold.request_write);
      assume (changed.request_wdata == gold.request_wdata);
    end
  end

  // Compare every output once a reset has been seen, apb_slverr where a master samples it
  always_comb begin
    if (reset_seen) begin
      output_apb_rdata: assert (changed_out.apb_rdata == gold_out.apb_rdata);
      output_apb_ready: assert (changed_out.apb_ready == gold_out.apb_ready);
      output_apb_slverr_with_ready: assert (!gold_out.apb_ready || changed_out.apb_slverr == gold_out.apb_slverr);
      output_request: assert (changed_out.request == gold_out.request);
      output_request_index: assert (changed_out.request_index == gold_out.request_index);
      output_request_write: assert (changed_out.request_write == gold_out.request_write);
      output_request_wdata: assert (changed_out.request_wdata == gold_out.request_wdata);
    end
  end

  // Strengthen the induction
  always_comb begin
    if (STRENGTHEN) begin
      state_bus: assert (changed.sel_seen == gold.sel_seen && changed.enable_seen == gold.enable_seen
                         && changed.setup_seen == gold.setup_seen
                         && changed.write_seen == gold.write_seen && changed.addr_seen == gold.addr_seen
                         && changed.wdata_seen == gold.wdata_seen);
      state_sync: assert (changed.u_acknowledge_sync.stage1 == gold.u_acknowledge_sync.stage1
                          && changed.u_acknowledge_sync.stage2 == gold.u_acknowledge_sync.stage2
                          && changed.u_blocked_sync.stage1 == gold.u_blocked_sync.stage1
                          && changed.u_blocked_sync.stage2 == gold.u_blocked_sync.stage2);
      state_control: assert (changed.done == gold.done && changed.state == gold.state
                             && changed.request == gold.request && changed.apb_ready == gold.apb_ready);
      state_error: assert (!gold.apb_ready || changed.apb_slverr == gold.apb_slverr);
      state_fields: assert (changed.apb_rdata == gold.apb_rdata && changed.request_index == gold.request_index
                            && changed.request_write == gold.request_write
                            && changed.request_wdata == gold.request_wdata);
    end
  end

endmodule
