include = "signoff/moorhen_lane.limits.toml"
design = "designs/moorhen_lane.json"

# timing modes, FULL first as the main mode

[[mode]]
name = "FULL"
sdc = ["constraints/moorhen_lane/FULL.sdc"]

[[mode]]
name = "REDUCED"
sdc = ["constraints/moorhen_lane/REDUCED.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/moorhen_lane/SHIFT.sdc"]

# lane port budgets, tighter than the top's own in both directions

[[timing.port]]
name = ["rd_*", "th_*"]
modes = ["FULL", "REDUCED"]
input_pct = [0, 50]

[[timing.port]]
name = ["mo_*", "hb_*"]
modes = ["FULL", "REDUCED"]
output_pct = [0, 50]

[[timing.port]]
name = ["ring_si", "ring_shift", "ring_capture", "ring_update"]
modes = ["FULL", "REDUCED"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_so"]
modes = ["FULL", "REDUCED"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["SHIFT"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["FULL", "REDUCED"]
reason = "core reset, asynchronous at the port, released through two-flop synchronisers in the pll_a, pll_b, core and ring domains; the ring segment's stop flop, cleared by it, is read only by its second stage"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["FULL", "REDUCED"]
reason = "ring reset, asynchronous at the port, released through a two-flop synchroniser in the ring domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["SHIFT"]
reason = "test_mode holds every synchronised reset inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
gated_by = ["u_clocking.u_switch.u_sync_a.q", "u_clocking.u_switch.u_sync_b.q"]
reason = "clock selection from the top, sampled by the request synchroniser of each branch of the clock switch"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_switch.u_sync_a.q", "u_clocking.u_switch.u_sync_b.q", "u_clocking.u_reset_a.stage2_q", "u_clocking.u_reset_b.stage2_q"]
gated_by = ["rate_sel"]
reason = "clock switch handshake, a branch is requested only while the enable of the other branch is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request_q", "u_ring.capture_request_q", "u_ring.update_ack_q", "u_ring.capture_ack_q"]
reason = "ring update and capture handshakes, each level held until the other side acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_config_q", "u_clocking.u_reset_ring.stage2_q"]
to = ["u_ring.core_config"]
reason = "ring registers, copied by the core only after the update request has passed its synchroniser, or on its reset edges, with a ring reset asserted before them in effect"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_q"]
to = ["u_ring.shift_q"]
reason = "status hold register, loaded into the shift flops after the capture acknowledge has passed its synchroniser, or, for a capture made while the core reset was high, at the second ring edge after a core reset fell, as the ring's stop flop and its second stage show it, when the core clock has stopped and, with a core reset of at least 20 ns, has not yet restarted, so that the hold register stands still"

# lockup latches, added by the chain stitch

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments on different clock trees (scan_stitch.tcl), open while the launching clock is low, so that a shift across trees keeps its hold; scan_en = 0 leaves them out of every functional path"

# scan, added at the floorplan and stitched after global placement

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, so the synthesised netlist has neither"

# the ECO'd routed lane, and the synthesised netlist that it was built from
[files]
synth = "build/flow/moorhen_lane/results/asap7/moorhen_lane/base/1_2_yosys.v"
odb = "build/flow/moorhen_lane/results/asap7/moorhen_lane/eco/6_final.odb"
gds = "build/flow/moorhen_lane/results/asap7/moorhen_lane/eco/6_final.gds"
