// Review cases

  // BUSY probe
  localparam int DISABLE_CYCLES = 18;

  typedef struct packed {
    longint first;
    longint last;
    logic level;
  } busy_window_t;

  busy_window_t busy_windows[$];
  bit busy_watch = 0;
  logic busy_enable_last = 1'b0;
  longint busy_low_after_cut = NEVER;
  longint busy_cut_cycle = -1;
  longint busy_fall_cycle = -1;
  longint busy_cycles = 0;

  // BUSY is sampled in the middle of each cycle, so clk_edge names the cycle. When ENABLE falls in the core, every
  // open high window ends in the cycle before, and BUSY must be low from DISABLE_CYCLES later.
  always @(negedge clk) begin
    logic level;
    busy_window_t w;
    level = dut.busy;
    if (busy_watch) begin
      if (busy_enable_last === 1'b1 && dut.enable === 1'b0) begin
        busy_cut_cycle = clk_edge;
        busy_fall_cycle = -1;
        foreach (busy_windows[i]) begin
          if (busy_windows[i].level && busy_windows[i].first <= clk_edge && busy_windows[i].last >= clk_edge)
            busy_windows[i].last = clk_edge - 1;
        end
        w.first = clk_edge + DISABLE_CYCLES;
        w.last = busy_low_after_cut;
        w.level = 1'b0;
        busy_windows.push_back(w);
      end
      if (busy_cut_cycle >= 0 && busy_fall_cycle < 0 && level === 1'b0) busy_fall_cycle = clk_edge;
      foreach (busy_windows[i]) begin
        if (clk_edge >= busy_windows[i].first && clk_edge <= busy_windows[i].last && level !== busy_windows[i].level)
          error($sformatf("BUSY %b in cycle %0d, expected %b in cycles %0d to %0d", level, clk_edge,
                          busy_windows[i].level, busy_windows[i].first, busy_windows[i].last));
      end
      busy_cycles++;
    end
    busy_enable_last = dut.enable;
  end

  task automatic busy_begin();
    busy_windows.delete();
    busy_cut_cycle = -1;
    busy_fall_cycle = -1;
    busy_low_after_cut = NEVER;
    busy_cycles = 0;
    busy_watch = 1;
  endtask

  function automatic void busy_expect(input longint first, input longint last, input logic level);
    busy_window_t w;
    w.first = first;
    w.last = last;
    w.level = level;
    busy_windows.push_back(w);
  endfunction

  task automatic busy_end();
    foreach (busy_windows[i]) begin
      if (busy_windows[i].last != NEVER && busy_windows[i].last >= clk_edge)
        error($sformatf("BUSY window of cycles %0d to %0d not reached by cycle %0d", busy_windows[i].first,
                        busy_windows[i].last, clk_edge));
    end
    busy_watch = 0;
    busy_windows.delete();
    note($sformatf("BUSY checked in %0d cycles", busy_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Tables kept through core resets with APB idle

  // Pulse rst_n just after a clk edge, then wait until both sides are surely out of reset
  task automatic review_core_pulse(input realtime width);
    realtime fall;
    longint fall_edge;
    @(posedge clk);
    pulse_at = $realtime + 0.12;
    pulse_width = width;
    pulse_done = 0;
    pulse_request = 1;
    @(negedge rst_n);
    fall = $realtime;
    fall_edge = clk_edge;
    @(posedge rst_n);
    wait (pulse_done);
    note($sformatf("core reset of %0.3f ns from %0.3f ns over %0d clk edges, APB idle", $realtime - fall, fall,
                   clk_edge - fall_edge));
    wait_clk(64);

    // registers back at their reset values
    shadow_ctrl = '0;
    shadow_lines = LINES_RESET;
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_check(LINES_ADDR, LINES_RESET, '1);
    apb_check(STATUS_ADDR, 32'h0, '1);
  endtask

  task automatic review_core_resets();
    int first_frame;
    int frames;
    longint sof;
    longint last_load;
    realtime widths [3];
    widths[0] = 4.0 * clk_period_ps / 1000.0;
    widths[1] = 1.5 * clk_period_ps / 1000.0;
    widths[2] = 0.4;
    note("core resets with every table loaded and APB idle");
    for (int i = 0; i < 3; i++) begin
      set_registers(40, 1);
      review_core_pulse(widths[i]);
    end

    // Check every block of two processed frames at the minimum blanking, and BUSY as a level through both
    note("processed frames at the minimum blanking without reloading the tables, BUSY watched");
    set_registers(40, 1);
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    if (frames != 2 || frame_sof[first_frame + 1] - frame_last_valid[first_frame] - 1 != frame_width[first_frame] + 8)
      fatal("workload case no longer holds two frames at the minimum vertical blanking");
    sof = frame_sof[first_frame];
    last_load = frame_last_slot[first_frame + 1] + LATENCY;
    busy_begin();
    busy_expect(sof - 16, sof - 1, 1'b0);
    busy_expect(sof, last_load, 1'b1);
    busy_expect(last_load + 1, last_load + 32, 1'b0);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);
    busy_end();
    note($sformatf("BUSY high from cycle %0d to %0d", sof, last_load));
    check_all_nodes();
    note($sformatf("read back %0d node records", trees * 63));
  endtask

  // ---------------------------------------------------------------------------
  // Tables kept through APB resets during leaf writes
  task automatic review_apb_resets();
    int taken = 0;
    int kept = 0;
    logic [15:0] addr [8];
    logic [31:0] old_value;
    logic [31:0] new_value;
    realtime fall;
    longint release_pedge;
    note("APB resets while leaf writes are pending");
    for (int i = 0; i < 8 && !finished; i++) begin
      addr[i] = leaf_addr(i % trees, 40 + i, (3 * i) % 8);
      old_value = shadow_value(addr[i]);
      new_value = old_value ^ ($urandom() | 32'h1);

      // the leaf write, dropped by presetn while its request is pending
      side_write = 1;
      side_addr = addr[i];
      side_data = new_value;
      side_setup_at = -1;
      side_abortable = 1;
      side_transfer();

      // Drop presetn within one pclk period of the request rising, so that the APB side takes the reset before the
      // core can answer
      wait (dut.request === 1'b1);
      fall = clear_of_edges($realtime + 0.2 + 0.6 * i);
      #(fall - $realtime);
      if (dut.request !== 1'b1 || side_done) error($sformatf("leaf write of %04h no longer pending at presetn", addr[i]));
      presetn = 1'b0;
      wait (side_done);

      // a read of the same word, set up from P0 to P4
      release_pedge = pclk_edge + 2 + i % 3;
      side_write = 0;
      side_setup_at = release_pedge + i % 5;
      side_abortable = 0;
      side_transfer();
      while (pclk_edge < release_pedge) @(posedge pclk);
      #(1.3 + 0.41 * (i % 7));
      presetn = 1'b1;
      wait (side_done);
      if (side_err) begin
        error($sformatf("read of %04h set up at P%0d after an APB reset refused", addr[i], i % 5));
      end else if (side_rdata == new_value) begin
        taken++;
      end else if (side_rdata == old_value) begin
        kept++;
      end else begin
        error($sformatf("%04h reads %08h after an APB reset, old %08h new %08h", addr[i], side_rdata, old_value, new_value));
      end
      set_shadow(addr[i], side_rdata);
    end
    note($sformatf("%0d interrupted leaf writes took effect, %0d did not", taken, kept));

    // no other address changed
    check_all_nodes();
    for (int i = 0; i < trees * 512; i++) check_shadow(leaf_addr(i / 512, (i / 8) % 64, i % 8));
    note($sformatf("read back %0d node records and %0d leaf words", trees * 63, trees * 512));
    foreach (addr[i]) restore_entry(addr[i]);
  endtask

  // ---------------------------------------------------------------------------
  // BUSY after ENABLE is cleared, with the pipeline full and with a stopped source
  task automatic review_busy_disable();
    int first_frame;
    int frames;
    longint sof;
    longint last_load;
    longint stop;
    logic [15:0] leaf;
    logic [31:0] rdata;
    logic err;
    bit dropped;

    // Clear ENABLE while processed patches fill the pipeline, and set it again before the frame ends
    note("ENABLE cleared in a running processed frame");
    set_registers(40, 1);
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    sof = frame_sof[first_frame];
    last_load = frame_last_slot[first_frame + 1] + LATENCY;
    busy_begin();
    busy_low_after_cut = frame_sof[first_frame + 1] - 1;
    busy_expect(sof - 16, sof - 1, 1'b0);
    busy_expect(sof, frame_sof[first_frame + 1] - 1, 1'b1);
    busy_expect(frame_sof[first_frame + 1], last_load, 1'b1);
    busy_expect(last_load + 1, last_load + 32, 1'b0);
    add_action(sof + 1300, -1, ACT_WRITE, first_frame, CTRL_ADDR, 32'h0, '1, 0, 0);
    add_action(sof + 1600, -1, ACT_WRITE, first_frame, CTRL_ADDR, 32'h1, '1, 0, 0);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);
    busy_end();
    if (busy_cut_cycle < 0) error("ENABLE never fell in the core");
    else note($sformatf("ENABLE fell in cycle %0d of frame %0d, BUSY low from %0d cycles later", busy_cut_cycle - sof,
                        first_frame, busy_fall_cycle - busy_cut_cycle));

    // Stop the source in a processed frame and clear ENABLE long after the pipeline has drained
    note("source stops in a processed frame, ENABLE cleared 3000 cycles later");
    set_registers(40, 1);
    sof = case_frames[0][63:32];

    // cut the stream after sample 23 of line 17
    place_case(clk_edge + 400, sof + 64 * 17 + 23, 1, first_frame, frames);
    sof = frame_sof[first_frame];
    busy_begin();
    busy_expect(sof - 16, sof - 1, 1'b0);
    busy_expect(sof, NEVER, 1'b1);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 0);
    wait_edge(stim_end + 3000);
    apb_check(STATUS_ADDR, BUSY_BIT, STATUS_MASK);
    apb_write(CTRL_ADDR, 32'h0, 4'hF);
    if (busy_cut_cycle < 0) error("ENABLE never fell in the core");

    // a table access four pclk cycles after the write is served
    leaf = leaf_addr(trees - 1, 21, 6);
    apb(1, leaf, 32'hC3C3_3C3C, 4'hF, xfer_done_pedge + 4, 0, rdata, err, dropped);
    if (err) error("leaf write four pclk cycles after ENABLE was cleared was refused");
    else note_write(leaf, 32'hC3C3_3C3C, 4'hF);
    check_shadow(leaf);
    restore_entry(leaf);
    wait_clk(40);
    busy_end();
    note($sformatf("BUSY low %0d cycles after ENABLE fell in the core, leaf word served after it", busy_fall_cycle - busy_cut_cycle));

    // close the stopped frame with a vin_sof, which is a framing error
    stop = clk_edge + 20;
    stim[stop] = {1'b1, 1'b1, 1'b0, 10'd512};
    wait_edge(stop + 40);
    apb_check(STATUS_ADDR, ERR_FRAME_BIT, STATUS_MASK);
    apb_write(STATUS_ADDR, ERR_FRAME_BIT, 4'hF);
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
  endtask

  // ---------------------------------------------------------------------------
  // Frame height against FRAME_LINES

  // Write one extra line of width samples from edge start, which must be idle
  function automatic void extra_line(input longint start, input int width);
    for (int x = 0; x < width; x++) begin
      if (stim[start + x][12]) fatal($sformatf("extra line meets a valid sample at edge %0d", start + x));
      stim[start + x] = {1'b1, 1'b0, x == width - 1, 10'($urandom())};
    end
    if (start + width > stim_end) stim_end = start + width;
  endfunction

  // A line H after the last line, inside the window after one frame and just after the window of the next
  task automatic review_extra_line();
    int first_frame;
    int frames;
    int width;
    note("a line after the last line, inside the W + 8 window and just after it");
    set_registers(40, 1);
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    width = frame_width[first_frame];
    extra_line(frame_last_valid[first_frame] + 1, width);
    extra_line(frame_last_valid[first_frame + 1] + width + 9, width);
    add_action(frame_sof[first_frame + 1] + 200, -1, ACT_READ, first_frame + 1, STATUS_ADDR, ERR_FRAME_BIT | BUSY_BIT,
               STATUS_MASK, 0, 0);
    add_action(frame_sof[first_frame + 1] + 400, -1, ACT_WRITE, first_frame + 1, STATUS_ADDR, ERR_FRAME_BIT, '1, 0, 0);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);
  endtask

  // FRAME_LINES lowered below the current line during a frame applies from the next vin_sof
  task automatic review_lines_mid_frame();
    int first;
    int second;
    longint stop;
    int line_cycles = 16 + 40;
    note("FRAME_LINES written from 12 to 6 in line 8 of a frame");
    set_registers(12, 0);
    place_generated(clk_edge + 100, 16, 12, 0, line_cycles - 16, first, stop);
    place_generated(stop + 24, 16, 6, 0, 0, second, stop);
    wait_edge(frame_sof[first] + 8 * line_cycles);
    apb_write(LINES_ADDR, 32'd6, 4'hF);
    if (xfer_done_cedge >= frame_sof[first] + 11 * line_cycles) error("FRAME_LINES write did not complete before the last line");
    wait_edge(sb_last_edge + 8);
    if (sb_queue.size() != 0) error($sformatf("%0d expected blocks never seen", sb_queue.size()));
    if (frame_seen[first] != 16 * 12 || frame_seen[second] != 16 * 6)
      error($sformatf("frames gave %0d and %0d blocks, expected 192 and 96", frame_seen[first], frame_seen[second]));
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
    note($sformatf("frame %0d: 16 x 12, %0d blocks, frame %0d: 16 x 6, %0d blocks", first, frame_seen[first], second,
                   frame_seen[second]));
  endtask

  // A source of 8 lines against FRAME_LINES of 12, whose next vin_sof is refused, then a frame from the one after
  task automatic review_short_source();
    int first;
    int last;
    longint start;
    longint stop;
    note("8 lines sent with FRAME_LINES at 12");
    set_registers(12, 0);
    start = clk_edge + 100;
    first = new_frame();
    frame_sof[first] = start;
    frame_height[first] = 12;
    stop = generate_frame(start, 16, 8, 0, 0);
    if (derive_blocks(start, stop, first, 1) != 1) fatal("short frame not found");
    push_derived(1);

    // the early vin_sof, and a frame of the right height after it
    start = stop + 24;
    stop = generate_frame(start, 16, 12, 0, 0);
    wait_edge(stop + 2);
    apb_check(STATUS_ADDR, ERR_FRAME_BIT, STATUS_MASK);
    apb_write(STATUS_ADDR, ERR_FRAME_BIT, 4'hF);
    place_generated(clk_edge + 100, 16, 12, 0, 0, last, stop);
    wait_edge(sb_last_edge + 8);
    if (sb_queue.size() != 0) error($sformatf("%0d expected blocks never seen", sb_queue.size()));
    if (frame_seen[first] != 16 * 7 || frame_seen[last] != 16 * 12)
      error($sformatf("short and next frame gave %0d and %0d blocks, expected 112 and 192", frame_seen[first],
                      frame_seen[last]));
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
    note($sformatf("short frame: %0d blocks, refused frame: none, next frame: %0d blocks", frame_seen[first],
                   frame_seen[last]));
  endtask

  // ---------------------------------------------------------------------------
  task automatic test_review();
    noise_on = 1;
    load_case("workload");
    load_tables();
    review_core_resets();
    review_apb_resets();
    review_busy_disable();
    review_extra_line();
    review_lines_mid_frame();
    review_short_source();
  endtask
