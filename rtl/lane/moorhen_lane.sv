module moorhen_lane #(
  parameter int BLEND_BITS = 10
) (
  input  logic        pll_a,
  input  logic        pll_b,
  input  logic        scan_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic        rd_sof,
  input  logic        rd_eof,
  input  logic        rd_sol,
  input  logic        rd_eol,
  input  logic        rd_bad,
  input  logic [47:0] rd_long,
  input  logic [47:0] rd_short,
  output logic        mo_valid,
  output logic        mo_sof,
  output logic        mo_eof,
  output logic        mo_sol,
  output logic        mo_eol,
  output logic [71:0] mo_phase,
  output logic [3:0]  mo_flags,
  output logic        hb_valid,
  output logic        hb_eof,
  output logic [7:0]  hb_amp_bin,
  output logic [7:0]  hb_amb_bin,
  input  logic [11:0] th_ratio,
  input  logic [11:0] th_lo,
  input  logic [11:0] th_hi,
  input  logic [11:0] th_recip,
  input  logic        th_valid,
  input  logic        rate_sel,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  // chains are stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic             core_clk;
  logic             ring_clock;
  logic             core_reset_n;
  logic             ring_reset_n;
  logic [11:0]      sat_level;
  logic [19:0]      status;
  logic [15:0]      valid;
  logic [15:1]      stage_clock;
  logic [3:0]       markers [12];
  logic             bad;
  logic [47:0]      long_phases;
  logic [47:0]      short_phases;
  logic [11:0]      ratio;
  logic [11:0]      threshold_low;
  logic [11:0]      threshold_high;
  logic [11:0]      reciprocal;
  logic             thresholds_valid;
  logic [6:0]       sof_count;
  logic             long_saturated_s3;
  logic [3:0]       flags_s11;
  logic [12:0]      long_amplitude_s3;
  logic [12:0]      long_amplitude_s4;
  logic [12:0]      short_amplitude_s4;
  logic [11:0]      long_ambient_s4;
  logic [11:0]      short_ambient_s4;
  logic [5:0][19:0] difference_s8;
  logic [5:0][12:0] long_value_s8;
  logic [71:0]      merged_phases_s11;
  logic [18:0]      merged_amplitude_s11;
  logic [17:0]      merged_ambient_s11;
  logic             blended_s11;
  logic [7:0]       amplitude_bin_s12;
  logic [7:0]       ambient_bin_s12;

  assign scan_out = '0;

  // clocks and resets
  level_clocking u_clocking (
    .pll_a       (pll_a),
    .pll_b       (pll_b),
    .ring_clk    (ring_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .ring_rst_n  (ring_rst_n),
    .rate_sel    (rate_sel),
    .core_clk    (core_clk),
    .ring_clock  (ring_clock),
    .core_reset_n(core_reset_n),
    .ring_reset_n(ring_reset_n)
  );

  // ring segment
  assign status = {sof_count, thresholds_valid, ratio};

  ring_segment #(
    .WIDTH         (32),
    .CONFIG_BITS   (12),
    .CONFIG_DEFAULT(12'd4095),
    .STATUS_DEFAULT(20'd32)
  ) u_ring (
    .ring_clock  (ring_clock),
    .ring_reset_n(ring_reset_n),
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .core_rst_n  (core_rst_n),
    .core_released(1'b1),
    .test_mode   (test_mode),
    .ring_si     (ring_si),
    .ring_so     (ring_so),
    .ring_shift  (ring_shift),
    .ring_capture(ring_capture),
    .ring_update (ring_update),
    .status      (status),
    .core_config (sat_level),
    // only the top reads the ring copy
    /* verilator lint_off PINCONNECTEMPTY */
    .ring_config ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // input registers
  lane_input u_input (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .rd_valid    (rd_valid),
    .rd_sof      (rd_sof),
    .rd_eof      (rd_eof),
    .rd_sol      (rd_sol),
    .rd_eol      (rd_eol),
    .rd_bad      (rd_bad),
    .rd_long     (rd_long),
    .rd_short    (rd_short),
    .valid       (valid[0]),
    .markers     (markers[0]),
    .bad         (bad),
    .long_phases (long_phases),
    .short_phases(short_phases)
  );

  // valid bits and stage clock gates
  for (genvar stage = 1; stage <= 15; stage++) begin : pipeline
    logic valid_q;

    clock_gate u_gate (
      .clk        (core_clk),
      .enable     (valid[stage-1]),
      .test_enable(scan_en),
      .gclk       (stage_clock[stage])
    );

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[stage-1];
      end
    end

    assign valid[stage] = valid_q;
  end

  // frame and line markers
  for (genvar stage = 1; stage <= 11; stage++) begin : marker_delay
    logic [3:0] markers_q;

    always_ff @(posedge stage_clock[stage]) begin
      markers_q <= markers[stage-1];
    end

    assign markers[stage] = markers_q;
  end

  // thresholds in use
  lane_thresholds u_thresholds (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .load            (valid[0] & markers[0][0]),
    .th_ratio        (th_ratio),
    .th_lo           (th_lo),
    .th_hi           (th_hi),
    .th_recip        (th_recip),
    .th_valid        (th_valid),
    .ratio           (ratio),
    .threshold_low   (threshold_low),
    .threshold_high  (threshold_high),
    .reciprocal      (reciprocal),
    .thresholds_valid(thresholds_valid),
    .sof_count       (sof_count)
  );

  // datapath
  lane_saturation u_saturation (
    .stage_clock      (stage_clock[11:1]),
    .sat_level        (sat_level),
    .long_phases      (long_phases),
    .short_phases     (short_phases),
    .bad              (bad),
    .thresholds_valid (thresholds_valid),
    .long_saturated_s3(long_saturated_s3),
    .flags_s11        (flags_s11)
  );

  lane_estimate u_estimate (
    .stage_clock       (stage_clock[4:1]),
    .long_phases       (long_phases),
    .short_phases      (short_phases),
    .long_amplitude_s3 (long_amplitude_s3),
    .long_amplitude_s4 (long_amplitude_s4),
    .short_amplitude_s4(short_amplitude_s4),
    .long_ambient_s4   (long_ambient_s4),
    .short_ambient_s4  (short_ambient_s4)
  );

  lane_scale u_scale (
    .stage_clock       (stage_clock[8:1]),
    .long_phases       (long_phases),
    .short_phases      (short_phases),
    .ratio             (ratio),
    .long_amplitude_s4 (long_amplitude_s4),
    .short_amplitude_s4(short_amplitude_s4),
    .long_ambient_s4   (long_ambient_s4),
    .short_ambient_s4  (short_ambient_s4),
    .difference_s8     (difference_s8),
    .long_value_s8     (long_value_s8)
  );

  lane_blend #(
    .BLEND_BITS(BLEND_BITS)
  ) u_blend (
    .stage_clock      (stage_clock[11:2]),
    .threshold_low    (threshold_low),
    .threshold_high   (threshold_high),
    .reciprocal       (reciprocal),
    .long_amplitude_s3(long_amplitude_s3),
    .long_saturated_s3(long_saturated_s3),
    .difference_s8    (difference_s8),
    .long_value_s8    (long_value_s8),
    .phases_s11       (merged_phases_s11),
    .amplitude_s11    (merged_amplitude_s11),
    .ambient_s11      (merged_ambient_s11),
    .blended_s11      (blended_s11)
  );

  lane_bin u_bin (
    .stage_clock      (stage_clock[12]),
    .amplitude_s11    (merged_amplitude_s11),
    .ambient_s11      (merged_ambient_s11),
    .saturated_s11    (flags_s11[0] & flags_s11[1]),
    .amplitude_bin_s12(amplitude_bin_s12),
    .ambient_bin_s12  (ambient_bin_s12)
  );

  // alignment to the fixed latency and port registers
  lane_output u_output (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .stage_clock      (stage_clock[15:12]),
    .valid_s15        (valid[15]),
    .markers_s11      (markers[11]),
    .phases_s11       (merged_phases_s11),
    .flags_s11        ({flags_s11[2], blended_s11, flags_s11[1:0]}),
    .binned_s11       (flags_s11[3]),
    .amplitude_bin_s12(amplitude_bin_s12),
    .ambient_bin_s12  (ambient_bin_s12),
    .mo_valid         (mo_valid),
    .mo_sof           (mo_sof),
    .mo_eof           (mo_eof),
    .mo_sol           (mo_sol),
    .mo_eol           (mo_eol),
    .mo_phase         (mo_phase),
    .mo_flags         (mo_flags),
    .hb_valid         (hb_valid),
    .hb_eof           (hb_eof),
    .hb_amp_bin       (hb_amp_bin),
    .hb_amb_bin       (hb_amb_bin)
  );

endmodule
