// Node record table

module sr_node_table (
  input  logic             clk_table,
  input  logic             scan_en,
  input  logic             node_write,
  input  logic [5:0]       node_index,
  input  logic [18:0]      node_wdata,
  input  logic [5:0]       node_read_index,
  output logic [18:0]      node_rdata,
  output logic [63*19-1:0] records
);

  // Store each record behind its own write-enabled gate
  for (genvar node = 0; node < 63; node++) begin : g_record
    logic record_clk;
    logic [18:0] record;

    sr_clock_gate u_clock_gate (
      .clk         (clk_table),
      .enable      (node_write && node_index == 6'(node)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= node_wdata;
    end

    assign records[19*node +: 19] = record;
  end

  // Read one record back
  always_comb begin
    node_rdata = '0;
    for (int node = 0; node < 63; node++) begin
      if (node_read_index == 6'(node)) begin
        node_rdata = records[19*node +: 19];
      end
    end
  end

endmodule
