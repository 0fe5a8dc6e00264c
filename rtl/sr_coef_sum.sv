// Coefficient sum over the trees

module sr_coef_sum #(
  parameter int NUM_TREES = 3
) (
  input  logic                     clk_pipe,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic [16:0]              stage_valid,
  input  logic [NUM_TREES*256-1:0] s10_leaf_words,
  output logic [36*9-1:0]          s11_coef
);

  // Sum each coefficient over the trees, one gated group per output
  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
    logic        s11_clk;
    logic [80:0] coef_sum;
    logic [80:0] s11_sum;

    sr_clock_gate u_s11_clock_gate (
      .clk         (clk_pipe),
      .enable      (stage_valid[10] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (s11_clk)
    );

    for (genvar input_index = 0; input_index < 9; input_index++) begin : g_term
      localparam int FIELD = 9 * output_index + input_index;

      logic [8:0] term_sum;

      always_comb begin
        term_sum = '0;
        for (int tree = 0; tree < NUM_TREES; tree++) begin
          term_sum = term_sum + {{2{s10_leaf_words[256*tree + 7*FIELD + 6]}}, s10_leaf_words[256*tree + 7*FIELD +: 7]};
        end
      end

      assign coef_sum[9*input_index +: 9] = term_sum;
    end

    always_ff @(posedge s11_clk) begin
      s11_sum <= coef_sum;
    end

    assign s11_coef[81*output_index +: 81] = s11_sum;
  end

endmodule
