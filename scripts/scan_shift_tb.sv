// Scan shift and capture testbenches

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD_NS = 5.0;

  // Cycle counts, flop probes and capture inputs of this run
  `include "scan_shift_run.svh"
  `include "scan_capture_inputs.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  logic vin_valid = 1'b0;
  logic vin_sof = 1'b0;
  logic vin_eol = 1'b0;
  logic [9:0] vin_luma = 10'd0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [15:0] paddr = 16'd0;
  logic [31:0] pwdata = 32'd0;
  logic [3:0] pstrb = 4'd0;
  logic [2:0] pprot = 3'd0;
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
    .vin_valid   (vin_valid),
    .vin_sof     (vin_sof),
    .vin_eol     (vin_eol),
    .vin_luma    (vin_luma),
    .dout_valid  (dout_valid),
    .dout_sof    (dout_sof),
    .dout_eol    (dout_eol),
    .dout_detail (dout_detail),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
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

    // Set up the capture cycle
    // The inputs change in the low phase, so that every clock gate latches its functional enable.
    scan_en = 1'b0;
    scan_in = 8'h00;
    vin_valid = CAPTURE_VIN_VALID;
    vin_sof = CAPTURE_VIN_SOF;
    vin_eol = CAPTURE_VIN_EOL;
    vin_luma = CAPTURE_VIN_LUMA;
    psel = CAPTURE_PSEL;
    penable = CAPTURE_PENABLE;
    pwrite = CAPTURE_PWRITE;
    paddr = CAPTURE_PADDR;
    pwdata = CAPTURE_PWDATA;
    pstrb = CAPTURE_PSTRB;
    pprot = CAPTURE_PPROT;
    force_memories();

    // Record the last output and every flop
    #3.0;
    $fdisplay(trace, "out %b", scan_out);
    dump_flops(trace, "chain");
    dump_off_chain(trace, "before");
    $display("scan_shift: shifted %0d cycles", CYCLES);

    // Capture on one rising edge and record every flop
    #3.0;
    dump_flops(trace, "captured");
    dump_off_chain(trace, "after");
    #4.0;
    scan_en = 1'b1;

    // Unload the captured state
    for (int cycle = 0; cycle < UNLOAD; cycle++) begin
      #3.0;
      $fdisplay(trace, "unload %b", scan_out);
      if (cycle % 200 == 0) begin
        $display("scan_shift: unload cycle %0d of %0d", cycle, UNLOAD);
        $fflush();
      end
      #7.0;
    end
    $fclose(trace);
    $display("scan_shift: captured once and unloaded %0d cycles", UNLOAD);
    $finish;
  end

endmodule

module scan_capture_reference_tb;

  // State forces, probes and capture inputs of this run
  `include "scan_capture_reference.svh"
  `include "scan_capture_inputs.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  wire [7:0] scan_out;
  wire dout_valid;
  wire dout_sof;
  wire dout_eol;
  wire [43:0] dout_detail;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  int file;

  aurichalcite_sr dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .vin_valid   (CAPTURE_VIN_VALID),
    .vin_sof     (CAPTURE_VIN_SOF),
    .vin_eol     (CAPTURE_VIN_EOL),
    .vin_luma    (CAPTURE_VIN_LUMA),
    .dout_valid  (dout_valid),
    .dout_sof    (dout_sof),
    .dout_eol    (dout_eol),
    .dout_detail (dout_detail),
    .pclk        (1'b0),
    .presetn     (1'b1),
    .psel        (CAPTURE_PSEL),
    .penable     (CAPTURE_PENABLE),
    .pwrite      (CAPTURE_PWRITE),
    .paddr       (CAPTURE_PADDR),
    .pwdata      (CAPTURE_PWDATA),
    .pstrb       (CAPTURE_PSTRB),
    .pprot       (CAPTURE_PPROT),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // Hold every flop output at the shifted-in state
  // The forces keep every D input steady across each edge, so the zero-delay clock tree has no race.
  // The first edge, with every clock gate open, loads the same state into each kit flop behind its
  // forced output, so that a flop whose gate stays closed in the capture keeps it. That state is
  // read after the capture edge.
  initial begin
    file = $fopen("held.txt", "r");
    if (file == 0 || $fscanf(file, "%b", held) != 1) begin
      $display("scan_shift: no off-chain state in held.txt");
      $fatal(1);
    end
    $fclose(file);
    force_memories();
    force_state();

    // Load the state
    #5.0;
    clk = 1'b1;
    #1.0;
    release_inputs();
    #4.0;
    clk = 1'b0;
    #1.0;
    scan_en = 1'b0;

    // Capture on one rising edge and record the next state
    #4.0;
    clk = 1'b1;
    #2.0;
    file = $fopen("next.txt", "w");
    dump_next(file);
    $fclose(file);
    $finish;
  end

endmodule
