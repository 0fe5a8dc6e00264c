// Decision tree

module sr_tree #(
  parameter int TREE = 0
) (
  input  logic        clk_pipe,
  input  logic        clk_table,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [16:0] stage_valid,
  input  logic [89:0] s01_window,
  input  logic        node_write,
  input  logic [5:0]  node_index,
  input  logic [18:0] node_wdata,
  input  logic [5:0]  node_read_index,
  output logic [18:0] node_rdata,
  output logic [5:0]  s08_leaf_address
);

  logic [63*19-1:0] records;

  logic        s02_clk;
  logic [89:0] s02_sample;
  logic [30:0] root_operands;
  logic [30:0] s02_operands;

  logic [89:0] s03_sample;
  logic [0:0]  s03_path;
  logic [61:0] s03_operands;

  logic [89:0] s04_sample;
  logic [1:0]  s04_path;
  logic [61:0] s04_operands;

  logic [89:0] s05_sample;
  logic [2:0]  s05_path;
  logic [61:0] s05_operands;

  logic [89:0] s06_sample;
  logic [3:0]  s06_path;
  logic [61:0] s06_operands;

  logic [4:0]  s07_path;
  logic [61:0] s07_operands;

  sr_node_table u_node_table (
    .clk_table       (clk_table),
    .scan_en         (scan_en),
    .node_write      (node_write),
    .node_index      (node_index),
    .node_wdata      (node_wdata),
    .node_read_index (node_read_index),
    .node_rdata      (node_rdata),
    .records         (records)
  );

  // Take this tree's own copy of the samples and the root operands
  sr_clock_gate u_s02_clock_gate (
    .clk         (clk_pipe),
    .enable      (stage_valid[1] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (s02_clk)
  );

  sr_node_operands u_root_operands (
    .sample   (s01_window),
    .record   (records[18:0]),
    .operands (root_operands)
  );

  always_ff @(posedge s02_clk) begin
    s02_sample <= s01_window;
    s02_operands <= root_operands;
  end

  // Walk levels 0 to 5
  sr_tree_level #(
    .LEVEL (0)
  ) u_s03_level (
    .clk_pipe     (clk_pipe),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .sample_in    (s02_sample),
    .path_in      (1'b0),
    .operands_in  ({31'b0, s02_operands}),
    .next_records (records[3*19-1:1*19]),
    .sample_out   (s03_sample),
    .path_out     (s03_path),
    .operands_out (s03_operands)
  );

  sr_tree_level #(
    .LEVEL (1)
  ) u_s04_level (
    .clk_pipe     (clk_pipe),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .sample_in    (s03_sample),
    .path_in      (s03_path),
    .operands_in  (s03_operands),
    .next_records (records[7*19-1:3*19]),
    .sample_out   (s04_sample),
    .path_out     (s04_path),
    .operands_out (s04_operands)
  );

  sr_tree_level #(
    .LEVEL (2)
  ) u_s05_level (
    .clk_pipe     (clk_pipe),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .sample_in    (s04_sample),
    .path_in      (s04_path),
    .operands_in  (s04_operands),
    .next_records (records[15*19-1:7*19]),
    .sample_out   (s05_sample),
    .path_out     (s05_path),
    .operands_out (s05_operands)
  );

  sr_tree_level #(
    .LEVEL (3)
  ) u_s06_level (
    .clk_pipe     (clk_pipe),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .sample_in    (s05_sample),
    .path_in      (s05_path),
    .operands_in  (s05_operands),
    .next_records (records[31*19-1:15*19]),
    .sample_out   (s06_sample),
    .path_out     (s06_path),
    .operands_out (s06_operands)
  );

  sr_tree_level #(
    .LEVEL (4)
  ) u_s07_level (
    .clk_pipe     (clk_pipe),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .sample_in    (s06_sample),
    .path_in      (s06_path),
    .operands_in  (s06_operands),
    .next_records (records[63*19-1:31*19]),
    .sample_out   (),
    .path_out     (s07_path),
    .operands_out (s07_operands)
  );

  sr_tree_level #(
    .LEVEL (5)
  ) u_s08_level (
    .clk_pipe     (clk_pipe),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid),
    .sample_in    (90'b0),
    .path_in      (s07_path),
    .operands_in  (s07_operands),
    .next_records (19'b0),
    .sample_out   (),
    .path_out     (s08_leaf_address),
    .operands_out ()
  );

endmodule
