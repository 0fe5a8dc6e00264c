// Radix-4 Booth partial products

module sr_product_rows (
  input  logic [8:0]      coefficient,
  input  logic [9:0]      sample,
  output logic [6*23-1:0] rows
);

  logic [10:0] extended;
  logic [4:0]  negative;

  // Extend the coefficient by its sign on the left and a zero on the right
  assign extended = {coefficient[8], coefficient, 1'b0};

  // Build one row per digit; a negative row is the complement here and
  // takes its +1 in a free bit of the next row
  for (genvar digit = 0; digit < 5; digit++) begin : g_digit
    logic        high;
    logic        middle;
    logic        low;
    logic        one;
    logic        two;
    logic [10:0] magnitude;
    logic [10:0] complemented;
    logic [22:0] row;

    assign high = extended[2*digit+2];
    assign middle = extended[2*digit+1];
    assign low = extended[2*digit];
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);

    always_comb begin
      magnitude = '0;
      if (one) begin
        magnitude = {1'b0, sample};
      end
      if (two) begin
        magnitude = {sample, 1'b0};
      end
    end

    assign complemented = magnitude ^ {11{negative[digit]}};

    // Invert the sign bit; the regressor adds the matching constant once
    if (digit == 0) begin : g_first
      assign row = 23'({~negative[digit], complemented});
    end else begin : g_next
      assign row = 23'({~negative[digit], complemented, 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end

    assign rows[23*digit +: 23] = row;
  end

  assign rows[23*5 +: 23] = 23'(negative[4]) << 8;

endmodule
