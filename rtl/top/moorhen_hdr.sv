module moorhen_hdr (
  input  logic        pll_a,
  input  logic        pll_b,
  input  logic        scan_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        rd0_valid,
  input  logic        rd0_sof,
  input  logic        rd0_eof,
  input  logic        rd0_sol,
  input  logic        rd0_eol,
  input  logic        rd0_bad,
  input  logic [47:0] rd0_long,
  input  logic [47:0] rd0_short,
  input  logic        rd1_valid,
  input  logic        rd1_sof,
  input  logic        rd1_eof,
  input  logic        rd1_sol,
  input  logic        rd1_eol,
  input  logic        rd1_bad,
  input  logic [47:0] rd1_long,
  input  logic [47:0] rd1_short,
  input  logic        rd2_valid,
  input  logic        rd2_sof,
  input  logic        rd2_eof,
  input  logic        rd2_sol,
  input  logic        rd2_eol,
  input  logic        rd2_bad,
  input  logic [47:0] rd2_long,
  input  logic [47:0] rd2_short,
  input  logic        rd3_valid,
  input  logic        rd3_sof,
  input  logic        rd3_eof,
  input  logic        rd3_sol,
  input  logic        rd3_eol,
  input  logic        rd3_bad,
  input  logic [47:0] rd3_long,
  input  logic [47:0] rd3_short,
  output logic        mo0_valid,
  output logic        mo0_sof,
  output logic        mo0_eof,
  output logic        mo0_sol,
  output logic        mo0_eol,
  output logic [71:0] mo0_phase,
  output logic [3:0]  mo0_flags,
  output logic        mo1_valid,
  output logic        mo1_sof,
  output logic        mo1_eof,
  output logic        mo1_sol,
  output logic        mo1_eol,
  output logic [71:0] mo1_phase,
  output logic [3:0]  mo1_flags,
  output logic        mo2_valid,
  output logic        mo2_sof,
  output logic        mo2_eof,
  output logic        mo2_sol,
  output logic        mo2_eol,
  output logic [71:0] mo2_phase,
  output logic [3:0]  mo2_flags,
  output logic        mo3_valid,
  output logic        mo3_sof,
  output logic        mo3_eof,
  output logic        mo3_sol,
  output logic        mo3_eol,
  output logic [71:0] mo3_phase,
  output logic [3:0]  mo3_flags,
  input  logic        tg_frame_start,
  input  logic        tg_frame_end,
  output logic [11:0] tg_ratio,
  output logic        tg_ratio_strobe,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  input  logic        test_mode,
  input  logic        scan_en,
  // chains 32 to 39 are stitched through this level by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] scan_out
);

  logic             core_clk;
  logic             ring_clock;
  logic             core_reset_n;
  logic             ring_reset_n;
  logic             rate_sel;
  logic             rate_selected;
  logic             core_go_n;
  logic             core_released;

  logic [27:0]      top_config;
  // only clk_sel is read from the ring registers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]      ring_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0]      top_status;
  logic [4:0]       ring_link;

  logic [3:0]       lane_mo_valid;
  logic [3:0]       lane_mo_sof;
  logic [3:0]       lane_mo_eof;
  logic [3:0]       lane_mo_sol;
  logic [3:0]       lane_mo_eol;
  logic [3:0][71:0] lane_mo_phase;
  logic [3:0][3:0]  lane_mo_flags;
  logic [3:0]       lane_hb_valid;
  logic [3:0]       lane_hb_eof;
  logic [3:0][7:0]  lane_hb_amp_bin;
  logic [3:0][7:0]  lane_hb_amb_bin;
  logic [3:0][11:0] lane_th_ratio;
  logic [3:0][11:0] lane_th_low;
  logic [3:0][11:0] lane_th_high;
  logic [3:0][11:0] lane_th_recip;
  logic [3:0]       lane_th_valid;

  logic             owner_count;
  logic             owner_clear;
  logic             owner_pass;
  logic [6:0]       owner_word;
  // ambient banks count and drop together with the amplitude bank of their lane
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]       bank_counted;
  logic [7:0]       bank_dropped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       bank_eof;
  logic [7:0][63:0] bank_read_word;

  logic             step;
  logic             step_pass;
  logic             binned_zero;
  logic [7:0]       stat_p;
  logic [7:0]       stat_m;
  logic [7:0]       drop_count;
  logic [4:0]       frame_count;
  logic [5:0]       ratio_level;
  logic             level_strobe;
  logic [11:0]      table_ratio;
  logic             table_strobe;

  logic [3:0]       out_valid;
  logic [3:0]       out_sof;
  logic [3:0]       out_eof;
  logic [3:0]       out_sol;
  logic [3:0]       out_eol;
  logic [3:0][71:0] out_phase;
  logic [3:0][3:0]  out_flags;

  // clocks and resets
  // The top and the lanes take the core reset from its release in rate_control, at a ring edge,
  // so that their muxes open only on the selection of that edge.
  level_clocking u_clocking (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .ring_clk    (ring_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_go_n),
    .ring_rst_n  (ring_rst_n),
    .rate_sel    (rate_sel),
    .core_clk    (core_clk),
    .ring_clock  (ring_clock),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n)
  );

  // top ring segment, first on the ring
  ring_segment #(
    .WIDTH         (64),
    .CONFIG_BITS   (28),
    .CONFIG_DEFAULT({8'd92, 4'd2, 8'd88, 6'd0, 1'b0, 1'b0}),
    .SNAPSHOT      (1'b1)
  ) u_ring (
    .ring_clock  (ring_clock),
    .ring_reset_n(ring_reset_n),
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .core_rst_n  (core_go_n),
    .core_released(core_released),
    .test_mode   (test_mode),
    .ring_si     (ring_si),
    .ring_so     (ring_link[0]),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .status      (top_status),
    .core_config (top_config),
    .ring_config (ring_config)
  );

  assign top_status = {frame_count, rate_selected, drop_count, stat_m, stat_p, ratio_level};

  // lanes, west to east
  moorhen_lane u_lane0 (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .scan_clk    (scan_clk),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_go_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_valid    (rd0_valid),
    .rd_sof      (rd0_sof),
    .rd_eof      (rd0_eof),
    .rd_sol      (rd0_sol),
    .rd_eol      (rd0_eol),
    .rd_bad      (rd0_bad),
    .rd_long     (rd0_long),
    .rd_short    (rd0_short),
    .mo_valid    (lane_mo_valid[0]),
    .mo_sof      (lane_mo_sof[0]),
    .mo_eof      (lane_mo_eof[0]),
    .mo_sol      (lane_mo_sol[0]),
    .mo_eol      (lane_mo_eol[0]),
    .mo_phase    (lane_mo_phase[0]),
    .mo_flags    (lane_mo_flags[0]),
    .hb_valid    (lane_hb_valid[0]),
    .hb_eof      (lane_hb_eof[0]),
    .hb_amp_bin  (lane_hb_amp_bin[0]),
    .hb_amb_bin  (lane_hb_amb_bin[0]),
    .th_ratio    (lane_th_ratio[0]),
    .th_lo       (lane_th_low[0]),
    .th_hi       (lane_th_high[0]),
    .th_recip    (lane_th_recip[0]),
    .th_valid    (lane_th_valid[0]),
    .rate_sel    (rate_sel),
    .ring_si     (ring_link[0]),
    .ring_so     (ring_link[1]),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  moorhen_lane u_lane1 (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .scan_clk    (scan_clk),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_go_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_valid    (rd1_valid),
    .rd_sof      (rd1_sof),
    .rd_eof      (rd1_eof),
    .rd_sol      (rd1_sol),
    .rd_eol      (rd1_eol),
    .rd_bad      (rd1_bad),
    .rd_long     (rd1_long),
    .rd_short    (rd1_short),
    .mo_valid    (lane_mo_valid[1]),
    .mo_sof      (lane_mo_sof[1]),
    .mo_eof      (lane_mo_eof[1]),
    .mo_sol      (lane_mo_sol[1]),
    .mo_eol      (lane_mo_eol[1]),
    .mo_phase    (lane_mo_phase[1]),
    .mo_flags    (lane_mo_flags[1]),
    .hb_valid    (lane_hb_valid[1]),
    .hb_eof      (lane_hb_eof[1]),
    .hb_amp_bin  (lane_hb_amp_bin[1]),
    .hb_amb_bin  (lane_hb_amb_bin[1]),
    .th_ratio    (lane_th_ratio[1]),
    .th_lo       (lane_th_low[1]),
    .th_hi       (lane_th_high[1]),
    .th_recip    (lane_th_recip[1]),
    .th_valid    (lane_th_valid[1]),
    .rate_sel    (rate_sel),
    .ring_si     (ring_link[1]),
    .ring_so     (ring_link[2]),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  moorhen_lane u_lane2 (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .scan_clk    (scan_clk),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_go_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_valid    (rd2_valid),
    .rd_sof      (rd2_sof),
    .rd_eof      (rd2_eof),
    .rd_sol      (rd2_sol),
    .rd_eol      (rd2_eol),
    .rd_bad      (rd2_bad),
    .rd_long     (rd2_long),
    .rd_short    (rd2_short),
    .mo_valid    (lane_mo_valid[2]),
    .mo_sof      (lane_mo_sof[2]),
    .mo_eof      (lane_mo_eof[2]),
    .mo_sol      (lane_mo_sol[2]),
    .mo_eol      (lane_mo_eol[2]),
    .mo_phase    (lane_mo_phase[2]),
    .mo_flags    (lane_mo_flags[2]),
    .hb_valid    (lane_hb_valid[2]),
    .hb_eof      (lane_hb_eof[2]),
    .hb_amp_bin  (lane_hb_amp_bin[2]),
    .hb_amb_bin  (lane_hb_amb_bin[2]),
    .th_ratio    (lane_th_ratio[2]),
    .th_lo       (lane_th_low[2]),
    .th_hi       (lane_th_high[2]),
    .th_recip    (lane_th_recip[2]),
    .th_valid    (lane_th_valid[2]),
    .rate_sel    (rate_sel),
    .ring_si     (ring_link[2]),
    .ring_so     (ring_link[3]),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  moorhen_lane u_lane3 (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .scan_clk    (scan_clk),
    .ring_clk    (ring_clk),
    .core_rst_n  (core_go_n),
    .ring_rst_n  (ring_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rd_valid    (rd3_valid),
    .rd_sof      (rd3_sof),
    .rd_eof      (rd3_eof),
    .rd_sol      (rd3_sol),
    .rd_eol      (rd3_eol),
    .rd_bad      (rd3_bad),
    .rd_long     (rd3_long),
    .rd_short    (rd3_short),
    .mo_valid    (lane_mo_valid[3]),
    .mo_sof      (lane_mo_sof[3]),
    .mo_eof      (lane_mo_eof[3]),
    .mo_sol      (lane_mo_sol[3]),
    .mo_eol      (lane_mo_eol[3]),
    .mo_phase    (lane_mo_phase[3]),
    .mo_flags    (lane_mo_flags[3]),
    .hb_valid    (lane_hb_valid[3]),
    .hb_eof      (lane_hb_eof[3]),
    .hb_amp_bin  (lane_hb_amp_bin[3]),
    .hb_amb_bin  (lane_hb_amb_bin[3]),
    .th_ratio    (lane_th_ratio[3]),
    .th_lo       (lane_th_low[3]),
    .th_hi       (lane_th_high[3]),
    .th_recip    (lane_th_recip[3]),
    .th_valid    (lane_th_valid[3]),
    .rate_sel    (rate_sel),
    .ring_si     (ring_link[3]),
    .ring_so     (ring_link[4]),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  assign ring_so = ring_link[4];
  assign scan_out[39:32] = '0;

  // histogram banks, amplitude then ambient
  hist_bank u_bank_amp0 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[0]),
    .hb_eof     (lane_hb_eof[0]),
    .hb_bin     (lane_hb_amp_bin[0]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[0]),
    .bin_dropped(bank_dropped[0]),
    .eof_written(bank_eof[0]),
    .read_word  (bank_read_word[0])
  );

  hist_bank u_bank_amp1 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[1]),
    .hb_eof     (lane_hb_eof[1]),
    .hb_bin     (lane_hb_amp_bin[1]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[1]),
    .bin_dropped(bank_dropped[1]),
    .eof_written(bank_eof[1]),
    .read_word  (bank_read_word[1])
  );

  hist_bank u_bank_amp2 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[2]),
    .hb_eof     (lane_hb_eof[2]),
    .hb_bin     (lane_hb_amp_bin[2]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[2]),
    .bin_dropped(bank_dropped[2]),
    .eof_written(bank_eof[2]),
    .read_word  (bank_read_word[2])
  );

  hist_bank u_bank_amp3 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[3]),
    .hb_eof     (lane_hb_eof[3]),
    .hb_bin     (lane_hb_amp_bin[3]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[3]),
    .bin_dropped(bank_dropped[3]),
    .eof_written(bank_eof[3]),
    .read_word  (bank_read_word[3])
  );

  hist_bank u_bank_amb0 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[0]),
    .hb_eof     (lane_hb_eof[0]),
    .hb_bin     (lane_hb_amb_bin[0]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[4]),
    .bin_dropped(bank_dropped[4]),
    .eof_written(bank_eof[4]),
    .read_word  (bank_read_word[4])
  );

  hist_bank u_bank_amb1 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[1]),
    .hb_eof     (lane_hb_eof[1]),
    .hb_bin     (lane_hb_amb_bin[1]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[5]),
    .bin_dropped(bank_dropped[5]),
    .eof_written(bank_eof[5]),
    .read_word  (bank_read_word[5])
  );

  hist_bank u_bank_amb2 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[2]),
    .hb_eof     (lane_hb_eof[2]),
    .hb_bin     (lane_hb_amb_bin[2]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[6]),
    .bin_dropped(bank_dropped[6]),
    .eof_written(bank_eof[6]),
    .read_word  (bank_read_word[6])
  );

  hist_bank u_bank_amb3 (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .hb_valid   (lane_hb_valid[3]),
    .hb_eof     (lane_hb_eof[3]),
    .hb_bin     (lane_hb_amb_bin[3]),
    .owner_count(owner_count),
    .owner_clear(owner_clear),
    .owner_pass (owner_pass),
    .owner_word (owner_word),
    .bin_counted(bank_counted[7]),
    .bin_dropped(bank_dropped[7]),
    .eof_written(bank_eof[7]),
    .read_word  (bank_read_word[7])
  );

  // frame end statistics
  stats_engine u_stats (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .test_enable   (scan_en),
    .tg_frame_start(tg_frame_start),
    .tg_frame_end  (tg_frame_end),
    .lane_counted  (bank_counted[3:0]),
    .lane_dropped  (bank_dropped[3:0]),
    .bank_eof      (bank_eof),
    .bank_read_word(bank_read_word),
    .owner_count   (owner_count),
    .owner_clear   (owner_clear),
    .owner_pass    (owner_pass),
    .owner_word    (owner_word),
    .step          (step),
    .step_pass     (step_pass),
    .binned_zero   (binned_zero),
    .stat_p        (stat_p),
    .stat_m        (stat_m),
    .drop_count    (drop_count),
    .frame_count   (frame_count)
  );

  // ratio step, bit layout of the top segment
  ratio_control u_ratio (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .step        (step),
    .step_pass   (step_pass),
    .binned_zero (binned_zero),
    .stat_p      (stat_p),
    .stat_m      (stat_m),
    .override_en (top_config[1]),
    .override_l  (top_config[7:2]),
    .amp_target  (top_config[15:8]),
    .amp_hyst    (top_config[19:16]),
    .amb_target  (top_config[27:20]),
    .level       (ratio_level),
    .level_strobe(level_strobe)
  );

  threshold_table u_table (
    .clk         (core_clk),
    .reset_n     (core_reset_n),
    .level       (ratio_level),
    .level_strobe(level_strobe),
    .ratio       (table_ratio),
    .strobe      (table_strobe),
    .lane_ratio  (lane_th_ratio),
    .lane_low    (lane_th_low),
    .lane_high   (lane_th_high),
    .lane_recip  (lane_th_recip),
    .lane_valid  (lane_th_valid)
  );

  // clock selection of all five muxes
  rate_control u_rate (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .strobe        (table_strobe),
    .config_clk_sel(top_config[0]),
    .ring_clock    (ring_clock),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .ring_clk_sel  (ring_config[0]),
    .rate_sel      (rate_sel),
    .selected      (rate_selected),
    .core_go_n     (core_go_n),
    .core_released (core_released)
  );

  // north edge outputs
  output_stage u_output (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .lane_valid     (lane_mo_valid),
    .lane_sof       (lane_mo_sof),
    .lane_eof       (lane_mo_eof),
    .lane_sol       (lane_mo_sol),
    .lane_eol       (lane_mo_eol),
    .lane_phase     (lane_mo_phase),
    .lane_flags     (lane_mo_flags),
    .ratio          (table_ratio),
    .strobe         (table_strobe),
    .mo_valid       (out_valid),
    .mo_sof         (out_sof),
    .mo_eof         (out_eof),
    .mo_sol         (out_sol),
    .mo_eol         (out_eol),
    .mo_phase       (out_phase),
    .mo_flags       (out_flags),
    .tg_ratio       (tg_ratio),
    .tg_ratio_strobe(tg_ratio_strobe)
  );

  assign mo0_valid = out_valid[0];
  assign mo0_sof = out_sof[0];
  assign mo0_eof = out_eof[0];
  assign mo0_sol = out_sol[0];
  assign mo0_eol = out_eol[0];
  assign mo0_phase = out_phase[0];
  assign mo0_flags = out_flags[0];

  assign mo1_valid = out_valid[1];
  assign mo1_sof = out_sof[1];
  assign mo1_eof = out_eof[1];
  assign mo1_sol = out_sol[1];
  assign mo1_eol = out_eol[1];
  assign mo1_phase = out_phase[1];
  assign mo1_flags = out_flags[1];

  assign mo2_valid = out_valid[2];
  assign mo2_sof = out_sof[2];
  assign mo2_eof = out_eof[2];
  assign mo2_sol = out_sol[2];
  assign mo2_eol = out_eol[2];
  assign mo2_phase = out_phase[2];
  assign mo2_flags = out_flags[2];

  assign mo3_valid = out_valid[3];
  assign mo3_sof = out_sof[3];
  assign mo3_eof = out_eof[3];
  assign mo3_sol = out_sol[3];
  assign mo3_eol = out_eol[3];
  assign mo3_phase = out_phase[3];
  assign mo3_flags = out_flags[3];

`ifndef SYNTHESIS
  // every mux switches in blanking, with no bin or merged set in flight
  rate_sel_in_blanking: assert property (
    @(posedge core_clk) disable iff (!core_reset_n)
    $changed(rate_sel) |-> !(|lane_hb_valid) && !(|lane_mo_valid)
  );
`endif

endmodule
