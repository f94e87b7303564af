// Memory controller model

module zrop_mem_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rq_valid,
  output logic         mem_rq_ready,
  input  logic [31:0]  mem_rq_addr,
  input  logic [3:0]   mem_rq_id,
  output logic         mem_rd_valid,
  input  logic         mem_rd_ready,
  output logic [255:0] mem_rd_data,
  output logic [3:0]   mem_rd_id,
  input  logic         mem_wr_valid,
  output logic         mem_wr_ready,
  input  logic [31:0]  mem_wr_addr,
  input  logic [255:0] mem_wr_data
);
  import zrop_tb_pkg::*;

  typedef struct packed {
    logic [31:0]   address;
    logic [3:0]    id;
    logic [31:0]   generation;
    logic [63:0]   due;
    logic [2047:0] line;
  } read_t;

  // Settings, written by the testbench
  int latency_min;
  int latency_max;
  bit checks_enabled;
  zrop_ready_pattern request_ready;
  zrop_ready_pattern write_ready;
  zrop_ready_pattern data_valid;

  // Image of memory, one entry per 32-byte beat
  logic [255:0] image [logic [26:0]];

  // Reads are answered in request order
  read_t reads[$];
  int beat_index;
  longint cycle;
  int generation;

  // Beats of each line written since its write began
  logic [7:0] write_progress [logic [23:0]];

  // The controller is never reset, and follows rst_n only to know when the block's outputs hold meaning
  int reset_low_edges;
  bit reset_seen;

  // Counts for the testbench
  longint requests;
  longint write_beats;
  longint lines_written;
  longint read_beats;

  function automatic logic [255:0] peek(input logic [31:0] address);
    logic [26:0] index;
    index = address[31:5];
    if (image.exists(index)) return image[index];
    return pattern_beat({address[31:5], 5'd0});
  endfunction

  function automatic logic [2047:0] peek_line(input logic [31:0] address);
    logic [2047:0] line;
    for (int b = 0; b < 8; b++) line[256*b +: 256] = peek({address[31:8], 8'd0} + 32'(32 * b));
    return line;
  endfunction

  // The block dropped its state: reads made before are stale, cut-off writes are abandoned
  function automatic void core_reset_taken();
    generation++;
    write_progress.delete();
  endfunction

  function automatic bit stale_reads_pending();
    foreach (reads[i]) begin
      if (int'(reads[i].generation) != generation) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int pending_reads();
    return reads.size();
  endfunction

  function automatic void clear_counts();
    requests = 0;
    write_beats = 0;
    lines_written = 0;
  endfunction

  function automatic bit writes_complete();
    return write_progress.num() == 0;
  endfunction

  initial begin
    latency_min = 8;
    latency_max = 40;
    checks_enabled = 1'b0;
    request_ready = new(101);
    write_ready = new(102);
    data_valid = new(103);
    beat_index = 0;
    cycle = 0;
    generation = 0;
    reset_low_edges = 0;
    reset_seen = 1'b0;
    requests = 0;
    write_beats = 0;
    lines_written = 0;
    read_beats = 0;
    mem_rq_ready = 1'b0;
    mem_wr_ready = 1'b0;
    mem_rd_valid = 1'b0;
    mem_rd_data = '0;
    mem_rd_id = '0;
  end

  always @(posedge clk) begin
    read_t request;
    logic [23:0] line_index;
    logic [2:0] beat;
    bit offer;
    bit request_ready_next;
    bit write_ready_next;
    request = '0;
    line_index = '0;
    beat = '0;
    offer = 1'b0;
    cycle++;

    // Follow the block's reset
    if (rst_n === 1'b0) begin
      reset_low_edges++;
    end else begin
      if (reset_low_edges >= CORE_RESET_EDGES) reset_seen = 1'b1;
      reset_low_edges = 0;
    end

    // Take a write beat
    if (reset_seen && mem_wr_valid === 1'b1 && mem_wr_ready) begin
      write_beats++;
      if (mem_wr_addr[4:0] != 5'd0) bench_error($sformatf("write address %h is not 32-byte aligned", mem_wr_addr));
      image[mem_wr_addr[31:5]] = mem_wr_data;
      line_index = mem_wr_addr[31:8];
      beat = mem_wr_addr[7:5];
      if (!write_progress.exists(line_index)) write_progress[line_index] = 8'd0;
      if (write_progress[line_index][beat])
        bench_error($sformatf("write beat %h taken twice before its line was complete", mem_wr_addr));
      write_progress[line_index][beat] = 1'b1;
      if (write_progress[line_index] == 8'hFF) begin
        write_progress.delete(line_index);
        lines_written++;
      end
    end

    // Hand over read data
    if (reset_seen && mem_rd_valid && mem_rd_ready === 1'b1) begin
      read_beats++;
      beat_index++;
      if (beat_index == 8) begin
        beat_index = 0;
        void'(reads.pop_front());
      end
    end

    // Take a read request after the writes of this edge
    if (reset_seen && mem_rq_valid === 1'b1 && mem_rq_ready) begin
      requests++;
      if (mem_rq_addr[7:0] != 8'd0) bench_error($sformatf("read address %h is not 256-byte aligned", mem_rq_addr));
      if (mem_rq_id[2:0] != mem_rq_addr[10:8])
        bench_error($sformatf("read id %h does not name the tile of address %h", mem_rq_id, mem_rq_addr));
      if (write_progress.exists(mem_rq_addr[31:8]))
        bench_error($sformatf("read of line %h while its write is incomplete", mem_rq_addr));
      if (checks_enabled && stale_reads_pending())
        bench_error($sformatf("read %h issued while beats of reads from before a core reset are still due", mem_rq_addr));
      foreach (reads[i]) begin
        if (int'(reads[i].generation) == generation && reads[i].id[2:0] == mem_rq_id[2:0])
          bench_error($sformatf("tile %0d has a second read outstanding (%h after %h)", mem_rq_id[2:0], mem_rq_addr,
                                reads[i].address));
      end
      request.address = mem_rq_addr;
      request.id = mem_rq_id;
      request.generation = 32'(generation);
      request.due = 64'(cycle + longint'(request_ready.random.range(latency_min, latency_max)));
      request.line = peek_line(mem_rq_addr);
      reads.push_back(request);
    end

    // Offer the next beat; a beat once offered is held until taken
    if (reset_seen && !(mem_rd_valid && mem_rd_ready !== 1'b1)) begin
      offer = reads.size() > 0 && longint'(reads[0].due) <= cycle && data_valid.next();
      mem_rd_valid <= offer;
      if (offer) begin
        mem_rd_data <= reads[0].line[256*beat_index +: 256];
        mem_rd_id <= reads[0].id;
      end
    end

    // Hold both ready outputs low until the reset has been seen, so that no beat passes before it
    request_ready_next = request_ready.next(mem_rq_valid === 1'b1);
    write_ready_next = write_ready.next(mem_wr_valid === 1'b1);
    mem_rq_ready <= reset_seen && request_ready_next;
    mem_wr_ready <= reset_seen && write_ready_next;
  end

endmodule
