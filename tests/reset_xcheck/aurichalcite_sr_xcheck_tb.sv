// Four-state reset testbench

`timescale 1ns / 1ps

module aurichalcite_sr_xcheck_tb;

  localparam real CLK_HALF_NS = 0.4705;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int WIDTH = 16;
  localparam int LINES = 6;
  localparam int BLANK = 12;
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] LINES_ADDR = 16'h000C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic vin_valid;
  logic vin_sof;
  logic vin_eol;
  logic [9:0] vin_luma;
  logic dout_valid;
  logic dout_sof;
  logic dout_eol;
  logic [43:0] dout_detail;
  logic psel;
  logic penable;
  logic pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [7:0] scan_out;

  aurichalcite_sr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vin_valid   (vin_valid),
    .vin_sof     (vin_sof),
    .vin_eol     (vin_eol),
    .vin_luma    (vin_luma),
    .dout_valid  (dout_valid),
    .dout_sof    (dout_sof),
    .dout_eol    (dout_eol),
    .dout_detail (dout_detail),
    .pclk        (pclk),
    .presetn     (presetn),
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
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // Output checks
  // Reduce with XOR so that any X or Z bit gives X. Core outputs are sampled just before each rising edge of clk, and pready and pslverr before
  // each rising edge of pclk, while the domain is out of reset.
  bit core_check_on = 0;
  bit apb_check_on = 0;
  int core_unknown = 0;
  int apb_unknown = 0;
  int core_cycles = 0;
  int apb_cycles = 0;
  int valid_blocks = 0;

  always @(posedge clk) begin
    if (core_check_on) begin
      core_cycles++;
      if ((^{dout_valid, dout_sof, dout_eol}) === 1'bx) begin
        core_unknown++;
        if (core_unknown <= 5)
          $display("[%0.3f ns] unknown core control: dout_valid %b dout_sof %b dout_eol %b", $realtime,
                   dout_valid, dout_sof, dout_eol);
      end
      if (dout_valid === 1'b1) valid_blocks++;
    end
  end

  always @(posedge pclk) begin
    if (apb_check_on) begin
      apb_cycles++;
      if ((^{pready, pslverr}) === 1'bx) begin
        apb_unknown++;
        if (apb_unknown <= 5)
          $display("[%0.3f ns] unknown APB control: pready %b pslverr %b", $realtime, pready, pslverr);
      end
    end
  end

  // APB access
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    #1.0;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = 4'hF;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 64);
    $display("[%0.3f ns] APB %s %04h: pready %b pslverr %b prdata %08h after %0d cycles", $realtime,
             write ? "write" : "read", address, pready, pslverr, prdata, waited);
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Video lines
  task automatic drive_line(input int line, input bit first);
    for (int sample = 0; sample < WIDTH; sample++) begin
      @(posedge clk);
      #0.1;
      vin_valid = 1'b1;
      vin_sof = first && sample == 0;
      vin_eol = sample == WIDTH - 1;
      vin_luma = 10'((line * 37 + sample * 11) & 10'h3FF);
    end
    @(posedge clk);
    #0.1;
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
  endtask

  task automatic blank(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
`ifdef XCHECK_NO_CORE_RESET
    // Keep rst_n high from the start, so the core never sees a reset.
    rst_n = 1'b1;
`else
    rst_n = 1'b0;
`endif
    presetn = 1'b0;
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
    vin_luma = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;

    // Hold both resets with both clocks running
    #40.3;
    presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    $display("[%0.3f ns] both resets released with vin_valid low", $realtime);
    @(posedge pclk);
    apb_check_on = 1;
    @(posedge clk);
    core_check_on = 1;

    // Idle after reset, then a register access
    blank(64);
    apb_access(1'b0, ID_ADDR, 32'h0);
    apb_access(1'b1, LINES_ADDR, 32'(LINES));

    // Start a frame and reset the core in horizontal blanking
    drive_line(0, 1'b1);
    blank(BLANK);
    drive_line(1, 1'b0);
    blank(BLANK / 2);
    $display("[%0.3f ns] core reset in horizontal blanking after line 1", $realtime);
    #0.2;
    rst_n = 1'b0;
    blank(4);
    #0.2;
    rst_n = 1'b1;
    blank(BLANK / 2);

    // Finish the old frame, which the block must ignore, then run a whole frame
    for (int line = 2; line < LINES; line++) begin
      drive_line(line, 1'b0);
      blank(BLANK);
    end
    blank(WIDTH + 16);
    for (int line = 0; line < LINES; line++) begin
      drive_line(line, line == 0);
      blank(BLANK);
    end
    blank(WIDTH + 64);
    apb_access(1'b0, ID_ADDR, 32'h0);
    blank(16);

    $display("checked %0d core cycles and %0d APB cycles, %0d valid output cycles", core_cycles, apb_cycles,
             valid_blocks);
    if (core_unknown == 0 && apb_unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d core and %0d APB cycles with an unknown control output", core_unknown,
                  apb_unknown);
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
