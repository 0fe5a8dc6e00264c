// Line buffer RAM wrapper

module sr_line_ram (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] address,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic        ram_clk;
  logic        read_pending;
  logic [38:0] macro_rdata;

  // Gate the macro and capture clock by access
  sr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce | read_pending | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Track a read issued in the previous cycle
  always_ff @(posedge ram_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ce & ~we;
    end
  end

  // Capture read data in the only cycle in which it is valid
  always_ff @(posedge ram_clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
