// Aurichalcite-SR top-level testbench

module aurichalcite_sr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Bench sizes
  localparam int MAX_EDGES = 1 << 20;
  localparam int MAX_STREAM = 1 << 18;
  localparam int MAX_BLOCKS = 1 << 18;
  localparam int MAX_FRAMES = 512;
  localparam int ERROR_LIMIT = 5;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // Clocking of the bench
  localparam int PCLK_PS = 5000;
  localparam int CLK_LEAD_PS = 60;
  localparam int PCLK_LEAD_PS = 500;
  localparam real APB_DRIVE_NS = 1.0;
  localparam int APB_TIMEOUT = 200;
  localparam int LATENCY = 16;

  // Register map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] LINES_ADDR = 16'h000C;
  localparam logic [31:0] STATUS_MASK = 32'h0000_0701;
  localparam logic [31:0] BUSY_BIT = 32'h0000_0001;
  localparam logic [31:0] ERR_FRAME_BIT = 32'h0000_0400;
  localparam logic [31:0] NODE_MASK = 32'h0007_FFFF;
  localparam logic [31:0] LINES_RESET = 32'd2160;

  // Block kinds
  localparam int REAL = 0;
  localparam int TRAILING = 1;
  localparam int FLUSH = 2;

  // Detail checking of a frame
  localparam int MODE_ZERO = 0;
  localparam int MODE_EXACT = 1;

  // Scheduled APB actions
  localparam int ACT_WRITE = 0;
  localparam int ACT_READ = 1;
  localparam int ACT_STATUS = 2;
  localparam int ACT_BUSY_TABLES = 3;

  // Outcome of a transfer near a reset
  localparam int MUST_SERVE = 0;
  localparam int MUST_REFUSE = 1;
  localparam int EITHER = 2;

  // Core reset edges: G3 and G4, E5, R (the core's ready flag is held low for READY_DELAY cycles from E5),
  // and the first served edge from R and Q5
  localparam int ACTS_AT_G = 3;
  localparam int ACTS_LATE = 1;
  localparam int LEAVES_AT_E = 5;
  localparam int READY_DELAY = 31;
  localparam int SERVED_AFTER_E = 3;
  localparam int SERVED_AT_Q = 5;
  localparam int SERVED_LATE = 1;
  localparam int SERVED_EARLY = 1;

  // Device under test
  logic clk;
  logic rst_n;
  logic vin_valid;
  logic vin_sof;
  logic vin_eol;
  logic [9:0] vin_luma;
  logic dout_valid;
  logic dout_sof;
  logic dout_eol;
  logic [43:0] dout_detail;
  logic pclk;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [15:0] paddr;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [2:0] pprot;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  aurichalcite_sr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vin_valid   (vin_valid),
    .vin_sof     (vin_sof),
    .vin_eol     (vin_eol),
    .vin_luma    (vin_luma),
    .dout_valid  (dout_valid),
    .dout_sof    (dout_sof),
    .dout_eol    (dout_eol),
    .dout_detail (dout_detail),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name = "";
  int error_count = 0;
  bit fatal_posted = 0;
  string first_error = "";
  bit finished = 0;
  real watchdog_ns = 0.0;
  int trees = 0;

  function automatic void note(input string message);
    if (!finished) $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  function automatic void finish_fail();
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL %s: %s", test_name, first_error);
    $finish;
  endfunction

  // Every call is inlined by the simulator, so errors are only posted here and reported by one process
  string error_text[$];
  int error_posted = 0;

  event error_event;

  string error_scope = "";
  int error_limit = ERROR_LIMIT;

  function automatic void error(input string message);
    if (error_scope != "") message = {error_scope, ": ", message};
    error_text.push_back(message);
    error_posted++;
    -> error_event;
  endfunction

  function automatic void fatal(input string message);
    fatal_posted = 1;
    error(message);
  endfunction

  initial begin
    string message;
    forever begin
      while (error_posted == error_count && !fatal_posted) @(error_event);
      while (error_text.size() > 0) begin
        message = error_text.pop_front();
        error_count++;
        if (error_count == 1) first_error = message;
        if (!finished) $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
      if (error_count >= error_limit || fatal_posted) begin
        finish_fail();
        break;
      end
    end
  end

  function automatic void finish_pass();
    if (finished) return;
    if (error_posted != 0) begin
      finish_fail();
      return;
    end
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endfunction

  // Watchdog
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fatal($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // Clocks
  int clk_period_ps = 941;
  int clk_high_ps = 470;
  int pclk_phase_ps = 1730;
  bit clocks_on = 0;
  longint clk_edge = 0;
  realtime clk_edge_time = 0;
  longint pclk_edge = 0;
  realtime pclk_edge_time = 0;

  // Edges of the clock that times APB transfers, which is clk in test mode
  bit apb_on_clk = 0;
  real apb_drive_ns = APB_DRIVE_NS;
  logic apb_clock = 1'b0;
  longint apb_edge = 0;
  realtime apb_edge_time = 0;

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    drive_video();
    forever begin
      #((clk_period_ps - clk_high_ps - CLK_LEAD_PS) / 1000.0);
      sample_video();
      if (apb_on_clk) sample_apb();
      #(CLK_LEAD_PS / 1000.0);
      clk = 1'b1;
      clk_edge++;
      clk_edge_time = $realtime;
      note_clk_edge();
      if (apb_on_clk) note_apb_edge();
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      // Only the process that raises apb_clock may lower it, or a clk fall on a pclk rise swallows that APB edge
      if (apb_on_clk) apb_clock = 1'b0;
      drive_video();
    end
  end

  // Hold pclk still in test mode
  initial begin
    int phase_taken;
    int stretch;
    pclk = 1'b0;
    wait (clocks_on && !apb_on_clk);
    #(pclk_phase_ps / 1000.0);
    phase_taken = pclk_phase_ps;
    forever begin
      // Take a new phase by lengthening one low phase, so that no pclk cycle is ever short. The stretch is
      // worked out in a statement of its own, because inside the delay expression the simulator took the
      // difference as unsigned.
      stretch = ((pclk_phase_ps - phase_taken) % PCLK_PS + PCLK_PS) % PCLK_PS;
      phase_taken = pclk_phase_ps;
      #((PCLK_PS / 2 - PCLK_LEAD_PS + stretch) / 1000.0);
      sample_apb();
      #(PCLK_LEAD_PS / 1000.0);
      pclk = 1'b1;
      pclk_edge++;
      pclk_edge_time = $realtime;
      note_pclk_edge();
      note_apb_edge();
      #((PCLK_PS / 2) / 1000.0);
      pclk = 1'b0;
      apb_clock = 1'b0;
    end
  end

  // Reset tracking
  // Each reset edge is recorded as the index of the last clock edge before it. A clock edge at the same
  // instant counts as coming after it, and the synchronizer that takes such an edge late is allowed for.
  realtime core_fall_time = -1.0;
  realtime core_rise_time = 0.0;
  longint core_fall_edge = -NEVER;
  longint core_fall_pedge = -NEVER;
  longint core_rise_edge = NEVER;
  longint core_rise_pedge = NEVER;
  realtime e5_time = 0.0;
  bit e5_coincident = 0;
  bit pclk_counting = 0;
  int pedges_after_e5 = 0;
  longint ready_pedge = 0;
  longint first_pedge = 0;
  bit first_known = 1;
  longint apb_fall_edge = -NEVER;
  longint apb_release_edge = -1;

  function automatic longint edge_before(input longint count, input realtime last_time);
    if (count > 0 && last_time == $realtime) return count - 1;
    return count;
  endfunction

  function automatic void note_core_fall();
    core_fall_time = $realtime;
    core_fall_edge = edge_before(clk_edge, clk_edge_time);
    core_fall_pedge = edge_before(pclk_edge, pclk_edge_time);
    core_rise_edge = NEVER;
    pclk_counting = 0;
    first_known = 0;
  endfunction

  function automatic void note_apb_fall();
    apb_fall_edge = edge_before(apb_edge, apb_edge_time);
    apb_release_edge = NEVER;
  endfunction

  always @(negedge rst_n) note_core_fall();

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
    core_rise_edge = edge_before(clk_edge, clk_edge_time);
    core_rise_pedge = edge_before(pclk_edge, pclk_edge_time);
    pclk_counting = 0;
    first_known = 0;
  end

  always @(negedge presetn) note_apb_fall();

  // P5, or in test mode the first edge after the release
  always @(posedge presetn) apb_release_edge = edge_before(apb_edge, apb_edge_time) + (apb_on_clk ? 1 : 5);

  function automatic void note_clk_edge();
    // Expect blocks up to F2 and maybe at F3, because the reset acts at F3 or F4, or at F1 in test mode.
    // A block of F3 that did not leave is still queued at F4 and goes with the flush there.
    if (clk_edge == core_fall_edge + (apb_on_clk ? 1 : 4)) flush_scoreboard();
    if (rst_n && clk_edge == core_rise_edge + LEAVES_AT_E + READY_DELAY) begin
      e5_time = $realtime;
      e5_coincident = (pclk_edge > 0 && pclk_edge_time == $realtime);
      pclk_counting = 1;
      pedges_after_e5 = 0;
    end
  endfunction

  function automatic void note_pclk_edge();
    if (rst_n && pclk_counting && $realtime == e5_time) e5_coincident = 1;
    if (rst_n && pclk_counting && $realtime > e5_time) begin
      pedges_after_e5++;
      if (pedges_after_e5 == SERVED_AFTER_E) begin
        ready_pedge = pclk_edge;
        first_pedge = ready_pedge > core_rise_pedge + SERVED_AT_Q ? ready_pedge : core_rise_pedge + SERVED_AT_Q;
        first_known = 1;
        pclk_counting = 0;
      end
    end
  endfunction

  function automatic void note_apb_edge();
    apb_edge++;
    apb_edge_time = $realtime;
    apb_clock = 1'b1;
  endfunction

  // The APB side has taken its reset by this edge, at the third one after presetn fell at the latest
  function automatic bit apb_reset_taken(input longint n);
    if (apb_on_clk) return !presetn;
    return n >= apb_fall_edge + 3 && n <= apb_release_edge;
  endfunction

  // Move a reset edge clear of every clock edge, so that its order against them is defined
  function automatic realtime clear_of_edges(input realtime t);
    realtime p = clk_period_ps / 1000.0;
    realtime q = PCLK_PS / 1000.0;
    realtime a;
    realtime b;
    for (int i = 0; i < 16; i++) begin
      a = t - clk_edge_time;
      a = a - p * $floor(a / p);
      b = t - pclk_edge_time;
      b = b - q * $floor(b / q);
      if (a < 0.03 || a > p - 0.03 || b < 0.03 || b > q - 0.03 || (b > q - 0.53 && b < q - 0.47)) t = t + 0.071;
      else break;
    end
    return t;
  endfunction

  // Video stimulus, indexed by the clk edge that takes it
  logic [12:0] stim [0:MAX_EDGES-1];
  bit noise_on = 0;
  longint stim_end = 0;

  function automatic void drive_video();
    longint n = clk_edge + 1;
    logic [12:0] s = '0;
    if (n < MAX_EDGES) s = stim[n];
    vin_valid = s[12];
    if (s[12] || !noise_on) begin
      vin_sof = s[11];
      vin_eol = s[10];
      vin_luma = s[9:0];
    end else begin
      vin_sof = 1'($urandom());
      vin_eol = 1'($urandom());
      vin_luma = 10'($urandom());
    end
    if (n >= MAX_EDGES - 1) fatal("run is longer than the stimulus array");
  endfunction

  // Expected blocks
  typedef struct packed {
    longint load_edge;
    longint slot;
    longint last_real;
    int frame;
    int column;
    int row;
    int index;
    logic [1:0] kind;
    logic sof;
    logic eol;
    logic [43:0] detail;
  } block_t;

  block_t sb_queue[$];
  block_t derived[$];
  longint sb_last_edge = -1;
  longint blocks_checked = 0;
  longint blocks_dropped = 0;
  int max_latency = 0;
  int max_trailing_latency = 0;
  bit video_check_on = 0;

  // Frames
  int frame_count = 0;
  longint frame_sof [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_enable [MAX_FRAMES];
  int frame_err [MAX_FRAMES];
  int frame_mode [MAX_FRAMES];
  longint frame_cut_start [MAX_FRAMES];
  longint frame_cut_end [MAX_FRAMES];
  bit frame_zero_seen [MAX_FRAMES];
  int frame_expected [MAX_FRAMES];
  int frame_seen [MAX_FRAMES];
  longint frame_first_slot [MAX_FRAMES];
  longint frame_last_slot [MAX_FRAMES];
  longint frame_last_valid [MAX_FRAMES];
  int cut_pending[$];

  // Output rate
  longint run_length = 0;
  realtime run_start = 0.0;
  longint best_run = 0;
  realtime best_run_ns = 0.0;
  realtime last_block_time = 0.0;

  function automatic int new_frame();
    int id = frame_count;
    if (id >= MAX_FRAMES) begin
      fatal("too many frames");
      return 0;
    end
    frame_count++;
    frame_sof[id] = NEVER;
    frame_width[id] = 0;
    frame_height[id] = 0;
    frame_enable[id] = 0;
    frame_err[id] = 0;
    frame_mode[id] = MODE_ZERO;
    frame_cut_start[id] = NEVER;
    frame_cut_end[id] = NEVER;
    frame_zero_seen[id] = 0;
    frame_expected[id] = 0;
    frame_seen[id] = 0;
    frame_first_slot[id] = NEVER;
    frame_last_slot[id] = -1;
    frame_last_valid[id] = -1;
    return id;
  endfunction

  function automatic void push_block(input block_t b);
    if (b.load_edge <= sb_last_edge) fatal($sformatf("expected blocks out of order at edge %0d", b.load_edge));
    if (b.load_edge <= clk_edge) fatal($sformatf("expected block at edge %0d placed in the past", b.load_edge));
    sb_last_edge = b.load_edge;
    sb_queue.push_back(b);
    frame_expected[b.frame]++;
    if (b.slot < frame_first_slot[b.frame]) frame_first_slot[b.frame] = b.slot;
    if (b.slot > frame_last_slot[b.frame]) frame_last_slot[b.frame] = b.slot;
  endfunction

  function automatic void flush_scoreboard();
    while (sb_queue.size() > 0) begin
      void'(sb_queue.pop_front());
      blocks_dropped++;
    end
    if (sb_last_edge < clk_edge) sb_last_edge = clk_edge;
  endfunction

  function automatic string block_name(input block_t b);
    if (b.column >= 0) return $sformatf("frame %0d block (%0d, %0d) slot %0d", b.frame, b.column, b.row, b.slot);
    return $sformatf("frame %0d expected block %0d slot %0d", b.frame, b.index, b.slot);
  endfunction

  function automatic void check_detail(input block_t b);
    int f = b.frame;
    logic [43:0] seen = dout_detail;
    if (frame_mode[f] == MODE_ZERO) begin
      if (seen != '0) error($sformatf("%s: detail %h, expected 0 (frame not processed)", block_name(b), seen));
      return;
    end
    if (b.slot <= frame_cut_start[f]) begin
      if (seen != b.detail) error($sformatf("%s: detail %h, expected %h", block_name(b), seen, b.detail));
    end else if (b.slot > frame_cut_end[f]) begin
      if (seen != '0) error($sformatf("%s: detail %h after ENABLE was cleared, expected 0", block_name(b), seen));
    end else if (frame_zero_seen[f]) begin
      if (seen != '0) error($sformatf("%s: detail %h after a zero block of the same cut frame", block_name(b), seen));
    end else if (seen != b.detail) begin
      if (seen == '0) frame_zero_seen[f] = 1;
      else error($sformatf("%s: detail %h while ENABLE was cleared, expected %h or 0", block_name(b), seen, b.detail));
    end
  endfunction

  function automatic void check_block(input block_t b);
    longint c = clk_edge;
    if (c - b.slot > max_latency) max_latency = int'(c - b.slot);
    if (b.kind == TRAILING && c - b.last_real > max_trailing_latency) max_trailing_latency = int'(c - b.last_real);
    if (c != b.load_edge) error($sformatf("%s loaded at edge %0d, expected at edge %0d", block_name(b), c, b.load_edge));
    if (dout_sof !== b.sof || dout_eol !== b.eol)
      error($sformatf("%s: flags sof %b eol %b, expected %b %b", block_name(b), dout_sof, dout_eol, b.sof, b.eol));
    check_detail(b);
    frame_seen[b.frame]++;
    blocks_checked++;
  endfunction

  // Output sampling just before each clk edge
  function automatic void sample_video();
    block_t b;
    if (!video_check_on) return;
    if (!dout_valid && (dout_sof || dout_eol)) error($sformatf("flags set without dout_valid after edge %0d", clk_edge));
    if (dout_valid) begin
      if (run_length == 0) run_start = clk_edge_time;
      run_length++;
      last_block_time = clk_edge_time;
      if (sb_queue.size() == 0) error($sformatf("unexpected block loaded at edge %0d", clk_edge));
      else begin
        b = sb_queue.pop_front();
        check_block(b);
      end
    end else if (run_length > 0) begin
      if (run_length > best_run) begin
        best_run = run_length;
        best_run_ns = clk_edge_time - run_start;
      end
      run_length = 0;
    end

    while (sb_queue.size() > 0 && sb_queue[0].load_edge < clk_edge) begin
      b = sb_queue.pop_front();
      error($sformatf("%s missing, expected at edge %0d", block_name(b), b.load_edge));
    end
  endfunction

  // Track ENABLE cleared by a transfer, after which patches of frames in progress may be unprocessed
  function automatic void cut_begin(input longint start_edge);
    for (int f = 0; f < frame_count; f++) begin
      if (frame_mode[f] == MODE_EXACT && frame_cut_start[f] == NEVER && frame_seen[f] < frame_expected[f]) begin
        frame_cut_start[f] = start_edge;
        cut_pending.push_back(f);
      end
    end
  endfunction

  function automatic void cut_finish(input longint done_edge, input bit took_effect);
    foreach (cut_pending[i]) begin
      int f = cut_pending[i];
      if (!took_effect || frame_sof[f] > done_edge) frame_cut_start[f] = NEVER;
      else frame_cut_end[f] = done_edge;
    end
    cut_pending.delete();
  endfunction

  // APB sampling just before each pclk edge
  logic s_pready = 0;
  logic s_pslverr = 0;
  logic [31:0] s_prdata = '0;
  bit apb_monitor_on = 0;

  // Hold the APB outputs at 0 from the fourth pclk edge after presetn falls up to P5, because a late
  // synchronizer may pass the reset on only at the third. In test mode the reset acts at once.
  function automatic bit apb_outputs_held(input longint n);
    if (apb_on_clk) return !presetn || n <= apb_release_edge;
    return n >= apb_fall_edge + 4 && n <= apb_release_edge;
  endfunction

  function automatic void sample_apb();
    s_pready = pready;
    s_pslverr = pslverr;
    s_prdata = prdata;
    if (!apb_monitor_on) return;
    if (apb_outputs_held(apb_edge + 1)) begin
      if (pready || pslverr || prdata != '0) error($sformatf("pready, pslverr or prdata not 0 before APB edge %0d in an APB reset", apb_edge + 1));
    end else begin
      if (pready && !(psel && penable)) error($sformatf("pready high outside an access phase before APB edge %0d", apb_edge + 1));
      if (pslverr && !pready) error("pslverr without pready");
    end
  endfunction

  // Shadow of the registers and tables
  logic [31:0] shadow_node [0:255];
  logic [31:0] shadow_leaf [0:2047];
  bit node_known [0:255];
  bit leaf_known [0:2047];
  logic [31:0] shadow_ctrl = '0;
  logic [31:0] shadow_lines = LINES_RESET;

  function automatic logic [15:0] node_addr(input int t, input int n);
    return 16'(32'h1000 + 32'h100 * t + 4 * n);
  endfunction

  function automatic logic [15:0] leaf_addr(input int t, input int l, input int w);
    return 16'(32'h4000 + 32'h800 * t + 32'h20 * l + 4 * w);
  endfunction

  function automatic int node_index(input logic [15:0] addr);
    int offset = int'(addr) - 32'h1000;
    if (offset < 0 || offset >= 32'h100 * trees || addr[7:2] == 6'd63) return -1;
    return (offset >> 8) * 64 + int'(addr[7:2]);
  endfunction

  function automatic int leaf_index(input logic [15:0] addr);
    int offset = int'(addr) - 32'h4000;
    if (offset < 0 || offset >= 32'h800 * trees) return -1;
    return offset >> 2;
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] result = old;
    for (int i = 0; i < 4; i++) begin
      if (strb[i]) result[8*i +: 8] = data[8*i +: 8];
    end
    return result;
  endfunction

  function automatic void note_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int i;
    logic [15:0] word = {addr[15:2], 2'b00};
    if (word == CTRL_ADDR) shadow_ctrl = merge(shadow_ctrl, data, strb) & 32'h1;
    if (word == LINES_ADDR) shadow_lines = merge(shadow_lines, data, strb) & 32'h1FFF;
    i = node_index(word);
    if (i >= 0) begin
      if (strb == 4'hF) node_known[i] = 1;
      shadow_node[i] = merge(shadow_node[i], data, strb) & NODE_MASK;
    end
    i = leaf_index(word);
    if (i >= 0) begin
      if (strb == 4'hF) leaf_known[i] = 1;
      shadow_leaf[i] = merge(shadow_leaf[i], data, strb);
    end
  endfunction

  function automatic bit shadow_known(input logic [15:0] addr);
    int i = node_index(addr);
    if (i >= 0) return node_known[i];
    i = leaf_index(addr);
    if (i >= 0) return leaf_known[i];
    return 0;
  endfunction

  function automatic logic [31:0] shadow_value(input logic [15:0] addr);
    int i = node_index(addr);
    if (i >= 0) return shadow_node[i];
    i = leaf_index(addr);
    if (i >= 0) return shadow_leaf[i];
    return '0;
  endfunction

  function automatic void set_shadow(input logic [15:0] addr, input logic [31:0] value);
    int i = node_index(addr);
    if (i >= 0) begin
      shadow_node[i] = value;
      node_known[i] = 1;
    end
    i = leaf_index(addr);
    if (i >= 0) begin
      shadow_leaf[i] = value;
      leaf_known[i] = 1;
    end
  endfunction

  // APB master
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_SERVED = 1;
  localparam int EXPECT_REFUSED = 2;

  typedef struct packed {
    logic write;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0] strb;
    longint setup_at;
    logic abortable;
    logic [1:0] expect_mode;
    logic check_data;
    logic from_shadow;
    logic [31:0] want;
    logic [31:0] mask;
  } apb_request_t;

  apb_request_t apb_requests[$];
  event apb_request_event;
  event apb_response_event;
  int request_count = 0;
  int response_count = 0;
  logic [31:0] rsp_rdata = '0;
  logic rsp_err = 0;
  bit rsp_dropped = 0;
  realtime apb_drive_time = -1.0;
  bit xfer_setup_seen = 0;
  longint xfer_setup_pedge = 0;
  realtime xfer_setup_time = 0.0;
  longint xfer_done_pedge = 0;
  int xfer_wait_states = 0;
  longint xfer_done_cedge = 0;
  realtime xfer_done_time = 0.0;
  longint apb_count = 0;
  bit hang_fatal = 1;

  function automatic void apb_idle_bus();
    psel = 1'b0;
    penable = 1'b0;
    if (noise_on) begin
      pwrite = 1'($urandom());
      paddr = 16'($urandom());
      pwdata = $urandom();
      pstrb = 4'($urandom());
      pprot = 3'($urandom());
    end
  endfunction

  function automatic void judge_response(input apb_request_t r);
    string what = $sformatf("read of %04h", r.addr);
    logic [31:0] want = r.from_shadow ? shadow_value(r.addr) : r.want;
    if (r.write) what = $sformatf("write of %08h to %04h", r.wdata, r.addr);
    if (rsp_dropped) return;
    if (r.expect_mode == 2'(EXPECT_SERVED) && rsp_err) error($sformatf("%s ended with pslverr", what));
    if (r.expect_mode == 2'(EXPECT_REFUSED) && !rsp_err) error($sformatf("%s was served, expected pslverr", what));
    if (r.from_shadow && !shadow_known(r.addr)) error($sformatf("bench has no shadow value for %04h", r.addr));
    if (r.check_data && !rsp_err && (rsp_rdata & r.mask) != (want & r.mask))
      error($sformatf("%s gave %08h, expected %08h (mask %08h)", what, rsp_rdata, want, r.mask));
    if (r.write && r.expect_mode == 2'(EXPECT_SERVED) && !rsp_err) note_write(r.addr, r.wdata, r.strb);
  endfunction

  // Run every transfer in one server process, which keeps its code out of the inlined call sites
  initial begin
    apb_request_t r;
    int waited;
    longint last_edge;
    bit clears_enable;
    forever begin
      while (request_count == response_count) @(apb_request_event);
      r = apb_requests.pop_front();
      waited = 0;
      rsp_rdata = '0;
      rsp_err = 1'b0;
      rsp_dropped = 0;

      // reach the drive point before the setup edge
      if (r.setup_at >= 0) begin
        while (apb_edge < r.setup_at - 1) @(posedge apb_clock);
        if (apb_edge != r.setup_at - 1 || $realtime > apb_edge_time + apb_drive_ns)
          fatal($sformatf("bench too late for a setup phase at APB edge %0d", r.setup_at));
        else #(apb_edge_time + apb_drive_ns - $realtime);
      end else if ($realtime != apb_drive_time) begin
        if ($realtime > apb_edge_time + apb_drive_ns) @(posedge apb_clock);
        #(apb_edge_time + apb_drive_ns - $realtime);
      end

      // setup phase
      psel = 1'b1;
      penable = 1'b0;
      pwrite = r.write;
      paddr = r.addr;
      pwdata = r.write ? r.wdata : $urandom();
      pstrb = r.write ? r.strb : 4'h0;
      pprot = 3'($urandom());
      last_edge = apb_edge;
      @(posedge apb_clock);
      if (apb_edge != last_edge + 1) fatal($sformatf("bench skipped APB edge %0d in a setup phase", last_edge + 1));
      xfer_setup_pedge = apb_edge;
      xfer_setup_time = $realtime;
      xfer_setup_seen = 1;
      clears_enable = r.write && r.addr[15:2] == CTRL_ADDR[15:2] && r.strb[0] && !r.wdata[0];
      if (clears_enable) cut_begin(clk_edge);

      // access phase
      #(apb_drive_ns);
      penable = 1'b1;
      forever begin
        last_edge = apb_edge;
        @(posedge apb_clock);
        if (apb_edge != last_edge + 1) fatal($sformatf("bench skipped APB edge %0d in an access phase", last_edge + 1));
        if (s_pready) break;
        if (r.abortable && apb_reset_taken(apb_edge)) begin
          rsp_dropped = 1;
          break;
        end
        waited++;
        // A run that recovers from a hang gives the transfer up and goes on
        if (waited > APB_TIMEOUT) begin
          if (hang_fatal) fatal($sformatf("APB transfer to %04h hangs (no pready after %0d cycles)", r.addr, waited));
          else error($sformatf("APB transfer to %04h hangs (no pready after %0d cycles)", r.addr, waited));
          break;
        end
      end
      xfer_wait_states = waited;
      xfer_done_pedge = apb_edge;
      xfer_done_cedge = clk_edge;
      xfer_done_time = $realtime;
      if (!rsp_dropped) begin
        rsp_rdata = s_prdata;
        rsp_err = s_pslverr;
        if ((r.write || rsp_err) && rsp_rdata != '0)
          error($sformatf("prdata %h not 0 for a write or an error, address %04h", rsp_rdata, r.addr));
      end
      if (clears_enable) cut_finish(clk_edge, !rsp_dropped && !rsp_err);
      judge_response(r);
      apb_count++;

      #(apb_drive_ns);
      apb_idle_bus();
      apb_drive_time = $realtime;
      response_count++;
      -> apb_response_event;
    end
  end

  function automatic apb_request_t request(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                           input logic [3:0] strb, input int expect_mode);
    apb_request_t r;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.strb = strb;
    r.setup_at = -1;
    r.abortable = 0;
    r.expect_mode = 2'(expect_mode);
    r.check_data = 0;
    r.from_shadow = 0;
    r.want = '0;
    r.mask = '0;
    return r;
  endfunction

  task automatic apb_run(input apb_request_t r);
    int token;
    apb_requests.push_back(r);
    request_count++;
    token = request_count;
    -> apb_request_event;
    while (response_count < token) @(apb_response_event);
  endtask

  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                     input longint setup_at, input bit abortable,
                     output logic [31:0] rdata, output logic err, output bit dropped);
    apb_request_t r = request(write, addr, wdata, strb, EXPECT_ANY);
    r.setup_at = setup_at;
    r.abortable = abortable;
    apb_run(r);
    rdata = rsp_rdata;
    err = rsp_err;
    dropped = rsp_dropped;
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    apb_run(request(1, addr, data, strb, EXPECT_SERVED));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    apb_run(request(0, addr, '0, 4'h0, EXPECT_SERVED));
    data = rsp_rdata;
  endtask

  task automatic apb_check(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask);
    apb_request_t r = request(0, addr, '0, 4'h0, EXPECT_SERVED);
    r.check_data = 1;
    r.want = want;
    r.mask = mask;
    apb_run(r);
  endtask

  task automatic apb_refused(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    apb_run(request(write, addr, data, strb, EXPECT_REFUSED));
  endtask

  task automatic check_shadow(input logic [15:0] addr);
    apb_request_t r = request(0, addr, '0, 4'h0, EXPECT_SERVED);
    r.check_data = 1;
    r.from_shadow = 1;
    r.mask = '1;
    apb_run(r);
  endtask

  // Waiting
  task automatic wait_edge(input longint n);
    while (clk_edge < n) @(posedge clk);
  endtask

  task automatic wait_clk(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Test vectors
  string case_root = "tests/cases";
  string case_name = "";
  logic [31:0] case_info [0:7];
  logic [31:0] case_nodes [0:251];
  logic [31:0] case_leaves [0:2047];
  logic [15:0] case_stream [0:MAX_STREAM-1];
  logic [79:0] case_expected [0:MAX_BLOCKS-1];
  logic [63:0] case_frames [0:MAX_FRAMES-1];

  function automatic int count_lines(input string path);
    int fd;
    int n = 0;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) return -1;
    while ($fgets(line, fd) > 0) n++;
    $fclose(fd);
    return n;
  endfunction

  function automatic void need_lines(input string path, input int want);
    int n = count_lines(path);
    if (n < 0) fatal($sformatf("cannot read %s", path));
    else if (n != want) fatal($sformatf("%s has %0d lines, expected %0d", path, n, want));
  endfunction

  task automatic load_case(input string name);
    string dir = $sformatf("%s/%s/n%0d", case_root, name, trees);
    case_name = name;
    need_lines({dir, "/info.hex"}, 8);
    $readmemh({dir, "/info.hex"}, case_info);
    if (case_info[0] > MAX_STREAM || case_info[1] > MAX_BLOCKS || case_info[2] > MAX_FRAMES || case_info[2] == 0)
      fatal($sformatf("case %s is larger than the bench arrays", name));
    need_lines({dir, "/nodes.hex"}, trees * 63);
    need_lines({dir, "/leaves.hex"}, trees * 512);
    need_lines({dir, "/stream.hex"}, int'(case_info[0]));
    need_lines({dir, "/expected.hex"}, int'(case_info[1]));
    need_lines({dir, "/frames.hex"}, int'(case_info[2]));
    $readmemh({dir, "/nodes.hex"}, case_nodes);
    $readmemh({dir, "/leaves.hex"}, case_leaves);
    $readmemh({dir, "/stream.hex"}, case_stream);
    $readmemh({dir, "/expected.hex"}, case_expected);
    $readmemh({dir, "/frames.hex"}, case_frames);
    note($sformatf("case %s: %0d stream cycles, %0d blocks, %0d frames, seed %0d",
                   dir, case_info[0], case_info[1], case_info[2], case_info[4]));
  endtask

  // Tables
  task automatic load_tables();
    int t;
    int i;
    note($sformatf("writing %0d node records and %0d leaf words", trees * 63, trees * 512));
    for (t = 0; t < trees; t++) begin
      for (int n = 0; n < 63; n++) apb_write(node_addr(t, n), case_nodes[t * 63 + n], 4'hF);
    end
    for (i = 0; i < trees * 512; i++) apb_write(leaf_addr(i / 512, (i / 8) % 64, i % 8), case_leaves[i], 4'hF);
    spot_check(16);
  endtask

  task automatic spot_check(input int count);
    check_shadow(node_addr(0, 0));
    check_shadow(node_addr(trees - 1, 62));
    check_shadow(leaf_addr(0, 0, 0));
    check_shadow(leaf_addr(trees - 1, 63, 7));
    for (int k = 0; k < count; k++) begin
      if (k % 2 == 0) check_shadow(node_addr($urandom_range(trees - 1, 0), $urandom_range(62, 0)));
      else check_shadow(leaf_addr($urandom_range(trees - 1, 0), $urandom_range(63, 0), $urandom_range(7, 0)));
    end
    note($sformatf("read back %0d table entries", count + 4));
  endtask

  task automatic check_all_nodes();
    for (int t = 0; t < trees; t++) begin
      for (int n = 0; n < 63; n++) check_shadow(node_addr(t, n));
    end
  endtask

  task automatic check_leaf(input int t, input int l);
    for (int w = 0; w < 8; w++) check_shadow(leaf_addr(t, l, w));
  endtask

  task automatic restore_entry(input logic [15:0] addr);
    int i = node_index(addr);
    logic [31:0] value;
    if (i >= 0) value = case_nodes[(i / 64) * 63 + i % 64];
    else value = case_leaves[leaf_index(addr)];
    apb_write(addr, value, 4'hF);
  endtask

  // Derive the slots of well-formed frames from the stimulus
  function automatic void derive_push(input longint slot, input longint last_real, input int column, input int row,
                                      input int kind, input bit sof, input bit eol, input int frame);
    block_t b;
    b.load_edge = slot + LATENCY;
    b.slot = slot;
    b.last_real = last_real;
    b.frame = frame;
    b.column = column;
    b.row = row;
    b.index = -1;
    b.kind = 2'(kind);
    b.sof = sof;
    b.eol = eol;
    b.detail = '0;
    derived.push_back(b);
  endfunction

  function automatic int derive_blocks(input longint start, input longint stop, input int first_frame, input int frames);
    int f = first_frame - 1;
    bit open = 0;
    int x = 0;
    int y = 0;
    int width = 0;
    int height = 0;
    logic [12:0] s;
    derived.delete();
    for (longint n = start; n < stop; n++) begin
      s = stim[n];
      if (!s[12]) continue;
      if (s[11]) begin
        if (open) begin
          fatal($sformatf("vin_sof inside a frame at edge %0d of a stream meant to be well formed", n));
          return 0;
        end
        f++;
        if (f >= first_frame + frames) begin
          fatal("stream holds more frames than listed");
          return 0;
        end
        if (frame_sof[f] != n) begin
          fatal($sformatf("frame %0d starts at edge %0d, listed at %0d", f, n, frame_sof[f]));
          return 0;
        end
        open = 1;
        x = 0;
        y = 0;
        width = 0;
        height = frame_height[f];
      end
      if (!open) continue;
      frame_last_valid[f] = n;
      if (y >= 1 && x >= 1) derive_push(n, n, x - 1, y - 1, REAL, x == 1 && y == 1, 0, f);
      if (s[10]) begin
        if (y == 0) begin
          width = x + 1;
          frame_width[f] = width;
        end else if (x + 1 != width) begin
          fatal($sformatf("line %0d of frame %0d has %0d samples, not %0d", y, f, x + 1, width));
          return 0;
        end
        if (y >= 1) derive_push(n + 1, n, width - 1, y - 1, TRAILING, 0, 1, f);
        if (y == height - 1) begin
          for (int i = 0; i < width - 1; i++) derive_push(n + 2 + i, -1, i, height - 1, FLUSH, height == 1 && i == 0, 0, f);
          derive_push(n + 1 + width, -1, width - 1, height - 1, FLUSH, 0, 1, f);
          open = 0;
        end
        x = 0;
        y++;
      end else begin
        x++;
      end
    end
    return f - first_frame + 1;
  endfunction

  function automatic void push_derived(input bit zero);
    foreach (derived[i]) begin
      block_t b = derived[i];
      if (zero) b.detail = '0;
      push_block(b);
    end
  endfunction

  // Generated frames for runs that check counts, flags and zero detail
  function automatic longint generate_frame(input longint start, input int width, input int height,
                                            input int gap_percent, input int hblank);
    longint n = start;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        while (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
          stim[n] = '0;
          n++;
        end
        stim[n] = {1'b1, x == 0 && y == 0, x == width - 1, 10'($urandom())};
        n++;
      end
      if (y < height - 1) begin
        for (int i = 0; i < hblank; i++) begin
          stim[n] = '0;
          n++;
        end
      end
    end
    if (n > stim_end) stim_end = n;
    return n;
  endfunction

  // Place a generated frame and return the edge after its last sample
  task automatic place_generated(input longint start, input int width, input int height, input int gap_percent,
                                 input int hblank, output int id, output longint stop);
    if (start <= clk_edge + 2) fatal("generated frame placed in the past");
    id = new_frame();
    frame_sof[id] = start;
    frame_height[id] = height;
    frame_mode[id] = MODE_ZERO;
    stop = generate_frame(start, width, height, gap_percent, hblank);
    if (derive_blocks(start, stop, id, 1) != 1) fatal("generated frame not found");
    push_derived(1);
  endtask

  // Place the loaded case at base, cut short after count stream cycles if count is set
  task automatic place_case(input longint base, input longint count, input bit use_derive,
                            output int first_frame, output int frames);
    longint n_stream = case_info[0];
    longint slot;
    int n;
    int f;
    block_t b;
    logic [79:0] e;
    if (count < 0 || count > n_stream) count = n_stream;
    if (base <= clk_edge + 2) fatal("case placed in the past");
    if (base + count + 16384 >= MAX_EDGES) fatal("case does not fit the stimulus array");
    for (longint i = 0; i < count; i++) stim[base + i] = case_stream[i][12:0];
    if (base + count > stim_end) stim_end = base + count;

    // frames of the case
    first_frame = frame_count;
    frames = 0;
    for (int k = 0; k < int'(case_info[2]); k++) begin
      logic [63:0] fr = case_frames[k];
      if (longint'(fr[63:32]) >= count) break;
      f = new_frame();
      frame_sof[f] = base + fr[63:32];
      frame_height[f] = int'(fr[18:6]);
      frame_enable[f] = int'(fr[5]);
      frame_err[f] = int'(fr[2:0]);
      frame_mode[f] = fr[5] ? MODE_EXACT : MODE_ZERO;
      frames++;
    end
    for (f = first_frame; f < first_frame + frames; f++) begin
      longint next = (f + 1 < first_frame + frames) ? frame_sof[f + 1] : base + count;
      for (longint i = frame_sof[f]; i < next; i++) begin
        if (stim[i][12]) frame_last_valid[f] = i;
      end
    end

    // expected blocks
    if (use_derive) begin
      if (derive_blocks(base, base + count, first_frame, frames) != frames) fatal("frames of the case not all found");
      n = derived.size();
      if (count == n_stream && n != int'(case_info[1]))
        error($sformatf("slot rules give %0d blocks, the vectors hold %0d", n, case_info[1]));
      for (int i = 0; i < n && i < int'(case_info[1]); i++) begin
        e = case_expected[i];
        b = derived[i];
        if (base + longint'(e[79:48]) != b.load_edge || e[45] != b.sof || e[44] != b.eol)
          error($sformatf("vectors and slot rules disagree at block %0d: edge %0d sof %b eol %b against %s sof %b eol %b",
                          i, e[79:48], e[45], e[44], block_name(b), b.sof, b.eol));
        b.detail = e[43:0];
        b.index = i;
        push_block(b);
      end
    end else begin
      for (int i = 0; i < int'(case_info[1]); i++) begin
        e = case_expected[i];
        slot = base + longint'(e[79:48]) - LATENCY;
        if (slot >= base + count) break;
        f = -1;
        for (int k = first_frame; k < first_frame + frames; k++) begin
          if (frame_sof[k] < slot) f = k;
        end
        if (f < 0) fatal($sformatf("expected block %0d comes before every frame", i));
        b.load_edge = slot + LATENCY;
        b.slot = slot;
        b.last_real = -1;
        b.frame = f;
        b.column = -1;
        b.row = -1;
        b.index = i;
        b.kind = 2'(REAL);
        b.sof = e[45];
        b.eol = e[44];
        b.detail = e[43:0];
        push_block(b);
      end
    end
    note($sformatf("placed %0d stream cycles of %s at edge %0d with %0d frames", count, case_name, base, frames));
  endtask

  // Scheduled APB actions during a stream
  typedef struct packed {
    longint earliest;
    longint deadline;
    int kind;
    int frame;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic expect_err;
    logic late_ok;
  } action_t;

  action_t actions[$];
  int pending_err = 0;
  int err_next_frame = 0;

  function automatic void add_action(input longint earliest, input longint deadline, input int kind, input int frame,
                                     input logic [15:0] addr, input logic [31:0] data, input logic [31:0] mask,
                                     input bit expect_err, input bit late_ok);
    action_t a;
    a.earliest = earliest;
    a.deadline = deadline;
    a.kind = kind;
    a.frame = frame;
    a.addr = addr;
    a.data = data;
    a.mask = mask;
    a.expect_err = expect_err;
    a.late_ok = late_ok;
    actions.push_back(a);
  endfunction

  task automatic status_check(input int upto_frame);
    logic [31:0] data;
    while (err_next_frame <= upto_frame) begin
      pending_err |= frame_err[err_next_frame];
      err_next_frame++;
    end
    apb_read(STATUS_ADDR, data);
    if ((data & STATUS_MASK) != 32'(pending_err) << 8)
      error($sformatf("STATUS %08h after frame %0d, expected error bits %03b and BUSY 0", data, upto_frame, 3'(pending_err)));
    if ((data & ~STATUS_MASK) != '0) error($sformatf("STATUS %08h has bits set outside its fields", data));
    if (data[10:8] != 3'b000) begin
      apb_write(STATUS_ADDR, {21'h0, data[10:8], 8'h00}, 4'hF);
      apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
    end
    note($sformatf("STATUS after frame %0d: %08h", upto_frame, data));
    pending_err = 0;
  endtask

  task automatic busy_table_access();
    logic [31:0] data;
    apb_refused(1, node_addr(0, 0), ~shadow_node[0], 4'hF);
    apb_refused(0, node_addr(0, 0), '0, 4'h0);
    apb_refused(1, leaf_addr(trees - 1, 5, 3), ~shadow_leaf[(trees - 1) * 512 + 5 * 8 + 3], 4'hF);
    apb_refused(0, leaf_addr(trees - 1, 5, 3), '0, 4'h0);
    apb_read(STATUS_ADDR, data);
    if (!data[0]) error("BUSY low while a processed frame runs");
    note("table accesses refused while BUSY");
  endtask

  task automatic run_action(input action_t a);
    logic [31:0] rdata;
    logic err;
    bit dropped;
    case (a.kind)
      ACT_WRITE: begin
        apb(1, a.addr, a.data, 4'hF, -1, 0, rdata, err, dropped);
        if (err != a.expect_err) error($sformatf("scheduled write of %08h to %04h: pslverr %b", a.data, a.addr, err));
        if (!err) note_write(a.addr, a.data, 4'hF);
        if (a.deadline >= 0 && xfer_done_cedge > a.deadline) begin
          if (!a.late_ok) error($sformatf("write of %04h for frame %0d completed at edge %0d, after its deadline %0d",
                                          a.addr, a.frame, xfer_done_cedge, a.deadline));
          else if (xfer_done_cedge >= frame_first_slot[a.frame])
            error($sformatf("ENABLE write for frame %0d completed after its first slot", a.frame));
        end
      end
      ACT_READ: begin
        apb(0, a.addr, '0, 4'h0, -1, 0, rdata, err, dropped);
        if (err != a.expect_err) error($sformatf("scheduled read of %04h: pslverr %b", a.addr, err));
        else if (!err && (rdata & a.mask) != (a.data & a.mask))
          error($sformatf("scheduled read of %04h gave %08h, expected %08h (mask %08h)", a.addr, rdata, a.data, a.mask));
      end
      ACT_STATUS: status_check(a.frame);
      ACT_BUSY_TABLES: busy_table_access();
      default: fatal("unknown action");
    endcase
  endtask

  // Run the register schedule of the placed frames and the actions added by the test
  task automatic run_schedule(input int first_frame, input int frames, input bit late_disable, input bit status_each,
                              input bit final_status);
    int en = int'(shadow_ctrl[0]);
    int lines = int'(shadow_lines);
    longint prev_sof = clk_edge;
    longint earliest;
    longint next_sof;
    longint stop;
    action_t sorted[$];
    action_t a;
    int j;

    // register writes and STATUS checks of every frame
    for (int f = first_frame; f < first_frame + frames; f++) begin
      longint sof = frame_sof[f];
      if (frame_height[f] != lines) begin
        earliest = prev_sof + 2 > sof - 300 ? prev_sof + 2 : sof - 300;
        add_action(earliest, sof - 4, ACT_WRITE, f, LINES_ADDR, 32'(frame_height[f]), '1, 0, 0);
        lines = frame_height[f];
      end
      if (frame_enable[f] != en) begin
        earliest = prev_sof + 2 > sof - 300 ? prev_sof + 2 : sof - 300;
        if (!frame_enable[f] && f > first_frame && frame_last_slot[f - 1] + 2 > earliest) earliest = frame_last_slot[f - 1] + 2;
        add_action(earliest, sof - 4, ACT_WRITE, f, CTRL_ADDR, 32'(frame_enable[f]), '1, 0, late_disable && !frame_enable[f]);
        en = frame_enable[f];
      end
      if (status_each) begin
        next_sof = (f + 1 < first_frame + frames) ? frame_sof[f + 1] : NEVER;
        earliest = frame_last_valid[f] > frame_last_slot[f] + LATENCY ? frame_last_valid[f] : frame_last_slot[f] + LATENCY;
        earliest = earliest + 24;
        if (earliest + 260 <= next_sof) add_action(earliest, next_sof - 4, ACT_STATUS, f, '0, '0, '0, 0, 0);
      end
      prev_sof = sof;
    end

    // stable sort by start edge
    while (actions.size() > 0) begin
      a = actions.pop_front();
      j = sorted.size();
      while (j > 0 && sorted[j - 1].earliest > a.earliest) j--;
      sorted.insert(j, a);
    end
    foreach (sorted[i]) begin
      wait_edge(sorted[i].earliest);
      run_action(sorted[i]);
    end

    // drain
    stop = stim_end;
    if (sb_last_edge + 1 > stop) stop = sb_last_edge + 1;
    wait_edge(stop + 8);
    if (sb_queue.size() != 0) error($sformatf("%0d expected blocks never seen", sb_queue.size()));
    for (int f = first_frame; f < first_frame + frames; f++) begin
      if (frame_seen[f] != frame_expected[f])
        error($sformatf("frame %0d gave %0d blocks, expected %0d", f, frame_seen[f], frame_expected[f]));
      if (frame_width[f] == 0) note($sformatf("frame %0d: %0d lines set, %0d blocks", f, frame_height[f], frame_seen[f]));
      else if (frame_mode[f] == MODE_EXACT) note($sformatf("frame %0d: %0d x %0d, processed, %0d blocks", f, frame_width[f], frame_height[f], frame_seen[f]));
      else note($sformatf("frame %0d: %0d x %0d, not processed, %0d blocks", f, frame_width[f], frame_height[f], frame_seen[f]));
    end
    if (final_status) status_check(first_frame + frames - 1);
  endtask

  task automatic replay(input longint delay, input bit use_derive, input bit status_each);
    int first_frame;
    int frames;
    place_case(clk_edge + delay, -1, use_derive, first_frame, frames);
    err_next_frame = first_frame;
    pending_err = 0;
    run_schedule(first_frame, frames, 0, status_each, 1);
  endtask

  // Start the clocks with both resets asserted
  task automatic start_bench();
    real period_ns = 0.941;
    for (int i = 0; i < MAX_EDGES; i++) stim[i] = '0;
    for (int i = 0; i < 256; i++) begin
      shadow_node[i] = '0;
      node_known[i] = 0;
    end
    for (int i = 0; i < 2048; i++) begin
      shadow_leaf[i] = '0;
      leaf_known[i] = 0;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (clk_period_ps < 200) fatal("clk period below 200 ps");
    clk_high_ps = clk_period_ps / 2;
    void'($value$plusargs("cases=%s", case_root));
    if (apb_on_clk) begin
      apb_drive_ns = clk_high_ps / 2000.0;
      note($sformatf("clk %0d ps, pclk still, APB transfers timed by clk", clk_period_ps));
    end else begin
      note($sformatf("clk %0d ps, pclk %0d ps", clk_period_ps, PCLK_PS));
    end

    rst_n = 1'b0;
    presetn = 1'b0;
    vin_valid = 1'b0;
    vin_sof = 1'b0;
    vin_eol = 1'b0;
    vin_luma = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
    test_mode = apb_on_clk;
    scan_en = 1'b0;
    scan_in = '0;
    note_core_fall();
    note_apb_fall();
    clocks_on = 1;
  endtask

  function automatic void check_id(input logic [31:0] id);
    trees = int'(id[3:0]);
    if (id[31:16] != 16'h5352 || id[15:8] != 8'h01 || id[7:4] != 4'h0 || trees < 2 || trees > 4)
      fatal($sformatf("ID %08h does not match the specification", id));
    note($sformatf("ID %08h, NUM_TREES %0d", id, trees));
  endfunction

  // Bring-up with both resets asserted and both clocks running
  task automatic bring_up();
    logic [31:0] id;
    start_bench();

    // hold both resets for several cycles of each clock
    #40.0;
    presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    wait_clk(8);
    apb_monitor_on = 1;
    video_check_on = 1;

    read_after_core_reset(ID_ADDR, id);
    check_id(id);
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_check(STATUS_ADDR, 32'h0, '1);
    apb_check(LINES_ADDR, LINES_RESET, '1);
  endtask

  task automatic set_registers(input int lines, input int enable);
    if (shadow_lines != 32'(lines)) apb_write(LINES_ADDR, 32'(lines), 4'hF);
    if (shadow_ctrl != 32'(enable)) apb_write(CTRL_ADDR, 32'(enable), 4'hF);
  endtask

  // Longest run of consecutive valid samples in the stimulus
  function automatic longint longest_valid_run(input longint start, input longint stop);
    longint best = 0;
    longint current = 0;
    for (longint n = start; n < stop; n++) begin
      if (stim[n][12]) current++;
      else current = 0;
      if (current > best) best = current;
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // workload: sustained throughput and latency, the power workload
  task automatic test_workload();
    longint base;
    longint longest;
    int first_frame;
    int frames;
    real rate;
    load_case("workload");
    load_tables();
    base = clk_edge + 40;
    place_case(base, -1, 1, first_frame, frames);
    longest = longest_valid_run(base, stim_end);
    if (longest < 2000) error($sformatf("workload has only %0d consecutive valid cycles", longest));
    note($sformatf("longest run of valid input: %0d cycles", longest));
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);
    if (best_run == 0 || best_run_ns <= 0.0) begin
      error("no continuous output measured");
      return;
    end
    rate = 4.0 * best_run / best_run_ns;
    if (max_latency != LATENCY) error($sformatf("largest latency %0d edges, expected %0d", max_latency, LATENCY));
    note($sformatf("continuous output: %0d blocks in %0.3f ns", best_run, best_run_ns));
    note($sformatf("trailing blocks leave %0d edges after their last real sample", max_trailing_latency));
    $display("FIGURE out_gpixel_per_s %0.4f", rate);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE trailing_latency_cycles %0d", max_trailing_latency);
    $display("FIGURE power_start_ns %0.3f", clk_edge_time - (clk_edge - frame_sof[first_frame]) * clk_period_ps / 1000.0);
    $display("FIGURE power_end_ns %0.3f", last_block_time);
  endtask

  // idle: tables loaded, clock running, no valid samples
  task automatic test_idle();
    realtime start;
    load_case("workload");
    load_tables();
    set_registers(40, 1);
    wait_clk(64);
    start = $realtime;
    note("idle with vin_valid low");
    wait_clk(4000);
    if (blocks_checked != 0) error("blocks seen while idle");
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
    $display("FIGURE idle_start_ns %0.3f", start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  // geometry, extremes: model cases replayed against their vectors
  task automatic test_case(input string name);
    noise_on = 1;
    load_case(name);
    load_tables();
    replay(40, 1, 0);
  endtask

  // Stray samples at both ends of the W + 8 cycles after a frame, and just outside them
  task automatic test_window_edges();
    int id;
    longint stop;
    longint last;
    note("stray samples at the edges of the window after a frame");
    set_registers(2, 0);
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);

    // last cycle of the window
    place_generated(clk_edge + 100, 16, 2, 0, 0, id, stop);
    last = stop - 1;
    stim[last + 16 + 8] = {1'b1, 1'b0, 1'b0, 10'd5};
    wait_edge(last + 16 + 40);
    apb_check(STATUS_ADDR, ERR_FRAME_BIT, STATUS_MASK);
    apb_write(STATUS_ADDR, ERR_FRAME_BIT, 4'hF);

    // first cycle of the window, which also holds the trailing slot
    place_generated(clk_edge + 100, 16, 2, 0, 0, id, stop);
    last = stop - 1;
    stim[last + 1] = {1'b1, 1'b0, 1'b1, 10'd6};
    wait_edge(last + 16 + 40);
    apb_check(STATUS_ADDR, ERR_FRAME_BIT, STATUS_MASK);
    apb_write(STATUS_ADDR, ERR_FRAME_BIT, 4'hF);

    // first cycle after the window, followed by a vin_sof
    place_generated(clk_edge + 100, 16, 2, 0, 0, id, stop);
    last = stop - 1;
    stim[last + 16 + 9] = {1'b1, 1'b0, 1'b0, 10'd7};
    place_generated(last + 16 + 10, 16, 2, 0, 0, id, stop);
    last = stop - 1;
    place_generated(last + 16 + 9, 16, 2, 0, 0, id, stop);
    wait_edge(sb_last_edge + 8);
    if (sb_queue.size() != 0) error("frames around the window left blocks behind");
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);
  endtask

  // malformed: STATUS checked and cleared after every frame
  task automatic test_malformed();
    int all_err = 0;
    noise_on = 1;
    load_case("malformed");
    for (int k = 0; k < int'(case_info[2]); k++) all_err |= int'(case_frames[k][2:0]);
    if (32'(all_err) << 8 != case_info[3]) error($sformatf("frames.hex error bits %03b differ from info.hex %03b", 3'(all_err), case_info[3][2:0]));
    load_tables();
    replay(40, 0, 1);
    test_window_edges();
  endtask

  // ---------------------------------------------------------------------------
  // tables: every pslverr case, loading during an unprocessed stream, access while BUSY
  bit generator_stop = 0;
  bit generator_done = 0;
  longint generator_frames = 0;

  task automatic unprocessed_stream(input int width, input int height);
    longint start = clk_edge + 100;
    longint stop;
    int id;
    generator_done = 0;
    while (!generator_stop) begin
      place_generated(start, width, height, 0, 0, id, stop);
      generator_frames++;
      wait_edge(start + 16);
      start = stop + width + 8;
    end
    wait_edge(sb_last_edge + 4);
    generator_done = 1;
  endtask

  task automatic test_pslverr_cases();
    logic [15:0] unmapped[$];
    logic [31:0] id;
    note("checking every pslverr case of the register map");
    unmapped = '{16'h0010, 16'h0014, 16'h0020, 16'h0100, 16'h0800, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2000,
                 16'h3FFC, 16'h6000, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC, 16'h0013, 16'hFFFF};
    for (int t = 0; t < trees; t++) unmapped.push_back(node_addr(t, 63));
    for (int t = trees; t < 4; t++) begin
      unmapped.push_back(node_addr(t, 0));
      unmapped.push_back(node_addr(t, 62));
      unmapped.push_back(leaf_addr(t, 0, 0));
      unmapped.push_back(leaf_addr(t, 63, 7));
    end
    foreach (unmapped[i]) begin
      apb_refused(0, unmapped[i], '0, 4'h0);
      apb_refused(1, unmapped[i], $urandom(), 4'hF);
    end

    // bits [1:0] of the address are ignored
    apb_read(16'h0003, id);
    if (id[31:16] != 16'h5352) error($sformatf("read of 0003 gave %08h, expected ID", id));
    apb_check(16'h0006, shadow_ctrl, '1);
    apb_check(16'h000F, shadow_lines, '1);

    // ID is read only
    apb_refused(1, ID_ADDR, 32'hFFFF_FFFF, 4'hF);
    apb_refused(1, ID_ADDR, 32'h0, 4'h1);
    apb_check(ID_ADDR, id, '1);

    // FRAME_LINES never becomes 0
    apb_write(LINES_ADDR, 32'h0000_00FF, 4'hF);
    apb_refused(1, LINES_ADDR, 32'h0, 4'hF);
    apb_refused(1, LINES_ADDR, 32'h0000_2000, 4'hF);
    apb_refused(1, LINES_ADDR, 32'hFFFF_E000, 4'hF);
    apb_refused(1, LINES_ADDR, 32'h0, 4'h1);
    apb_check(LINES_ADDR, 32'h0000_00FF, '1);
    apb_write(LINES_ADDR, 32'h0, 4'h2);
    apb_write(LINES_ADDR, 32'h0, 4'h0);
    apb_check(LINES_ADDR, 32'h0000_00FF, '1);
    apb_write(LINES_ADDR, 32'h1234_5600, 4'h2);
    apb_check(LINES_ADDR, 32'h0000_16FF, '1);
    apb_write(LINES_ADDR, 32'hFFFF_FFFF, 4'hF);
    apb_check(LINES_ADDR, 32'h0000_1FFF, '1);
    apb_write(LINES_ADDR, 32'h0000_0001, 4'hF);
    apb_check(LINES_ADDR, 32'h0000_0001, '1);

    // CTRL and STATUS fields
    apb_write(CTRL_ADDR, 32'hFFFF_FFFE, 4'hF);
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_write(CTRL_ADDR, 32'hFFFF_FFFF, 4'hE);
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_write(CTRL_ADDR, 32'h0000_0001, 4'h1);
    apb_check(CTRL_ADDR, 32'h1, '1);
    apb_write(CTRL_ADDR, 32'h0, 4'h0);
    apb_check(CTRL_ADDR, 32'h1, '1);
    apb_write(CTRL_ADDR, 32'h0, 4'hF);
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF, 4'hF);
    apb_check(STATUS_ADDR, 32'h0, '1);

    // nothing else changed
    check_all_nodes();
    for (int t = 0; t < trees; t++) begin
      check_shadow(leaf_addr(t, 0, 0));
      check_shadow(leaf_addr(t, 63, 7));
    end
  endtask

  task automatic test_strobes();
    logic [15:0] node;
    logic [15:0] leaf;
    note("checking byte strobes on tables");
    node = node_addr(trees - 1, 17);
    leaf = leaf_addr(1, 33, 5);
    apb_write(node, 32'hA5A5_A5A5, 4'h0);
    check_shadow(node);
    apb_write(node, 32'hFFFF_FF5A, 4'h1);
    check_shadow(node);
    apb_write(node, 32'h0003_C300, 4'h6);
    check_shadow(node);
    apb_write(node, 32'hFFFF_FFFF, 4'hF);
    apb_check(node, NODE_MASK, '1);
    apb_write(leaf, 32'h1234_5678, 4'h0);
    check_leaf(1, 33);
    apb_write(leaf, 32'hDEAD_BEEF, 4'h5);
    check_leaf(1, 33);
    apb_write(leaf, 32'h0BAD_F00D, 4'hA);
    check_leaf(1, 33);
    apb_write(leaf_addr(1, 33, 7), 32'hFFFF_FFFF, 4'h8);
    check_leaf(1, 33);
    restore_entry(node);
    for (int w = 0; w < 8; w++) restore_entry(leaf_addr(1, 33, w));
    check_shadow(node);
    check_leaf(1, 33);
  endtask

  task automatic test_tables();
    int first_frame;
    int frames;
    int i;
    noise_on = 1;
    load_case("workload");

    // Load and read back every entry while an unprocessed stream runs with continuous valid
    set_registers(4, 0);
    generator_stop = 0;
    fork
      unprocessed_stream(3840, 4);
    join_none
    wait_edge(clk_edge + 200);
    note("writing every table entry during an unprocessed 3840-wide stream");
    for (int t = 0; t < trees; t++) begin
      for (int n = 0; n < 63; n++) apb_write(node_addr(t, n), case_nodes[t * 63 + n], 4'hF);
    end
    for (i = 0; i < trees * 512; i++) apb_write(leaf_addr(i / 512, (i / 8) % 64, i % 8), case_leaves[i], 4'hF);
    note("reading back every table entry");
    check_all_nodes();
    for (i = 0; i < trees * 512; i++) check_shadow(leaf_addr(i / 512, (i / 8) % 64, i % 8));
    generator_stop = 1;
    wait (generator_done);
    if (sb_queue.size() != 0) error("unprocessed stream left blocks behind");
    note($sformatf("unprocessed stream: %0d frames of 3840 x 4, %0d blocks checked", generator_frames, blocks_checked));
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);

    test_pslverr_cases();

    // Check processed frames against the model, with table accesses while BUSY
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    add_action(frame_sof[first_frame] + 300, -1, ACT_BUSY_TABLES, first_frame, '0, '0, '0, 0, 0);
    add_action(frame_sof[first_frame + 1] + 300, -1, ACT_READ, first_frame + 1, STATUS_ADDR, BUSY_BIT, STATUS_MASK, 0, 0);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);
    check_shadow(node_addr(0, 0));
    check_shadow(leaf_addr(trees - 1, 5, 3));

    test_strobes();
    spot_check(16);
  endtask

  // ---------------------------------------------------------------------------
  // enable: ENABLE between and during frames, stopped source, minimum blanking
  task automatic test_enable();
    int first_frame;
    int frames;
    longint sof;
    longint stop;
    logic [15:0] leaf;
    logic [31:0] rdata;
    logic err;
    bit dropped;
    longint done_pedge;
    noise_on = 1;
    load_case("workload");
    load_tables();
    set_registers(40, 0);

    // Clear ENABLE in the minimum blanking, after the flush line of a processed frame
    note("frames processed, then not processed, across the minimum blanking");
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    frame_enable[first_frame + 1] = 0;
    frame_mode[first_frame + 1] = MODE_ZERO;
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 1, 0, 1);

    // Set ENABLE during an unprocessed frame, which stays unprocessed
    note("frames not processed, then processed, across the minimum blanking");
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    frame_enable[first_frame] = 0;
    frame_mode[first_frame] = MODE_ZERO;
    sof = frame_sof[first_frame + 1];
    leaf = leaf_addr(0, 9, 2);
    add_action(sof - 150, sof - 20, ACT_READ, first_frame, STATUS_ADDR, 32'h0, STATUS_MASK, 0, 0);
    add_action(sof - 110, sof - 20, ACT_READ, first_frame, leaf, shadow_leaf[leaf_index(leaf)], '1, 0, 0);
    add_action(sof + 200, -1, ACT_READ, first_frame + 1, STATUS_ADDR, BUSY_BIT, STATUS_MASK, 0, 0);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);

    // Clear ENABLE mid-frame and set it again, which leaves the rest of the frame unprocessed
    note("ENABLE cleared and set again during a processed frame");
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    sof = frame_sof[first_frame];
    add_action(sof + 1300, -1, ACT_WRITE, first_frame, CTRL_ADDR, 32'h0, '1, 0, 0);
    add_action(sof + 1420, -1, ACT_READ, first_frame, STATUS_ADDR, 32'h0, STATUS_MASK, 0, 0);
    add_action(sof + 1500, -1, ACT_READ, first_frame, leaf, shadow_leaf[leaf_index(leaf)], '1, 0, 0);
    add_action(sof + 1600, -1, ACT_WRITE, first_frame, CTRL_ADDR, 32'h1, '1, 0, 0);
    add_action(sof + 1800, -1, ACT_READ, first_frame, STATUS_ADDR, 32'h0, STATUS_MASK, 0, 0);
    add_action(frame_sof[first_frame + 1] + 200, -1, ACT_READ, first_frame + 1, STATUS_ADDR, BUSY_BIT, STATUS_MASK, 0, 0);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 1);
    if (frame_cut_end[first_frame] == NEVER) error("mid-frame ENABLE write did not cut the frame");

    // Stop the source in a processed frame, which keeps BUSY until ENABLE is cleared
    note("source stops in a processed frame");
    sof = case_frames[0][63:32];
    place_case(clk_edge + 400, sof + 64 * 21 + 37, 1, first_frame, frames);
    err_next_frame = first_frame;
    run_schedule(first_frame, frames, 0, 0, 0);
    wait_clk(100);
    apb_check(STATUS_ADDR, BUSY_BIT, STATUS_MASK);
    apb_refused(0, leaf, '0, 4'h0);
    apb_refused(1, leaf, 32'h0, 4'hF);
    apb_write(CTRL_ADDR, 32'h0, 4'hF);
    done_pedge = xfer_done_pedge;
    apb(1, leaf, 32'h5A5A_0F0F, 4'hF, done_pedge + 4, 0, rdata, err, dropped);
    if (err) error("leaf write four pclk cycles after ENABLE was cleared was refused");
    else note_write(leaf, 32'h5A5A_0F0F, 4'hF);
    check_shadow(leaf);
    restore_entry(leaf);
    check_shadow(leaf);
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);

    // Send a vin_sof, which is a framing error because the stopped frame is still open
    stop = clk_edge + 20;
    stim[stop] = {1'b1, 1'b1, 1'b0, 10'd512};
    wait_edge(stop + 40);
    apb_check(STATUS_ADDR, ERR_FRAME_BIT, STATUS_MASK);
    apb_write(STATUS_ADDR, ERR_FRAME_BIT, 4'hF);
    apb_check(STATUS_ADDR, 32'h0, STATUS_MASK);

    note("processed frames after the stopped one");
    replay(400, 1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset helpers
  realtime pulse_offset = 0.0;
  realtime pulse_width = 0.0;
  realtime pulse_at = -1.0;
  bit pulse_request = 0;
  bit pulse_done = 0;

  // Pulse rst_n at a set time, or a set time after the next setup edge
  initial begin
    forever begin
      wait (pulse_request);
      pulse_request = 0;
      if (pulse_at < 0.0) begin
        wait (xfer_setup_seen);
        pulse_at = $realtime + pulse_offset;
      end
      #(clear_of_edges(pulse_at) - $realtime);
      rst_n = 1'b0;
      #(clear_of_edges($realtime + pulse_width) - $realtime);
      rst_n = 1'b1;
      pulse_at = -1.0;
      pulse_done = 1;
    end
  end

  // The edge at which the APB side took the transfer, which is P5 for one set up during an APB reset
  function automatic longint taken_pedge();
    if (xfer_setup_pedge > apb_fall_edge + 2 && xfer_setup_pedge < apb_release_edge) return apb_release_edge;
    return xfer_setup_pedge;
  endfunction

  function automatic int core_class();
    longint setup = taken_pedge();
    longint g3 = core_fall_pedge + ACTS_AT_G;
    if (core_fall_time < 0.0 || core_fall_time >= xfer_done_time) return MUST_SERVE;

    // the APB side acts on the reset from G3, or from G4 where its synchronizer resolves late
    if (setup <= g3) return xfer_done_pedge <= g3 + ACTS_LATE ? EITHER : MUST_REFUSE;

    if (!first_known) return MUST_REFUSE;

    // a pclk edge on E5 itself may already take core_ready, unless Q5 is the later bound
    if (setup >= first_pedge - SERVED_EARLY && setup < first_pedge && e5_coincident
        && ready_pedge > core_rise_pedge + SERVED_AT_Q) return EITHER;
    if (setup < first_pedge) return MUST_REFUSE;
    if (setup <= first_pedge + SERVED_LATE) return EITHER;
    return MUST_SERVE;
  endfunction

  int class_count [3] = '{0, 0, 0};
  int refused_count = 0;
  int either_served = 0;
  int early_served = 0;
  int late_refused = 0;
  int refused_down_count = 0;

  function automatic string first_name();
    if (first_known) return $sformatf("%0d", first_pedge);
    return "not reached";
  endfunction

  // Fewest pclk edges from the taking of a read to its completion, as measured from an idle bus, or 0 for no check
  longint fastest_answer = 0;

  function automatic void judge_core(input logic err, input string what);
    int c = core_class();
    longint setup = taken_pedge();
    longint waits = xfer_wait_states - (setup - xfer_setup_pedge);
    class_count[c]++;
    if (err) refused_count++;
    if (c == EITHER && !err) either_served++;
    if (c == EITHER && first_known && !err && setup >= first_pedge - SERVED_EARLY && setup < first_pedge) early_served++;
    if (c == EITHER && first_known && err && setup > first_pedge && setup <= first_pedge + SERVED_LATE) late_refused++;
    if (c == MUST_SERVE && err)
      error($sformatf("%s refused: taken at pclk edge %0d, first edge to be served %0s", what, setup, first_name()));
    if (c == MUST_REFUSE && !err)
      error($sformatf("%s served during or too soon after a core reset: taken at pclk edge %0d, done at %0d, G3 %0d, first edge to be served %0s",
                      what, setup, xfer_done_pedge, core_fall_pedge + ACTS_AT_G, first_name()));

    // A response sooner than the core can give one belongs to another transfer
    if (!err && fastest_answer > 0 && xfer_done_pedge - setup < fastest_answer)
      error($sformatf("%s served %0d pclk edges after it was taken, fewer than the %0d of any read from an idle bus",
                      what, xfer_done_pedge - setup, fastest_answer));

    // A transfer that starts while the core is down is refused in its first access cycle
    if (err && core_fall_time >= 0.0 && core_fall_time < xfer_done_time && setup > core_fall_pedge + ACTS_AT_G
        && (!first_known || setup <= first_pedge + SERVED_LATE)) begin
      refused_down_count++;
      if (waits != 0)
        error($sformatf("%s: pslverr after %0d wait states with the core down at pclk edge %0d, expected none",
                        what, waits, setup));
    end
  endfunction

  // Back-to-back refused transfers take two pclk edges each, and must outlast the ready flag's hold-off
  function automatic int retry_limit();
    return 64 + (READY_DELAY + LEAVES_AT_E + 4) * clk_period_ps / (2 * PCLK_PS);
  endfunction

  // Back-to-back reads from the first cycle after release until one is served
  task automatic read_after_core_reset(input logic [15:0] addr, output logic [31:0] data);
    logic err;
    bit dropped;
    int tries = 0;
    do begin
      apb(0, addr, '0, 4'h0, -1, 0, data, err, dropped);
      judge_core(err, $sformatf("read of %04h after a core reset", addr));
      tries++;
    end while ((err || !rst_n || !first_known || taken_pedge() <= first_pedge) && tries < retry_limit() && !finished);
    if (err) error("no access served after a core reset");
  endtask

  task automatic check_core_reset_values();
    logic [31:0] data;
    read_after_core_reset(CTRL_ADDR, data);
    if (data != 32'h0) error($sformatf("CTRL %08h after a core reset, expected 0", data));
    shadow_ctrl = '0;
    shadow_lines = LINES_RESET;
    apb_check(LINES_ADDR, LINES_RESET, '1);
    apb_check(STATUS_ADDR, 32'h0, '1);
  endtask

  // Assert rst_n just after the output sample before edge n and hold it for the given edges
  task automatic core_reset_before_edge(input longint n, input int cycles);
    wait_edge(n - 1);
    #((clk_period_ps - CLK_LEAD_PS / 2) / 1000.0);
    rst_n = 1'b0;
    wait_clk(cycles);
    #((clk_high_ps / 2) / 1000.0);
    rst_n = 1'b1;
    note($sformatf("core reset from before edge %0d to after edge %0d", n, clk_edge));
  endtask

  int interrupted_count = 0;
  int written_count = 0;

  // One R2 case: a node write, leaf read or leaf write interrupted by a core reset
  task automatic interrupted_access(input int iteration, input int kind, input real width);
    int t = $urandom_range(trees - 1, 0);
    int n = $urandom_range(62, 0);
    int l = $urandom_range(63, 0);
    int w = $urandom_range(7, 0);
    logic [15:0] addr_x;
    logic [15:0] addr_y;
    logic [31:0] old_x;
    logic [31:0] new_x;
    logic [31:0] rdata;
    logic err;
    bit dropped;
    bit may_be_old;
    bit may_be_new;
    int tries = 0;
    bit settled = 0;
    string what;
    bit interrupted;

    if (kind == 0) begin
      addr_x = node_addr(t, n);
      addr_y = node_addr(t, (n + 1) % 63);
      new_x = $urandom() & NODE_MASK;
      apb_write(addr_y, $urandom() & NODE_MASK, 4'hF);
    end else begin
      addr_x = leaf_addr(t, l, w);
      addr_y = leaf_addr(t, l, (w + 1) % 8);
      new_x = $urandom();
      apb_write(addr_y, $urandom(), 4'hF);
    end
    old_x = shadow_value(addr_x);
    if (kind == 0) what = $sformatf("node write %04h (reset %0.2f cycles)", addr_x, width);
    else if (kind == 1) what = $sformatf("leaf read %04h (reset %0.2f cycles)", addr_x, width);
    else what = $sformatf("leaf write %04h (reset %0.2f cycles)", addr_x, width);

    // the interrupted transfer, back to back after the neighbour write
    pulse_offset = 0.2 + ((iteration * 2731) % 24000) / 1000.0;
    pulse_width = width * clk_period_ps / 1000.0;
    pulse_done = 0;
    xfer_setup_seen = 0;
    pulse_request = 1;
    apb(kind != 1, addr_x, new_x, 4'hF, -1, 0, rdata, err, dropped);
    judge_core(err, what);
    interrupted = err;
    may_be_old = 1;
    may_be_new = kind != 1;
    if (!err && kind != 1) may_be_old = 0;
    if (!err && kind == 1 && rdata != old_x) error($sformatf("%s returned %08h, expected %08h", what, rdata, old_x));

    // back-to-back reads until one is served after the reset
    while (!settled && tries < retry_limit() && !finished) begin
      apb(0, addr_x, '0, 4'h0, -1, 0, rdata, err, dropped);
      judge_core(err, $sformatf("read back after %s", what));
      if (!err) begin
        if (!((may_be_old && rdata == old_x) || (may_be_new && rdata == new_x)))
          error($sformatf("read back after %s gave %08h (old %08h allowed %0d, new %08h allowed %0d)", what, rdata,
                          old_x, may_be_old, new_x, may_be_new));
        may_be_old = rdata == old_x;
        may_be_new = rdata == new_x && kind != 1;
        set_shadow(addr_x, rdata);
        settled = pulse_done && rst_n && first_known && taken_pedge() > first_pedge;
      end
      tries++;
    end
    if (!settled) error($sformatf("no access served after %s", what));
    wait (pulse_done);
    if (interrupted) interrupted_count++;
    if (interrupted && kind != 1 && may_be_new && !may_be_old) written_count++;

    // no other address changed
    if (kind == 0) begin
      check_shadow(addr_y);
      check_shadow(node_addr(t, (n + 62) % 63));
      check_shadow(node_addr((t + 1) % trees, n));
    end else begin
      check_leaf(t, l);
      check_shadow(leaf_addr((t + 1) % trees, l, w));
    end
  endtask

  int short_pulses = 0;
  int short_pulses_over = 0;

  // One R2 case: a core reset shorter than one pclk cycle with the bus idle, then reads from G1 to G4
  task automatic short_pulse_access(input int iteration);
    longint first_edge = pclk_edge + 3;
    realtime first_time = pclk_edge_time + 3 * PCLK_PS / 1000.0;
    int delay = iteration % 4;
    realtime lead = 0.35 + 0.6 * (iteration % 8);
    realtime widths [4] = '{0.14, 0.45, 0.88, 3.1};
    logic [15:0] addr;
    logic [15:0] other;
    logic [15:0] read_addr;
    logic [31:0] rdata;
    logic err;
    bit dropped;
    int tries = 0;
    bit settled = 0;
    string what;

    if (iteration % 2 == 0) addr = node_addr(iteration % trees, (iteration * 7) % 63);
    else addr = leaf_addr(iteration % trees, (iteration * 5) % 64, iteration % 8);

    // Alternate with an entry of the other table, so that a read completed with the response of the read
    // before it shows as wrong data
    if (iteration % 2 == 0) other = leaf_addr((iteration + 1) % trees, (iteration * 3) % 64, (iteration + 3) % 8);
    else other = node_addr((iteration + 1) % trees, (iteration * 11) % 63);
    read_addr = addr;
    pulse_width = widths[(iteration / 8) % 4];
    pulse_at = first_time - lead;
    what = $sformatf("read of %04h from pclk edge %0d after a %0.2f ns reset", addr, delay + 1, pulse_width);
    pulse_done = 0;
    pulse_request = 1;

    // reads back to back from the chosen edge until one is served after the reset
    apb(0, addr, '0, 4'h0, first_edge + delay, 0, rdata, err, dropped);
    short_pulses++;
    if (core_fall_time > first_time) note($sformatf("reset meant for the cycle before pclk edge %0d fell after it", first_edge));
    else if (core_rise_time > core_fall_time && core_rise_time < first_time) short_pulses_over++;
    while (!finished) begin
      judge_core(err, what);
      if (!err && rdata != shadow_value(read_addr))
        error($sformatf("%s gave %08h, expected %08h", what, rdata, shadow_value(read_addr)));
      settled = !err && pulse_done && rst_n && first_known && taken_pedge() > first_pedge;
      tries++;
      if (settled || tries >= retry_limit()) break;
      read_addr = tries % 2 == 1 ? other : addr;
      apb(0, read_addr, '0, 4'h0, -1, 0, rdata, err, dropped);
      what = $sformatf("read back of %04h after a %0.2f ns reset", read_addr, pulse_width);
    end
    if (!settled) error($sformatf("no access served after %s", what));
    wait (pulse_done);
  endtask

  // Release rst_n just after edge E0 with vin_sof at E1 to E5, so that only the frame from E5 is taken
  task automatic frame_after_core_reset(input realtime width, input bit with_second);
    realtime period = clk_period_ps / 1000.0;
    longint release_edge = clk_edge + 40;
    longint stop;
    int id;
    int second = -1;
    for (int k = 1; k <= 4; k++) stim[release_edge + k] = {1'b1, 1'b1, 1'b0, 10'(100 * k)};
    id = new_frame();
    frame_sof[id] = release_edge + 5;
    frame_height[id] = 2160;
    stop = generate_frame(release_edge + 5, 8, 2160, 0, 0);

    // a pulse of at least one cycle ends just after E0, a shorter one lies inside the cycle after E0
    if (width >= period) begin
      wait_edge(release_edge - $rtoi(width / period + 0.5));
      #0.2;
      rst_n = 1'b0;
      wait_edge(release_edge);
      #0.2;
    end else begin
      wait_edge(release_edge);
      #0.2;
      rst_n = 1'b0;
      #(width);
    end
    rst_n = 1'b1;

    // expect blocks only once the reset has emptied the pipeline at F4
    wait_edge(release_edge + 4);
    if (derive_blocks(release_edge + 5, stop, id, 1) != 1) fatal("frame at E5 not found");
    push_derived(1);
    if (with_second) place_generated(stop + 8 + 8, 16, 5, 0, 0, second, stop);
    check_core_reset_values();
    if (with_second) apb_write(LINES_ADDR, 32'd5, 4'hF);
    wait_edge(sb_last_edge + 8);
    if (frame_seen[id] != 8 * 2160) error($sformatf("frame from E5 gave %0d blocks, expected 17280", frame_seen[id]));
    if (with_second && frame_seen[second] != 16 * 5) error($sformatf("frame after it gave %0d blocks, expected 80", frame_seen[second]));
    apb_check(STATUS_ADDR, 32'h0, '1);
    note($sformatf("frame from E5: %0d blocks", frame_seen[id]));
  endtask

  task automatic test_reset_core();
    int first_frame;
    int frames;
    int id;
    longint stop;
    longint sof;
    longint eol;
    logic [31:0] data;
    noise_on = 1;
    load_case("workload");
    load_tables();

    // Reset the core in the middle of a processed frame
    note("core reset in the middle of a processed frame");
    set_registers(40, 1);
    sof = case_frames[1][63:32];
    place_case(clk_edge + 400, sof, 1, first_frame, frames);
    core_reset_before_edge(frame_sof[first_frame] + 1234, 12);
    if (blocks_dropped == 0) error("no blocks were in flight at the core reset");
    check_core_reset_values();
    wait_edge(stim_end + 64);
    if (frame_seen[first_frame] == 0) error("no blocks before the core reset");
    note($sformatf("%0d blocks before the reset, %0d dropped with it", frame_seen[first_frame], blocks_dropped));
    note("tables kept through the core reset");
    replay(400, 1, 0);

    // Reset the core in horizontal blanking, after which the old frame is ignored
    note("core reset in horizontal blanking");
    set_registers(8, 0);
    place_generated(clk_edge + 100, 24, 8, 0, 40, id, stop);
    eol = frame_sof[id] + 4 * 64 - 41;
    if (!stim[eol][10]) fatal("bench lost the end of line 3");
    core_reset_before_edge(eol + 20, 6);
    check_core_reset_values();
    wait_edge(stop + 64);
    if (frame_seen[id] != 3 * 24) error($sformatf("%0d blocks before the reset in blanking, expected 72", frame_seen[id]));
    apb_check(STATUS_ADDR, 32'h0, '1);

    // Start a frame at E5 after samples with vin_sof at E1 to E4, after a reset of 10 cycles and one of 0.4 ns
    note("vin_sof at E1 to E5 after a core reset of 10 cycles, FRAME_LINES at its reset value");
    frame_after_core_reset(10 * clk_period_ps / 1000.0, 1);
    note("vin_sof at E1 to E5 after a core reset of 0.4 ns");
    frame_after_core_reset(0.4, 0);

    // Sweep the reset width from 1 to 30 cycles and its phase during pending table accesses
    note("core reset during pending node writes, leaf reads and leaf writes");
    for (int i = 0; i < 90 && !finished; i++) begin
      interrupted_access(i, i % 3, 1.0 + i / 3);
      if (i % 15 == 14) note($sformatf("%0d interrupted accesses done", i + 1));
    end

    // Pulses shorter than one clk cycle
    for (int i = 90; i < 102 && !finished; i++) interrupted_access(i, i % 3, 0.15 + 0.07 * (i - 90));

    // Pulses shorter than one pclk cycle with the bus idle, at several phases
    note("short core resets with the bus idle, then transfers from the next pclk edges");
    for (int i = 0; i < 96 && !finished; i++) short_pulse_access(i);
    note($sformatf("%0d short core resets, %0d of them over before the next pclk edge", short_pulses, short_pulses_over));
    note($sformatf("%0d transfers set up while the core was down, each refused without a wait state", refused_down_count));
    note($sformatf("%0d of 102 accesses interrupted, %0d interrupted writes took effect", interrupted_count, written_count));
    note($sformatf("transfers near a reset: %0d to be served, %0d to be refused, %0d free (%0d of them served), %0d refused in all",
                   class_count[MUST_SERVE], class_count[MUST_REFUSE], class_count[EITHER], either_served, refused_count));
    note($sformatf("%0d served one pclk edge before the first edge to be served, %0d refused one edge after it", early_served, late_refused));
    check_all_nodes();
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_check(LINES_ADDR, LINES_RESET, '1);
  endtask

  // ---------------------------------------------------------------------------
  // APB reset
  bit side_done = 0;
  bit schedule_done = 0;
  logic [31:0] side_rdata;
  logic side_err;
  bit side_dropped;
  bit side_write = 0;
  logic [15:0] side_addr;
  logic [31:0] side_data;
  longint side_setup_at = -1;
  bit side_abortable = 0;

  task automatic side_transfer();
    side_done = 0;
    fork
      begin
        apb(side_write, side_addr, side_data, 4'hF, side_setup_at, side_abortable, side_rdata, side_err, side_dropped);
        side_done = 1;
      end
    join_none
  endtask

  int apb_reset_interrupts = 0;
  int apb_reset_completions = 0;
  longint shortest_read = NEVER;
  longint longest_read = 0;
  real apb_reset_span_ns = 28.0;
  bit answer_wait = 0;

  // Time reads that start from an idle bus with the handshake settled, as the first one after an APB reset does
  task automatic time_idle_reads(input int count, input int gap, input int steps);
    logic [15:0] addr;
    longint time_taken;
    for (int i = 0; i < count && !finished; i++) begin
      wait_clk(gap + i % 24);
      repeat (i % steps) @(posedge pclk);
      if (i % 3 == 0) addr = ID_ADDR;
      else if (i % 3 == 1) addr = node_addr(i % trees, i);
      else addr = leaf_addr(i % trees, i, i % 8);
      if (i % 3 == 0) apb_check(addr, 32'h5352_0100 | 32'(trees), '1);
      else check_shadow(addr);
      time_taken = xfer_done_pedge - xfer_setup_pedge;
      if (time_taken < shortest_read) shortest_read = time_taken;
      if (time_taken > longest_read) longest_read = time_taken;
    end
    note($sformatf("reads from an idle bus take %0d to %0d pclk edges", shortest_read, longest_read));
  endtask

  // One APB reset case: a transfer dropped by presetn, then a read set up at P0 to P4
  task automatic apb_reset_case(input int iteration, input logic [15:0] first_addr, input bit first_write,
                                input logic [31:0] first_data, input logic [15:0] read_addr,
                                output logic [31:0] read_data, output bit first_completed);
    realtime fall;
    longint release_pedge;
    longint latest;
    int setup_index;
    side_write = first_write;
    side_addr = first_addr;
    side_data = first_data;
    side_setup_at = -1;
    side_abortable = 1;
    xfer_setup_seen = 0;
    side_transfer();
    wait (xfer_setup_seen);
    fall = clear_of_edges($realtime + 0.3 + ((iteration * 3137) % $rtoi(apb_reset_span_ns * 1000.0)) / 1000.0);
    #(fall - $realtime);
    first_completed = side_done;
    if (!side_done) apb_reset_interrupts++;
    presetn = 1'b0;

    // an open transfer may still complete until the APB side takes the reset
    wait (side_done);
    if (!side_dropped && !first_completed) first_completed = 1;
    if (!side_dropped) apb_reset_completions++;
    if (!side_dropped && side_err && first_write) error($sformatf("write of %04h around an APB reset refused", first_addr));

    // read with its setup phase at P0 (in reset) to P5, which the APB side takes at P5 and
    // then completes as a read from an idle bus does
    release_pedge = pclk_edge + 2 + iteration % 4;
    setup_index = iteration % 6;
    side_write = 0;
    side_addr = read_addr;
    side_setup_at = release_pedge + setup_index;
    side_abortable = 0;
    side_transfer();
    while (pclk_edge < release_pedge) @(posedge pclk);
    #(1.3 + (iteration % 7) * 0.41);
    presetn = 1'b1;
    wait (side_done);
    if (side_err) error($sformatf("read of %04h set up at P%0d after an APB reset refused", read_addr, setup_index));

    // On a slow clk the core may still be answering the request held over the reset at P5. Its answer
    // ends at the latest one idle read after the APB side took the reset, and its acknowledge falls
    // two or three edges of each clock later. The read waits for both.
    latest = release_pedge + 5;
    if (answer_wait && apb_fall_edge + 3 + longest_read + 3 + (3 * clk_period_ps + PCLK_PS - 1) / PCLK_PS > latest)
      latest = apb_fall_edge + 3 + longest_read + 3 + (3 * clk_period_ps + PCLK_PS - 1) / PCLK_PS;
    if (xfer_done_pedge < release_pedge + 5 + shortest_read || xfer_done_pedge > latest + longest_read)
      error($sformatf("read set up at P%0d completed at pclk edge %0d, not %0d to %0d edges after P5 %0d", setup_index,
                      xfer_done_pedge, shortest_read, latest + longest_read - release_pedge - 5, release_pedge + 5));
    read_data = side_rdata;
  endtask

  task automatic test_reset_apb();
    int first_frame;
    int frames;
    logic [31:0] data;
    logic [31:0] id;
    logic [15:0] addr_x;
    logic [31:0] old_x;
    logic [31:0] new_x;
    bit completed;
    int t;
    int n;
    noise_on = 1;
    load_case("workload");
    load_tables();
    apb_read(ID_ADDR, id);
    time_idle_reads(24, 24, 1);

    // Drop table writes with an APB reset while idle
    note("APB reset during table writes");
    for (int i = 0; i < 16 && !finished; i++) begin
      t = $urandom_range(trees - 1, 0);
      n = $urandom_range(62, 0);
      if (i % 2 == 0) begin
        addr_x = node_addr(t, n);
        new_x = $urandom() & NODE_MASK;
      end else begin
        addr_x = leaf_addr(t, n, i % 8);
        new_x = $urandom();
      end
      old_x = shadow_value(addr_x);
      apb_reset_case(i, addr_x, 1, new_x, addr_x, data, completed);
      if (!(data == new_x || (!completed && data == old_x)))
        error($sformatf("%04h reads %08h after an APB reset, old %08h new %08h", addr_x, data, old_x, new_x));
      set_shadow(addr_x, data);
      if (i % 2 == 0) begin
        check_shadow(node_addr(t, (n + 1) % 63));
        check_shadow(node_addr(t, (n + 62) % 63));
      end else begin
        check_leaf(t, n);
      end
      restore_entry(addr_x);
    end
    spot_check(8);

    // Reset the APB side during processed video, which must continue unaffected
    note("APB resets during processed frames");
    set_registers(40, 1);
    place_case(clk_edge + 400, -1, 1, first_frame, frames);
    err_next_frame = first_frame;
    schedule_done = 0;
    fork
      begin
        run_schedule(first_frame, frames, 0, 0, 1);
        schedule_done = 1;
      end
    join_none
    wait_edge(frame_sof[first_frame] + 100);
    for (int i = 16; clk_edge < stim_end - 600 && !finished; i++) begin
      case (i % 4)
        0: begin
          apb_reset_case(i, LINES_ADDR, 1, 32'd40, LINES_ADDR, data, completed);
          if (data != 32'd40) error($sformatf("FRAME_LINES %08h after an APB reset", data));
        end
        1: begin
          apb_reset_case(i, ID_ADDR, 0, '0, ID_ADDR, data, completed);
          if (data != id) error($sformatf("ID %08h after an APB reset", data));
        end
        2: begin
          apb_reset_case(i, CTRL_ADDR, 1, 32'h1, CTRL_ADDR, data, completed);
          if (data != 32'h1) error($sformatf("CTRL %08h after an APB reset", data));
        end
        default: begin
          apb_reset_case(i, STATUS_ADDR, 0, '0, STATUS_ADDR, data, completed);
          if ((data & 32'h700) != 0) error($sformatf("STATUS %08h after an APB reset", data));
        end
      endcase
      if (i % 8 == 7) note($sformatf("%0d APB resets done", i + 1));
    end
    wait (schedule_done);
    note($sformatf("%0d transfers open at an APB reset, %0d of all first transfers completed", apb_reset_interrupts, apb_reset_completions));
    spot_check(8);
  endtask

  // ---------------------------------------------------------------------------
  // test_mode: APB side on clk and reset synchronizers bypassed, with scan_en low

  // Release presetn just after APB edge Q0 with a read of ID set up at Q0 or Q1
  task automatic release_apb_with_read(input longint q0, input int setup_index);
    side_write = 0;
    side_addr = ID_ADDR;
    side_data = '0;
    side_setup_at = q0 + setup_index;
    side_abortable = 0;
    side_transfer();
    while (apb_edge < q0) @(posedge apb_clock);
    #0.3;
    presetn = 1'b1;
    wait (side_done);
  endtask

  task automatic test_bypass();
    longint q0;
    longint e0;
    longint stop;
    longint latency;
    int frame;
    logic [31:0] id;
    logic [31:0] data;
    logic err;
    bit dropped;
    wait_clk(8);
    apb_monitor_on = 1;
    video_check_on = 1;

    // Release presetn first, so a read set up at Q0 is refused at Q1 while the core is in reset
    note("presetn released with the core in reset");
    q0 = apb_edge + 4;
    release_apb_with_read(q0, 0);
    if (!side_err) error("read set up before presetn rose was served while rst_n is low");
    if (xfer_done_pedge != q0 + 2)
      error($sformatf("refused read ended at clk edge %0d, expected %0d (taken at the first clk edge after presetn rose)",
                      xfer_done_pedge, q0 + 2));
    apb(0, CTRL_ADDR, '0, 4'h0, -1, 0, data, err, dropped);
    if (!err) error("read of CTRL served while rst_n is low");
    if (xfer_wait_states != 0) error($sformatf("read of CTRL while rst_n is low took %0d wait states, expected none", xfer_wait_states));

    // Release rst_n just after E0, with a vin_sof in reset at E0 and a frame from E1
    note("rst_n released with a frame from E1, FRAME_LINES at its reset value");
    e0 = clk_edge + 20;
    stim[e0] = {1'b1, 1'b1, 1'b0, 10'd300};
    frame = new_frame();
    frame_sof[frame] = e0 + 1;
    frame_height[frame] = 2160;
    stop = generate_frame(e0 + 1, 8, 2160, 0, 0);
    wait_edge(e0);
    #0.3;
    rst_n = 1'b1;
    if (derive_blocks(e0 + 1, stop, frame, 1) != 1) fatal("frame at E1 not found");
    push_derived(1);

    // Registers after the reset
    wait_clk(16 + READY_DELAY);
    apb_read(ID_ADDR, id);
    check_id(id);
    latency = xfer_done_pedge - xfer_setup_pedge;
    note($sformatf("a register read takes %0d clk edges from its setup edge", latency));
    apb_check(CTRL_ADDR, 32'h0, '1);
    apb_check(STATUS_ADDR, 32'h0, '1);
    apb_check(LINES_ADDR, LINES_RESET, '1);

    // APB resets during the frame, with reads set up at Q0 and Q1 and taken at Q1
    note("presetn pulses with reads set up at Q0 and Q1");
    for (int i = 0; i < 6 && !finished; i++) begin
      wait_clk(3 + i);
      #0.3;
      presetn = 1'b0;
      q0 = apb_edge + 3 + i % 3;
      release_apb_with_read(q0, i % 2);
      if (side_err) error($sformatf("read of ID set up at Q%0d after an APB reset refused", i % 2));
      else if (side_rdata != id) error($sformatf("read of ID after an APB reset gave %08h", side_rdata));
      if (xfer_done_pedge != q0 + 1 + latency)
        error($sformatf("read set up at Q%0d ended at clk edge %0d, expected %0d (taken at Q1)",
                        i % 2, xfer_done_pedge, q0 + 1 + latency));
    end
    wait_edge(sb_last_edge + 8);
    if (frame_seen[frame] != 8 * 2160) error($sformatf("frame from E1 gave %0d blocks, expected 17280", frame_seen[frame]));
    note($sformatf("frame from E1: %0d blocks", frame_seen[frame]));

    // Model vectors with the APB side on clk
    noise_on = 1;
    load_case("extremes");
    load_tables();
    replay(40, 1, 0);
  endtask

  // ---------------------------------------------------------------------------
  // ratio: core and APB resets with clk swept against pclk
  localparam int RATIO_PHASES = 6;
  localparam int RATIO_CASES = 24;
  localparam int RATIO_TRIES = 200;
  localparam int RATIO_MAX_PERIODS = 16;

  // Reset kinds
  localparam int RESET_CLK_SHORT = 0;
  localparam int RESET_PCLK_SHORT = 1;
  localparam int RESET_LONG = 2;
  localparam int RESET_APB = 3;
  localparam int RESET_BOTH = 4;
  localparam int RESET_IDLE = 5;
  localparam int RESET_KINDS = 6;

  // Access kinds
  localparam int ACCESS_NODE_WRITE = 0;
  localparam int ACCESS_LEAF_WRITE = 1;
  localparam int ACCESS_LEAF_READ = 2;
  localparam int ACCESS_REGISTER_READ = 3;

  int ratio_periods[$] = '{941, 1200, 1500, 2200, 2500, 2800, 4000, 5000, 7500, 20000, 41667};
  string reset_names [RESET_KINDS] = '{"core reset under one clk cycle", "core reset under one pclk cycle",
                                       "core reset of several cycles", "APB reset", "core and APB reset",
                                       "core reset with the bus idle"};
  string access_names [4] = '{"node write", "leaf write", "leaf read", "register read"};
  int ratio_index = 0;
  int ratio_phase = 0;
  int ratio_cases [RATIO_MAX_PERIODS][RESET_KINDS];
  int ratio_failed [RATIO_MAX_PERIODS][RESET_KINDS];
  int failed_cases = 0;
  logic [15:0] touched[$];
  logic [31:0] id_value = '0;

  function automatic real spread(input int i, input real step);
    real x = i * step;
    return x - $floor(x);
  endfunction

  function automatic int common_divisor(input int a, input int b);
    int r;
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] addr);
    if (addr == ID_ADDR) return id_value;
    if (addr == LINES_ADDR) return shadow_lines;
    return shadow_ctrl;
  endfunction

  // Offset of the last pclk edge from the clk edge before it
  function automatic int pclk_offset_ps();
    int d = $rtoi((pclk_edge_time - clk_edge_time) * 1000.0 + 0.5);
    return ((d % clk_period_ps) + clk_period_ps) % clk_period_ps;
  endfunction

  // Set the clk period, then move pclk to the phase's offset from clk at a quiet moment
  task automatic ratio_clocks(input int period_ps, input int phase);
    int divisor = common_divisor(period_ps, PCLK_PS);
    int target;
    int shift = 0;
    int offset;
    @(posedge clk);
    clk_period_ps = period_ps;
    clk_high_ps = period_ps / 2;
    wait_clk(3);
    @(posedge pclk);

    // Ratios with a common step of at least 100 ps repeat their offsets, so place them inside the step.
    // Other ratios drift through every offset, and each phase only moves pclk on.
    if (divisor >= 100) begin
      target = ((2 * phase + 1) * divisor) / (2 * RATIO_PHASES);
      shift = ((target - pclk_offset_ps() % divisor) % divisor + divisor) % divisor;
    end else if (phase > 0) begin
      shift = 1370;
    end
    pclk_phase_ps = (pclk_phase_ps + shift) % PCLK_PS;
    repeat (3) @(posedge pclk);
    wait_clk(3);
    @(posedge pclk);
    offset = pclk_offset_ps();
    if (divisor >= 100) note($sformatf("clk %0d ps phase %0d: pclk edges %0d ps after clk edges, modulo %0d ps", period_ps,
                                       phase, offset % divisor, divisor));
    else note($sformatf("clk %0d ps phase %0d: pclk edges drift against clk, now %0d ps after a clk edge", period_ps, phase,
                        offset));
  endtask

  // Pick the target of a case, a neighbour, and a probe whose value differs from both of the target's
  task automatic pick_target(input int access, input int iteration, output logic [15:0] addr_x, output logic [15:0] addr_y,
                             output logic [31:0] old_x, output logic [31:0] new_x, output logic [15:0] probe,
                             output logic [31:0] probe_value);
    int t = $urandom_range(trees - 1, 0);
    int n = $urandom_range(62, 0);
    int l = $urandom_range(63, 0);
    int w = $urandom_range(7, 0);
    case (access)
      ACCESS_NODE_WRITE: begin
        addr_x = node_addr(t, n);
        addr_y = node_addr(t, (n + 1) % 63);
        new_x = $urandom() & NODE_MASK;
      end
      ACCESS_REGISTER_READ: begin
        addr_x = iteration % 2 == 0 ? ID_ADDR : LINES_ADDR;
        addr_y = addr_x;
        new_x = '0;
      end
      default: begin
        addr_x = leaf_addr(t, l, w);
        addr_y = leaf_addr(t, l, (w + 1) % 8);
        new_x = $urandom();
      end
    endcase
    if (access == ACCESS_REGISTER_READ) old_x = register_value(addr_x);
    else old_x = shadow_value(addr_x);
    probe = ID_ADDR;
    probe_value = id_value;

    // read a leaf word of another tree after a register read
    if (access == ACCESS_REGISTER_READ) begin
      for (int k = 0; k < 64; k++) begin
        probe = leaf_addr((t + 1) % trees, (l + k) % 64, w);
        probe_value = shadow_value(probe);
        if (probe_value != old_x && probe_value != '0) break;
      end
    end else begin
      touched.push_back(addr_x);
      touched.push_back(addr_y);
    end
    if (new_x == old_x || new_x == probe_value || new_x == '0) new_x = new_x ^ 32'h0000_0A05;
  endtask

  // Edges from the end of a transfer to a setup edge at which its acknowledge has surely gone
  function automatic int quiet_edges();
    return 3 + (4 * clk_period_ps) / PCLK_PS;
  endfunction

  // Read the probe and judge it against the reset edges
  task automatic probe_read(input logic [15:0] probe, input logic [31:0] want, input logic [31:0] earlier,
                            input bit after_read, output bit settled);
    logic [31:0] rdata;
    logic err;
    bit dropped;
    string what = $sformatf("read of %04h", probe);
    apb(0, probe, '0, 4'h0, -1, 0, rdata, err, dropped);
    judge_core(err, what);
    if (!err && rdata != want) begin
      if (after_read && rdata == earlier)
        error($sformatf("%s gave %08h, the interrupted read's data, expected %08h", what, rdata, want));
      else error($sformatf("%s gave %08h, expected %08h", what, rdata, want));
    end
    settled = !err && pulse_done && rst_n && presetn && first_known && taken_pedge() > first_pedge;
  endtask

  // Read back the target and its neighbour, then load both from the case again
  task automatic target_after(input int access, input logic [15:0] addr_x, input logic [15:0] addr_y,
                              input logic [31:0] old_x, input logic [31:0] new_x, input bit may_be_old,
                              input bit may_be_new);
    logic [31:0] rdata;
    logic err;
    bit dropped;
    if (access == ACCESS_REGISTER_READ) begin
      apb_check(addr_x, register_value(addr_x), '1);
      return;
    end
    apb(0, addr_x, '0, 4'h0, -1, 0, rdata, err, dropped);
    judge_core(err, $sformatf("read back of %04h", addr_x));
    if (!err && !((may_be_old && rdata == old_x) || (may_be_new && rdata == new_x)))
      error($sformatf("read back of %04h gave %08h (old %08h allowed %0d, new %08h allowed %0d)", addr_x, rdata, old_x,
                      may_be_old, new_x, may_be_new));
    if (!err) set_shadow(addr_x, rdata);
    check_shadow(addr_y);
    restore_entry(addr_x);
    restore_entry(addr_y);
    check_shadow(addr_x);
    void'(touched.pop_back());
    void'(touched.pop_back());
  endtask

  // A core reset during a transfer, then probe reads back to back until one is served after the first served edge
  task automatic ratio_core_case(input int iteration, input int access, input realtime width, input realtime offset);
    logic [15:0] addr_x;
    logic [15:0] addr_y;
    logic [15:0] probe;
    logic [31:0] old_x;
    logic [31:0] new_x;
    logic [31:0] probe_value;
    logic [31:0] rdata;
    logic err;
    bit dropped;
    bit write = access == ACCESS_NODE_WRITE || access == ACCESS_LEAF_WRITE;
    bit may_be_old = 1;
    bit settled = 0;
    int tries = 0;
    longint setup_at;
    pick_target(access, iteration, addr_x, addr_y, old_x, new_x, probe, probe_value);
    if (access == ACCESS_NODE_WRITE) apb_write(addr_y, $urandom() & NODE_MASK, 4'hF);
    else if (access != ACCESS_REGISTER_READ) apb_write(addr_y, $urandom(), 4'hF);

    // interrupted transfer, set up at a known edge once the last acknowledge has gone, so that the reset
    // can also fall in the two cycles before the request rises
    setup_at = apb_edge + quiet_edges();
    pulse_at = apb_edge_time + (setup_at - apb_edge) * PCLK_PS / 1000.0 + offset;
    pulse_width = width;
    pulse_done = 0;
    pulse_request = 1;
    apb(write, addr_x, new_x, 4'hF, setup_at, 0, rdata, err, dropped);
    judge_core(err, $sformatf("%s of %04h", access_names[access], addr_x));
    if (!err && !write && rdata != old_x)
      error($sformatf("interrupted read of %04h gave %08h, expected %08h", addr_x, rdata, old_x));
    if (!err && write) may_be_old = 0;

    // probe reads from the next cycle on
    while (!settled && tries < RATIO_TRIES && !finished) begin
      probe_read(probe, probe_value, old_x, !write, settled);
      tries++;
    end
    if (!settled) error($sformatf("no read of %04h served after the reset", probe));
    wait (pulse_done);
    target_after(access, addr_x, addr_y, old_x, new_x, may_be_old, write);
  endtask

  // Both resets at once during a transfer, with the first probe read set up at P0 to P5
  task automatic ratio_both_case(input int iteration, input int access, input realtime width, input realtime offset);
    logic [15:0] addr_x;
    logic [15:0] addr_y;
    logic [15:0] probe;
    logic [31:0] old_x;
    logic [31:0] new_x;
    logic [31:0] probe_value;
    realtime fall;
    longint release_pedge;
    bit write = access == ACCESS_NODE_WRITE || access == ACCESS_LEAF_WRITE;
    bit may_be_old = 1;
    bit settled = 0;
    int tries = 0;
    pick_target(access, iteration, addr_x, addr_y, old_x, new_x, probe, probe_value);
    if (access == ACCESS_NODE_WRITE) apb_write(addr_y, $urandom() & NODE_MASK, 4'hF);
    else if (access != ACCESS_REGISTER_READ) apb_write(addr_y, $urandom(), 4'hF);

    // interrupted transfer, dropped once the APB side takes its reset
    side_write = write;
    side_addr = addr_x;
    side_data = new_x;
    side_setup_at = apb_edge + quiet_edges();
    side_abortable = 1;
    fall = clear_of_edges(apb_edge_time + (side_setup_at - apb_edge) * PCLK_PS / 1000.0 + offset);
    side_transfer();
    pulse_at = fall;
    pulse_width = width;
    pulse_done = 0;
    pulse_request = 1;
    #(fall - $realtime);
    presetn = 1'b0;
    wait (side_done);
    if (!side_dropped) begin
      judge_core(side_err, $sformatf("%s of %04h", access_names[access], addr_x));
      if (!side_err && !write && side_rdata != old_x)
        error($sformatf("interrupted read of %04h gave %08h, expected %08h", addr_x, side_rdata, old_x));
      if (!side_err && write) may_be_old = 0;
    end

    // release presetn two to five pclk edges later, with a probe read set up at P0 to P5
    release_pedge = pclk_edge + 2 + iteration % 4;
    side_write = 0;
    side_addr = probe;
    side_data = '0;
    side_setup_at = release_pedge + iteration % 6;
    side_abortable = 0;
    side_transfer();
    while (pclk_edge < release_pedge) @(posedge pclk);
    #(1.3 + (iteration % 7) * 0.41);
    presetn = 1'b1;
    wait (side_done);
    judge_core(side_err, $sformatf("read of %04h set up at P%0d", probe, iteration % 6));
    if (!side_err && side_rdata != probe_value)
      error($sformatf("read of %04h set up at P%0d gave %08h, expected %08h%s", probe, iteration % 6, side_rdata, probe_value,
                      !write && side_rdata == old_x ? ", the interrupted read's data" : ""));
    settled = !side_err && pulse_done && rst_n && first_known && taken_pedge() > first_pedge;

    // probe reads until one is served after the first served edge
    while (!settled && tries < RATIO_TRIES && !finished) begin
      probe_read(probe, probe_value, old_x, !write, settled);
      tries++;
    end
    if (!settled) error($sformatf("no read of %04h served after the resets", probe));
    wait (pulse_done);
    target_after(access, addr_x, addr_y, old_x, new_x, may_be_old, write);
  endtask

  // An APB reset alone during a transfer, with the first read set up at P0 to P5
  task automatic ratio_apb_case(input int iteration, input int access);
    logic [15:0] addr_x;
    logic [15:0] addr_y;
    logic [15:0] probe;
    logic [31:0] old_x;
    logic [31:0] new_x;
    logic [31:0] probe_value;
    logic [31:0] data;
    bit write = access == ACCESS_NODE_WRITE || access == ACCESS_LEAF_WRITE;
    bit completed;
    bit settled;
    pick_target(access, iteration, addr_x, addr_y, old_x, new_x, probe, probe_value);
    if (access == ACCESS_NODE_WRITE) apb_write(addr_y, $urandom() & NODE_MASK, 4'hF);
    else if (access != ACCESS_REGISTER_READ) apb_write(addr_y, $urandom(), 4'hF);
    apb_reset_case(iteration, addr_x, write, new_x, write ? addr_x : probe, data, completed);
    if (write) begin
      if (!(data == new_x || (!completed && data == old_x)))
        error($sformatf("%04h reads %08h after an APB reset, old %08h new %08h", addr_x, data, old_x, new_x));
      set_shadow(addr_x, data);
    end else if (data != probe_value) begin
      error($sformatf("read of %04h after an APB reset gave %08h, expected %08h%s", probe, data, probe_value,
                      data == old_x ? ", the interrupted read's data" : ""));
    end

    // a second read, which a late acknowledge would complete with the first one's data
    probe_read(probe, probe_value, old_x, !write, settled);
    target_after(access, addr_x, addr_y, write ? data : old_x, write ? data : new_x, 1, write);
  endtask

  // Both resets held for four cycles of each clock, then every entry of the case loaded again
  task automatic ratio_recover();
    realtime slower = clk_period_ps > PCLK_PS ? clk_period_ps / 1000.0 : PCLK_PS / 1000.0;
    logic [15:0] addr;
    wait_clk(2);
    #(clear_of_edges($realtime + 0.2) - $realtime);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(4.0 * slower + 1.0);
    #(clear_of_edges($realtime) - $realtime);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_clk(12 + READY_DELAY);
    repeat (12) @(posedge pclk);
    apb_check(ID_ADDR, id_value, '1);
    while (touched.size() > 0) begin
      addr = touched.pop_front();
      restore_entry(addr);
      check_shadow(addr);
    end
  endtask

  int idle_iteration = 0;

  task automatic ratio_case(input int number, input int iteration);
    realtime period = clk_period_ps / 1000.0;
    realtime pclk_period = PCLK_PS / 1000.0;
    realtime slower = clk_period_ps > PCLK_PS ? period : pclk_period;
    realtime span = 3.0 * period + 4.0 * pclk_period;
    realtime offset = 0.2 - 2.0 * pclk_period + spread(iteration, 0.7548776662) * (span + 2.0 * pclk_period);
    realtime under_pclk = 0.2 + 4.6 * spread(iteration, 0.6180339887);
    realtime several = (2.0 + 2.0 * spread(iteration, 0.6180339887)) * slower;
    realtime width = 0.0;
    int kind;
    int access = 0;
    int errors_before = error_posted;
    string head = $sformatf("clk %0d ps phase %0d", clk_period_ps, ratio_phase);
    string label;

    // twelve core resets, two APB resets, two of both, eight with the bus idle
    if (number < 12) begin
      kind = number / 4;
      access = number % 4;
    end else if (number < 14) begin
      kind = RESET_APB;
      access = (number + 2 * ratio_phase) % 4;
    end else if (number < 16) begin
      kind = RESET_BOTH;
      access = (number + 2 * ratio_phase + 1) % 4;
    end else begin
      kind = RESET_IDLE;
    end

    // Place every other short reset in the two pclk cycles before the setup edge, so that the request rises
    // at G1 or G2, the last edges before the APB side acts on the reset
    if (kind <= RESET_PCLK_SHORT && iteration % 2 == 0)
      offset = 0.2 - 2.0 * pclk_period + spread(iteration, 0.7548776662) * (2.0 * pclk_period - 0.4);

    case (kind)
      RESET_CLK_SHORT: width = (0.1 + 0.8 * spread(iteration, 0.6180339887)) * period;
      RESET_PCLK_SHORT: width = under_pclk;
      RESET_LONG: width = several;
      RESET_BOTH: width = number == 14 ? under_pclk : several;
      default: width = 0.0;
    endcase
    if (kind == RESET_APB) label = $sformatf("%s: %s during a %s", head, reset_names[kind], access_names[access]);
    else if (kind == RESET_IDLE) label = $sformatf("%s: %s", head, reset_names[kind]);
    else label = $sformatf("%s: %s (%0.2f ns, %0.2f clk) at %0.2f ns from the setup edge of a %s", head,
                           reset_names[kind], width, width / period, offset, access_names[access]);
    error_scope = label;
    touched.delete();

    case (kind)
      RESET_APB: ratio_apb_case(iteration, access);
      RESET_BOTH: ratio_both_case(iteration, access, width, offset);
      RESET_IDLE: begin
        short_pulse_access(idle_iteration);
        idle_iteration++;
      end
      default: ratio_core_case(iteration, access, width, offset);
    endcase
    error_scope = "";
    ratio_cases[ratio_index][kind]++;

    // Reset both sides after a failed case, so that the next case starts from a settled handshake
    if (error_posted > errors_before && !finished) begin
      ratio_failed[ratio_index][kind]++;
      failed_cases++;
      note($sformatf("FAILED %s: %0d errors", label, error_posted - errors_before));
      error_scope = {label, ", recovery"};
      ratio_recover();
      error_scope = "";
    end
  endtask

  task automatic test_ratio();
    int iteration = 0;
    int failed;
    int cases;
    string line;
    noise_on = 1;
    load_case("workload");
    load_tables();
    apb_read(ID_ADDR, id_value);
    error_limit = 4000;
    hang_fatal = 0;
    answer_wait = 1;

    foreach (ratio_periods[p]) begin
      ratio_index = p;
      for (int phase = 0; phase < RATIO_PHASES && !finished; phase++) begin
        ratio_phase = phase;
        ratio_clocks(ratio_periods[p], phase);
        shortest_read = NEVER;
        longest_read = 0;
        fastest_answer = 0;
        time_idle_reads(24, 3, 5);
        time_idle_reads(24, 4, 7);
        fastest_answer = shortest_read;
        apb_reset_span_ns = 3.0 * clk_period_ps / 1000.0 + 4.0 * PCLK_PS / 1000.0;
        for (int number = 0; number < RATIO_CASES && !finished; number++) begin
          ratio_case(number, iteration);
          iteration++;
        end
      end
      failed = 0;
      cases = 0;
      for (int k = 0; k < RESET_KINDS; k++) begin
        failed += ratio_failed[p][k];
        cases += ratio_cases[p][k];
      end
      note($sformatf("clk %0d ps: %0d of %0d cases failed", ratio_periods[p], failed, cases));
    end

    // Return to the specified clock and read back every node record and a sample of leaf words
    answer_wait = 0;
    fastest_answer = 0;
    ratio_clocks(941, 0);
    check_all_nodes();
    spot_check(16);

    // Failed cases per period and reset kind
    note("failed cases per period: core under clk, core under pclk, core several cycles, APB, both, bus idle");
    foreach (ratio_periods[p]) begin
      line = $sformatf("clk %5d ps:", ratio_periods[p]);
      for (int k = 0; k < RESET_KINDS; k++) line = {line, $sformatf(" %0d/%0d", ratio_failed[p][k], ratio_cases[p][k])};
      note(line);
    end
    note($sformatf("%0d failed cases in all", failed_cases));
  endtask

  // ---------------------------------------------------------------------------
  // Run each test in its own process, so that no generated function holds every test
  int test_id = 0;
  bit test_done = 0;
  event test_start;

  initial begin
    @(test_start);
    if (test_id == 1) begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 2) begin
      test_idle();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 3) begin
      test_case("geometry");
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 4) begin
      test_case("extremes");
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 5) begin
      test_malformed();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 6) begin
      test_tables();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 7) begin
      test_enable();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 8) begin
      test_reset_core();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 9) begin
      test_reset_apb();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 10) begin
      test_bypass();
      test_done = 1;
    end
  end

  // Cases from the second review of the plan
  `include "aurichalcite_sr_review.svh"

  initial begin
    @(test_start);
    if (test_id == 11) begin
      test_review();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_id == 12) begin
      test_ratio();
      test_done = 1;
    end
  end

  initial begin
    string name;
    int id = 0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    test_name = name;
    case (name)
      "workload": id = 1;
      "idle": id = 2;
      "geometry": id = 3;
      "extremes": id = 4;
      "malformed": id = 5;
      "tables": id = 6;
      "enable": id = 7;
      "reset_core": id = 8;
      "reset_apb": id = 9;
      "test_mode": id = 10;
      "review": id = 11;
      "ratio": id = 12;
      default: fatal($sformatf("unknown test %s", name));
    endcase
    watchdog_ns = id == 12 ? 6000000.0 : 900000.0;
    apb_on_clk = id == 10;
    if (id == 10) start_bench();
    else if (id != 0) bring_up();
    if (id != 0) begin
      test_id = id;
      -> test_start;
      wait (test_done);
      wait_clk(20);
      note($sformatf("%0d blocks checked, %0d APB transfers", blocks_checked, apb_count));
      finish_pass();
    end
  end

endmodule
