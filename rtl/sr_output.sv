// Output register

module sr_output (
  input  logic        clk_pipe,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        s15_valid,
  input  logic        s15_sof,
  input  logic        s15_eol,
  input  logic        s15_processed,
  input  logic [43:0] s15_detail,
  output logic        dout_valid,
  output logic        dout_sof,
  output logic        dout_eol,
  output logic [43:0] dout_detail,
  output logic        s16_processed
);

  logic flag_clk;
  logic detail_clk;

  // Register the flags while a block arrives or leaves
  sr_clock_gate u_flag_gate (
    .clk         (clk_pipe),
    .enable      (s15_valid | dout_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!core_rst_n) begin
      dout_valid <= 1'b0;
      dout_sof <= 1'b0;
      dout_eol <= 1'b0;
      s16_processed <= 1'b0;
    end else begin
      dout_valid <= s15_valid;
      dout_sof <= s15_sof;
      dout_eol <= s15_eol;
      s16_processed <= s15_processed;
    end
  end

  // Zero the detail of a patch that is not processed
  sr_clock_gate u_detail_gate (
    .clk         (clk_pipe),
    .enable      (s15_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (detail_clk)
  );

  always_ff @(posedge detail_clk) begin
    if (s15_processed) begin
      dout_detail <= s15_detail;
    end else begin
      dout_detail <= '0;
    end
  end

endmodule
