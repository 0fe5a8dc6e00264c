// Configuration bridge

module sr_config_bridge #(
  parameter int NUM_TREES = 3
) (
  input  logic                      clk_always,
  input  logic                      core_rst_n,
  input  logic                      scan_en,
  input  logic                      request,
  input  logic                      request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]               request_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]               request_wdata,
  input  logic [3:0]                request_strobe,
  input  logic                      busy,
  input  logic [31:0]               register_rdata,
  input  logic                      register_error,
  input  logic [NUM_TREES*19-1:0]   node_rdata,
  input  logic [NUM_TREES*256-1:0]  leaf_rdata,
  output logic                      ack,
  output logic                      core_ready,
  output logic [31:0]               response_rdata,
  output logic                      response_error,
  output logic                      register_write,
  output logic                      register_read,
  output logic [3:0]                register_address,
  output logic [31:0]               register_wdata,
  output logic [3:0]                register_strobe,
  output logic [NUM_TREES-1:0]      node_write,
  output logic [5:0]                node_index,
  output logic [18:0]               node_wdata,
  output logic [5:0]                node_read_index,
  output logic [NUM_TREES-1:0]      leaf_request,
  output logic                      leaf_write,
  output logic [5:0]                leaf_index,
  output logic [255:0]              leaf_wdata,
  output logic                      table_write_pending
);

  typedef enum logic [2:0] {
    IDLE,
    LEAF_ISSUED,
    LEAF_WAIT,
    LEAF_MERGE,
    RESPOND
  } state_t;

  state_t        state;
  logic          control_on;
  logic          control_clk;
  logic          capture_clk;
  logic          request_synced;
  logic          take;
  logic          flush;
  logic [4:0]    ready_delay;
  logic          capture;

  logic          is_register;
  logic          is_node;
  logic          is_leaf;
  logic [3:0]    node_tree;
  logic [2:0]    leaf_tree;
  logic          node_valid;
  logic          leaf_valid;
  logic          strobe_any;
  logic          access_error;
  logic          start_leaf;
  logic          start_node_write;

  logic [18:0]   node_current;
  logic [18:0]   node_merged;
  logic [1:0]    table_tree;
  logic [2:0]    word_select;
  logic          operation_write;
  logic [255:0]  leaf_current;
  logic [31:0]   word_current;
  logic [31:0]   word_merged;
  logic [31:0]   merged_word;

  // Clock gates
  sr_clock_gate u_control_gate (
    .clk         (clk_always),
    .enable      (control_on | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sr_clock_gate u_capture_gate (
    .clk         (clk_always),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!core_rst_n) begin
      control_on <= 1'b1;
    end
  end

  // Synchronize the request
  sr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk     (control_clk),
    .clear_n (1'b1),
    .d       (request),
    .q       (request_synced)
  );

  // Decode the address
  assign is_register = request_address[15:4] == 12'h000;
  assign is_node = request_address[15:12] == 4'h1;
  assign is_leaf = request_address[15:14] == 2'b01;
  assign node_tree = request_address[11:8];
  assign leaf_tree = request_address[13:11];
  assign node_valid = is_node & (32'(node_tree) < NUM_TREES) & (request_address[7:2] != 6'd63);
  assign leaf_valid = is_leaf & (32'(leaf_tree) < NUM_TREES);
  assign strobe_any = |request_strobe;

  assign take = (state == IDLE) & core_ready & request_synced;

  // Answer a request left open over a core reset with an error and without any access, because
  // it may have been served in part. The APB side takes no read data with an error.
  assign flush = (state == IDLE) & ~core_ready & request_synced & ~ack;

  // A table access is refused while BUSY is set in the cycle in which the request is taken
  always_comb begin
    access_error = 1'b1;
    if (is_register) begin
      access_error = register_error;
    end else if (node_valid || leaf_valid) begin
      access_error = busy;
    end
  end

  assign start_leaf = take & leaf_valid & ~access_error & (strobe_any | ~request_write);
  assign start_node_write = take & node_valid & ~access_error & request_write & strobe_any;

  // Register file access
  assign register_write = take & is_register & request_write;
  assign register_read = take & is_register & ~request_write;
  assign register_address = {request_address[3:2], 2'b00};
  assign register_wdata = request_wdata;
  assign register_strobe = request_strobe;

  // Node record read and merge
  assign node_read_index = request_address[7:2];

  always_comb begin
    node_current = '0;
    for (int tree = 0; tree < NUM_TREES; tree++) begin
      if (32'(node_tree) == tree) begin
        node_current = node_rdata[19*tree +: 19];
      end
    end
  end

  assign node_merged[7:0] = request_strobe[0] ? request_wdata[7:0] : node_current[7:0];
  assign node_merged[15:8] = request_strobe[1] ? request_wdata[15:8] : node_current[15:8];
  assign node_merged[18:16] = request_strobe[2] ? request_wdata[18:16] : node_current[18:16];

  // Leaf word read and merge
  always_comb begin
    leaf_current = '0;
    for (int tree = 0; tree < NUM_TREES; tree++) begin
      if (32'(table_tree) == tree) begin
        leaf_current = leaf_rdata[256*tree +: 256];
      end
    end
  end

  assign word_current = leaf_current[32*word_select +: 32];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      word_merged[8*lane +: 8] = request_strobe[lane] ? request_wdata[8*lane +: 8] : word_current[8*lane +: 8];
    end
  end

  // Replace the addressed word by constant slices to avoid a variable-offset write
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (32'(word_select) == word) begin
        leaf_wdata[32*word +: 32] = merged_word;
      end else begin
        leaf_wdata[32*word +: 32] = leaf_current[32*word +: 32];
      end
    end
  end

  // Captured operands and response
  assign capture = take | flush | (state == LEAF_MERGE);

  always_ff @(posedge capture_clk) begin
    if (take) begin
      table_tree <= is_leaf ? leaf_tree[1:0] : node_tree[1:0];
      word_select <= request_address[4:2];
      operation_write <= request_write;
      leaf_index <= request_address[10:5];
      node_index <= request_address[7:2];
      node_wdata <= node_merged;
      response_error <= access_error;
      response_rdata <= '0;
      if (!request_write && !access_error) begin
        if (is_register) begin
          response_rdata <= register_rdata;
        end else if (node_valid) begin
          response_rdata <= {13'b0, node_current};
        end
      end
    end else begin
      merged_word <= word_merged;
      response_error <= flush;
      response_rdata <= operation_write ? 32'b0 : word_current;
    end
  end

  // Request sequencing
  always_ff @(posedge control_clk) begin
    // Release the acknowledge only once the request is seen low, in reset too, so that the APB
    // side never takes a fall caused by a core reset for the end of the handshake
    if (!request_synced) begin
      ack <= 1'b0;
    end

    if (!core_rst_n) begin
      state <= IDLE;
      core_ready <= 1'b0;
      node_write <= '0;
      leaf_request <= '0;
      leaf_write <= 1'b0;
      table_write_pending <= 1'b0;
      ready_delay <= '0;
    end else begin
      node_write <= '0;
      leaf_request <= '0;
      leaf_write <= 1'b0;
      table_write_pending <= 1'b0;

      // Hold the ready flag low for 31 cycles after reset, so that the APB side sees it low at
      // any core clock from the specified one on. A request raised on the flag from before the
      // reset then reaches a core that is not ready, which answers it with an error.
      if (ready_delay != 5'd31) begin
        ready_delay <= ready_delay + 5'd1;
      end

      // Serve nothing until the request has been seen low after reset
      if (!request_synced && ready_delay == 5'd31) begin
        core_ready <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_leaf) begin
            state <= LEAF_ISSUED;
            leaf_request <= NUM_TREES'(1) << leaf_tree;
          end else if (take || flush) begin
            state <= RESPOND;
            ack <= 1'b1;
            if (start_node_write) begin
              node_write <= NUM_TREES'(1) << node_tree;
              table_write_pending <= 1'b1;
            end
          end
        end

        LEAF_ISSUED: begin
          state <= LEAF_WAIT;
        end

        LEAF_WAIT: begin
          state <= LEAF_MERGE;
        end

        LEAF_MERGE: begin
          state <= RESPOND;
          ack <= 1'b1;
          if (operation_write) begin
            leaf_request <= NUM_TREES'(1) << table_tree;
            leaf_write <= 1'b1;
          end
        end

        default: begin
          if (!request_synced) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // Check nothing until the core reset has been seen at two edges in a row. The start state is
  // arbitrary, and a reset synchronizer that starts at random can pass a one-edge pulse.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk_always) begin
    reset_before <= ~core_rst_n;
    reset_seen <= reset_seen | (reset_before & ~core_rst_n);
  end

  // Handshake rules
  ack_after_take : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
    !(ack && !$past(ack)) || $past(take || flush || state == LEAF_MERGE));

  ack_released : assert property (@(posedge clk_always) disable iff (!reset_seen)
    !(!ack && $past(ack)) || !$past(request_synced));

  take_when_ready : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
    !take || (core_ready && !ack));

  leaf_write_after_read : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
    !leaf_write || ($past(leaf_request, 3) == leaf_request && !$past(leaf_write, 3) && $past(leaf_index, 3) == leaf_index));

  single_table_write : assert property (@(posedge clk_always) disable iff (!core_rst_n || !reset_seen)
    (node_write & (node_write - 1'b1)) == '0 && (|node_write) == table_write_pending);
`endif

endmodule
