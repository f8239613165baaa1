module rate_control (
  input  logic clk,
  input  logic reset_n,
  input  logic strobe,
  input  logic config_clk_sel,
  input  logic ring_clock,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic ring_clk_sel,
  output logic rate_sel,
  output logic selected,
  output logic core_go_n,
  output logic core_released
);

  logic       rate_sel_sync;
  logic       strobe_delay_q;
  logic       sample_q;
  logic       sampled_q;
  logic       selected_q;
  logic       core_running_n;
  logic       selected_ring;
  logic [2:0] running_q;
  logic       rate_sel_q;
  logic       release_q;

  // The synchroniser runs through the reset edges, so that the core starts from the selection
  // that the muxes were given.
  sync_cell #(
    .WIDTH(1)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rate_sel_q),
    .q    (rate_sel_sync)
  );

  // strobe is one cycle ahead of tg_ratio_strobe, so the sample falls two cycles after it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_delay_q <= 1'b0;
      sample_q <= 1'b0;
      sampled_q <= 1'b0;
    end else begin
      strobe_delay_q <= strobe;
      sample_q <= strobe_delay_q;
      sampled_q <= sampled_q | sample_q;
    end
  end

  // Until the first sample after a core reset the core copies the selection in use, so that
  // taking over from the ring register below changes nothing.
  always_ff @(posedge clk) begin
    if (sample_q) begin
      selected_q <= config_clk_sel;
    end else if (!sampled_q) begin
      selected_q <= rate_sel_sync;
    end
  end

  assign selected = selected_q;

  // The core reset of every level, released at the first ring edge after core_rst_n rises.
  // That edge is the one moment at which rate_sel and the top's copy of the ring registers
  // are taken, and every mux opens only after it. One stage, because the release only clears
  // further synchronisers (two stages in each PLL domain) and freezes registers that are read
  // a ring period later or more.
  always_ff @(posedge ring_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  assign core_go_n = release_q | test_mode;
  assign core_released = release_q;

  // ring domain view of the core reset
  reset_sync u_reset_core_ring (
    .clk        (ring_clock),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_running_n)
  );

  sync_cell #(
    .WIDTH(1)
  ) u_sync_selected (
    .clk  (ring_clock),
    .rst_n(1'b1),
    .d    (selected_q),
    .q    (selected_ring)
  );

  // The synchroniser still holds samples from before the core clock restarted, so the core's
  // selection takes over three ring edges after the reset has ended.
  always_ff @(posedge ring_clock) begin
    if (!core_running_n) begin
      running_q <= '0;
    end else begin
      running_q <= {running_q[1:0], 1'b1};
    end
  end

  // The muxes take their request from one ring-domain register, so that only one foreign
  // signal reaches their synchronisers. It follows the ring's clk_sel while the core reset
  // is held, as a ring reset leaves it, holds the value of the release edge until the core
  // has taken it over, and keeps the running selection through a ring reset.
  always_ff @(posedge ring_clock) begin
    if (!release_q) begin
      rate_sel_q <= ring_clk_sel;
    end else if (running_q[2]) begin
      rate_sel_q <= selected_ring;
    end
  end

  assign rate_sel = rate_sel_q;

endmodule
