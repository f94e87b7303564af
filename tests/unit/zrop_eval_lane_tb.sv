// Evaluator lane testbench

module zrop_eval_lane_tb;

  localparam int LATENCY = 4;
  localparam int DETAIL_LIMIT = 20;
  localparam int GAP_VECTORS = 3000;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [18:0] in_dx;
  logic [18:0] in_dy;
  logic        out_valid;
  logic [31:0] out_depth;

  zrop_eval_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .in_dx     (in_dx),
    .in_dy     (in_dy),
    .out_valid (out_valid),
    .out_depth (out_depth)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Vectors from the file
  logic [31:0] vector_a[$];
  logic [31:0] vector_b[$];
  logic [31:0] vector_c[$];
  logic [18:0] vector_dx[$];
  logic [18:0] vector_dy[$];
  logic [31:0] vector_z[$];
  int          vector_line[$];

  // Samples in flight: vector index and the edge that took it
  int pending_index[$];
  int pending_edge[$];

  int edge_count;
  int passed;
  int failed;
  int details;

  always @(posedge clk) edge_count <= edge_count + 1;

  task automatic read_vectors(input string path);
    int          file;
    int          line_number;
    int          fields;
    string       line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] dx;
    logic [31:0] dy;
    logic [31:0] z;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open vector file %s", path);
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == "\r") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h", a, b, c, dx, dy, z);
      if (fields != 6) begin
        $fatal(1, "%s:%0d: expected six hex fields", path, line_number);
      end
      vector_a.push_back(a);
      vector_b.push_back(b);
      vector_c.push_back(c);
      vector_dx.push_back(dx[18:0]);
      vector_dy.push_back(dy[18:0]);
      vector_z.push_back(z);
      vector_line.push_back(line_number);
    end
    $fclose(file);
  endtask

  // Compare what the lane shows in this cycle
  task automatic check_output();
    int index;
    int taken;

    if (!out_valid) begin
      return;
    end
    if (pending_index.size() == 0) begin
      failed++;
      $display("FAIL: result %08x with no sample in flight at edge %0d", out_depth, edge_count);
      return;
    end
    index = pending_index.pop_front();
    taken = pending_edge.pop_front();
    if (out_depth === vector_z[index] && edge_count - taken == LATENCY) begin
      passed++;
    end else begin
      failed++;
      if (details < DETAIL_LIMIT) begin
        details++;
        $display("FAIL: line %0d: %08x %08x %08x %05x %05x gave %08x after %0d edges, expected %08x after %0d",
                 vector_line[index], vector_a[index], vector_b[index], vector_c[index],
                 vector_dx[index], vector_dy[index], out_depth, edge_count - taken,
                 vector_z[index], LATENCY);
      end
    end
  endtask

  // Offer one vector, or an idle cycle with other operand values on the pins
  task automatic drive(input bit valid, input int index);
    in_valid = valid;
    if (valid) begin
      in_a = vector_a[index];
      in_b = vector_b[index];
      in_c = vector_c[index];
      in_dx = vector_dx[index];
      in_dy = vector_dy[index];
      pending_index.push_back(index);
      pending_edge.push_back(edge_count + 1);
    end else begin
      in_a = $urandom();
      in_b = $urandom();
      in_c = $urandom();
      in_dx = 19'($urandom());
      in_dy = 19'($urandom());
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_output();
  endtask

  task automatic drain();
    repeat (LATENCY + 2) begin
      next_cycle();
      drive(1'b0, 0);
    end
    if (pending_index.size() != 0) begin
      failed += pending_index.size();
      $display("FAIL: %0d samples never came out", pending_index.size());
      pending_index.delete();
      pending_edge.delete();
    end
  endtask

  initial begin
    string path;
    int    count;
    int    index;
    int    stride;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/eval_vectors.txt";
    end
    read_vectors(path);
    count = vector_a.size();
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
    $display("lane: %0d vectors from %s", count, path);

    passed = 0;
    failed = 0;
    details = 0;
    edge_count = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    drive(1'b0, 0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Stream every vector, one a cycle
    $display("lane: streaming at full rate");
    for (index = 0; index < count; index++) begin
      next_cycle();
      drive(1'b1, index);
      if ((index + 1) % 5000 == 0) begin
        $display("lane: %0d sent, %0d passed, %0d failed", index + 1, passed, failed);
      end
    end
    drain();
    $display("lane: full rate done, %0d passed, %0d failed", passed, failed);

    // Send again with random idle cycles between samples
    $display("lane: streaming with gaps");
    index = 0;
    stride = (count + GAP_VECTORS - 1) / GAP_VECTORS;
    while (index < count) begin
      next_cycle();
      if ($urandom_range(2) == 0) begin
        drive(1'b0, 0);
      end else begin
        drive(1'b1, index);
        index += stride;
      end
    end
    drain();
    $display("lane: gaps done, %0d passed, %0d failed", passed, failed);

    // Reset with samples in flight, then send in the first cycle after it
    $display("lane: reset in mid-stream");
    for (index = 0; index < 6 && index < count; index++) begin
      next_cycle();
      drive(1'b1, index);
    end
    next_cycle();
    drive(1'b0, 0);
    rst_n = 1'b0;
    pending_index.delete();
    pending_edge.delete();
    repeat (3) begin
      next_cycle();
      if (out_valid !== 1'b0) begin
        failed++;
        $display("FAIL: out_valid is %b during reset", out_valid);
      end
    end
    rst_n = 1'b1;
    drive(1'b1, count - 1);
    next_cycle();
    drive(1'b0, 0);
    drain();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane: mismatches");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    repeat (5000000) @(posedge clk);
    $fatal(1, "lane: watchdog");
  end

endmodule
