// Configuration registers

module sr_register_file #(
  parameter int NUM_TREES = 3
) (
  input  logic        clk_always,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        register_write,
  input  logic        register_read,
  input  logic [3:0]  register_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] register_wdata,
  input  logic [3:0]  register_strobe,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        busy,
  input  logic        error_length,
  input  logic        error_width,
  input  logic        error_frame,
  output logic [31:0] register_rdata,
  output logic        register_error,
  output logic        enable,
  output logic [12:0] frame_lines
);

  localparam logic [31:0] IDENTITY = {16'h5352, 8'h01, 4'h0, 4'(NUM_TREES)};
  localparam logic [12:0] FRAME_LINES_RESET = 13'd2160;

  logic        control_on;
  logic        register_clk;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_lines;
  logic [2:0]  status_error;
  logic [2:0]  status_clear;
  logic [12:0] frame_lines_next;
  logic        frame_lines_zero;

  // Clock gate
  sr_clock_gate u_register_gate (
    .clk         (clk_always),
    .enable      (control_on | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!core_rst_n) begin
      control_on <= 1'b1;
    end
  end

  // Decode the offset
  assign select_id = register_address == 4'h0;
  assign select_control = register_address == 4'h4;
  assign select_status = register_address == 4'h8;
  assign select_lines = register_address == 4'hC;

  // Merge byte lanes into FRAME_LINES
  assign frame_lines_next[7:0] = register_strobe[0] ? register_wdata[7:0] : frame_lines[7:0];
  assign frame_lines_next[12:8] = register_strobe[1] ? register_wdata[12:8] : frame_lines[12:8];
  assign frame_lines_zero = frame_lines_next == '0;

  assign register_error = register_write & (select_id | (select_lines & frame_lines_zero));

  assign status_clear = (register_write && select_status && register_strobe[1]) ? register_wdata[10:8] : 3'b000;

  // Register updates
  always_ff @(posedge register_clk) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
      frame_lines <= FRAME_LINES_RESET;
      status_error <= '0;
    end else begin
      if (register_write && select_control && register_strobe[0]) begin
        enable <= register_wdata[0];
      end

      if (register_write && select_lines && !frame_lines_zero) begin
        frame_lines <= frame_lines_next;
      end

      // A new error wins over a clear in the same cycle
      status_error <= (status_error & ~status_clear) | {error_frame, error_width, error_length};
    end
  end

  // Read data
  always_comb begin
    register_rdata = '0;
    if (register_read) begin
      case (register_address)
        4'h0: register_rdata = IDENTITY;
        4'h4: register_rdata = {31'b0, enable};
        4'h8: register_rdata = {21'b0, status_error, 7'b0, busy};
        4'hC: register_rdata = {19'b0, frame_lines};
        default: register_rdata = '0;
      endcase
    end
  end

endmodule
