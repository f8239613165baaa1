module ring_segment #(
  parameter int                            WIDTH          = 32,
  parameter int                            CONFIG_BITS    = 12,
  parameter logic [CONFIG_BITS-1:0]        CONFIG_DEFAULT = '0,
  parameter logic [WIDTH-CONFIG_BITS-1:0]  STATUS_DEFAULT = '0,
  // 1: at the end of a core reset the core copies the ring's values of the ring edge on which
  // core_released rises, rather than those of its own reset edges
  parameter bit                            SNAPSHOT       = 1'b0
) (
  input  logic                         ring_clock,
  input  logic                         ring_reset_n,
  input  logic                         core_clk,
  input  logic                         core_reset_n,
  input  logic                         core_rst_n,
  input  logic                         core_released,
  input  logic                         test_mode,
  input  logic                         ring_si,
  output logic                         ring_so,
  input  logic                         ring_shift,
  input  logic                         ring_capture,
  input  logic                         ring_update,
  input  logic [WIDTH-CONFIG_BITS-1:0] status,
  output logic [CONFIG_BITS-1:0]       core_config,
  output logic [CONFIG_BITS-1:0]       ring_config
);

  logic                   ring_ready_q;
  logic                   shift_command;
  logic                   capture_command;
  logic                   update_command;
  logic [WIDTH-1:0]       shift_q;
  logic [CONFIG_BITS-1:0] ring_config_q;
  logic                   update_pending_q;
  logic                   update_request_q;
  logic                   update_start;
  logic                   update_ack_ring;
  logic                   capture_pending_q;
  logic                   capture_request_q;
  logic                   capture_start;
  logic                   capture_load;
  logic                   capture_ack_ring;
  logic                   update_request_core;
  logic                   update_take;
  logic                   update_ack_q;
  logic [CONFIG_BITS-1:0] core_config_q;
  logic                   capture_request_core;
  logic                   capture_take;
  logic                   capture_ack_q;
  logic [WIDTH-1:0]       hold_q;
  logic [CONFIG_BITS-1:0] ring_value;
  logic [CONFIG_BITS-1:0] reset_copy;
  logic                   core_seen;
  logic                   core_stop_n;
  logic                   core_up_q;
  logic                   core_up_d_q;
  logic [1:0]             capture_started_q;
  logic                   capture_live_q;
  logic                   capture_live;

  // command window
  // the extra stage keeps commands out for three ring_clk cycles after ring_rst_n rises
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      ring_ready_q <= 1'b0;
    end else begin
      ring_ready_q <= 1'b1;
    end
  end

  assign shift_command = ring_shift & ring_ready_q;
  assign capture_command = ring_capture & ring_ready_q;
  assign update_command = ring_update & ring_ready_q;

  // shift flops
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      shift_q <= {STATUS_DEFAULT, CONFIG_DEFAULT};
    end else if (capture_load) begin
      shift_q <= hold_q;
    end else if (shift_command) begin
      shift_q <= {ring_si, shift_q[WIDTH-1:1]};
    end
  end

  assign ring_so = shift_q[0];

  // ring registers
  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      ring_config_q <= CONFIG_DEFAULT;
    end else if (update_command) begin
      ring_config_q <= shift_q[CONFIG_BITS-1:0];
    end
  end

  // the ring registers as a ring reset leaves them, from the moment that it is asserted
  assign ring_value = ring_reset_n ? ring_config_q : CONFIG_DEFAULT;

  assign ring_config = ring_value;

  // update request, ring side
  // an update that meets a handshake in progress waits in the pending flag, so that the
  // core always ends on the newest ring registers
  assign update_start = (update_command | update_pending_q) & ~update_request_q & ~update_ack_ring;

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      update_pending_q <= 1'b0;
      update_request_q <= 1'b0;
    end else begin
      update_pending_q <= (update_pending_q | update_command) & ~update_start;
      if (update_start) begin
        update_request_q <= 1'b1;
      end else if (update_ack_ring) begin
        update_request_q <= 1'b0;
      end
    end
  end

  sync_cell u_sync_update_ack (
    .clk  (ring_clock),
    .rst_n(ring_reset_n),
    .d    (update_ack_q),
    .q    (update_ack_ring)
  );

  // Ring domain views of the core reset.
  // The level that each ring edge sampled, through a plain two-flop synchroniser, two edges late:
  // a capture is live if core_rst_n was high at its edge.
  sync_cell u_sync_core (
    .clk  (ring_clock),
    .rst_n(1'b1),
    .d    (core_rst_n),
    .q    (core_seen)
  );

  // The stop: core_up_q falls with core_rst_n and rises at the first ring edge after it rises, and
  // core_up_d_q, the second stage, shows a fall between ring edges k and k+1 from edge k+1 on. A
  // core reset lasts at least 20 ns, two ring periods, so the top releases the core at edge k+2
  // at the earliest, and every core clock opens some pll edges after that: at edge k+2 the
  // hold register still stands still.
  assign core_stop_n = core_rst_n | test_mode;

  always_ff @(posedge ring_clock or negedge core_stop_n) begin
    if (!core_stop_n) begin
      core_up_q <= 1'b0;
    end else begin
      core_up_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clock) begin
    core_up_d_q <= core_up_q;
  end

  // capture request, ring side
  // A capture made on a ring edge at which core_rst_n was high is live: if a core reset falls
  // before the core has answered, the hold register, the image of the last core cycle before
  // the reset, loads at the second ring edge after the fall. A capture made on an edge at which
  // core_rst_n was low waits for the core's answer after the reset. The stop stays low until the
  // second ring edge after the rise, while a live capture is known only at the second ring edge
  // after its own, which comes later than that, so a stop from an earlier reset never loads one.
  assign capture_start = (capture_command | capture_pending_q) & ~capture_request_q & ~capture_ack_ring;
  assign capture_live = capture_started_q[1] ? core_seen : capture_live_q;
  assign capture_load = capture_request_q & (capture_ack_ring | (~core_up_d_q & capture_live));

  always_ff @(posedge ring_clock) begin
    if (!ring_reset_n) begin
      capture_pending_q <= 1'b0;
      capture_request_q <= 1'b0;
    end else begin
      capture_pending_q <= (capture_pending_q | capture_command) & ~capture_start;
      if (capture_start) begin
        capture_request_q <= 1'b1;
      end else if (capture_load) begin
        capture_request_q <= 1'b0;
      end
    end
  end

  // The synchroniser gives the level of core_rst_n at the capture edge two edges later; until
  // then the capture is not live, and no fall before the capture edge counts.
  always_ff @(posedge ring_clock) begin
    capture_started_q <= {capture_started_q[0], capture_start};
    if (capture_start) begin
      capture_live_q <= 1'b0;
    end else if (capture_started_q[1]) begin
      capture_live_q <= core_seen;
    end
  end

  sync_cell u_sync_capture_ack (
    .clk  (ring_clock),
    .rst_n(ring_reset_n),
    .d    (capture_ack_q),
    .q    (capture_ack_ring)
  );

  // update, core side
  sync_cell u_sync_update (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (update_request_q),
    .q    (update_request_core)
  );

  assign update_take = update_request_core & ~update_ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      update_ack_q <= 1'b0;
    end else if (update_take) begin
      update_ack_q <= 1'b1;
    end else if (!update_request_core) begin
      update_ack_q <= 1'b0;
    end
  end

  // The copy also runs on the edges of a core reset, so that the core leaves the reset on the
  // ring's values, and an update in flight is copied once more afterwards.
  generate
    if (SNAPSHOT) begin : g_snapshot
      // The ring's values at the ring edge on which core_rst_n rises: the same edge as the
      // clock selection of the muxes, which open only after it.
      logic [CONFIG_BITS-1:0] snapshot_q;

      always_ff @(posedge ring_clock) begin
        if (!core_released) begin
          snapshot_q <= ring_value;
        end
      end

      assign reset_copy = snapshot_q;
    end else begin : g_direct
      // only the snapshot reads the release
      /* verilator lint_off UNUSEDSIGNAL */
      logic unused_release;
      assign unused_release = core_released;
      /* verilator lint_on UNUSEDSIGNAL */
      assign reset_copy = ring_value;
    end
  endgenerate

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_config_q <= reset_copy;
    end else if (update_take) begin
      core_config_q <= ring_config_q;
    end
  end

  assign core_config = core_config_q;

  // capture, core side
  sync_cell u_sync_capture (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (capture_request_q),
    .q    (capture_request_core)
  );

  assign capture_take = capture_request_core & ~capture_ack_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      capture_ack_q <= 1'b0;
    end else if (capture_take) begin
      capture_ack_q <= 1'b1;
    end else if (!capture_request_core) begin
      capture_ack_q <= 1'b0;
    end
  end

  // Status and configuration from one core cycle: the hold register follows them in every
  // core cycle and stands still from the take until the ring has loaded it. It also stands
  // still while the core clock is stopped by a core reset.
  always_ff @(posedge core_clk) begin
    if (!capture_ack_q) begin
      hold_q <= {status, core_config_q};
    end
  end

endmodule
