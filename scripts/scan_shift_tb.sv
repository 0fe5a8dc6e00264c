// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  // Cycle count and flop probes of this run
  `include "scan_shift_run.svh"

  logic clk = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] pattern [0:CYCLES-1];
  wire [7:0] scan_out;
  wire dout_valid;
  wire dout_sof;
  wire dout_eol;
  wire [43:0] dout_detail;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  int trace;

  aurichalcite_sr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .vin_valid   (1'b0),
    .vin_sof     (1'b0),
    .vin_eol     (1'b0),
    .vin_luma    (10'd0),
    .dout_valid  (dout_valid),
    .dout_sof    (dout_sof),
    .dout_eol    (dout_eol),
    .dout_detail (dout_detail),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       (16'd0),
    .pwdata      (32'd0),
    .pstrb       (4'd0),
    .pprot       (3'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(HALF_PERIOD_NS) clk = ~clk;

  // Shift the pattern
  // Each bit is applied 1 ns after a falling edge, and scan_out is taken 1 ns before the rising edge.
  initial begin
    $readmemh("pattern.hex", pattern);
    trace = $fopen("shift.txt", "w");
    #1.0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #3.0;
      $fdisplay(trace, "out %b", scan_out);
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
        $fflush();
      end
      #7.0;
    end

    // Record the last output and every flop
    #3.0;
    $fdisplay(trace, "out %b", scan_out);
    dump_flops(trace);
    $fclose(trace);
    $display("scan_shift: shifted %0d cycles", CYCLES);
    $finish;
  end

endmodule
