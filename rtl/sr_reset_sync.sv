// Reset synchronizer

module sr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync
);

  logic caught;
  logic held;
  logic first_stage;
  logic second_stage;

  // Catch the reset asynchronously and hold it for at least one full cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      caught <= 1'b0;
      held <= 1'b0;
    end else begin
      caught <= 1'b1;
      held <= caught;
    end
  end

  // Assert and release through two stages without a clear, so that every
  // synchronous reset and gate enable sees the change at one clock edge
  always_ff @(posedge clk) begin
    first_stage <= held;
    second_stage <= first_stage;
  end

  // Bypass in test mode so that scan controls the reset
  assign reset_n_sync = test_mode ? reset_n : second_stage;

endmodule
