// Core registers

module zrop_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,

  input  logic        request,
  input  logic [3:0]  request_index,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  output logic        blocked,

  output logic        bound_enable,
  output logic [20:0] base,
  output logic [20:0] pitch,
  output logic        ctl_flush,
  output logic        ctl_invalidate,
  input  logic [7:0]  ctl_idle,

  input  logic        sending,
  input  logic        top_idle,
  input  logic        memory_idle,
  input  logic [2:0]  quads_taken,
  input  logic        missed,
  input  logic        evicted,
  input  logic [4:0]  passed
);

  localparam logic [3:0] CONTROL   = 4'd0;
  localparam logic [3:0] STATUS    = 4'd1;
  localparam logic [3:0] BASE      = 4'd2;
  localparam logic [3:0] PITCH     = 4'd3;
  localparam logic [3:0] COMMAND   = 4'd4;
  localparam logic [3:0] QUADS     = 4'd5;
  localparam logic [3:0] HITS      = 4'd6;
  localparam logic [3:0] MISSES    = 4'd7;
  localparam logic [3:0] EVICTIONS = 4'd8;
  localparam logic [3:0] SAMPLES_PASSED = 4'd9;

  logic        request_sync;
  logic        running;
  logic        start;
  logic        pending;
  logic        refuse;
  logic        take;
  logic [3:0]  index;
  logic        write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         command_error;
  logic [31:0]  read_data;

  logic [7:0]   tile_idle;
  logic [2:0]   send_guard;
  logic [2:0]   command_guard;
  logic         flush_busy;
  logic         invalidate_busy;
  logic         settled;
  logic         status_idle;
  logic [31:0]  quads;
  logic [31:0]  misses;
  logic [31:0]  hits;
  logic [31:0]  evictions;
  logic [31:0]  samples_passed;
  logic [5:0]   passed_low;
  logic [26:0]  passed_high;

  // Synchronize the request
  // The synchronizer sees no core reset, so it shows the APB side at once after one.
  zrop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Decide each request once, in or out of reset
  // The exchange sees only the reset of both sides, so that a core or APB reset alone leaves it
  // whole. The core decides a request at the edge after its start, with pending high. It refuses
  // the request with the error and changes nothing while its registers are in reset or still
  // hold requests, because the registered idle terms of STATUS are not valid until then, and
  // carries it out otherwise. It answers either way, and the APB side ends a raised request only
  // on this answer, so both sides agree on every access for any ratio of the clocks.
  assign start = request_sync & ~acknowledge & ~pending;
  assign refuse = ~rst_n | blocked;
  assign take = pending & ~refuse;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      pending <= start;
      if (pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold new requests from the reset until two edges after it
  // The APB side raises no request while it sees the flag, so that an access which comes after
  // the reset waits for the core instead of being refused.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      blocked <= 1'b1;
    end else begin
      running <= 1'b1;
      blocked <= ~running;
    end
  end

  // Capture the request fields
  always_ff @(posedge clk) begin
    if (start) begin
      index <= request_index;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // Write the registers
  assign command_error = write & (index == COMMAND) & (flush_busy | invalidate_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_enable <= 1'b1;
      base <= '0;
      pitch <= '0;
      ctl_flush <= 1'b0;
      ctl_invalidate <= 1'b0;
    end else begin
      ctl_flush <= 1'b0;
      ctl_invalidate <= 1'b0;
      if (take && write) begin
        case (index)
          CONTROL: bound_enable <= wdata[0];
          BASE: base <= wdata[31:11];
          PITCH: pitch <= wdata[31:11];
          COMMAND: begin
            ctl_flush <= wdata[0] & ~command_error;
            ctl_invalidate <= wdata[1] & ~command_error;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Answer the request
  always_comb begin
    case (index)
      CONTROL: read_data = {31'b0, bound_enable};
      STATUS: read_data = {29'b0, invalidate_busy, flush_busy, status_idle};
      BASE: read_data = {base, 11'b0};
      PITCH: read_data = {pitch, 11'b0};
      QUADS: read_data = quads;
      HITS: read_data = hits;
      MISSES: read_data = misses;
      EVICTIONS: read_data = evictions;
      SAMPLES_PASSED: read_data = samples_passed;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      response_data <= (write || refuse) ? 32'b0 : read_data;
      response_error <= command_error | refuse;
    end
  end

  // Track commands and idle
  // A tile answers a command or a quad on ctl_idle a few edges later, so a guard keeps the stale
  // idle from ending the command or showing STATUS.idle too early.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_idle <= '0;
      send_guard <= '0;
      command_guard <= '0;
      flush_busy <= 1'b0;
      invalidate_busy <= 1'b0;
      status_idle <= 1'b0;
    end else begin
      tile_idle <= ctl_idle;
      if (sending) begin
        send_guard <= 3'd4;
      end else if (send_guard != 3'd0) begin
        send_guard <= send_guard - 3'd1;
      end
      if (ctl_flush || ctl_invalidate) begin
        command_guard <= 3'd4;
      end else if (command_guard != 3'd0) begin
        command_guard <= command_guard - 3'd1;
      end
      if (ctl_flush) begin
        flush_busy <= 1'b1;
      end else if (settled && command_guard == 3'd0) begin
        flush_busy <= 1'b0;
      end
      if (ctl_invalidate) begin
        invalidate_busy <= 1'b1;
      end else if (settled && command_guard == 3'd0) begin
        invalidate_busy <= 1'b0;
      end
      status_idle <= settled & top_idle & (passed == 5'd0) & (send_guard == 3'd0) & ~flush_busy & ~invalidate_busy;
    end
  end

  assign settled = (&tile_idle) & memory_idle;

  // Count quads, misses and evictions
  // Hits are the quads that did not miss, registered one edge behind the counters to keep the
  // subtraction off the read path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quads <= '0;
      misses <= '0;
      hits <= '0;
      evictions <= '0;
    end else begin
      quads <= quads + {29'b0, quads_taken};
      misses <= misses + {31'b0, missed};
      hits <= quads - misses;
      evictions <= evictions + {31'b0, evicted};
    end
  end

  // Count samples that passed
  // The upper bits take an increment chosen by the carry of the low five, so that the count
  // from the collector, which crosses the die, meets only a five-bit adder.
  assign passed_low = {1'b0, samples_passed[4:0]} + {1'b0, passed};
  assign passed_high = samples_passed[31:5] + 27'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_passed <= '0;
    end else if (passed != 5'd0) begin
      samples_passed <= {passed_low[5] ? passed_high : samples_passed[31:5], passed_low[4:0]};
    end
  end

endmodule
