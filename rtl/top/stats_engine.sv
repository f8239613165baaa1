module stats_engine (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             tg_frame_start,
  input  logic             tg_frame_end,
  input  logic [3:0]       lane_counted,
  input  logic [3:0]       lane_dropped,
  input  logic [7:0]       bank_eof,
  input  logic [7:0][63:0] bank_read_word,
  output logic             owner_count,
  output logic             owner_clear,
  output logic             owner_pass,
  output logic [6:0]       owner_word,
  output logic             step,
  output logic             step_pass,
  output logic             binned_zero,
  output logic [7:0]       stat_p,
  output logic [7:0]       stat_m,
  output logic [7:0]       drop_count,
  output logic [4:0]       frame_count
);

  logic                  frame_start_q;
  logic                  frame_end_q;
  logic                  clear_q;
  logic                  open_q;
  logic                  ending_q;
  logic                  pass_q;
  logic                  finish_q;
  logic [6:0]            word_q;
  logic [7:0]            eof_seen_q;
  logic [31:0]           binned_q;
  logic [7:0]            drop_count_q;
  logic [4:0]            frame_count_q;
  logic                  step_q;
  logic                  step_pass_q;
  logic                  binned_zero_q;
  logic [7:0]            stat_p_q;
  logic [7:0]            stat_m_q;

  logic                  idle;
  logic                  frame_open;
  logic                  pass_start;
  logic                  launch_first;
  logic                  launch_last;
  logic [2:0]            counted_sum;
  logic [2:0]            dropped_sum;
  logic [8:0]            drop_total;

  // pass stages from the bank request (0): bank RMW, read, lane pairs, bin sums, word total,
  // cumulative, compare (7)
  localparam int RMW = 1;
  localparam int TOTAL = 5;
  localparam int COMPARE = 7;

  logic [COMPARE:0]      stage_valid_q;
  logic [COMPARE:0]      stage_first_q;
  logic [COMPARE:0]      stage_last_q;
  logic                  pass_done_q;

  logic                  pass_clock;
  logic [7:0][63:0]      read_q;
  logic [3:0][1:0][32:0] pair_q;
  logic [33:0]           amp_even_sum_q;
  logic [33:0]           amp_odd_sum_q;
  logic [33:0]           amb_even_sum_q;
  logic [33:0]           amb_odd_sum_q;
  logic [33:0]           amp_even_q;
  logic [34:0]           amp_word_q;
  logic [33:0]           amb_even_q;
  logic [34:0]           amb_word_q;
  logic [35:0]           amp_cumulative_even_q;
  logic [35:0]           amp_cumulative_odd_q;
  logic [35:0]           amb_cumulative_even_q;
  logic [35:0]           amb_cumulative_odd_q;
  logic                  pass_first_q;
  logic [35:0]           amp_running;
  logic [35:0]           amb_running;

  logic [34:0]           five_binned_q;
  logic [39:0]           amp_scaled_q;
  logic [31:0]           amp_mark_q;
  logic [31:0]           amb_mark_q;
  logic                  amp_even_reached_q;
  logic                  amp_odd_reached_q;
  logic                  amb_even_reached_q;
  logic                  amb_odd_reached_q;
  logic                  amp_found_q;
  logic                  amb_found_q;
  logic [6:0]            compare_word_q;
  logic [7:0]            amp_bin_q;
  logic [7:0]            amb_bin_q;

  // frame markers from the timing generator
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start_q <= 1'b0;
      frame_end_q <= 1'b0;
    end else begin
      frame_start_q <= tg_frame_start;
      frame_end_q <= tg_frame_end;
    end
  end

  assign idle = !open_q && !pass_q && !finish_q;
  assign frame_open = frame_start_q && idle && !clear_q;
  assign pass_start = open_q && ending_q && (&eof_seen_q);

  // Bank owner sequence. The word counter wraps to 0 at the end of the clear and of every
  // pass, so each pass starts at word 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b1;
      open_q <= 1'b0;
      ending_q <= 1'b0;
      pass_q <= 1'b0;
      finish_q <= 1'b0;
      word_q <= '0;
    end else begin
      if (clear_q || pass_q) begin
        word_q <= word_q + 7'd1;
      end
      if (clear_q && (word_q == 7'd127)) begin
        clear_q <= 1'b0;
      end
      if (frame_open) begin
        open_q <= 1'b1;
      end
      if (frame_end_q && open_q) begin
        ending_q <= 1'b1;
      end
      if (pass_start) begin
        open_q <= 1'b0;
        ending_q <= 1'b0;
        pass_q <= 1'b1;
      end
      if (pass_q && (word_q == 7'd127)) begin
        pass_q <= 1'b0;
        finish_q <= 1'b1;
      end
      if (pass_done_q) begin
        finish_q <= 1'b0;
      end
    end
  end

  assign owner_count = open_q;
  assign owner_clear = clear_q;
  assign owner_pass = pass_q;
  assign owner_word = word_q;

  // last bins of the frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eof_seen_q <= '0;
    end else if (frame_open) begin
      eof_seen_q <= '0;
    end else if (open_q) begin
      eof_seen_q <= eof_seen_q | bank_eof;
    end
  end

  // binned count N and drops, one set a lane and cycle
  assign counted_sum = 3'(lane_counted[0]) + 3'(lane_counted[1]) + 3'(lane_counted[2]) + 3'(lane_counted[3]);
  assign dropped_sum = 3'(lane_dropped[0]) + 3'(lane_dropped[1]) + 3'(lane_dropped[2]) + 3'(lane_dropped[3]);
  assign drop_total = {1'b0, drop_count_q} + 9'(dropped_sum);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      binned_q <= '0;
      drop_count_q <= '0;
    end else begin
      if (frame_open) begin
        binned_q <= '0;
      end else begin
        binned_q <= binned_q + 32'(counted_sum);
      end
      drop_count_q <= drop_total[8] ? 8'hff : drop_total[7:0];
    end
  end

  // Marks from N, one two-operand add a stage. N is final two cycles after the pass start,
  // so the marks settle well before the first compare.
  always_ff @(posedge clk) begin
    five_binned_q <= (35'(binned_q) << 2) + 35'(binned_q);
    amp_scaled_q <= (40'(binned_q) << 8) - 40'(five_binned_q);
    amp_mark_q <= 32'((amp_scaled_q + 40'd255) >> 8);
    amb_mark_q <= 32'((33'(binned_q) + 33'd1) >> 1);
  end

  // stage tags
  assign launch_first = pass_q && (word_q == 7'd0);
  assign launch_last = pass_q && (word_q == 7'd127);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q <= '0;
      stage_first_q <= '0;
      stage_last_q <= '0;
      pass_done_q <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[COMPARE-1:0], pass_q};
      stage_first_q <= {stage_first_q[COMPARE-1:0], launch_first};
      stage_last_q <= {stage_last_q[COMPARE-1:0], launch_last};
      pass_done_q <= stage_valid_q[COMPARE] && stage_last_q[COMPARE];
    end
  end

  // The pass datapath runs 128 cycles a frame, so its clock is gated.
  clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (|stage_valid_q[TOTAL:RMW]),
    .test_enable(test_enable),
    .gclk       (pass_clock)
  );

  // word w of the eight banks
  always_ff @(posedge pass_clock) begin
    read_q <= bank_read_word;
  end

  // lanes 0 and 1, lanes 2 and 3, for even and odd bins of both histograms
  always_ff @(posedge pass_clock) begin
    for (int half = 0; half < 2; half++) begin
      pair_q[0][half] <= 33'(read_q[0][32 * half +: 32]) + 33'(read_q[1][32 * half +: 32]);
      pair_q[1][half] <= 33'(read_q[2][32 * half +: 32]) + 33'(read_q[3][32 * half +: 32]);
      pair_q[2][half] <= 33'(read_q[4][32 * half +: 32]) + 33'(read_q[5][32 * half +: 32]);
      pair_q[3][half] <= 33'(read_q[6][32 * half +: 32]) + 33'(read_q[7][32 * half +: 32]);
    end
  end

  // four lanes per bin
  always_ff @(posedge pass_clock) begin
    amp_even_sum_q <= 34'(pair_q[0][0]) + 34'(pair_q[1][0]);
    amp_odd_sum_q <= 34'(pair_q[0][1]) + 34'(pair_q[1][1]);
    amb_even_sum_q <= 34'(pair_q[2][0]) + 34'(pair_q[3][0]);
    amb_odd_sum_q <= 34'(pair_q[2][1]) + 34'(pair_q[3][1]);
  end

  // both bins of the word
  always_ff @(posedge pass_clock) begin
    amp_even_q <= amp_even_sum_q;
    amp_word_q <= 35'(amp_even_sum_q) + 35'(amp_odd_sum_q);
    amb_even_q <= amb_even_sum_q;
    amb_word_q <= 35'(amb_even_sum_q) + 35'(amb_odd_sum_q);
  end

  // The first word's tag at the cumulative stage, taken on the pass clock, so that the tag that
  // selects the 72 running bits shares a clock tree with the cumulative registers. The pass
  // clock runs at every edge that follows a cycle with a valid stage from RMW to TOTAL. Where
  // it skips an edge, stages TOTAL-1 and TOTAL held no valid word, and so no tag, in the cycles
  // around it, so pass_first_q equals stage_first_q[TOTAL] at every edge of the pass clock
  // after its first. At that first edge the cumulative registers take a value that the first
  // word's edge, four edges later, overwrites.
  always_ff @(posedge pass_clock) begin
    pass_first_q <= stage_first_q[TOTAL-1];
  end

  // Cumulative counts in bin order. Until a mark is reached the running count stays below
  // 2^32, so 36 bits never wrap before the compare that matters.
  assign amp_running = pass_first_q ? '0 : amp_cumulative_odd_q;
  assign amb_running = pass_first_q ? '0 : amb_cumulative_odd_q;

  always_ff @(posedge pass_clock) begin
    amp_cumulative_even_q <= amp_running + 36'(amp_even_q);
    amp_cumulative_odd_q <= amp_running + 36'(amp_word_q);
    amb_cumulative_even_q <= amb_running + 36'(amb_even_q);
    amb_cumulative_odd_q <= amb_running + 36'(amb_word_q);
  end

  // marks reached
  always_ff @(posedge clk) begin
    amp_even_reached_q <= amp_cumulative_even_q >= 36'(amp_mark_q);
    amp_odd_reached_q <= amp_cumulative_odd_q >= 36'(amp_mark_q);
    amb_even_reached_q <= amb_cumulative_even_q >= 36'(amb_mark_q);
    amb_odd_reached_q <= amb_cumulative_odd_q >= 36'(amb_mark_q);
  end

  // lowest bin that reaches its mark
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      amp_found_q <= 1'b0;
      amb_found_q <= 1'b0;
      compare_word_q <= '0;
    end else if (pass_start) begin
      amp_found_q <= 1'b0;
      amb_found_q <= 1'b0;
      compare_word_q <= '0;
    end else if (stage_valid_q[COMPARE]) begin
      compare_word_q <= compare_word_q + 7'd1;
      if (amp_even_reached_q || amp_odd_reached_q) begin
        amp_found_q <= 1'b1;
      end
      if (amb_even_reached_q || amb_odd_reached_q) begin
        amb_found_q <= 1'b1;
      end
    end
  end

  // a mark that is never reached leaves bin 255
  always_ff @(posedge clk) begin
    if (pass_start) begin
      amp_bin_q <= 8'd255;
      amb_bin_q <= 8'd255;
    end else if (stage_valid_q[COMPARE]) begin
      if (!amp_found_q && amp_even_reached_q) begin
        amp_bin_q <= {compare_word_q, 1'b0};
      end else if (!amp_found_q && amp_odd_reached_q) begin
        amp_bin_q <= {compare_word_q, 1'b1};
      end
      if (!amb_found_q && amb_even_reached_q) begin
        amb_bin_q <= {compare_word_q, 1'b0};
      end else if (!amb_found_q && amb_odd_reached_q) begin
        amb_bin_q <= {compare_word_q, 1'b1};
      end
    end
  end

  // step request, after the pass or at once for a frame end with no frame open
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      step_q <= 1'b0;
      step_pass_q <= 1'b0;
      binned_zero_q <= 1'b0;
      stat_p_q <= '0;
      stat_m_q <= '0;
      frame_count_q <= '0;
    end else begin
      step_q <= pass_done_q || (frame_end_q && idle);
      step_pass_q <= pass_done_q;
      if (pass_done_q) begin
        binned_zero_q <= binned_q == 32'd0;
        stat_p_q <= amp_bin_q;
        stat_m_q <= amb_bin_q;
        frame_count_q <= frame_count_q + 5'd1;
      end
    end
  end

  assign step = step_q;
  assign step_pass = step_pass_q;
  assign binned_zero = binned_zero_q;
  assign stat_p = stat_p_q;
  assign stat_m = stat_m_q;
  assign drop_count = drop_count_q;
  assign frame_count = frame_count_q;

endmodule
