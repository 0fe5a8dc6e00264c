// Patch window

module sr_patch_window (
  input  logic        clk_pipe,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        s00_valid,
  input  logic        s00_first_slot,
  input  logic        s00_trailing,
  input  logic        s00_flush,
  input  logic        s00_second_line,
  input  logic [9:0]  s00_luma,
  input  logic [9:0]  s00_middle,
  input  logic [9:0]  s00_top,
  input  logic [9:0]  first_bottom,
  input  logic [9:0]  first_middle,
  input  logic [9:0]  first_top,
  output logic [89:0] s01_window
);

  logic        window_clk;
  logic [29:0] new_column;
  logic [29:0] first_column;
  logic [29:0] centre_column;
  logic [29:0] right_column;
  logic [29:0] next_left;
  logic [29:0] next_centre;
  logic [29:0] next_right;

  // Replicate row -1 from row 0 and row H from row H-1
  assign new_column[9:0] = s00_second_line ? s00_middle : s00_top;
  assign new_column[19:10] = s00_middle;
  assign new_column[29:20] = s00_flush ? s00_middle : s00_luma;

  assign first_column[9:0] = s00_second_line ? first_middle : first_top;
  assign first_column[19:10] = first_middle;
  assign first_column[29:20] = s00_flush ? first_middle : first_bottom;

  // Split the window into columns, top row in the low bits
  assign centre_column = {s01_window[79:70], s01_window[49:40], s01_window[19:10]};
  assign right_column = {s01_window[89:80], s01_window[59:50], s01_window[29:20]};

  // Shift in the new column, replicating column -1 and column W
  always_comb begin
    next_left = centre_column;
    next_centre = right_column;
    next_right = new_column;
    if (s00_first_slot) begin
      next_left = first_column;
      next_centre = first_column;
    end
    if (s00_trailing) begin
      next_right = right_column;
    end
  end

  sr_clock_gate u_clock_gate (
    .clk         (clk_pipe),
    .enable      (s00_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    s01_window <= {next_right[29:20], next_centre[29:20], next_left[29:20],
                   next_right[19:10], next_centre[19:10], next_left[19:10],
                   next_right[9:0], next_centre[9:0], next_left[9:0]};
  end

endmodule
