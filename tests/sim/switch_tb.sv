`timescale 1ps/1fs

module switch_tb;

`include "moorhen_hdr_dut.svh"
`include "switch_probes.svh"

  localparam realtime PLL_A_HIGH = 444.444;
  localparam realtime PLL_A_LOW = 444.445;
  localparam realtime PLL_B_HIGH = 666.667;
  localparam realtime PLL_B_LOW = 666.666;
  localparam realtime PERIOD_A = PLL_A_HIGH + PLL_A_LOW;
  localparam realtime PERIOD_B = PLL_B_HIGH + PLL_B_LOW;
  localparam realtime SHORTEST_PHASE = 444.4;
  // the specification's rate selection: request, switch and frame gap after the strobe
  localparam realtime REQUEST_LIMIT = 33000.0;
  localparam realtime SWITCH_LIMIT = 12000.0;
  localparam realtime FRAME_GAP = 60000.0;
  localparam realtime RESET_LENGTH = 20000.0;
  localparam realtime OUTPUT_HOLD = 24000.0;
  localparam int BURST = 24;
  localparam int SWEEP_ITEMS = 34;
  localparam int SELECT_ITEMS = 7;
  localparam int RELEASE_ITEMS = 11;
  localparam realtime RING_PERIOD = 10000.0;
  localparam realtime RELEASE_LEAD = 100.0;
  localparam realtime LANE_LATENESS = 150.0;

  int          errors;
  logic        checking;
  logic        pll_b_running;
  logic        on_b;
  realtime     pll_b_start;
  realtime     shortest_phase [5];
  realtime     last_edge [5];
  realtime     last_rise [5];
  realtime     period [5];
  int          rises [5];
  realtime     strobe_time;
  int          strobes;
  logic        awaiting_request;
  realtime     request_time;
  logic [4:0]  awaiting_a;
  logic [4:0]  awaiting_b;
  realtime     switch_time [5];
  realtime     longest_request;
  realtime     longest_switch;
  int          switches;
  int          merged [4];
  int          merged_sof [4];
  int          merged_eof [4];

  // branch enables and first gated edge of every level, counted across a core reset
  logic        window;
  int          opened_a [5];
  int          opened_b [5];
  int          first_branch [5];

  // ring release spread, with lane 3's ring reset late by LANE_LATENESS
  logic        late_ring_rst_n;
  int          first_ring_edge;

  function automatic string level_name(input int level);
    if (level == 0) return "top";
    return $sformatf("lane%0d", level - 1);
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // clocks
  initial begin
    pll_a = 1'b0;
    #100.0;
    forever begin
      pll_a = 1'b1;
      #PLL_A_HIGH;
      pll_a = 1'b0;
      #PLL_A_LOW;
    end
  end

  // pll_b stops and restarts in its low phase
  initial begin
    pll_b = 1'b0;
    if (!$value$plusargs("pll_b_start=%f", pll_b_start)) pll_b_start = 337.0;
    #(pll_b_start);
    forever begin
      wait (pll_b_running);
      pll_b = 1'b1;
      #PLL_B_HIGH;
      pll_b = 1'b0;
      #PLL_B_LOW;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2500.0;
    forever begin
      ring_clk = 1'b1;
      #5000.0;
      ring_clk = 1'b0;
      #5000.0;
    end
  end

  // phases of every level's core clock
  for (genvar level = 0; level < 5; level++) begin : monitor
    always @(core_clock[level]) begin
      if (checking && $isunknown(core_clock[level])) begin
        error($sformatf("%s core clock is %b", level_name(level), core_clock[level]));
      end else if (checking && last_edge[level] >= 0.0) begin
        if ($realtime - last_edge[level] < shortest_phase[level]) shortest_phase[level] = $realtime - last_edge[level];
        if ($realtime - last_edge[level] < SHORTEST_PHASE)
          error($sformatf("%s core clock phase of %0.3f ps", level_name(level), $realtime - last_edge[level]));
      end
      last_edge[level] = $realtime;
      if (core_clock[level] === 1'b1) begin
        if (last_rise[level] >= 0.0) period[level] = $realtime - last_rise[level];
        last_rise[level] = $realtime;
        rises[level]++;
      end
    end

    always @(gate_a_clock[level] or gate_b_clock[level]) begin
      if (checking && gate_a_clock[level] === 1'b1 && gate_b_clock[level] === 1'b1)
        error($sformatf("%s has both branch gates open", level_name(level)));
    end

    // the first edge of the new branch ends the switch
    always @(posedge gate_a_clock[level]) begin
      if (awaiting_a[level]) begin
        awaiting_a[level] = 1'b0;
        switch_time[level] = $realtime - request_time;
      end
    end

    always @(posedge gate_b_clock[level]) begin
      if (awaiting_b[level]) begin
        awaiting_b[level] = 1'b0;
        switch_time[level] = $realtime - request_time;
      end
    end

    always @(posedge gate_a_enable[level]) if (window) opened_a[level]++;
    always @(posedge gate_b_enable[level]) if (window) opened_b[level]++;
    always @(posedge gate_a_clock[level]) if (window && first_branch[level] == 0) first_branch[level] = 1;
    always @(posedge gate_b_clock[level]) if (window && first_branch[level] == 0) first_branch[level] = 2;

    always @(gate_a_enable[level] or gate_b_enable[level]) begin
      if (window && gate_a_enable[level] === 1'b1 && gate_b_enable[level] === 1'b1)
        error($sformatf("%s has both branch enables high", level_name(level)));
    end
  end

  always @(ring_rst_n) late_ring_rst_n <= #(LANE_LATENESS) ring_rst_n;

  always @(posedge tg_ratio_strobe) begin
    strobes++;
    strobe_time = $realtime;
  end

  // rate_sel as it reaches the lanes
  always @(rate_select) begin
    if (awaiting_request) begin
      awaiting_request = 1'b0;
      request_time = $realtime;
    end
  end

  // merged outputs, sampled on the falling edge of the top's core clock
  // Icarus can misjudge $isunknown of a concatenation of nets, so the check reads a copy.
  wire [11:0] merged_controls = {mo_valid, mo_sof, mo_eof};

  always @(negedge core_clock[0]) begin
    if (checking && $isunknown(merged_controls))
      error($sformatf("merged outputs unknown: valid %b sof %b eof %b", mo_valid, mo_sof, mo_eof));
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane] += (mo_valid[lane] === 1'b1);
      merged_sof[lane] += (mo_sof[lane] === 1'b1);
      merged_eof[lane] += (mo_eof[lane] === 1'b1);
    end
  end

  // readout of one lane on the falling edges of its own core clock
  task automatic lane_burst(input int lane, input int count, input bit frame_markers);
    for (int index = 0; index < count; index++) begin
      @(negedge core_clock[lane + 1]);
      rd_valid[lane] = 1'b1;
      rd_sof[lane] = frame_markers && index == 0;
      rd_eof[lane] = frame_markers && index == count - 1;
      rd_sol[lane] = (index % 8 == 0);
      rd_eol[lane] = (index % 8 == 7);
      rd_bad[lane] = 1'b0;
      rd_long[lane] = {4{12'(1000 + 8 * index)}};
      rd_short[lane] = {4{12'(200 + index)}};
    end
    @(negedge core_clock[lane + 1]);
    rd_valid[lane] = 1'b0;
    rd_sof[lane] = 1'b0;
    rd_eof[lane] = 1'b0;
  endtask

  task automatic top_cycles(input int count);
    repeat (count) @(negedge core_clock[0]);
  endtask

  // every set presented comes out, with its markers
  task automatic burst(input int count, input bit frame_markers, input string when);
    int sets_start [4];
    int sof_start [4];
    int eof_start [4];
    for (int lane = 0; lane < 4; lane++) begin
      sets_start[lane] = merged[lane];
      sof_start[lane] = merged_sof[lane];
      eof_start[lane] = merged_eof[lane];
    end
    fork
      lane_burst(0, count, frame_markers);
      lane_burst(1, count, frame_markers);
      lane_burst(2, count, frame_markers);
      lane_burst(3, count, frame_markers);
    join
    top_cycles(40);
    for (int lane = 0; lane < 4; lane++) begin
      if (merged[lane] - sets_start[lane] != count)
        error($sformatf("%s: lane %0d gave %0d merged sets for %0d presented", when, lane, merged[lane] - sets_start[lane],
                        count));
      if (frame_markers && (merged_sof[lane] - sof_start[lane] != 1 || merged_eof[lane] - eof_start[lane] != 1))
        error($sformatf("%s: lane %0d gave %0d sof and %0d eof markers", when, lane, merged_sof[lane] - sof_start[lane],
                        merged_eof[lane] - eof_start[lane]));
    end
    $display("INFO: %s: %0d sets a lane presented and merged", when, count);
  endtask

  task automatic frame_marker(input bit start);
    @(negedge core_clock[0]);
    if (start) tg_frame_start = 1'b1;
    else tg_frame_end = 1'b1;
    @(negedge core_clock[0]);
    tg_frame_start = 1'b0;
    tg_frame_end = 1'b0;
  endtask

  task automatic wait_strobe(input string when);
    int seen;
    seen = strobes;
    for (int waited = 0; waited < 400000 && strobes == seen; waited += 100) #100.0;
    if (strobes == seen) error($sformatf("%s: no strobe within 400 ns", when));
  endtask

  // register ring: clk_sel and the default of every other configuration field
  task automatic ring_write(input bit clk_sel);
    logic [191:0] value;
    logic [191:0] unused;
    value = '0;
    value[155:128] = {8'd92, 4'd2, 8'd88, 6'd0, 1'b0, clk_sel};
    for (int lane = 0; lane < 4; lane++) value[96 - 32 * lane +: 12] = 12'd4095;
    ring_load(value, unused);
  endtask

  // shifts value in, bit 0 first, while reading the bits that come out, and updates
  task automatic ring_load(input logic [191:0] value, output logic [191:0] seen);
    for (int bit_index = 0; bit_index < 192; bit_index++) begin
      @(negedge ring_clk);
      seen[bit_index] = ring_so;
      ring_shift = 1'b1;
      ring_si = value[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (12) @(negedge ring_clk);
  endtask

  // reads the shift flops from ring_so, bit 0 first, and shifts them round once
  task automatic ring_read(output logic [191:0] value);
    for (int bit_index = 0; bit_index < 192; bit_index++) begin
      @(negedge ring_clk);
      value[bit_index] = ring_so;
      ring_shift = 1'b1;
      ring_si = ring_so;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_si = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic compare_ring(input logic [191:0] seen, input logic [191:0] expected, input logic [191:0] mask,
                              input string when);
    if ((seen & mask) !== (expected & mask)) begin
      error($sformatf("%s: ring read %h, expected %h", when, seen & mask, expected & mask));
      if ((seen[191:128] & mask[191:128]) !== (expected[191:128] & mask[191:128]))
        $display("INFO: top segment read %h, expected %h", seen[191:128] & mask[191:128],
                 expected[191:128] & mask[191:128]);
      for (int lane = 0; lane < 4; lane++)
        if ((seen[96 - 32 * lane +: 32] & mask[96 - 32 * lane +: 32]) !==
            (expected[96 - 32 * lane +: 32] & mask[96 - 32 * lane +: 32]))
          $display("INFO: lane %0d segment read %h, expected %h", lane,
                   seen[96 - 32 * lane +: 32] & mask[96 - 32 * lane +: 32],
                   expected[96 - 32 * lane +: 32] & mask[96 - 32 * lane +: 32]);
    end
  endtask

  // the rate of every level, from the period of its core clock
  task automatic check_rate(input bit expect_b, input string when);
    realtime expected;
    expected = expect_b ? PERIOD_B : PERIOD_A;
    for (int level = 0; level < 5; level++) begin
      if (period[level] < expected - 2.0 || period[level] > expected + 2.0)
        error($sformatf("%s: %s core clock period %0.3f ps, expected %0.3f ps", when, level_name(level), period[level],
                        expected));
    end
  endtask

  task automatic expect_switch(input bit to_b);
    for (int level = 0; level < 5; level++) switch_time[level] = -1.0;
    awaiting_request = 1'b1;
    if (to_b) awaiting_b = '1;
    else awaiting_a = '1;
  endtask

  task automatic finish_switch(input string when);
    #(FRAME_GAP - ($realtime - strobe_time));
    if (awaiting_request) error($sformatf("%s: rate_sel did not change within %0.1f ns of the strobe", when,
                                          FRAME_GAP / 1000.0));
    else if (request_time - strobe_time > REQUEST_LIMIT)
      error($sformatf("%s: rate_sel changed %0.3f ns after the strobe, limit %0.3f ns", when,
                      (request_time - strobe_time) / 1000.0, REQUEST_LIMIT / 1000.0));
    for (int level = 0; level < 5; level++) begin
      if (awaiting_request || switch_time[level] < 0.0) begin
        error($sformatf("%s: %s did not switch within %0.1f ns of the strobe", when, level_name(level),
                        FRAME_GAP / 1000.0));
      end else begin
        if (switch_time[level] > SWITCH_LIMIT)
          error($sformatf("%s: %s switched %0.3f ns after rate_sel, limit %0.3f ns", when, level_name(level),
                          switch_time[level] / 1000.0, SWITCH_LIMIT / 1000.0));
        if (switch_time[level] > longest_switch) longest_switch = switch_time[level];
      end
    end
    if (!awaiting_request && request_time - strobe_time > longest_request) longest_request = request_time - strobe_time;
    awaiting_request = 1'b0;
    awaiting_a = '0;
    awaiting_b = '0;
    switches++;
    $display("INFO: %s: rate_sel %0.3f ns after the strobe, first edge of the new clock %0.3f to %0.3f ns later",
             when, (request_time - strobe_time) / 1000.0, min_switch() / 1000.0, max_switch() / 1000.0);
  endtask

  function automatic realtime min_switch();
    realtime value;
    value = 1.0e9;
    for (int level = 0; level < 5; level++) if (switch_time[level] >= 0.0 && switch_time[level] < value)
      value = switch_time[level];
    return value;
  endfunction

  function automatic realtime max_switch();
    realtime value;
    value = 0.0;
    for (int level = 0; level < 5; level++) if (switch_time[level] > value) value = switch_time[level];
    return value;
  endfunction

  function automatic string phase_of(input int level, input bit to_b);
    logic old_open;
    logic new_open;
    old_open = to_b ? gate_a_enable[level] : gate_b_enable[level];
    new_open = to_b ? gate_b_enable[level] : gate_a_enable[level];
    if (rate_select !== to_b) return "request-in-flight";
    if (old_open === 1'b1 && new_open === 1'b0) return "old-open";
    if (old_open === 1'b0 && new_open === 1'b0) return "both-closed";
    if (old_open === 1'b0 && new_open === 1'b1) return "new-open";
    return "unknown";
  endfunction

  task automatic core_reset();
    core_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    #OUTPUT_HOLD;
    top_cycles(4);
  endtask

  // branch counts across a core reset

  task automatic open_window();
    for (int level = 0; level < 5; level++) begin
      opened_a[level] = 0;
      opened_b[level] = 0;
      first_branch[level] = 0;
    end
    window = 1'b1;
  endtask

  // every level opened the branch of to_b once, the other one never, and ran from it first
  task automatic close_window(input bit to_b, input string when);
    string names [3];
    int failed;
    names = '{"no branch", "pll_a", "pll_b"};
    window = 1'b0;
    failed = errors;
    for (int level = 0; level < 5; level++) begin
      if ((to_b ? opened_b[level] : opened_a[level]) != 1 || (to_b ? opened_a[level] : opened_b[level]) != 0)
        error($sformatf("%s: %s opened pll_a %0d and pll_b %0d times, expected %s once", when, level_name(level),
                        opened_a[level], opened_b[level], to_b ? "pll_b" : "pll_a"));
      if (first_branch[level] != (to_b ? 2 : 1))
        error($sformatf("%s: first gated edge of %s from %s, expected %s", when, level_name(level),
                        names[first_branch[level]], to_b ? "pll_b" : "pll_a"));
    end
    if (errors == failed) $display("INFO: %s: every level opened %s once", when, to_b ? "pll_b" : "pll_a");
  endtask

  // scenarios

  task automatic mission_switches();
    ring_write(1'b1);
    frame_marker(1'b1);
    burst(BURST, 1'b1, "FULL frame");
    expect_switch(1'b1);
    frame_marker(1'b0);
    wait_strobe("FULL frame end");
    finish_switch("FULL to REDUCED");
    on_b = 1'b1;

    frame_marker(1'b1);
    burst(BURST, 1'b1, "REDUCED frame at the minimum gap");
    check_rate(1'b1, "REDUCED frame");
    ring_write(1'b0);
    expect_switch(1'b0);
    frame_marker(1'b0);
    wait_strobe("REDUCED frame end");
    finish_switch("REDUCED to FULL");
    on_b = 1'b0;

    frame_marker(1'b1);
    burst(BURST, 1'b1, "FULL frame at the minimum gap");
    check_rate(1'b0, "FULL frame");
    frame_marker(1'b0);
    wait_strobe("second FULL frame end");
  endtask

  // clk_sel names pll_b while it is stopped, then a ring write and a core reset recover pll_a
  task automatic stopped_pll_b();
    int edges;
    ring_write(1'b1);
    pll_b_running = 1'b0;
    #5000.0;
    frame_marker(1'b0);
    wait_strobe("frame end with pll_b stopped");
    #FRAME_GAP;
    edges = rises[0] + rises[1] + rises[2] + rises[3] + rises[4];
    #20000.0;
    if (rises[0] + rises[1] + rises[2] + rises[3] + rises[4] != edges)
      error("core clocks still running with clk_sel on a stopped pll_b");
    ring_write(1'b0);
    core_reset();
    check_rate(1'b0, "core reset with pll_b stopped");
    burst(BURST, 1'b0, "after the core reset with pll_b stopped");
    $display("INFO: pll_b stopped: every level stopped and restarted on pll_a");
    pll_b_running = 1'b1;
  endtask

  // A core reset in a switch, either between the strobe and the request or at a time after
  // rate_sel changes. The levels restart on the ring's clk_sel.
  task automatic reset_in_switch(input int item);
    bit to_b;
    int step;
    realtime offset;
    string phases;
    string when;
    to_b = (item % 2 == 0);
    step = item / 2;
    offset = 400.0 * (step - 1);
    if (step == 0) when = $sformatf("core reset 5 ns after the strobe of %s", to_b ? "FULL to REDUCED" : "REDUCED to FULL");
    else when = $sformatf("core reset %0.3f ns after rate_sel of %s", offset / 1000.0,
                          to_b ? "FULL to REDUCED" : "REDUCED to FULL");
    if (to_b == on_b) error($sformatf("%s: the sweep starts in the wrong mode", when));
    ring_write(to_b);
    awaiting_request = 1'b1;
    frame_marker(1'b0);
    wait_strobe(when);
    if (step == 0) begin
      #(5000.0 - ($realtime - strobe_time));
    end else begin
      fork : request_wait
        begin
          wait (!awaiting_request);
          disable request_wait;
        end
        begin
          #FRAME_GAP;
          disable request_wait;
        end
      join
      if (awaiting_request) error($sformatf("%s: rate_sel did not change", when));
      else if (request_time + offset > $realtime) #(request_time + offset - $realtime);
    end
    awaiting_request = 1'b0;
    phases = "";
    for (int level = 0; level < 5; level++) phases = {phases, " ", level_name(level), "=", phase_of(level, to_b)};
    $display("INFO: PHASE %s %0d%s", to_b ? "A-B" : "B-A", step, phases);
    core_reset();
    on_b = to_b;
    check_rate(to_b, when);
    burst(BURST, 1'b0, when);
    // the bank clear ends before the next frame marker
    top_cycles(140);
  endtask

  // clk_sel = 1 written over the ring while a core reset in FULL is held, with core_rst_n rising
  // 5 to 8 ns after the update's ring edge
  task automatic select_in_reset(input int item);
    realtime delay;
    string when;
    delay = 5000.0 + 500.0 * item;
    when = $sformatf("clk_sel 1 written in a core reset, core_rst_n %0.1f ns after the update", delay / 1000.0);
    if (on_b) error($sformatf("%s: the write starts in REDUCED", when));
    open_window();
    core_rst_n = 1'b0;
    fork
      ring_write(1'b1);
      begin
        wait (ring_update === 1'b1);
        @(posedge ring_clk);
        #(delay);
        core_rst_n = 1'b1;
      end
    join
    top_cycles(4);
    close_window(1'b1, when);
    on_b = 1'b1;
    check_rate(1'b1, when);
    burst(BURST, 1'b0, when);
    top_cycles(140);

    ring_write(1'b0);
    core_reset();
    on_b = 1'b0;
    check_rate(1'b0, {when, ", back in FULL"});
    top_cycles(140);
  endtask

  function automatic realtime release_lead(input int item);
    case (item)
      0: return 100.0;
      1: return 250.0;
      2: return 400.0;
      3: return 550.0;
      4: return 700.0;
      5: return 850.0;
      6: return 6900.0;
      7: return 8700.0;
      8: return 10500.0;
      9: return 12300.0;
      default: return 14200.0;
    endcase
  endfunction

  // rise of core_rst_n after a ring_clk edge
  function automatic realtime release_phase(input int item);
    case (item)
      0: return 500.0;
      1: return 3000.0;
      2: return 5500.0;
      3: return 8000.0;
      4: return 9600.0;
      5: return 1300.0;
      6: return 500.0;
      7: return 4200.0;
      8: return 7700.0;
      9: return 9500.0;
      default: return 2100.0;
    endcase
  endfunction

  // A ring reset of 20 ns that falls shortly before core_rst_n rises, in REDUCED with clk_sel 1.
  // The ring's defaults are in effect at the release edge, so every level restarts on pll_a.
  task automatic ring_reset_at_release(input int item);
    realtime lead;
    realtime rise;
    string when;
    lead = release_lead(item);
    when = $sformatf("ring reset %0.2f ns before core_rst_n rises %0.1f ns after a ring_clk edge", lead / 1000.0,
                     release_phase(item) / 1000.0);
    if (!on_b) error($sformatf("%s: the reset starts in FULL", when));
    @(posedge ring_clk);
    rise = $realtime + release_phase(item);
    #1000.0;
    open_window();
    core_rst_n = 1'b0;
    while (rise < $realtime + RESET_LENGTH + lead) rise += RING_PERIOD;
    #(rise - lead - $realtime);
    ring_rst_n = 1'b0;
    #(lead);
    core_rst_n = 1'b1;
    #(RESET_LENGTH - lead);
    ring_rst_n = 1'b1;
    #OUTPUT_HOLD;
    top_cycles(4);
    close_window(1'b0, when);
    on_b = 1'b0;
    check_rate(1'b0, when);
    burst(BURST, 1'b0, when);
    top_cycles(140);

    ring_write(1'b1);
    core_reset();
    on_b = 1'b1;
    check_rate(1'b1, {when, ", back in REDUCED"});
    top_cycles(140);
  endtask

  // Ring reset released 0.1 ns before a ring_clk edge and at lane 3 0.05 ns after it, so that
  // lane 3's synchroniser lets go one edge after the others. A read-modify-write of the whole
  // ring from edge first_ring_edge after the release must reach every segment. The write before
  // the reset leaves configuration in the cores that differs from the ring's defaults, so that a
  // capture missed by one segment shows.
  task automatic ring_release_spread();
    logic [191:0] kept;
    logic [191:0] value;
    logic [191:0] seen;
    logic [191:0] config_bits;
    string when;
    int failed;
    failed = errors;
    kept = '0;
    kept[155:128] = {8'd100, 4'd5, 8'd70, 6'd0, 1'b0, 1'b0};
    value = {4{48'hA5C3_96E1_3B7D}};
    value[155:128] = {8'd60, 4'd1, 8'd120, 6'd0, 1'b0, 1'b0};
    config_bits = '0;
    config_bits[155:128] = '1;
    for (int lane = 0; lane < 4; lane++) begin
      kept[96 - 32 * lane +: 12] = 12'(3000 + 100 * lane);
      value[96 - 32 * lane +: 12] = 12'(3900 - 300 * lane);
      config_bits[96 - 32 * lane +: 12] = '1;
    end
    when = $sformatf("ring reset released %0.2f ns before a ring_clk edge and %0.2f ns later at lane 3",
                     RELEASE_LEAD / 1000.0, LANE_LATENESS / 1000.0);
    when = $sformatf("%s, first command on edge %0d", when, first_ring_edge);
    ring_load(kept, seen);

    force dut.lane3_ring_rst_n = late_ring_rst_n;
    @(posedge ring_clk);
    #1000.0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD - RELEASE_LEAD);
    ring_rst_n = 1'b1;
    repeat (first_ring_edge - 1) @(posedge ring_clk);

    @(negedge ring_clk);
    ring_capture = 1'b1;
    repeat (8) begin
      @(negedge ring_clk);
      ring_capture = 1'b0;
    end
    ring_load(value, seen);
    compare_ring(seen, kept, config_bits, {"capture of a read-modify-write, ", when});
    ring_read(seen);
    compare_ring(seen, value, '1, {"shift flops after a read-modify-write, ", when});

    @(negedge ring_clk);
    ring_capture = 1'b1;
    repeat (8) begin
      @(negedge ring_clk);
      ring_capture = 1'b0;
    end
    ring_read(seen);
    compare_ring(seen, value, config_bits, {"capture after a read-modify-write, ", when});
    release dut.lane3_ring_rst_n;
    if (errors == failed) $display("INFO: %s: every segment read back", when);
  endtask

  initial begin
    string scenario;
    int first;
    int count;

    errors = 0;
    checking = 1'b0;
    pll_b_running = 1'b1;
    on_b = 1'b0;
    strobes = 0;
    switches = 0;
    longest_switch = 0.0;
    longest_request = 0.0;
    awaiting_request = 1'b0;
    awaiting_a = '0;
    awaiting_b = '0;
    for (int level = 0; level < 5; level++) begin
      shortest_phase[level] = 1.0e9;
      last_edge[level] = -1.0;
      last_rise[level] = -1.0;
      period[level] = 0.0;
      rises[level] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      merged[lane] = 0;
      merged_sof[lane] = 0;
      merged_eof[lane] = 0;
    end
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "mission";
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("count=%d", count)) count = SWEEP_ITEMS;
    if (!$value$plusargs("first_ring_edge=%d", first_ring_edge)) first_ring_edge = 5;
    window = 1'b0;
    late_ring_rst_n = 1'b0;

    // mission mode, both resets from power-up
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_si = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    tg_frame_start = 1'b0;
    tg_frame_end = 1'b0;
    rd_valid = '0;
    rd_sof = '0;
    rd_eof = '0;
    rd_sol = '0;
    rd_eol = '0;
    rd_bad = '0;
    rd_long = '0;
    rd_short = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #10000.0;
    checking = 1'b1;
    #30000.0;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #OUTPUT_HOLD;
    top_cycles(150);
    check_rate(1'b0, "after power-up");

    if (scenario == "mission") begin
      mission_switches();
      stopped_pll_b();
    end else if (scenario == "sweep") begin
      if (first % 2 != 0) error("a sweep starts with a switch from FULL");
      for (int item = first; item < first + count && item < SWEEP_ITEMS; item++) reset_in_switch(item);
    end else if (scenario == "select") begin
      for (int item = first; item < first + count && item < SELECT_ITEMS; item++) select_in_reset(item);
    end else if (scenario == "release") begin
      ring_write(1'b1);
      core_reset();
      on_b = 1'b1;
      check_rate(1'b1, "core reset with clk_sel 1");
      top_cycles(140);
      for (int item = first; item < first + count && item < RELEASE_ITEMS; item++) ring_reset_at_release(item);
    end else if (scenario == "spread") begin
      ring_release_spread();
    end else begin
      error($sformatf("unknown scenario %s", scenario));
    end

    checking = 1'b0;
    $display("FIGURE shortest_phase_ps %0.3f", min_phase());
    if (switches > 0) begin
      $display("FIGURE request_ns %0.3f", longest_request / 1000.0);
      $display("FIGURE switch_ns %0.3f", longest_switch / 1000.0);
    end
    if (errors == 0)
      $display("SWITCH PASS: %s, %0d switches measured, shortest phase %0.3f ps", scenario, switches, min_phase());
    else
      $display("SWITCH FAIL: %s, %0d errors", scenario, errors);
    $finish;
  end

  function automatic realtime min_phase();
    realtime value;
    value = 1.0e9;
    for (int level = 0; level < 5; level++) if (shortest_phase[level] < value) value = shortest_phase[level];
    return value;
  endfunction

  initial begin
    #60000000.0;
    $display("SWITCH FAIL: simulation time-out at %0.1f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
