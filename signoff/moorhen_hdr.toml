include = "signoff/moorhen_hdr.limits.toml"
design = "design.json"

# The lane's views: those of the routed and ECO'd lane by default, those of the placed lane
# for the trial netlist in CI (-D lane_views=...).
[vars]
lane_views = "build/flow/moorhen_lane/results/asap7/moorhen_lane/eco"

# The lane is a hardened block: its GDS goes into the top's, and each copy counts with the power
# of the lane's own sign-off run.
[[macro]]
name = "moorhen_lane"
gds = "$lane_views/6_final.gds"
report = "build/signoff-runs/moorhen_lane/report.json"
lef = "$lane_views/moorhen_lane.lef"
lib = { slow = "$lane_views/moorhen_lane_slow.lib", typical = "$lane_views/moorhen_lane_typical.lib", fast = "$lane_views/moorhen_lane_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

# supplies
# The chip's bumps stand on a 50 um grid, those of each rail 25 um from the other's, over the
# M9 straps (hdr_pdn.tcl: VDD straps at x = 38.58 um plus multiples of 50, VSS at 13.58). Each
# strap takes two bumps, 25 um above and below the die's centre line.
[power]
sources.VDD = [["M9", 38.58, 27.515], ["M9", 38.58, 77.515], ["M9", 88.58, 27.515], ["M9", 88.58, 77.515], ["M9", 138.58, 27.515], ["M9", 138.58, 77.515], ["M9", 188.58, 27.515], ["M9", 188.58, 77.515], ["M9", 238.58, 27.515], ["M9", 238.58, 77.515], ["M9", 288.58, 27.515], ["M9", 288.58, 77.515], ["M9", 338.58, 27.515], ["M9", 338.58, 77.515], ["M9", 388.58, 27.515], ["M9", 388.58, 77.515]]
sources.VSS = [["M9", 13.58, 27.515], ["M9", 13.58, 77.515], ["M9", 63.58, 27.515], ["M9", 63.58, 77.515], ["M9", 113.58, 27.515], ["M9", 113.58, 77.515], ["M9", 163.58, 27.515], ["M9", 163.58, 77.515], ["M9", 213.58, 27.515], ["M9", 213.58, 77.515], ["M9", 263.58, 27.515], ["M9", 263.58, 77.515], ["M9", 313.58, 27.515], ["M9", 313.58, 77.515], ["M9", 363.58, 27.515], ["M9", 363.58, 77.515], ["M9", 413.58, 27.515], ["M9", 413.58, 77.515]]

# timing modes, FULL first as the main mode

[[mode]]
name = "FULL"
sdc = ["constraints/moorhen_hdr/FULL.sdc"]

[[mode]]
name = "REDUCED"
sdc = ["constraints/moorhen_hdr/REDUCED.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/moorhen_hdr/SHIFT.sdc"]

# port budgets beyond the locked ones: every port in shift, and the boundary cells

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
to = ["u_rate.u_reset_core_ring.*"]
modes = ["FULL", "REDUCED"]
reason = "core reset, asynchronous at the port, released through a two-flop synchroniser in the ring domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_rate.core_released"]
modes = ["FULL", "REDUCED"]
reason = "core reset into its one-flop release at the first ring edge after the rise, which the top's and the lanes' core reset follow; the release clears only two-flop reset synchronisers and the ring segments' stop flops, each read only by a second stage, and is sampled by the ring segments' two-flop synchronisers of the core reset, and the ring-clock selection and snapshot that it freezes are read a ring period later at the earliest; the testbench sweeps the rise against ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_rate.core_released"]
to = ["u_clocking.u_reset_a.*", "u_clocking.u_reset_b.*", "u_clocking.u_reset_core.*"]
modes = ["FULL", "REDUCED"]
reason = "released core reset, a ring-clock register asserted with core_rst_n, into the two-flop reset synchronisers of the pll_a, pll_b and core domains"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clocking.u_reset_ring.*"]
modes = ["FULL", "REDUCED"]
reason = "ring reset, asynchronous at the port, released through a two-flop synchroniser in the ring domain"

[[crossing]]
scheme = "other"
from = ["u_rate.core_released", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n"]
reason = "each lane synchronises the released core reset and the ring reset in its own domains, which the lane's sign-off checks"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["SHIFT"]
reason = "test_mode holds every synchronised reset inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.rate_sel"]
to = ["u_clocking.u_switch.u_sync_a.stage1_q", "u_clocking.u_switch.u_sync_b.stage1_q"]
gated_by = ["u_clocking.u_switch.u_sync_a.q", "u_clocking.u_switch.u_sync_b.q"]
reason = "rate_sel, the selection of all five clock switches, one ring-clock register sampled by the request synchroniser of each branch"

[[crossing]]
scheme = "other"
from = ["u_rate.rate_sel"]
to = ["u_lane*.rate_sel"]
reason = "each lane samples rate_sel in the request synchronisers of its own switch, which the lane's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_switch.u_sync_a.q", "u_clocking.u_switch.u_sync_b.q", "u_clocking.u_reset_a.stage2_q", "u_clocking.u_reset_b.stage2_q"]
gated_by = ["u_rate.rate_sel"]
reason = "clock switch handshake, a branch is requested only while the enable of the other branch is low"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.selected"]
to = ["u_rate.u_sync_selected.stage1_q"]
reason = "the core's sampled selection into the ring-clock register that drives rate_sel"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.rate_sel"]
to = ["u_rate.u_sync.stage1_q"]
reason = "the selection in use, copied by the core until its first strobe after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request_q", "u_ring.capture_request_q", "u_ring.update_ack_q", "u_ring.capture_ack_q"]
reason = "ring update and capture handshakes, each level held until the other side acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_config_q", "u_ring.g_snapshot.snapshot_q"]
to = ["u_ring.core_config"]
reason = "ring registers, copied by the core only after the update request has passed its synchroniser, or on its reset edges from the snapshot of the release edge, which a ring reset asserted before it has set to the defaults"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_q"]
to = ["u_ring.shift_q"]
reason = "status hold register, loaded into the shift flops after the capture acknowledge has passed its synchroniser, or, for a capture made while the core reset was high, at the second ring edge after a core reset fell, as the ring's stop flop and its second stage show it, when the core clock has stopped and, with a core reset of at least 20 ns, has not yet restarted, so that the hold register stands still"

[[crossing]]
scheme = "other"
from = ["u_lane*.mo_*", "u_lane*.hb_*", "u_table.lane_*"]
modes = ["FULL", "REDUCED"]
reason = "lane ports against the top core: every lane switch follows the top's rate_sel, and each rate mode closes the same branch in all five switches, so both sides run on one PLL"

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

# the routed top, and the synthesised netlist that it was built from
[files]
synth = "build/flow/moorhen_hdr/results/asap7/moorhen_hdr/base/1_2_yosys.v"
odb = "build/flow/moorhen_hdr/results/asap7/moorhen_hdr/eco/6_final.odb"
gds = "build/flow/moorhen_hdr/results/asap7/moorhen_hdr/eco/6_final.gds"
