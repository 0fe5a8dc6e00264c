// Clock multiplexer

module sr_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Instantiate the cells so that the clock path keeps a known structure
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_1),
    .A2 (select),
    .B1 (clk_0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
