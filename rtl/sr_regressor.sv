// Leaf regressor

module sr_regressor (
  input  logic         clk_pipe,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [16:0]  stage_valid,
  input  logic [323:0] s11_coef,
  input  logic [89:0]  s11_sample,
  output logic [43:0]  s15_detail
);

  localparam int WIDTH = 23;
  localparam int PRODUCT_ROWS = 9 * 6 + 1;
  localparam int S12_ROWS = 12;
  localparam int HIGH_WIDTH = WIDTH - 12;

  // Take back the inverted sign bits of all 45 Booth rows and add the rounding constant
  localparam logic [WIDTH-1:0] ROW_OFFSET = WIDTH'(32 - 9 * 341 * 2048);

  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
    logic [PRODUCT_ROWS*WIDTH-1:0] product_rows;
    logic [S12_ROWS*WIDTH-1:0]     s12_reduced;
    logic [2*WIDTH-1:0]            s13_reduced;
    logic [11:0]                   low_total;
    logic                          low_carry;
    logic [HIGH_WIDTH-1:0]         high_total;
    logic [HIGH_WIDTH-1:0]         high_total_carry;
    logic [HIGH_WIDTH-1:0]         high_selected;
    logic [16:0]                   scaled;
    logic                          overflow;
    logic [10:0]                   saturated;
    logic [10:0]                   detail;

    logic s12_clk;
    logic s13_clk;
    logic s14_clk;
    logic s15_clk;

    logic [S12_ROWS*WIDTH-1:0] s12_rows;
    logic [WIDTH-1:0]          s13_sum;
    logic [WIDTH-1:0]          s13_carry;
    logic [5:0]                s14_low;
    logic                      s14_low_carry;
    logic [HIGH_WIDTH-1:0]     s14_high;
    logic [HIGH_WIDTH-1:0]     s14_high_carry;
    logic [10:0]               s15_result;

    // Form the partial products of all nine terms
    for (genvar input_index = 0; input_index < 9; input_index++) begin : g_term
      sr_product_rows u_product_rows (
        .coefficient (s11_coef[9*(9*output_index+input_index) +: 9]),
        .sample      (s11_sample[10*input_index +: 10]),
        .rows        (product_rows[6*WIDTH*input_index +: 6*WIDTH])
      );
    end

    assign product_rows[54*WIDTH +: WIDTH] = ROW_OFFSET;

    // Compress to twelve rows
    sr_csa_tree #(
      .ROWS_IN  (PRODUCT_ROWS),
      .ROWS_OUT (S12_ROWS),
      .WIDTH    (WIDTH)
    ) u_s12_tree (
      .rows_in  (product_rows),
      .rows_out (s12_reduced)
    );

    sr_clock_gate u_s12_clock_gate (
      .clk         (clk_pipe),
      .enable      (stage_valid[11] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (s12_clk)
    );

    always_ff @(posedge s12_clk) begin
      s12_rows <= s12_reduced;
    end

    // Compress to a sum and a carry row
    sr_csa_tree #(
      .ROWS_IN  (S12_ROWS),
      .ROWS_OUT (2),
      .WIDTH    (WIDTH)
    ) u_s13_tree (
      .rows_in  (s12_rows),
      .rows_out (s13_reduced)
    );

    sr_clock_gate u_s13_clock_gate (
      .clk         (clk_pipe),
      .enable      (stage_valid[12] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (s13_clk)
    );

    always_ff @(posedge s13_clk) begin
      s13_sum <= s13_reduced[WIDTH-1:0];
      s13_carry <= s13_reduced[2*WIDTH-1:WIDTH];
    end

    // Add the low twelve bits, and the high bits for both values of their carry in
    sr_prefix_adder #(
      .WIDTH (12)
    ) u_s14_low_adder (
      .a         (s13_sum[11:0]),
      .b         (s13_carry[11:0]),
      .carry_in  (1'b0),
      .sum       (low_total),
      .carry_out (low_carry)
    );

    sr_prefix_adder #(
      .WIDTH (HIGH_WIDTH)
    ) u_s14_high_adder (
      .a         (s13_sum[WIDTH-1:12]),
      .b         (s13_carry[WIDTH-1:12]),
      .carry_in  (1'b0),
      .sum       (high_total),
      .carry_out ()
    );

    sr_prefix_adder #(
      .WIDTH (HIGH_WIDTH)
    ) u_s14_high_carry_adder (
      .a         (s13_sum[WIDTH-1:12]),
      .b         (s13_carry[WIDTH-1:12]),
      .carry_in  (1'b1),
      .sum       (high_total_carry),
      .carry_out ()
    );

    sr_clock_gate u_s14_clock_gate (
      .clk         (clk_pipe),
      .enable      (stage_valid[13] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (s14_clk)
    );

    always_ff @(posedge s14_clk) begin
      s14_low <= low_total[11:6];
      s14_low_carry <= low_carry;
      s14_high <= high_total;
      s14_high_carry <= high_total_carry;
    end

    // Select the high bits, drop six fraction bits and saturate to 11 bits
    assign high_selected = s14_low_carry ? s14_high_carry : s14_high;
    assign scaled = {high_selected, s14_low};

    assign overflow = scaled[16:10] != {7{scaled[16]}};
    assign saturated = scaled[16] ? 11'h400 : 11'h3ff;
    assign detail = overflow ? saturated : scaled[10:0];

    sr_clock_gate u_s15_clock_gate (
      .clk         (clk_pipe),
      .enable      (stage_valid[14] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (s15_clk)
    );

    always_ff @(posedge s15_clk) begin
      s15_result <= detail;
    end

    assign s15_detail[11*output_index +: 11] = s15_result;
  end

endmodule
