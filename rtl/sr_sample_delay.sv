// Regressor sample delay line

module sr_sample_delay (
  input  logic        clk_pipe,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [16:0] stage_valid,
  input  logic [89:0] s01_window,
  output logic [89:0] s11_sample
);

  logic [89:0] s02_sample;
  logic [89:0] s03_sample;
  logic [89:0] s04_sample;
  logic [89:0] s05_sample;
  logic [89:0] s06_sample;
  logic [89:0] s07_sample;
  logic [89:0] s08_sample;
  logic [89:0] s09_sample;
  logic [89:0] s10_sample;

  logic [11:2] stage_clk;

  // Gate each stage by the valid bit of the stage before it
  for (genvar stage = 2; stage <= 11; stage++) begin : g_stage
    sr_clock_gate u_clock_gate (
      .clk         (clk_pipe),
      .enable      (stage_valid[stage-1] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[2]) begin
    s02_sample <= s01_window;
  end

  always_ff @(posedge stage_clk[3]) begin
    s03_sample <= s02_sample;
  end

  always_ff @(posedge stage_clk[4]) begin
    s04_sample <= s03_sample;
  end

  always_ff @(posedge stage_clk[5]) begin
    s05_sample <= s04_sample;
  end

  always_ff @(posedge stage_clk[6]) begin
    s06_sample <= s05_sample;
  end

  always_ff @(posedge stage_clk[7]) begin
    s07_sample <= s06_sample;
  end

  always_ff @(posedge stage_clk[8]) begin
    s08_sample <= s07_sample;
  end

  always_ff @(posedge stage_clk[9]) begin
    s09_sample <= s08_sample;
  end

  always_ff @(posedge stage_clk[10]) begin
    s10_sample <= s09_sample;
  end

  always_ff @(posedge stage_clk[11]) begin
    s11_sample <= s10_sample;
  end

endmodule
