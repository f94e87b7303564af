// Quad context pipeline

module zrop_tile_context #(
  parameter int STAGES = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              read_edge,
  input  logic              issue,
  input  logic [12:0]       issue_qx,
  input  logic [12:0]       issue_qy,
  input  logic [3:0]        issue_cov,
  input  logic [2:0]        issue_func,
  input  logic [6:0]        issue_slot,
  input  logic              issue_may_update,
  input  logic [3:0]        issue_line,
  output logic [STAGES-1:0] stage_valid,
  output logic [7:0]        read_address,
  output logic [12:0]       last_qx,
  output logic [12:0]       last_qy,
  output logic [3:0]        last_cov,
  output logic [2:0]        last_func,
  output logic [6:0]        last_slot,
  output logic              last_may_update,
  output logic [3:0]        last_line
);

  typedef struct packed {
    logic [3:0]  line;
    logic        may_update;
    logic [6:0]  slot;
    logic [2:0]  func;
    logic [3:0]  cov;
    logic [12:0] qy;
    logic [12:0] qx;
  } context_t;

  context_t stage [STAGES];

  // Advance every stage on read edges, two cycles a step
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else if (read_edge)
      stage_valid <= {stage_valid[STAGES-2:0], issue};
  end

  always_ff @(posedge clk) begin
    if (issue)
      stage[0] <= '{
        line:       issue_line,
        may_update: issue_may_update,
        slot:       issue_slot,
        func:       issue_func,
        cov:        issue_cov,
        qy:         issue_qy,
        qx:         issue_qx
      };
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (read_edge && stage_valid[i-1])
        stage[i] <= stage[i-1];
    end
  end

  // Address the word of the first stage
  assign read_address = {stage[0].line, stage[0].qx[3:2], stage[0].qy[2:1]};

  assign last_qx         = stage[STAGES-1].qx;
  assign last_qy         = stage[STAGES-1].qy;
  assign last_cov        = stage[STAGES-1].cov;
  assign last_func       = stage[STAGES-1].func;
  assign last_slot       = stage[STAGES-1].slot;
  assign last_may_update = stage[STAGES-1].may_update;
  assign last_line       = stage[STAGES-1].line;

endmodule
