module moorhen_hdr_tb;

  localparam int SETS_MAX = 24576;
  localparam int FRAMES_MAX = 256;
  localparam int RING_MAX = 256;
  localparam int QUEUE_SIZE = 64;
  localparam int LATENCY = 17;
  localparam int RATIO_LATENCY_MAX = 300;
  localparam real SWITCH_GAP_NS = 60.0;
  localparam real RING_PERIOD = 10.0;
  localparam real CAPTURE_LOAD_NS = 60.0;
  localparam int CLK_SEL_BIT = 128;
  localparam int RATE_SEL_BIT = 186;
  localparam int FIRST_RING_EDGE = 5;
  localparam int ERRORS_MAX = 10;

  // frame record flags, as written by tools/gen_cases.py
  localparam int F_START = 1 << 0;
  localparam int F_END = 1 << 1;
  localparam int F_EARLY = 1 << 2;
  localparam int F_WRITE = 1 << 3;
  localparam int F_CAPTURE = 1 << 4;
  localparam int F_RESET_CORE = 1 << 5;
  localparam int F_RESET_RING = 1 << 6;
  localparam int F_LONG = 1 << 7;
  localparam int F_REDUCED = 1 << 8;
  localparam int F_SWEEP_UPDATE = 1 << 9;
  localparam int F_SWEEP_CAPTURE = 1 << 10;
  localparam int F_SWEEP_CAPREAD = 1 << 11;
  localparam int F_NEAR_STROBE = 1 << 12;
  localparam int F_RESET_BEFORE = 1 << 13;
  localparam int F_PASS = 1 << 14;
  localparam int F_RANDOM_START = 1 << 15;
  localparam int F_SHIFT_ONLY = 1 << 16;
  localparam int F_SWEEP_RING = 1 << 17;
  localparam int F_UPDATE_AFTER = 1 << 18;
  localparam int F_PLL_B_STOP = 1 << 19;
  localparam int F_CAPTURE_THEN_RESET = 1 << 20;
  localparam int F_CAPTURE_IN_RESET = 1 << 21;
  localparam int F_SELECT_IN_RESET = 1 << 22;
  localparam int F_RING_RESET_AT_RELEASE = 1 << 23;
  localparam int F_CAPTURE_AFTER_RESET = 1 << 24;

  // clocks and resets
  logic pll_a = 1'b0;
  logic pll_b = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit pll_b_stop = 1'b0;

  // readout
  logic [3:0] rd_valid = '0;
  logic [3:0] rd_sof = '0;
  logic [3:0] rd_eof = '0;
  logic [3:0] rd_sol = '0;
  logic [3:0] rd_eol = '0;
  logic [3:0] rd_bad = '0;
  logic [3:0][47:0] rd_long = '0;
  logic [3:0][47:0] rd_short = '0;

  // merged output
  wire [3:0] mo_valid;
  wire [3:0] mo_sof;
  wire [3:0] mo_eof;
  wire [3:0] mo_sol;
  wire [3:0] mo_eol;
  wire [3:0][71:0] mo_phase;
  wire [3:0][3:0] mo_flags;

  // timing generator, ring, test
  logic tg_frame_start = 1'b0;
  logic tg_frame_end = 1'b0;
  wire [11:0] tg_ratio;
  wire tg_ratio_strobe;
  logic ring_si = 1'b0;
  wire ring_so;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  wire [39:0] scan_out;

  moorhen_hdr dut (
    .pll_a(pll_a),
    .pll_b(pll_b),
    .scan_clk(scan_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .rd0_valid(rd_valid[0]),
    .rd0_sof(rd_sof[0]),
    .rd0_eof(rd_eof[0]),
    .rd0_sol(rd_sol[0]),
    .rd0_eol(rd_eol[0]),
    .rd0_bad(rd_bad[0]),
    .rd0_long(rd_long[0]),
    .rd0_short(rd_short[0]),
    .rd1_valid(rd_valid[1]),
    .rd1_sof(rd_sof[1]),
    .rd1_eof(rd_eof[1]),
    .rd1_sol(rd_sol[1]),
    .rd1_eol(rd_eol[1]),
    .rd1_bad(rd_bad[1]),
    .rd1_long(rd_long[1]),
    .rd1_short(rd_short[1]),
    .rd2_valid(rd_valid[2]),
    .rd2_sof(rd_sof[2]),
    .rd2_eof(rd_eof[2]),
    .rd2_sol(rd_sol[2]),
    .rd2_eol(rd_eol[2]),
    .rd2_bad(rd_bad[2]),
    .rd2_long(rd_long[2]),
    .rd2_short(rd_short[2]),
    .rd3_valid(rd_valid[3]),
    .rd3_sof(rd_sof[3]),
    .rd3_eof(rd_eof[3]),
    .rd3_sol(rd_sol[3]),
    .rd3_eol(rd_eol[3]),
    .rd3_bad(rd_bad[3]),
    .rd3_long(rd_long[3]),
    .rd3_short(rd_short[3]),
    .mo0_valid(mo_valid[0]),
    .mo0_sof(mo_sof[0]),
    .mo0_eof(mo_eof[0]),
    .mo0_sol(mo_sol[0]),
    .mo0_eol(mo_eol[0]),
    .mo0_phase(mo_phase[0]),
    .mo0_flags(mo_flags[0]),
    .mo1_valid(mo_valid[1]),
    .mo1_sof(mo_sof[1]),
    .mo1_eof(mo_eof[1]),
    .mo1_sol(mo_sol[1]),
    .mo1_eol(mo_eol[1]),
    .mo1_phase(mo_phase[1]),
    .mo1_flags(mo_flags[1]),
    .mo2_valid(mo_valid[2]),
    .mo2_sof(mo_sof[2]),
    .mo2_eof(mo_eof[2]),
    .mo2_sol(mo_sol[2]),
    .mo2_eol(mo_eol[2]),
    .mo2_phase(mo_phase[2]),
    .mo2_flags(mo_flags[2]),
    .mo3_valid(mo_valid[3]),
    .mo3_sof(mo_sof[3]),
    .mo3_eof(mo_eof[3]),
    .mo3_sol(mo_sol[3]),
    .mo3_eol(mo_eol[3]),
    .mo3_phase(mo_phase[3]),
    .mo3_flags(mo_flags[3]),
    .tg_frame_start(tg_frame_start),
    .tg_frame_end(tg_frame_end),
    .tg_ratio(tg_ratio),
    .tg_ratio_strobe(tg_ratio_strobe),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [383:0] frames [0:FRAMES_MAX];
  logic [111:0] sets [0:SETS_MAX-1];
  logic [79:0] merged [0:SETS_MAX-1];
  logic [191:0] ring_table [0:RING_MAX-1];
  string test_name;
  int frame_total;
  int set_total;
  int ring_total;

  // run state
  int errors = 0;
  int checks;
  int checked_sets;
  int lost_sets;
  int strobes;
  bit started = 1'b0;
  bit checks_on = 1'b0;
  bit mode_b = 1'b0;
  bit either_clock = 1'b0;
  realtime hold_until;
  longint unsigned random_state;

  // clock generation, periods in ps
  int period_a_ps;
  int period_b_ps;
  realtime rise_a;
  realtime rise_b;
  realtime period_a;
  realtime period_b;
  longint cycles_a;
  longint cycles_b;

  // lanes: 0 idle, 1 running, 2 paused at the reset split, 3 done
  localparam int IDLE = 0;
  localparam int RUNNING = 1;
  localparam int PAUSED = 2;
  localparam int DONE = 3;
  int lane_state [4];
  int cursor [4];
  int last [4];
  int split_at [4];
  int ring_split;
  longint ring_edges;
  realtime ring_edge_time;
  longint ring_rise_edge;
  bit ring_at_negedge;
  int core_resets;
  int gap_left [4];
  int queue_index [4][QUEUE_SIZE];
  longint queue_cycle [4][QUEUE_SIZE];
  int queue_head [4];
  int queue_tail [4];
  bit resume_armed;

  // frame markers and strobe
  bit start_request;
  bit start_marker;
  bit end_request;
  int end_countdown;
  longint end_cycle;
  realtime end_time;
  realtime end_period;
  realtime strobe_time;
  int pending_ends;
  int expected_ratio;
  bit ratio_known;
  logic [11:0] ratio_seen;
  int latency_worst;
  int latency_last;
  int latency_last_pass;
  int near_strobe_frames;

  // throughput over bursts
  int window_left [4];
  int window_count [4];
  int throughput_min;
  int windows;

  // capture while the ratio steps
  int step_old;
  int step_new;

  // capture in a core reset, seen on ring_so
  bit load_watch;
  realtime load_seen;
  realtime load_worst;
  int loads;

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint core_cycles();
    return mode_b ? cycles_b : cycles_a;
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= ERRORS_MAX) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == ERRORS_MAX) begin
      $display("BENCH FAIL %0d errors, the first above", errors);
      $finish;
    end
  endfunction

  function automatic int field(input logic [383:0] word, input int low, input int width);
    logic [383:0] shifted;
    shifted = word >> low;
    return int'(shifted[31:0] & ((32'h1 << width) - 1));
  endfunction

  // clocks

  initial begin
    pll_a = 0;
    pll_b = 0;
    ring_clk = 0;
    scan_clk = 0;
    cycles_a = 0;
    cycles_b = 0;
    rise_a = 0;
    rise_b = 0;
    period_a_ps = 889;
    period_b_ps = 1333;
    begin
      real value;
      if ($value$plusargs("period_ns=%f", value)) period_a_ps = $rtoi(value * 1000.0 + 0.5);
    end
    period_a = period_a_ps / 1000.0;
    period_b = period_b_ps / 1000.0;
  end

  initial begin
    #0.2;
    forever begin
      rise_a = $realtime;
      cycles_a++;
      pll_a = 1;
      #((period_a_ps / 2) / 1000.0);
      pll_a = 0;
      #((period_a_ps - period_a_ps / 2) / 1000.0);
    end
  end

  // pll_b starts out of phase with pll_a; the two are asynchronous
  initial begin
    #0.537;
    forever begin
      // a stopped pll_b stays in its low phase
      wait (!pll_b_stop);
      rise_b = $realtime;
      cycles_b++;
      pll_b = 1;
      #((period_b_ps / 2) / 1000.0);
      pll_b = 0;
      #((period_b_ps - period_b_ps / 2) / 1000.0);
    end
  end

  // ring_clk runs at RING_PERIOD, except where a point of the capture_then_reset kind asks for it a
  // little slower
  real ring_half = RING_PERIOD / 2.0;

  initial begin
    #1.3;
    forever begin
      ring_clk = 1;
      #(ring_half);
      ring_clk = 0;
      #(ring_half);
    end
  end

  initial begin
    #3.1;
    forever begin
      scan_clk = 1;
      #5.0;
      scan_clk = 0;
      #5.0;
    end
  end

  // watchdog
  initial begin
    #1000000.0;
    $display("ERROR watchdog: the run did not finish in 1 ms");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // merged output and strobe checks, then the next inputs, once a core cycle

  function automatic void check_lane(input int lane, input longint now);
    int index;
    logic [79:0] expect_word;
    logic [79:0] seen;
    longint sampled;
    seen = {mo_eol[lane], mo_sol[lane], mo_eof[lane], mo_sof[lane], mo_flags[lane], mo_phase[lane]};
    if (window_left[lane] > 0) begin
      window_count[lane] += int'(mo_valid[lane]);
      window_left[lane]--;
      if (window_left[lane] == 0) begin
        windows++;
        if (window_count[lane] < throughput_min) throughput_min = window_count[lane];
      end
    end
    if (mo_valid[lane]) begin
      if (queue_head[lane] == queue_tail[lane]) begin
        error($sformatf("lane %0d: merged set with none expected, cycle %0d, seen %h", lane, now, seen));
        return;
      end
      index = queue_index[lane][queue_head[lane] % QUEUE_SIZE];
      sampled = queue_cycle[lane][queue_head[lane] % QUEUE_SIZE];
      queue_head[lane]++;
      expect_word = merged[index];
      checks++;
      checked_sets++;
      if (now - sampled != LATENCY)
        error($sformatf("lane %0d set %0d: latency %0d cycles, expected %0d", lane, index, now - sampled, LATENCY));
      if (seen !== expect_word)
        error($sformatf("lane %0d set %0d: merged %h, expected %h (markers, flags, phases)", lane, index, seen, expect_word));
      if (sets[index][101]) begin
        window_left[lane] = 1000 - 1;
        window_count[lane] = 1;
      end
    end else begin
      if (seen !== '0)
        error($sformatf("lane %0d: outputs %h with mo_valid low", lane, seen));
      if (queue_head[lane] != queue_tail[lane] && now - queue_cycle[lane][queue_head[lane] % QUEUE_SIZE] > LATENCY)
        error($sformatf("lane %0d set %0d: lost, sampled at cycle %0d, now %0d", lane,
                        queue_index[lane][queue_head[lane] % QUEUE_SIZE], queue_cycle[lane][queue_head[lane] % QUEUE_SIZE], now));
    end
  endfunction

  function automatic void check_strobe(input longint now);
    int latency;
    if (tg_ratio_strobe) begin
      strobes++;
      strobe_time = mode_b ? rise_b : rise_a;
      if (pending_ends == 0) begin
        error($sformatf("strobe with no frame end waiting, tg_ratio %0d", tg_ratio));
      end else begin
        pending_ends--;
        latency = int'(now - end_cycle);
        checks++;
        if (latency > latency_worst) latency_worst = latency;
        if (latency > RATIO_LATENCY_MAX)
          error($sformatf("strobe %0d cycles after tg_frame_end, at most %0d", latency, RATIO_LATENCY_MAX));
        if (int'(tg_ratio) != expected_ratio)
          error($sformatf("tg_ratio %0d at the strobe, expected %0d", tg_ratio, expected_ratio));
        latency_last = latency;
      end
    end else if (ratio_known && tg_ratio !== ratio_seen) begin
      error($sformatf("tg_ratio changed from %0d to %0d without a strobe", ratio_seen, tg_ratio));
    end
    if (tg_ratio_strobe) ratio_known = 1;
    ratio_seen = tg_ratio;
  endfunction

  function automatic void check_quiet(input string when);
    if (mo_valid !== 4'b0 || mo_sof !== 4'b0 || mo_eof !== 4'b0 || mo_sol !== 4'b0 || mo_eol !== 4'b0 || tg_ratio_strobe !== 1'b0)
      error($sformatf("%s: mo_valid %b, markers %b %b %b %b, strobe %b", when, mo_valid, mo_sof, mo_eof, mo_sol, mo_eol,
                      tg_ratio_strobe));
    else
      checks++;
  endfunction

  function automatic void push_set(input int lane, input int index, input longint sampled);
    queue_index[lane][queue_tail[lane] % QUEUE_SIZE] = index;
    queue_cycle[lane][queue_tail[lane] % QUEUE_SIZE] = sampled;
    queue_tail[lane]++;
  endfunction

  function automatic void drive_lane(input int lane, input longint now);
    logic [111:0] word;
    if (lane_state[lane] != RUNNING) return;
    if (gap_left[lane] > 0) begin
      gap_left[lane]--;
      return;
    end
    word = sets[cursor[lane]];
    rd_valid[lane] = 1'b1;
    rd_long[lane] = word[47:0];
    rd_short[lane] = word[95:48];
    rd_sof[lane] = word[96];
    rd_eof[lane] = word[97];
    rd_sol[lane] = word[98];
    rd_eol[lane] = word[99];
    rd_bad[lane] = word[100];
    push_set(lane, cursor[lane], now + 1);
    cursor[lane]++;
    if (cursor[lane] == last[lane]) begin
      lane_state[lane] = DONE;
    end else begin
      gap_left[lane] = int'(sets[cursor[lane]][111:104]);
      if (cursor[lane] == split_at[lane]) lane_state[lane] = PAUSED;
    end
  endfunction

  function automatic void drive_junk_inputs();
    for (int lane = 0; lane < 4; lane++) begin
      rd_valid[lane] = 1'b1;
      rd_long[lane] = 48'(next_random());
      rd_short[lane] = 48'(next_random());
      {rd_sof[lane], rd_eof[lane], rd_sol[lane], rd_eol[lane], rd_bad[lane]} = 5'(next_random());
    end
    tg_frame_start = next_random() % 5 == 0;
    tg_frame_end = next_random() % 5 == 1;
  endfunction

  function automatic bit lanes_busy();
    for (int lane = 0; lane < 4; lane++)
      if (lane_state[lane] == RUNNING || lane_state[lane] == PAUSED) return 1;
    return 0;
  endfunction

  function automatic void tick();
    longint now;
    bit waiting;
    realtime next_rise;
    if (!started) return;
    now = core_cycles();
    next_rise = $realtime + (mode_b ? period_b - (period_b_ps / 2) / 1000.0 : period_a - (period_a_ps / 2) / 1000.0);

    if (checks_on) begin
      if (!core_rst_n || $realtime < hold_until) begin
        check_quiet("core reset");
      end else begin
        for (int lane = 0; lane < 4; lane++) check_lane(lane, now);
        check_strobe(now);
      end
    end

    rd_valid = '0;
    rd_sof = '0;
    rd_eof = '0;
    rd_sol = '0;
    rd_eol = '0;
    rd_bad = '0;
    rd_long = '0;
    rd_short = '0;
    tg_frame_start = 1'b0;
    tg_frame_end = 1'b0;

    // random inputs in a core reset, and none in the 24 ns after it
    if (!core_rst_n) begin
      drive_junk_inputs();
      return;
    end
    waiting = next_rise < hold_until;
    if (waiting) return;

    if (start_request) begin
      start_request = 0;
      tg_frame_start = start_marker;
      for (int lane = 0; lane < 4; lane++)
        if (lane_state[lane] == IDLE && cursor[lane] != last[lane]) begin
          lane_state[lane] = RUNNING;
          gap_left[lane] = int'(sets[cursor[lane]][111:104]);
        end
    end
    if (resume_armed) begin
      resume_armed = 0;
      for (int lane = 0; lane < 4; lane++)
        if (lane_state[lane] == PAUSED) lane_state[lane] = RUNNING;
    end
    for (int lane = 0; lane < 4; lane++) drive_lane(lane, now);

    if (end_request && !start_request && !lanes_busy()) begin
      if (end_countdown == 0) begin
        end_request = 0;
        tg_frame_end = 1'b1;
        end_cycle = now + 1;
        end_time = next_rise;
        end_period = mode_b ? period_b : period_a;
        pending_ends++;
      end else begin
        end_countdown--;
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time = $realtime;
  end

  always @(negedge pll_a) if (!mode_b) tick();
  always @(negedge pll_b) if (mode_b) tick();

  // outputs change only on the rising edge of the core clock of the mode
  wire [347:0] watched = {mo_valid, mo_sof, mo_eof, mo_sol, mo_eol, mo_phase, mo_flags, tg_ratio, tg_ratio_strobe};

  always @(watched) begin
    if (checks_on && core_rst_n) begin
      if (!(either_clock ? ($realtime == rise_a || $realtime == rise_b) : $realtime == (mode_b ? rise_b : rise_a)))
        error($sformatf("outputs changed off the rising edge of %s", mode_b ? "pll_b" : "pll_a"));
    end
  end

  // outputs are forced low as soon as the core reset is asserted
  always @(negedge core_rst_n) begin
    #0.01;
    if (checks_on) check_quiet("core reset asserted");
  end

  always @(ring_so) if (load_watch && load_seen < 0.0) load_seen = $realtime;

  // register ring

  // a command set at a falling edge of ring_clk is sampled on the next rising edge
  task automatic ring_negedge();
    if (ring_at_negedge) ring_at_negedge = 0;
    else @(negedge ring_clk);
  endtask

  task automatic ring_cycle(input bit shift, input bit capture, input bit update, input bit serial_in, output bit serial_out);
    ring_negedge();
    serial_out = ring_so;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_si = serial_in;
  endtask

  task automatic ring_idle(input int count);
    bit unused;
    repeat (count) ring_cycle(0, 0, 0, 0, unused);
  endtask

  // reads all 192 bits from ring_so, bit 0 of lane 3 first, while shifting in write_value or,
  // with circular set, the bits read with those of write_value flipped
  task automatic ring_transfer(input bit capture_first, input bit circular, input logic [191:0] write_value,
                               input bit update_after, output logic [191:0] read_value);
    bit serial_out;
    bit unused;
    if (capture_first) begin
      ring_cycle(0, 1, 0, 0, unused);
      ring_idle(8);
    end
    for (int bit_index = 0; bit_index < 192; bit_index++) begin
      ring_negedge();
      serial_out = ring_so;
      read_value[bit_index] = serial_out;
      ring_shift = 1;
      ring_capture = 0;
      ring_update = 0;
      ring_si = circular ? serial_out ^ write_value[bit_index] : write_value[bit_index];
    end
    ring_idle(8);
    if (update_after) begin
      ring_cycle(0, 0, 1, 0, unused);
      ring_idle(8);
    end
    ring_idle(1);
  endtask

  task automatic compare_ring(input logic [191:0] seen, input logic [191:0] expect_value, input string what);
    checks++;
    if (seen !== expect_value) begin
      error($sformatf("%s: ring read %h, expected %h", what, seen, expect_value));
      if (seen[191:128] !== expect_value[191:128])
        $display("  top segment: read %h, expected %h", seen[191:128], expect_value[191:128]);
      for (int lane = 0; lane < 4; lane++)
        if (seen[96 - 32 * lane +: 32] !== expect_value[96 - 32 * lane +: 32])
          $display("  lane %0d segment: read %h, expected %h", lane, seen[96 - 32 * lane +: 32],
                   expect_value[96 - 32 * lane +: 32]);
    end
  endtask

  // every status and configuration field must equal its old or its new value
  task automatic compare_step(input logic [191:0] seen, input logic [191:0] old_value, input logic [191:0] new_value);
    int lows [12];
    int widths [12];
    logic [191:0] mask;
    lows = '{128, 129, 130, 136, 144, 148, 156, 162, 170, 178, 186, 187};
    widths = '{1, 1, 6, 8, 4, 8, 6, 8, 8, 8, 1, 5};
    checks++;
    for (int item = 0; item < 12; item++) begin
      mask = ((192'h1 << widths[item]) - 1) << lows[item];
      if ((seen & mask) !== (old_value & mask) && (seen & mask) !== (new_value & mask))
        error($sformatf("capture while L steps: top bits %0d to %0d read %h, neither old %h nor new %h", lows[item],
                        lows[item] + widths[item] - 1, (seen & mask) >> lows[item], (old_value & mask) >> lows[item],
                        (new_value & mask) >> lows[item]));
    end
    if (seen[127:0] !== old_value[127:0])
      error($sformatf("capture while L steps: lane segments %h, expected %h", seen[127:0], old_value[127:0]));
    if (seen[161:156] == new_value[161:156] && old_value[161:156] != new_value[161:156]) step_new++;
    if (seen[161:156] == old_value[161:156] && old_value[161:156] != new_value[161:156]) step_old++;
  endtask

  // resets

  function automatic void flush_queues();
    for (int lane = 0; lane < 4; lane++) begin
      lost_sets += queue_tail[lane] - queue_head[lane];
      queue_head[lane] = queue_tail[lane];
      window_left[lane] = 0;
    end
    pending_ends = 0;
    ratio_known = 0;
  endfunction

  task automatic core_reset_start();
    core_rst_n = 0;
    core_resets++;
    flush_queues();
  endtask

  task automatic core_reset_end();
    core_rst_n = 1;
    hold_until = $realtime + 24.0;
  endtask

  // commands in the ring reset and in the three ring_clk cycles after it must be ignored
  task automatic ring_reset_pulse(input realtime length);
    ring_rst_n = 0;
    fork
      #length;
      begin
        bit unused;
        repeat (2) begin
          case (next_random() % 3)
            0: ring_cycle(1, 0, 0, 1'(next_random()), unused);
            1: ring_cycle(0, 1, 0, 0, unused);
            default: ring_cycle(0, 0, 1, 0, unused);
          endcase
        end
      end
    join
    ring_rst_n = 1;
    ring_rise_edge = ring_edges;
  endtask

  // The commands sampled on the first three ring_clk edges after the ring reset get junk and the
  // fourth gets none, because each segment releases through its own synchroniser and a command
  // there may reach only part of the ring. The caller's next command is sampled on the fifth.
  task automatic ring_after_reset();
    forever begin
      longint edge_number;
      @(negedge ring_clk);
      ring_shift = 0;
      ring_capture = 0;
      ring_update = 0;
      edge_number = ring_edges - ring_rise_edge + 1;
      if (edge_number >= FIRST_RING_EDGE) break;
      if (edge_number <= 3) begin
        case (next_random() % 3)
          0: ring_shift = 1;
          1: ring_capture = 1;
          default: ring_update = 1;
        endcase
        ring_si = 1'(next_random());
      end
    end
    ring_at_negedge = 1;
  endtask

  task automatic both_resets(input realtime length);
    core_reset_start();
    ring_rst_n = 0;
    #length;
    ring_rst_n = 1;
    ring_rise_edge = ring_edges;
    core_reset_end();
  endtask

  // waits for the falling edge of the core clock and steps off it, so that no input changes with a tick
  task automatic after_tick();
    if (mode_b) @(negedge pll_b);
    else @(negedge pll_a);
    #0.05;
  endtask

  // frames

  int flags;
  logic [383:0] record;

  function automatic int lane_first(input int lane);
    return field(record, 128 + 64 * lane, 20);
  endfunction

  function automatic int lane_count(input int lane);
    return field(record, 148 + 64 * lane, 16);
  endfunction

  function automatic int lane_split(input int lane);
    return field(record, 164 + 64 * lane, 16);
  endfunction

  function automatic int lane_post(input int lane);
    return field(record, 180 + 64 * lane, 12);
  endfunction

  function automatic int offset_tenths();
    int raw;
    raw = field(record, 80, 16);
    return raw >= 32768 ? raw - 65536 : raw;
  endfunction

  task automatic load_lanes(input bit post);
    ring_split = lane_first(0) + lane_split(0);
    for (int lane = 0; lane < 4; lane++) begin
      cursor[lane] = lane_first(lane) + (post ? lane_count(lane) : 0);
      last[lane] = cursor[lane] + (post ? lane_post(lane) : lane_count(lane));
      split_at[lane] = (!post && (flags & F_RESET_CORE) != 0) ? lane_first(lane) + lane_split(lane) : -1;
      lane_state[lane] = cursor[lane] == last[lane] ? DONE : IDLE;
    end
  endtask

  function automatic bit lanes_finished();
    for (int lane = 0; lane < 4; lane++)
      if (lane_state[lane] != DONE) return 0;
    return 1;
  endfunction

  function automatic bit lanes_stopped();
    for (int lane = 0; lane < 4; lane++)
      if (lane_state[lane] == RUNNING || lane_state[lane] == IDLE) return 0;
    return 1;
  endfunction

  function automatic bit queues_empty();
    for (int lane = 0; lane < 4; lane++)
      if (queue_head[lane] != queue_tail[lane]) return 0;
    return 1;
  endfunction

  task automatic wait_ticks(input int count);
    repeat (count) begin
      if (mode_b) @(negedge pll_b);
      else @(negedge pll_a);
    end
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while (!queues_empty() && waited < 4 * LATENCY) begin
      wait_ticks(1);
      waited++;
    end
    wait_ticks(2);
    if (!queues_empty()) error("merged sets still missing after the pipeline latency");
  endtask

  task automatic wait_strobe();
    longint limit;
    limit = end_cycle + RATIO_LATENCY_MAX + 4;
    while (pending_ends > 0 && core_cycles() < limit) wait_ticks(1);
    if (pending_ends > 0) begin
      error($sformatf("no strobe within %0d cycles of tg_frame_end", RATIO_LATENCY_MAX));
      pending_ends = 0;
    end
  endtask

  // blanking: 300 core cycles and 60 ns after tg_frame_end, and 60 ns after the strobe
  task automatic wait_blanking();
    realtime ready;
    ready = end_time + RATIO_LATENCY_MAX * end_period + SWITCH_GAP_NS;
    if (strobe_time + SWITCH_GAP_NS > ready) ready = strobe_time + SWITCH_GAP_NS;
    if ($realtime < ready) #(ready - $realtime);
  endtask

  // an update sampled on the first ring_clk edge after the core reset has ended, 24 ns after the rise
  task automatic first_ring_update();
    if ($realtime < hold_until) #(hold_until - $realtime);
    if (!ring_clk) begin
      ring_update = 1;
      ring_at_negedge = 0;
    end else begin
      bit unused;
      ring_cycle(0, 0, 1, 0, unused);
    end
    ring_idle(9);
  endtask

  task automatic check_after_ring_reset(input int plain_index, input int capture_index);
    logic [191:0] value;
    ring_after_reset();
    ring_transfer(0, 1, '0, 0, value);
    compare_ring(value, ring_table[plain_index], "shift flops after a ring reset");
    ring_transfer(1, 1, '0, 0, value);
    compare_ring(value, ring_table[capture_index], "capture after a ring reset");
  endtask

  task automatic long_core_reset(input int write_index, input int expect_index);
    logic [191:0] value;
    bit unused;
    after_tick();
    core_reset_start();
    ring_transfer(0, 0, ring_table[write_index], 1, value);
    ring_cycle(0, 1, 0, 0, unused);
    ring_idle(3);
    after_tick();
    core_reset_end();
    resume_armed = 1;
    #400.0;
    ring_transfer(0, 1, '0, 0, value);
    compare_ring(value, ring_table[expect_index], "capture taken in a core reset, with the ring written in it");
  endtask

  task automatic mid_frame_reset();
    if ((flags & F_RESET_CORE) != 0) begin
      while (!lanes_stopped()) wait_ticks(1);
      wait_ticks(2);
      #0.05;
      if ((flags & F_LONG) != 0) begin
        long_core_reset(field(record, 64, 8), field(record, 72, 8));
      end else if ((flags & F_RESET_RING) != 0) begin
        both_resets(20.0);
        resume_armed = 1;
        check_after_ring_reset(field(record, 64, 8), field(record, 72, 8));
      end else begin
        core_reset_start();
        #20.0;
        core_reset_end();
        resume_armed = 1;
        if ((flags & F_UPDATE_AFTER) != 0) first_ring_update();
      end
    end else begin
      while (cursor[0] < ring_split) wait_ticks(1);
      after_tick();
      ring_reset_pulse(20.0);
      check_after_ring_reset(field(record, 64, 8), field(record, 72, 8));
    end
  endtask

  task automatic near_strobe_capture();
    realtime target;
    bit unused;
    target = end_time + latency_last_pass * end_period + offset_tenths() / 10.0 - 10.0;
    if ($realtime < target) #(target - $realtime);
    ring_cycle(0, 1, 0, 0, unused);
    ring_idle(8);
  endtask

  task automatic sweep_point();
    logic [191:0] value;
    bit unused;
    realtime jitter;
    string reset_name;
    string command_name;
    reset_name = (flags & F_SWEEP_RING) != 0 ? "ring reset" : "both resets";
    command_name = (flags & F_SWEEP_CAPTURE) != 0 ? "capture" : "update";
    if ((flags & F_SWEEP_CAPTURE) != 0) begin
      ring_cycle(0, 0, 1, 0, unused);
      ring_idle(8);
      #150.0;
    end
    if ((flags & F_SWEEP_CAPTURE) != 0) ring_cycle(0, 1, 0, 0, unused);
    else ring_cycle(0, 0, 1, 0, unused);
    @(posedge ring_clk);
    jitter = (next_random() % 9) / 10.0;
    fork
      ring_idle(12);
      begin
        #(offset_tenths() / 10.0 + jitter);
        if ((flags & F_SWEEP_RING) != 0) begin
          ring_rst_n = 0;
          #20.0;
          ring_rst_n = 1;
          ring_rise_edge = ring_edges;
        end else begin
          both_resets(20.0);
        end
      end
    join
    #300.0;
    ring_transfer((flags & F_SWEEP_CAPREAD) != 0, 0, ring_table[field(record, 48, 8)], 0, value);
    compare_ring(value, ring_table[field(record, 56, 8)],
                 $sformatf("%s %0.1f ns after a ring %s", reset_name, offset_tenths() / 10.0 + jitter, command_name));
  endtask

  task automatic wait_until(input realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask

  // A capture, then a core reset that falls offset after the capture's edge. The read after the
  // 8 idle cycles must give the image from before the reset, and goes back with one field changed
  // (the difference of the record's two vectors) before the update. The offset has a part in
  // 10 ps units (bits 16 to 23), and ring_clk may run slower by the record's bits 112 to 119, in
  // 10 ps units, from before the capture to the end of the point.
  task automatic capture_then_reset();
    logic [191:0] value;
    logic [191:0] change;
    realtime offset;
    realtime length;
    realtime ring_slow;
    bit unused;
    offset = offset_tenths() / 10.0 + field(record, 16, 8) / 100.0;
    length = field(record, 120, 8);
    ring_slow = field(record, 112, 8) / 100.0;
    change = ring_table[field(record, 48, 8)] ^ ring_table[field(record, 56, 8)];
    wait_blanking();
    if (ring_slow > 0.0) begin
      @(posedge ring_clk);
      ring_half = (RING_PERIOD + ring_slow) / 2.0;
      repeat (2) @(posedge ring_clk);
    end
    ring_cycle(0, 1, 0, 0, unused);
    @(posedge ring_clk);
    fork
      begin
        ring_idle(8);
        ring_transfer(0, 1, change, 1, value);
      end
      begin
        #offset;
        core_reset_start();
        #length;
        core_reset_end();
      end
    join
    compare_ring(value, ring_table[field(record, 56, 8)],
                 $sformatf("read after a capture and a core reset %0.2f ns after it, %0.0f ns long, ring_clk period %0.2f ns",
                           offset, length, 2.0 * ring_half));
    ring_transfer(1, 1, '0, 0, value);
    compare_ring(value, ring_table[field(record, 64, 8)],
                 $sformatf("capture after the update that followed a core reset %0.2f ns after a capture", offset));
    if (ring_slow > 0.0) begin
      @(posedge ring_clk);
      ring_half = RING_PERIOD / 2.0;
      @(posedge ring_clk);
    end
  endtask

  // A core reset of 40 ns that ends phase after a ring edge, a capture on the record's ring edge
  // after the rise, and a second core reset that falls offset after the capture's edge. The read
  // after the 8 idle cycles must give the image of one core cycle before the second reset: after
  // the first reset, or from before it where the core has not run in between. It goes back with
  // one field changed before the update.
  task automatic capture_after_reset();
    logic [191:0] value;
    logic [191:0] change;
    logic [191:0] expect_value;
    logic [191:0] earlier;
    realtime offset;
    realtime phase;
    realtime length;
    realtime rise;
    int capture_edge;
    string what;
    bit unused;
    offset = offset_tenths() / 10.0;
    phase = field(record, 112, 8) / 10.0;
    capture_edge = field(record, 16, 8);
    length = field(record, 120, 8);
    expect_value = ring_table[field(record, 56, 8)];
    change = ring_table[field(record, 48, 8)] ^ expect_value;
    wait_blanking();
    @(posedge ring_clk);
    #(phase);
    core_reset_start();
    #40.0;
    core_reset_end();
    rise = $realtime;
    @(posedge ring_clk);
    if (capture_edge > 2) ring_idle(capture_edge - 2);
    ring_cycle(0, 1, 0, 0, unused);
    @(posedge ring_clk);
    what = $sformatf("a capture %0.1f ns after the end of a core reset, on ring edge %0d, and a core reset %0.1f ns after it, %0.0f ns long",
                     $realtime - rise, capture_edge, offset, length);
    fork
      begin
        ring_idle(8);
        ring_transfer(0, 1, change, 1, value);
      end
      begin
        #offset;
        core_reset_start();
        #length;
        core_reset_end();
      end
    join
    // A level whose core has not run between the two resets gives its image from before the first.
    earlier = ring_table[field(record, 72, 8)];
    if (value[191:128] === earlier[191:128] && earlier[191:128] !== expect_value[191:128]) begin
      expect_value[191:128] = earlier[191:128];
      $display("note: read after %s: the top segment gives its image from before the first reset", what);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (value[96 - 32 * lane +: 32] === earlier[96 - 32 * lane +: 32] &&
          earlier[96 - 32 * lane +: 32] !== expect_value[96 - 32 * lane +: 32]) begin
        expect_value[96 - 32 * lane +: 32] = earlier[96 - 32 * lane +: 32];
        $display("note: read after %s: lane %0d gives its image from before the first reset", what, lane);
      end
    end
    compare_ring(value, expect_value, {"read after ", what});
    ring_transfer(1, 1, '0, 0, value);
    compare_ring(value, ring_table[field(record, 64, 8)], {"capture after the update that followed ", what});
  endtask

  // A capture lead after the fall of core_rst_n, which rises delay after the capture's edge. The
  // shift flops hold the complement of the expected image first, which makes the load show on
  // ring_so. The read starts on the first edge that is 60 ns or more after the rise and 9 or more
  // edges after the capture.
  task automatic capture_in_reset();
    logic [191:0] expect_value;
    logic [191:0] value;
    realtime lead;
    realtime delay;
    realtime rise;
    int idle;
    bit unused;
    lead = field(record, 120, 8) / 10.0;
    delay = offset_tenths() / 10.0;
    expect_value = ring_table[field(record, 56, 8)];
    idle = 9;
    while (idle * RING_PERIOD < delay + CAPTURE_LOAD_NS) idle++;
    wait_blanking();
    ring_transfer(0, 0, ~expect_value, 0, value);
    @(posedge ring_clk);
    load_seen = -1.0;
    load_watch = 1;
    fork
      begin
        ring_idle(2);
        ring_cycle(0, 1, 0, 0, unused);
        ring_idle(idle - 1);
        load_watch = 0;
        ring_transfer(0, 1, '0, 0, value);
      end
      begin
        #(3 * RING_PERIOD - lead);
        core_reset_start();
        #(lead + delay);
        core_reset_end();
        rise = $realtime;
      end
    join
    checks++;
    if (load_seen < 0.0) begin
      error($sformatf("capture %0.1f ns into a core reset: ring_so did not change before the read", lead));
    end else if (load_seen < rise) begin
      error($sformatf("capture %0.1f ns into a core reset: loaded %0.1f ns before core_rst_n rose", lead,
                      rise - load_seen));
    end else begin
      loads++;
      if (load_seen - rise > load_worst) load_worst = load_seen - rise;
      if (load_seen - rise > CAPTURE_LOAD_NS)
        error($sformatf("capture %0.1f ns into a core reset: loaded %0.1f ns after core_rst_n rose", lead,
                        load_seen - rise));
    end
    compare_ring(value, expect_value,
                 $sformatf("read after a capture %0.1f ns into a core reset that ended %0.1f ns later", lead, delay));
  endtask

  // A write of the record's vector in a core reset in FULL, with the update on a ring edge and the
  // rise delay later. The block must restart on the PLL that the write selects.
  task automatic select_in_reset();
    logic [191:0] value;
    realtime delay;
    bit reduced;
    delay = offset_tenths() / 10.0;
    reduced = ring_table[field(record, 48, 8)][CLK_SEL_BIT];
    wait_blanking();
    after_tick();
    core_reset_start();
    fork
      ring_transfer(0, 0, ring_table[field(record, 48, 8)], 1, value);
      begin
        wait (ring_update);
        @(posedge ring_clk);
        #delay;
        core_reset_end();
        mode_b = reduced;
        either_clock = 0;
      end
    join
    ring_transfer(1, 1, '0, 0, value);
    compare_ring(value, ring_table[field(record, 56, 8)],
                 $sformatf("capture after clk_sel %0d written in a core reset that ended %0.1f ns after the update",
                           reduced, delay));
  endtask

  // A ring reset that falls lead before the rise of a core reset, which comes phase after a ring
  // edge. The block must leave the core reset on the defaults.
  task automatic ring_reset_at_release();
    logic [191:0] value;
    realtime lead;
    realtime phase;
    realtime rise;
    bit reduced;
    string what;
    lead = offset_tenths() / 100.0;
    phase = field(record, 120, 8) / 10.0;
    reduced = ring_table[field(record, 56, 8)][RATE_SEL_BIT];
    what = $sformatf("ring reset %0.2f ns before the end of a core reset", lead);
    wait_blanking();
    after_tick();
    core_reset_start();
    rise = ring_edge_time + phase;
    while (rise < $realtime + 20.0 + lead) rise += RING_PERIOD;
    wait_until(rise - lead);
    ring_rst_n = 0;
    #lead;
    core_reset_end();
    mode_b = reduced;
    either_clock = 0;
    #(20.0 - lead);
    ring_rst_n = 1;
    ring_rise_edge = ring_edges;
    ring_after_reset();
    ring_transfer(0, 1, '0, 0, value);
    compare_ring(value, ring_table[field(record, 48, 8)], {"shift flops after a ", what});
    ring_transfer(1, 1, '0, 0, value);
    compare_ring(value, ring_table[field(record, 56, 8)], {"capture after a ", what});
  endtask

  task automatic play_frame(input int number);
    logic [191:0] value;
    bit reduced;
    record = frames[number];
    flags = field(record, 0, 16) | field(record, 96, 16) << 16;

    if ((flags & (F_SWEEP_UPDATE | F_SWEEP_CAPTURE)) != 0) begin
      sweep_point();
      return;
    end

    // a point between frames starts after any switch at the strobe before it
    if ((flags & (F_CAPTURE_THEN_RESET | F_CAPTURE_IN_RESET | F_SELECT_IN_RESET | F_RING_RESET_AT_RELEASE |
                  F_CAPTURE_AFTER_RESET)) != 0) begin
      wait_blanking();
      reduced = (flags & F_REDUCED) != 0;
      if (reduced != mode_b) begin
        after_tick();
        mode_b = reduced;
        either_clock = 0;
      end
    end
    if ((flags & F_CAPTURE_THEN_RESET) != 0) begin
      capture_then_reset();
      return;
    end
    if ((flags & F_CAPTURE_AFTER_RESET) != 0) begin
      capture_after_reset();
      return;
    end
    if ((flags & F_CAPTURE_IN_RESET) != 0) begin
      capture_in_reset();
      return;
    end
    if ((flags & F_SELECT_IN_RESET) != 0) begin
      select_in_reset();
      return;
    end
    if ((flags & F_RING_RESET_AT_RELEASE) != 0) begin
      ring_reset_at_release();
      return;
    end

    // every core clock stops with pll_b, until a core reset restarts the block on the clk_sel
    // written over the ring
    if ((flags & F_PLL_B_STOP) != 0) begin
      after_tick();
      pll_b_stop = 1;
      mode_b = 0;
      either_clock = 0;
    end

    if ((flags & F_WRITE) != 0) begin
      ring_transfer(0, 0, ring_table[field(record, 48, 8)], 1, value);
      #100.0;
    end
    if ((flags & F_SHIFT_ONLY) != 0) ring_transfer(0, 0, ring_table[field(record, 112, 8)], 0, value);
    wait_blanking();
    if ((flags & F_RESET_BEFORE) != 0) begin
      after_tick();
      both_resets(20.0);
    end
    if ((flags & F_PLL_B_STOP) != 0) begin
      after_tick();
      core_reset_start();
      #20.0;
      core_reset_end();
    end

    reduced = (flags & F_REDUCED) != 0;
    if (reduced != mode_b) begin
      after_tick();
      mode_b = reduced;
      either_clock = 0;
    end

    if ((flags & F_EARLY) != 0 && $realtime > hold_until + 40.0)
      error($sformatf("frame %0d should start in the bank clear after a core reset", number));
    load_lanes(0);
    start_marker = (flags & F_START) != 0;
    start_request = 1;
    if ((flags & (F_RESET_CORE | F_RESET_RING)) != 0) mid_frame_reset();
    if ((flags & F_END) != 0) begin
      expected_ratio = field(record, 32, 12);
      end_countdown = field(record, 16, 8);
      end_request = 1;
      while (end_request) wait_ticks(1);
      if ((flags & F_NEAR_STROBE) != 0) begin
        near_strobe_frames++;
        fork
          near_strobe_capture();
          wait_strobe();
        join
      end else begin
        wait_strobe();
      end
      if ((flags & F_PASS) != 0) latency_last_pass = latency_last;
      if (number < frame_total && ((field(frames[number + 1], 0, 16) & F_REDUCED) != 0) != mode_b) either_clock = 1;
    end else begin
      while (!lanes_finished()) wait_ticks(1);
    end

    if ((flags & F_NEAR_STROBE) != 0) begin
      ring_transfer(0, 1, '0, 0, value);
      compare_step(value, ring_table[field(record, 56, 8)], ring_table[field(record, 64, 8)]);
    end

    if (lane_post(0) + lane_post(1) + lane_post(2) + lane_post(3) > 0) begin
      load_lanes(1);
      start_marker = 0;
      start_request = 1;
      while (!lanes_finished()) wait_ticks(1);
    end
    wait_drained();

    if ((flags & F_CAPTURE) != 0) begin
      ring_transfer(1, 1, '0, 0, value);
      compare_ring(value, ring_table[field(record, 56, 8)], $sformatf("capture after frame %0d", number));
    end
  endtask

  // run

  initial begin
    logic [383:0] header;
    int seed;

    core_rst_n = 1;
    ring_rst_n = 1;
    rd_valid = '0;
    rd_sof = '0;
    rd_eof = '0;
    rd_sol = '0;
    rd_eol = '0;
    rd_bad = '0;
    rd_long = '0;
    rd_short = '0;
    tg_frame_start = 0;
    tg_frame_end = 0;
    ring_si = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;

    errors = 0;
    checks = 0;
    checked_sets = 0;
    lost_sets = 0;
    strobes = 0;
    checks_on = 0;
    mode_b = 0;
    either_clock = 0;
    hold_until = 0;
    start_request = 0;
    start_marker = 0;
    end_request = 0;
    end_countdown = 0;
    end_cycle = 0;
    end_time = -1.0e6;
    end_period = 0;
    strobe_time = -1.0e6;
    pending_ends = 0;
    expected_ratio = 0;
    ratio_known = 0;
    ratio_seen = 0;
    latency_worst = 0;
    latency_last = 0;
    latency_last_pass = 160;
    near_strobe_frames = 0;
    ring_split = -1;
    ring_edges = 0;
    ring_edge_time = 0;
    ring_rise_edge = 0;
    ring_at_negedge = 0;
    load_watch = 0;
    load_seen = -1.0;
    load_worst = 0;
    loads = 0;
    core_resets = 0;
    resume_armed = 0;
    throughput_min = 1000000;
    windows = 0;
    step_old = 0;
    step_new = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_state[lane] = IDLE;
      cursor[lane] = 0;
      last[lane] = 0;
      split_at[lane] = -1;
      gap_left[lane] = 0;
      queue_head[lane] = 0;
      queue_tail[lane] = 0;
      window_left[lane] = 0;
      window_count[lane] = 0;
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E3779B97F4A7C15 ^ longint'(seed);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    $readmemh({"tests/cases/", test_name, "/frames.hex"}, frames);
    header = frames[0];
    if (header[15:0] != 16'h4D48) begin
      $display("ERROR tests/cases/%s/frames.hex is missing or not a frame table", test_name);
      $display("BENCH FAIL no vectors for %s", test_name);
      $finish;
    end
    frame_total = int'(header[31:16]);
    set_total = int'(header[63:32]);
    ring_total = int'(header[79:64]);
    if (frame_total > FRAMES_MAX || set_total > SETS_MAX || ring_total > RING_MAX) begin
      $display("ERROR vectors of %s exceed the bench's tables", test_name);
      $display("BENCH FAIL vectors too large");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "/sets.hex"}, sets);
    $readmemh({"tests/cases/", test_name, "/merged.hex"}, merged);
    $readmemh({"tests/cases/", test_name, "/ring.hex"}, ring_table);
    $display("run %s: %0d frames, %0d sets, %0d ring vectors", test_name, frame_total, set_total, ring_total);

    // first reset, from a random start state where the run asks for one
    started = 1;

    // every run starts in reset, asserted 1 ps in so that the asynchronous clears see an edge even
    // in a two-state simulation; a random start state comes from the simulator's own switches
    #0.001;
    core_reset_start();
    ring_rst_n = 0;
    #0.01;
    checks_on = 1;
    if ((field(frames[1], 0, 16) & F_RANDOM_START) != 0) begin
      #19.989;
      ring_rst_n = 1;
        ring_rise_edge = ring_edges;
      core_reset_end();
    end else begin
      #29.989;
      ring_rst_n = 1;
        ring_rise_edge = ring_edges;
      #10.0;
      core_reset_end();
    end
    ring_after_reset();
    ring_idle(1);

    for (int number = 1; number <= frame_total; number++) play_frame(number);
    wait_drained();
    wait_ticks(20);

    if (checked_sets + lost_sets != set_total)
      error($sformatf("%0d sets checked and %0d lost in resets, of %0d driven", checked_sets, lost_sets, set_total));
    if (lost_sets > 4 * (LATENCY + 4) * core_resets)
      error($sformatf("%0d sets lost in %0d core resets, more than the pipelines hold", lost_sets, core_resets));
    if (near_strobe_frames > 0 && (step_old == 0 || step_new == 0))
      error($sformatf("captures around the step read the old L %0d times and the new L %0d times", step_old, step_new));
    if (test_name inside {"workload", "workload_reduced"} && windows == 0)
      error("no burst of 1000 sets was measured");
    if (checks == 0) error("the run checked nothing");

    $display("run %s: %0d checks, %0d merged sets, %0d lost in resets, %0d strobes, worst ratio latency %0d cycles",
             test_name, checks, checked_sets, lost_sets, strobes, latency_worst);
    if (loads > 0)
      $display("run %s: %0d captures in a core reset loaded, the latest %0.3f ns after core_rst_n rose", test_name,
               loads, load_worst);
    if (windows > 0) $display("FIGURE lane_sets_per_kcycle %0d", throughput_min);
    if (strobes > 0) $display("FIGURE ratio_latency_cycles %0d", latency_worst);
    if (errors > 0) $display("BENCH FAIL %0d errors, the first above", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
