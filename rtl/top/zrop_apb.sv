// APB interface

module zrop_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        blocked
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic         sel_seen;
  logic         enable_seen;
  logic         setup_seen;
  logic         repeated;
  logic         write_seen;
  logic [7:0]   addr_seen;
  logic [31:0]  wdata_seen;
  logic         acknowledge_sync;
  logic         blocked_sync;
  logic         start;
  logic         done;
  logic         mapped;
  logic         raise;
  logic         answered;
  logic         refused;
  logic         link_rst_n;
  logic         free;
  logic         holding;

  // Register the bus
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sel_seen <= 1'b0;
      enable_seen <= 1'b0;
      setup_seen <= 1'b0;
    end else begin
      sel_seen <= apb_sel;
      enable_seen <= apb_enable;
      setup_seen <= sel_seen & ~enable_seen;
    end
  end

  // Hold the fields of an access that waits to be raised
  // A master that starts a second set-up phase meanwhile must not change them.
  always_ff @(posedge pclk) begin
    if (apb_sel && !holding) begin
      write_seen <= apb_write;
      addr_seen <= apb_addr;
      wdata_seen <= apb_wdata;
    end
  end

  // Synchronize the core answers
  // These synchronizers see no APB reset, so they show the core side at once after one.
  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_blocked_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (blocked),
    .sync_out (blocked_sync)
  );

  // Find the start of an access
  // The interface leaves reset two pclk edges after presetn, so a master that starts at once is
  // first seen in its access phase. A sample with apb_sel high starts an access unless the access
  // that it belongs to is answered: an access phase belongs to the access before it until that
  // is answered, and a set-up phase that follows a set-up phase belongs to the access that the
  // first one started, so that a second set-up phase is never carried out, however early the
  // first is answered or refused. Any other sample ends the answered access.
  assign repeated = sel_seen & ~enable_seen & setup_seen;
  assign start = sel_seen & ~(done & (enable_seen | repeated));

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (answered || refused) begin
      done <= 1'b1;
    end else if ((!sel_seen || !enable_seen) && !repeated) begin
      done <= 1'b0;
    end
  end

  // Decode the offset
  assign mapped = (addr_seen[1:0] == 2'b00) & (addr_seen[7:2] <= 6'd9);

  // Run the four-phase request
  // Only the core decides an access that reaches it: it carries it out, or refuses it in reset and
  // changes nothing, and answers either way. A raised request therefore ends only on its own
  // acknowledge, and a new one rises only once the last acknowledge is low. The request flop sees
  // only the reset of both sides, as the core's side of the exchange does, so an APB reset alone
  // leaves an abandoned request up until the core answers it. The synchronized rst_n pin refuses an
  // access before it is raised, and the blocked flag, which outlasts the core reset by a few cycles,
  // only delays it.
  assign link_rst_n = rst_n | core_rst_n;
  assign answered = (state == WAIT_ACK) & acknowledge_sync;
  assign refused = ((state == IDLE) & start & (~mapped | ~core_rst_n))
                 | ((state == WAIT_LOW) & ~core_rst_n);
  assign free = ~request & ~acknowledge_sync & ~blocked_sync & core_rst_n;
  assign raise = ((state == IDLE) & start & mapped & free)
               | ((state == WAIT_LOW) & free);
  assign holding = (state == WAIT_LOW) | ((state == IDLE) & start & ~raise & ~refused);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= answered | refused;
      if (answered || refused) begin
        apb_slverr <= answered ? response_error : 1'b1;
      end
      if (raise) begin
        state <= WAIT_ACK;
      end else if (answered || refused) begin
        state <= IDLE;
      end else if (state == IDLE && start) begin
        state <= WAIT_LOW;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Return the read data
  always_ff @(posedge pclk) begin
    if (answered) begin
      apb_rdata <= response_data;
    end else if (refused) begin
      apb_rdata <= '0;
    end
  end

  // Hold the request fields
  always_ff @(posedge pclk) begin
    if (raise) begin
      request_index <= addr_seen[5:2];
      request_write <= write_seen;
      request_wdata <= wdata_seen;
    end
  end

endmodule
