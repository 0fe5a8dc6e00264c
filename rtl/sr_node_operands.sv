// Node compare operands

module sr_node_operands (
  input  logic [89:0] sample,
  input  logic [18:0] record,
  output logic [30:0] operands
);

  logic [3:0] code_a;
  logic [3:0] code_b;
  logic [9:0] feature_a;
  logic [9:0] feature_b;

  assign code_a = record[3:0];
  assign code_b = record[7:4];

  // Select both features; codes 9 to 15 read as zero
  always_comb begin
    feature_a = '0;
    feature_b = '0;
    for (int i = 0; i < 9; i++) begin
      if (code_a == 4'(i)) begin
        feature_a = sample[10*i +: 10];
      end
      if (code_b == 4'(i)) begin
        feature_b = sample[10*i +: 10];
      end
    end
  end

  assign operands = {record[18:8], feature_b, feature_a};

endmodule
