// Evaluator vector check

module ref_eval_check;
  import zrop_ref_pkg::*;

  string path;
  string text;
  int handle;
  int fields;
  int line_number;
  int passed;
  int failed;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] expected;
  logic [31:0] result;
  logic [18:0] dx;
  logic [18:0] dy;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) path = "tests/cases/eval_vectors.txt";
    passed = 0;
    failed = 0;
    line_number = 0;

    // Open the vector file
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ref_eval_check: cannot open %s", path);
      $display("0 passed, 1 failed");
      $display("CHECK FAIL");
      $error("vector file missing");
      $finish;
    end
    $display("ref_eval_check: reading %s", path);

    // Compare every vector
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (text.len() < 2 || text.getc(0) == "#") continue;
      fields = $sscanf(text, "%h %h %h %h %h %h", a, b, c, dx, dy, expected);
      if (fields != 6) begin
        failed++;
        $display("line %0d: cannot parse '%s'", line_number, text);
        continue;
      end
      result = evaluate(a, b, c, dx, dy);
      if (result === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20)
          $display("line %0d: a=%h b=%h c=%h dx=%h dy=%h expected %h, model gives %h",
                   line_number, a, b, c, dx, dy, expected, result);
      end
    end
    $fclose(handle);

    // Report
    if (passed + failed == 0) failed = 1;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
      $error("evaluator disagrees with %0d vectors", failed);
    end
    $finish;
  end

endmodule
