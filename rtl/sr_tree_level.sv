// Decision tree level

module sr_tree_level #(
  parameter int LEVEL = 0,
  localparam int PATH_IN_WIDTH = (LEVEL > 0) ? LEVEL : 1,
  localparam int NEXT_NODES = (LEVEL < 5) ? 2 ** (LEVEL + 1) : 1
) (
  input  logic                      clk_pipe,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic [16:0]               stage_valid,
  input  logic [89:0]               sample_in,
  input  logic [PATH_IN_WIDTH-1:0]  path_in,
  input  logic [61:0]               operands_in,
  input  logic [NEXT_NODES*19-1:0]  next_records,
  output logic [89:0]               sample_out,
  output logic [LEVEL:0]            path_out,
  output logic [61:0]               operands_out
);

  localparam int STAGE = 3 + LEVEL;

  // Add s[a], ~s[b] and ~threshold in carry-save form. The sum is
  // s[a] - s[b] - threshold - 1, which is not negative exactly when the node goes right.
  function automatic logic goes_right(input logic [30:0] operands);
    logic [11:0] minuend;
    logic [11:0] subtrahend_n;
    logic [11:0] threshold_n;
    logic [11:0] majority;
    logic [11:0] sum;
    logic [11:0] carry;
    logic [11:0] total;
    minuend = {2'b00, operands[9:0]};
    subtrahend_n = ~{2'b00, operands[19:10]};
    threshold_n = ~{operands[30], operands[30:20]};
    majority = (minuend & subtrahend_n) | (minuend & threshold_n) | (subtrahend_n & threshold_n);
    sum = minuend ^ subtrahend_n ^ threshold_n;
    carry = {majority[10:0], 1'b1};
    total = sum + carry;
    return ~total[11];
  endfunction

  logic stage_clk;
  logic decision;

  sr_clock_gate u_clock_gate (
    .clk         (clk_pipe),
    .enable      (stage_valid[STAGE-1] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Decide this level
  if (LEVEL == 0) begin : g_root
    assign decision = goes_right(operands_in[30:0]);
  end else begin : g_child
    logic left_decision;
    logic right_decision;

    // Compare both children, then let the newest path bit pick the result
    assign left_decision = goes_right(operands_in[30:0]);
    assign right_decision = goes_right(operands_in[61:31]);
    assign decision = path_in[0] ? right_decision : left_decision;
  end

  if (LEVEL == 0) begin : g_first_path
    always_ff @(posedge stage_clk) begin
      path_out <= decision;
    end
  end else begin : g_next_path
    always_ff @(posedge stage_clk) begin
      path_out <= {path_in, decision};
    end
  end

  // Carry the samples while a later level still selects features
  if (LEVEL < 4) begin : g_sample
    always_ff @(posedge stage_clk) begin
      sample_out <= sample_in;
    end
  end else begin : g_no_sample
    assign sample_out = '0;
  end

  // Fetch the operands of both children of the node reached so far
  if (LEVEL < 5) begin : g_prefetch
    logic [37:0] pair;

    if (LEVEL == 0) begin : g_one_pair
      assign pair = next_records;
    end else if (LEVEL == 1) begin : g_two_pairs
      assign pair = path_in[0] ? next_records[75:38] : next_records[37:0];
    end else begin : g_many_pairs
      logic [LEVEL-2:0] older_path;
      logic [37:0]      even_pair;
      logic [37:0]      odd_pair;

      // Select with the older path bits first, so that the newest bit
      // drives only the last 38 multiplexers
      assign older_path = path_in[LEVEL-1:1];
      always_comb begin
        even_pair = '0;
        odd_pair = '0;
        for (int index = 0; index < 2 ** (LEVEL - 1); index++) begin
          if (older_path == (LEVEL - 1)'(index)) begin
            even_pair = next_records[76*index +: 38];
            odd_pair = next_records[76*index + 38 +: 38];
          end
        end
      end
      assign pair = path_in[0] ? odd_pair : even_pair;
    end

    logic [30:0] left_operands;
    logic [30:0] right_operands;

    sr_node_operands u_left_operands (
      .sample   (sample_in),
      .record   (pair[18:0]),
      .operands (left_operands)
    );

    sr_node_operands u_right_operands (
      .sample   (sample_in),
      .record   (pair[37:19]),
      .operands (right_operands)
    );

    always_ff @(posedge stage_clk) begin
      operands_out <= {right_operands, left_operands};
    end
  end else begin : g_no_prefetch
    assign operands_out = '0;
  end

endmodule
