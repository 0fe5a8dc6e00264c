// APB4 slave

module sr_apb_slave (
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  pprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ack,
  input  logic        core_ready,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        completion;
  logic        completion_error;
  logic [31:0] read_data;
  logic        control_on;
  logic        control_clk;
  logic        payload_clk;
  logic        ack_synced;
  logic        core_ready_synced;
  logic        core_alive;
  logic        core_reset_seen;
  logic        core_up;
  logic        load;
  logic        request_closed;

  // Clock gates
  sr_clock_gate u_control_gate (
    .clk         (clk_apb),
    .enable      (control_on | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  sr_clock_gate u_payload_gate (
    .clk         (clk_apb),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!apb_rst_n) begin
      control_on <= 1'b1;
    end
  end

  // Synchronize the core handshake
  sr_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk     (control_clk),
    .clear_n (1'b1),
    .d       (ack),
    .q       (ack_synced)
  );

  sr_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk     (control_clk),
    .clear_n (1'b1),
    .d       (core_ready),
    .q       (core_ready_synced)
  );

  // Catch every core reset pulse, however short, and hold core_up low long
  // enough that the synchronized core_ready is no longer the one from before it
  sr_reset_sync u_core_reset_sync (
    .clk          (control_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_alive)
  );

  // Keep the core down from its reset until its ready flag is seen low, since at a slow core
  // clock the APB side's own copy of the reset can end before the core has taken it. The core
  // holds the flag low long enough after every reset for it to be seen.
  always_ff @(posedge control_clk) begin
    core_reset_seen <= core_ready_synced & (core_reset_seen | ~core_alive);
  end

  assign core_up = core_ready_synced & core_alive & ~core_reset_seen;

  // Request payload
  // Hold the payload through an APB reset, because the core may still be reading it
  assign load = apb_rst_n & (state == IDLE) & psel & core_up & ~request & ~ack_synced;

  // Hold every raised request until the core acknowledges it, since a core that has not yet
  // taken its own reset can still answer it at a slower core clock. Drop it unanswered only
  // while the core is in reset and has cleared its ready flag, which also sets the request at
  // power-up.
  assign request_closed = ack_synced | (~core_alive & ~core_ready_synced);

  always_ff @(posedge payload_clk) begin
    request_write <= pwrite;
    request_address <= paddr;
    request_wdata <= pwdata;
    request_strobe <= pstrb;
  end

  // Transfer control
  always_ff @(posedge control_clk) begin
    if (request_closed) begin
      request <= 1'b0;
    end

    if (!apb_rst_n) begin
      state <= IDLE;
      completion <= 1'b0;
      completion_error <= 1'b0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (psel && !core_up) begin
            state <= DONE;
            completion <= 1'b1;
            completion_error <= 1'b1;
          end else if (load) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end

        WAIT: begin
          if (!core_up) begin
            state <= DONE;
            completion <= 1'b1;
            completion_error <= 1'b1;
          end else if (ack_synced) begin
            state <= DONE;
            completion <= 1'b1;
            completion_error <= response_error;
            if (!request_write && !response_error) begin
              read_data <= response_rdata;
            end
          end
        end

        default: begin
          state <= IDLE;
          completion <= 1'b0;
          completion_error <= 1'b0;
          read_data <= '0;
        end
      endcase
    end
  end

  // Clear the outputs as soon as the APB reset is asserted
  assign pready = completion & apb_rst_n;
  assign pslverr = completion_error & apb_rst_n;
  assign prdata = read_data & {32{apb_rst_n}};

`ifndef SYNTHESIS
  // Check nothing until the APB reset has been seen at two edges in a row. The start state is
  // arbitrary, and a reset synchronizer that starts at random can pass a one-edge pulse.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk_apb) begin
    reset_before <= ~apb_rst_n;
    reset_seen <= reset_seen | (reset_before & ~apb_rst_n);
  end

  // Handshake rules
  request_held : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
    !$past(request && !request_closed) || request);

  request_raised : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
    !(request && !$past(request)) || $past(core_up && !ack_synced && apb_rst_n));

  request_dropped : assert property (@(posedge clk_apb) disable iff (!reset_seen)
    !(!request && $past(request)) || $past(request_closed));

  payload_stable : assert property (@(posedge clk_apb) disable iff (!apb_rst_n || !reset_seen)
    !(request && $past(request)) || {request_write, request_address, request_wdata, request_strobe} == $past({request_write, request_address, request_wdata, request_strobe}));
`endif

endmodule
