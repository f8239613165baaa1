`timescale 1ns/1ps

module four_state_tb;

`include "moorhen_hdr_dut.svh"

  localparam int LINES = 4;
  localparam int SETS_PER_LINE = 40;

  int          errors;
  int          unknown_events;
  int          merged_sets;
  int          driven_sets;
  int          strobes;
  int          ring_bits;
  realtime     check_from;
  logic        check_reset_outputs;
  logic        check_all;

  // clocks, unknown until they start
  initial begin
    pll_a = 1'bx;
    #5.0;
    forever begin
      pll_a = 1'b1;
      #0.444;
      pll_a = 1'b0;
      #0.445;
    end
  end

  initial begin
    pll_b = 1'bx;
    #5.3;
    forever begin
      pll_b = 1'b1;
      #0.667;
      pll_b = 1'b0;
      #0.666;
    end
  end

  initial begin
    ring_clk = 1'bx;
    #5.0;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // scan_clk carries nothing in a rate mode
  initial scan_clk = 1'bx;

  // checks
  function automatic string unknown_outputs();
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if ($isunknown(mo_valid[lane])) text = {text, $sformatf(" mo%0d_valid=%b", lane, mo_valid[lane])};
      if ($isunknown(mo_sof[lane])) text = {text, $sformatf(" mo%0d_sof=%b", lane, mo_sof[lane])};
      if ($isunknown(mo_eof[lane])) text = {text, $sformatf(" mo%0d_eof=%b", lane, mo_eof[lane])};
      if ($isunknown(mo_sol[lane])) text = {text, $sformatf(" mo%0d_sol=%b", lane, mo_sol[lane])};
      if ($isunknown(mo_eol[lane])) text = {text, $sformatf(" mo%0d_eol=%b", lane, mo_eol[lane])};
      if ($isunknown(mo_flags[lane])) text = {text, $sformatf(" mo%0d_flags=%b", lane, mo_flags[lane])};
    end
    if ($isunknown(tg_ratio_strobe)) text = {text, $sformatf(" tg_ratio_strobe=%b", tg_ratio_strobe)};
    if ($isunknown(tg_ratio)) text = {text, $sformatf(" tg_ratio=%b", tg_ratio)};
    if ($isunknown(ring_so)) text = {text, $sformatf(" ring_so=%b", ring_so)};
    if ($isunknown(scan_out)) text = {text, $sformatf(" scan_out=%b", scan_out)};
    return text;
  endfunction

  // Icarus can misjudge $isunknown of a concatenation of nets, so the checks read these
  // continuous copies instead.
  wire [89:0] control_outputs = {mo_valid, mo_sof, mo_eof, mo_sol, mo_eol, mo_flags, tg_ratio_strobe, tg_ratio,
                                  ring_so, scan_out};
  wire [20:0] reset_outputs = {mo_valid, mo_sof, mo_eof, mo_sol, mo_eol, tg_ratio_strobe};

  // valids, markers and the strobe are forced low for the whole core reset
  always @(control_outputs or check_all or check_reset_outputs) begin
    if ((check_all && $isunknown(control_outputs)) || (check_reset_outputs && $isunknown(reset_outputs))) begin
      unknown_events++;
      if (unknown_events <= 10)
        $display("ERROR: %0.3f ns: unknown control output:%s", $realtime, unknown_outputs());
    end
  end

  always @(negedge pll_a) begin
    if (check_all) begin
      for (int lane = 0; lane < 4; lane++) merged_sets += (mo_valid[lane] === 1'b1);
      if (tg_ratio_strobe === 1'b1) strobes++;
    end
  end

  function automatic void error(input string message);
    errors++;
    $display("ERROR: %0.3f ns: %s", $realtime, message);
  endfunction

  // readout, with every field unknown while no set is presented
  function automatic void idle_lane(input int lane);
    rd_valid[lane] = 1'b0;
    rd_sof[lane] = 1'bx;
    rd_eof[lane] = 1'bx;
    rd_sol[lane] = 1'bx;
    rd_eol[lane] = 1'bx;
    rd_bad[lane] = 1'bx;
    rd_long[lane] = 'x;
    rd_short[lane] = 'x;
  endfunction

  function automatic logic [47:0] random_phases(input bit saturated);
    logic [47:0] phases;
    for (int phase = 0; phase < 4; phase++) phases[12 * phase +: 12] = saturated ? 12'd4095 : 12'($urandom);
    return phases;
  endfunction

  task automatic lane_frame(input int lane, input int lines);
    repeat (lane + 1) @(negedge pll_a);
    for (int line = 0; line < lines; line++) begin
      for (int column = 0; column < SETS_PER_LINE; column++) begin
        rd_valid[lane] = 1'b1;
        rd_sof[lane] = (line == 0 && column == 0);
        rd_eof[lane] = (line == lines - 1 && column == SETS_PER_LINE - 1);
        rd_sol[lane] = (column == 0);
        rd_eol[lane] = (column == SETS_PER_LINE - 1);
        rd_bad[lane] = ($urandom % 16 == 0);
        rd_long[lane] = random_phases($urandom % 8 == 0);
        rd_short[lane] = random_phases($urandom % 32 == 0);
        driven_sets++;
        @(negedge pll_a);
      end
      idle_lane(lane);
      repeat (2) @(negedge pll_a);
    end
  endtask

  task automatic frame(input int lines);
    @(negedge pll_a);
    tg_frame_start = 1'b1;
    @(negedge pll_a);
    tg_frame_start = 1'b0;
    fork
      lane_frame(0, lines);
      lane_frame(1, lines);
      lane_frame(2, lines);
      lane_frame(3, lines);
    join
    tg_frame_end = 1'b1;
    @(negedge pll_a);
    tg_frame_end = 1'b0;
  endtask

  task automatic wait_strobe();
    int seen;
    seen = strobes;
    for (int cycle = 0; cycle < 400 && strobes == seen; cycle++) @(negedge pll_a);
    if (strobes == seen) error("no tg_ratio_strobe within 400 cycles of tg_frame_end");
  endtask

  // register ring, commands changed on the falling edge of ring_clk
  task automatic ring_read();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    repeat (8) @(negedge ring_clk);
    for (int bit_index = 0; bit_index < 192; bit_index++) begin
      ring_shift = 1'b1;
      ring_si = ring_so;
      ring_bits++;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'bx;
    repeat (2) @(negedge ring_clk);
  endtask

  initial begin
    errors = 0;
    unknown_events = 0;
    merged_sets = 0;
    driven_sets = 0;
    strobes = 0;
    ring_bits = 0;
    check_all = 1'b0;
    check_reset_outputs = 1'b0;

    // power-up state
    core_rst_n = 1'bx;
    ring_rst_n = 1'bx;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'z;
    ring_si = 1'bz;
    ring_shift = 1'bx;
    ring_capture = 1'bx;
    ring_update = 1'bx;
    tg_frame_start = 1'bx;
    tg_frame_end = 1'bx;
    for (int lane = 0; lane < 4; lane++) begin
      idle_lane(lane);
      rd_valid[lane] = 1'bx;
    end

    // both resets, clocks start while they are held
    #2.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    check_reset_outputs = 1'b1;
    #39.0;

    rd_valid = '0;
    tg_frame_start = 1'b0;
    tg_frame_end = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    check_from = $realtime + 24.0;

    // ring commands unknown on the three ring_clk edges that ignore them, low from the fourth
    fork
      begin
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_capture = 1'b0;
        ring_update = 1'b0;
      end
      begin
        #24.0;
        check_all = 1'b1;
      end
    join

    // a frame that starts after the bank clear, and one on the new ratio
    #180.0;
    frame(LINES);
    wait_strobe();
    #45.0;
    frame(1);
    wait_strobe();

    ring_read();
    #50.0;

    check_all = 1'b0;
    if (merged_sets != driven_sets)
      error($sformatf("%0d sets driven, %0d merged sets seen", driven_sets, merged_sets));
    if (strobes != 2) error($sformatf("%0d strobes for 2 frame ends", strobes));
    $display("FIGURE four_state_unknown_events %0d", unknown_events);
    $display("FIGURE four_state_checked_ns %0.1f", $realtime - check_from);
    if (errors == 0 && unknown_events == 0)
      $display("FOUR-STATE PASS: control outputs known from %0.1f ns to %0.1f ns, %0d merged sets, %0d strobes, %0d ring bits read",
               check_from, $realtime, merged_sets, strobes, ring_bits);
    else
      $display("FOUR-STATE FAIL: %0d unknown output events, %0d other errors", unknown_events, errors);
    $finish;
  end

  // time-out in simulated time
  initial begin
    #20000.0;
    $display("FOUR-STATE FAIL: simulation time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
