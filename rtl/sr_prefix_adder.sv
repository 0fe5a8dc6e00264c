// Parallel prefix adder

module sr_prefix_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int span_levels();
    int levels;
    levels = 0;
    while (2 ** levels < WIDTH) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = span_levels();

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  logic [WIDTH-1:0] half_sum;

  // Fold the carry in into bit 0
  assign half_sum = a ^ b;
  assign generate_bits[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  // Combine spans of doubling length (Kogge-Stone)
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** level;

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index] | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-SPAN]);
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index] & propagate_bits[level][bit_index-SPAN];
      end else begin : g_keep
        assign generate_bits[level+1][bit_index] = generate_bits[level][bit_index];
        assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
