// Carry-save adder tree

module sr_csa_tree #(
  parameter int ROWS_IN = 3,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH = 8
) (
  input  logic [ROWS_IN*WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT*WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;
  localparam int ROWS_NEXT = ROWS_IN - GROUPS;

  if (ROWS_IN <= ROWS_OUT) begin : g_done
    assign rows_out = (ROWS_OUT * WIDTH)'(rows_in);
  end else begin : g_level
    logic [ROWS_NEXT*WIDTH-1:0] rows_next;

    // Compress each group of three rows into a sum row and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows_in[(3*group)*WIDTH +: WIDTH];
      assign b = rows_in[(3*group+1)*WIDTH +: WIDTH];
      assign c = rows_in[(3*group+2)*WIDTH +: WIDTH];
      assign majority = (a & b) | (a & c) | (b & c);
      assign rows_next[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign rows_next[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end

    // Pass the rows left over
    if (ROWS_IN > 3 * GROUPS) begin : g_pass
      assign rows_next[ROWS_NEXT*WIDTH-1:2*GROUPS*WIDTH] = rows_in[ROWS_IN*WIDTH-1:3*GROUPS*WIDTH];
    end

    sr_csa_tree #(
      .ROWS_IN  (ROWS_NEXT),
      .ROWS_OUT (ROWS_OUT),
      .WIDTH    (WIDTH)
    ) u_next (
      .rows_in  (rows_next),
      .rows_out (rows_out)
    );
  end

endmodule
