// Review cases

  // Counts over the run
  int access_index = 0;
  int window_tables = 0;
  int window_status = 0;
  int boundary_accesses = 0;
  int boundary_pairs = 0;

  // Number the clk cycle in which time t falls by the edge that begins it
  function automatic longint cycle_at(input realtime t);
    realtime period = clk_period_ps / 1000.0;
    return clk_edge - longint'($ceil((clk_edge_time - t) / period - 0.001));
  endfunction

  // Zero the luma of placed samples, so that processed blocks also have zero detail
  function automatic void darken(input longint start, input longint stop);
    for (longint n = start; n < stop; n++) stim[n][9:0] = '0;
  endfunction

  // Mark a generated frame of zero luma as processed, for the schedule and the frame summary
  function automatic void process_frame(input int id);
    frame_enable[id] = 1;
    frame_mode[id] = MODE_EXACT;
  endfunction

  // Make a table access that changes nothing: a node record written with the value it holds, or a leaf word read.
  // A leaf word that is read is compared with the bench copy when it is served.
  task automatic harmless_access(input longint setup_at, output logic err, output string what);
    int k = access_index;
    logic [15:0] addr;
    logic [31:0] rdata;
    bit dropped;
    access_index++;
    if (k % 2 == 0) begin
      addr = node_addr((k / 2) % trees, (k / 2) % 63);
      what = $sformatf("node write of %04h", addr);
      apb(1, addr, shadow_value(addr), 4'hF, setup_at, 0, rdata, err, dropped);
    end else begin
      addr = leaf_addr((k / 2) % trees, (k / 2) % 64, k % 8);
      what = $sformatf("leaf read of %04h", addr);
      apb(0, addr, '0, 4'h0, setup_at, 0, rdata, err, dropped);
      if (!err && rdata != shadow_value(addr)) error($sformatf("%s gave %08h, expected %08h", what, rdata, shadow_value(addr)));
    end
  endtask

  // Run the schedule of placed frames in the background
  task automatic run_frames(input int first, input int frames);
    err_next_frame = first;
    schedule_done = 0;
    fork
      begin
        run_schedule(first, frames, 0, 0, 1);
        schedule_done = 1;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // BUSY as a level across two processed frames

  // Make table accesses back to back from the first vin_sof until well into the second frame, every one of which
  // must end with pslverr. Every fourth access is a STATUS read instead, which must show BUSY. One access is set up
  // at the first pclk edge from cycle aim after the first frame's last flush slot, a STATUS read if aim_status is set.
  task automatic busy_boundary(input int first, input int aim, input bit aim_status);
    longint slot = frame_last_slot[first];
    longint stop = slot + LATENCY + 24;
    longint cycle = 0;
    longint setup_at;
    longint aim_edge;
    realtime aim_time;
    bit aimed = 0;
    bit aim_now;
    logic [31:0] data;
    logic err;
    bit dropped;
    string what;
    if (frame_sof[first + 1] - frame_last_valid[first] - 1 != frame_width[first] + 8)
      fatal("frame pair is not at the minimum vertical blanking");
    if (stop + 40 > frame_last_slot[first + 1] + LATENCY) fatal("second frame of the pair is too short for the accesses");
    run_frames(first, 2);
    wait_edge(frame_sof[first] + 1);
    for (int i = 0; cycle < stop && !finished; i++) begin
      // take the aimed setup edge once it is near
      aim_time = clk_edge_time + (slot + aim - clk_edge) * clk_period_ps / 1000.0;
      aim_edge = pclk_edge + longint'($ceil((aim_time - pclk_edge_time) / (PCLK_PS / 1000.0)));
      aim_now = !aimed && aim_edge <= pclk_edge + 9;
      setup_at = -1;
      if (aim_now) begin
        aimed = 1;
        setup_at = aim_edge > pclk_edge + 2 ? aim_edge : pclk_edge + 2;
      end
      if (aim_now ? aim_status : i % 4 == 3) begin
        apb(0, STATUS_ADDR, '0, 4'h0, setup_at, 0, data, err, dropped);
        cycle = cycle_at(xfer_setup_time);
        if (err || !data[0])
          error($sformatf("STATUS read set up %0d cycles after the last flush slot of frame %0d gave %08h, pslverr %b, expected BUSY",
                          cycle - slot, first, data, err));
        if (cycle > slot && cycle <= slot + LATENCY) window_status++;
      end else begin
        harmless_access(setup_at, err, what);
        cycle = cycle_at(xfer_setup_time);
        if (!err) error($sformatf("%s set up %0d cycles after the last flush slot of frame %0d served, expected pslverr with BUSY set",
                                  what, cycle - slot, first));
        if (cycle > slot && cycle <= slot + LATENCY) window_tables++;
        boundary_accesses++;
      end
    end
    wait (schedule_done);
    boundary_pairs++;
  endtask

  // Repeat small pairs of zero luma, moving the aimed access through the 16 cycles after the last flush slot
  task automatic review_busy_boundary();
    int first;
    int second;
    longint stop;
    note("table accesses across the boundary of processed frames at the minimum blanking, 32 phases");
    set_registers(4, 1);
    for (int k = 0; k < 32 && !finished; k++) begin
      place_generated(clk_edge + 40 + k % 7, 16, 4, 0, 0, first, stop);
      place_generated(stop + 16 + 8, 16, 4, 0, 0, second, stop);
      darken(frame_sof[first], stop);
      process_frame(first);
      process_frame(second);
      busy_boundary(first, 1 + (k / 2) % 16, k % 2);
    end
    note($sformatf("%0d refused table accesses in %0d frame pairs, %0d table accesses and %0d STATUS reads set up between a last flush slot and its block leaving",
                   boundary_accesses, boundary_pairs, window_tables, window_status));
    if (window_tables == 0) error("no table access was set up between a last flush slot and its block leaving");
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
    realtime widths [3];
    widths[0] = 4.0 * clk_period_ps / 1000.0;
    widths[1] = 1.5 * clk_period_ps / 1000.0;
    widths[2] = 0.4;
    note("core resets with every table loaded and APB idle");
    for (int i = 0; i < 3; i++) begin
      set_registers(40, 1);
      review_core_pulse(widths[i]);
    end

    // Check every block of two processed frames, with table accesses refused through both
    note("processed frames at the minimum blanking without reloading the tables");
    set_registers(40, 1);
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    if (frames != 2) fatal("workload case no longer holds two frames");
    busy_boundary(first_frame, 4, 0);
    check_all_nodes();
    note($sformatf("read back %0d node records", trees * 63));
  endtask

  // ---------------------------------------------------------------------------
  // Tables kept through APB resets during leaf writes

  // Sweep the presetn fall from four pclk cycles before the setup edge of a leaf write to past its end. A write set
  // up at G2 or earlier has raised its request, one set up at G4 or later must not take effect, and G3 depends on
  // the synchronizer.
  task automatic review_apb_resets();
    int pending = 0;
    int early = 0;
    int either = 0;
    int completed = 0;
    int taken = 0;
    int kept = 0;
    logic [15:0] addr [36];
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint setup_edge;
    realtime setup_time;
    realtime offset;
    realtime fall;
    longint release_pedge;
    bit dropped;
    bit write_err;
    bit must_old;
    bit must_new;
    string kind;
    note("APB resets swept over leaf writes");
    for (int i = 0; i < 36 && !finished; i++) begin
      addr[i] = leaf_addr(i % trees, (7 * i + 3) % 64, (3 * i) % 8);
      old_value = shadow_value(addr[i]);
      new_value = old_value ^ ($urandom() | 32'h1);

      // the leaf write, set up at a known pclk edge
      setup_edge = pclk_edge + 6;
      setup_time = pclk_edge_time + 6 * PCLK_PS / 1000.0;
      side_write = 1;
      side_addr = addr[i];
      side_data = new_value;
      side_setup_at = setup_edge;
      side_abortable = 1;
      side_transfer();

      // presetn falls at an offset from that edge
      offset = -21.0 + 1.3 * i;
      fall = clear_of_edges(setup_time + offset);
      #(fall - $realtime);
      presetn = 1'b0;
      wait (side_done);
      dropped = side_dropped;
      write_err = side_err;
      must_old = 0;
      must_new = 0;
      if (!dropped) begin
        completed++;
        must_new = 1;
        kind = "write completed before the reset";
        if (write_err) error($sformatf("leaf write of %04h completed with pslverr around an APB reset", addr[i]));
      end else if (setup_edge <= apb_fall_edge + 2) begin
        pending++;
        kind = "reset while the write was pending";
      end else if (setup_edge >= apb_fall_edge + 4) begin
        early++;
        must_old = 1;
        kind = "reset before the setup edge";
      end else begin
        either++;
        kind = "write set up at G3";
      end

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
      end else if ((must_new && side_rdata != new_value) || (must_old && side_rdata != old_value)
                   || (side_rdata != new_value && side_rdata != old_value)) begin
        error($sformatf("%04h reads %08h after an APB reset %0.1f ns from the setup edge, old %08h new %08h, %s",
                        addr[i], side_rdata, offset, old_value, new_value, kind));
      end else if (dropped && side_rdata == new_value) begin
        taken++;
      end else if (dropped) begin
        kept++;
      end
      set_shadow(addr[i], side_rdata);
    end
    note($sformatf("APB reset with the write pending %0d times, before its setup edge %0d times, with it set up at G3 %0d times, after it completed %0d times",
                   pending, early, either, completed));
    note($sformatf("%0d dropped leaf writes took effect, %0d did not", taken, kept));
    if (pending == 0) error("no APB reset was taken while a leaf write was pending");

    // no other address changed
    check_all_nodes();
    for (int i = 0; i < trees * 512; i++) check_shadow(leaf_addr(i / 512, (i / 8) % 64, i % 8));
    note($sformatf("read back %0d node records and %0d leaf words", trees * 63, trees * 512));
    foreach (addr[i]) restore_entry(addr[i]);
  endtask

  // ---------------------------------------------------------------------------
  // BUSY after ENABLE is cleared

  // Clear ENABLE and make a table access set up four pclk cycles after that write completed, which is served
  task automatic disable_and_access(input string where, output logic err);
    longint done;
    string what;
    apb_write(CTRL_ADDR, 32'h0, 4'hF);
    done = xfer_done_pedge;
    harmless_access(done + 4, err, what);
    if (err) error($sformatf("%s set up four pclk cycles after ENABLE was cleared %s refused", what, where));
  endtask

  // Clear ENABLE while processed patches fill the pipeline, at shifted phases
  task automatic review_disable_full();
    int id;
    int refused = 0;
    int served = 0;
    longint stop;
    logic err;
    string what;
    note("ENABLE cleared in processed frames with the pipeline full, 8 phases");
    set_registers(6, 1);
    for (int k = 0; k < 8 && !finished; k++) begin
      place_generated(clk_edge + 40, 64, 6, 0, 0, id, stop);
      darken(frame_sof[id], stop);
      process_frame(id);
      run_frames(id, 1);
      wait_edge(frame_sof[id] + 70 + 3 * k);

      // table accesses before the write are refused
      for (int i = 0; i < 3; i++) begin
        harmless_access(-1, err, what);
        if (!err) error($sformatf("%s served in a processed frame before ENABLE was cleared", what));
        refused += err;
      end
      disable_and_access("in a processed frame", err);
      served += !err;
      if (xfer_done_cedge + 24 > frame_last_valid[id]) fatal("frame ended before the table access after ENABLE was cleared");
      apb_write(CTRL_ADDR, 32'h1, 4'hF);
      wait (schedule_done);
    end
    note($sformatf("%0d table accesses refused before ENABLE was cleared, %0d served four pclk cycles after it", refused,
                   served));
  endtask

  // Stop the source in a processed frame, check that the tables stay locked, and unlock them with ENABLE
  task automatic stopped_source(input string where);
    logic err;
    string what;
    longint stop;
    longint locked;
    for (int i = 0; i < 3; i++) begin
      wait_edge(stim_end + 100 + 1400 * i);
      harmless_access(-1, err, what);
      if (!err) error($sformatf("%s served %0d cycles after the source stopped %s", what, clk_edge - stim_end, where));
    end
    locked = clk_edge - stim_end;
    apb_check(STATUS_ADDR, BUSY_BIT, STATUS_MASK);
    disable_and_access($sformatf("with the source stopped %s", where), err);
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
    if (!err) note($sformatf("tables locked for %0d cycles after the source stopped, open four pclk cycles after ENABLE was cleared",
                             locked));

    // close the stopped frame with a vin_sof, which is a framing error
    stop = clk_edge + 20;
    stim[stop] = {1'b1, 1'b1, 1'b0, 10'd512};
    wait_edge(stop + 40);
    apb_check(STATUS_ADDR, ERR_FRAME_BIT, STATUS_MASK);
    apb_write(STATUS_ADDR, ERR_FRAME_BIT, 4'hF);
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
  endtask

  task automatic review_disable_stopped();
    int first_frame;
    int frames;
    int id;
    longint sof;
    longint stop;

    // cut the workload after sample 23 of line 17
    note("source stops in line 17 of a processed frame");
    set_registers(40, 1);
    sof = case_frames[0][63:32];
    place_case(clk_edge + 400, sof + 64 * 17 + 23, 1, first_frame, frames);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 0);
    stopped_source("in line 17");

    // stop a frame of zero luma just after the end of line 2
    note("source stops at the end of line 2 of a processed frame");
    set_registers(8, 1);
    id = new_frame();
    frame_sof[id] = clk_edge + 40;
    frame_height[id] = 8;
    process_frame(id);
    stop = generate_frame(frame_sof[id], 16, 3, 0, 0);
    darken(frame_sof[id], stop);
    if (derive_blocks(frame_sof[id], stop, id, 1) != 1) fatal("stopped frame not found");
    push_derived(1);
    wait_edge(sb_last_edge + 8);
    if (sb_queue.size() != 0) error($sformatf("%0d expected blocks never seen", sb_queue.size()));
    stopped_source("after line 2");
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
    review_busy_boundary();
    review_apb_resets();
    review_disable_full();
    review_disable_stopped();
    review_extra_line();
    review_lines_mid_frame();
    review_short_source();
  endtask
