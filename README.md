# Moorhen-HDR

Moorhen-HDR is the exposure-merge and exposure-control block of the logic die of an automotive
indirect time-of-flight sensor. Four hardened lane partitions (`moorhen_lane`, 320 columns each)
merge every pixel's long and short exposures into four 18-bit correlations with four flag bits, and
bin merged amplitude and ambient light into histograms. The top (`moorhen_hdr`) holds the lanes,
eight 128 x 64 two-port SRAM histogram banks and the frame-end logic, which finds the 98th
percentile amplitude and the median ambient light and steps the integration ratio (1x to 64x) in
eighth-octave steps. It is built in ASAP7 for 1.125 GHz (`FULL`), 750 MHz (`REDUCED`) and scan
shift (`SHIFT`) on one layout.

![The routed top: four lanes in a row along the south edge, the eight SRAMs upright in facing pairs in the north strip with the top's logic between them](runs/pictures/moorhen_hdr_routed.png)

The routed top, 427.95 x 105.03 um, with the M8 and M9 supply grid over it (run `release_1_0_2`,
commit b185209).

## Status

Release 1.0.2. Both levels are **signed off** from make's own build: a clean clone of commit
b185209 with an empty build folder ran `make signoff` and then `make handoff`, and both passed
untouched (run `release_1_0_2`, `runs/release_1_0_2.rst`). `signoff run` ends in SIGNOFF PASS
on the routed and ECO'd lane (27 checks) and top (29 checks), in `FULL`, `REDUCED` and `SHIFT`
from one layout, and every own check passes: handshake proofs, the testbench with the bound
handshake properties, four-state, switch and scan simulations, clock targets, size targets,
flat timing and the check that a second make runs no stage. `signoff run --release` then passes
on both levels (28 and 30 checks). `signoff/pending` is empty, and `runs/signoff.csv` holds the
figures of that run.

Release 1.0.2 changes no RTL, sign-off configuration or lane script; since release 1.0.1 the
testbench folder has gained only the handshake properties and their bind module, which the own
proof and bench runs use. Its lane is byte for byte that of release 1.0.1.
It builds the top with the fixes of review items H7 to H10 in `doc/design_review.rst`
(`runs/top_power_grid_repeat.rst`): M7 straps of the top's own in the three lane channels, where
the grid generator had put a strap at a place that depended on the checkout path; a tree leaf
rule that no longer takes the tree builder's dummy loads for branches; a global route stage whose
pin access runs in one thread; and an M5 pair at each row end beside an SRAM that had no strap
within 1.5 um. Against release 1.0.1, setup in `FULL` at SS rose from +16.8 to +25.6 ps, the port
registers' skew fell from 33.9 to 27.8 ps and the `VSS` drop from 1.938% to 1.608%; hold at FF
fell from +10.7 to +8.7 ps. The release's layout equals that of a build from another checkout
path (`top_backend_7`) at every stage, but from global route on the two databases differ in data
that the DEF does not hold, so review item H8 stays open.

The RTL is frozen at commit 3d6d342. `rtl/` has not changed since 1b301cd, and the later bench
changes only add scenarios. A later RTL change needs a reason from a report, a review or a
failing test, which its commit message names.

## Targets and results

Figures come from the runs named in the table, which `runs/runs.csv` and the records in `runs/`
describe. Every figure that involves the SRAMs rests on their typical-only model, so those are
estimates. Setup and hold are sign-off's, one mode and corner at a time, with extracted
parasitics.

| target | required | measured | run (commit) |
|---|---|---|---|
| throughput | one set per lane per cycle | 1000 sets per 1000 cycles in every lane, in `FULL` and in `REDUCED` | bench `test=workload`, `test=workload_reduced` (c2ae6f1) |
| ratio latency | at most 300 cycles after `tg_frame_end` | 162 cycles, worst of all frames | bench, all runs (93b6df0) |
| bin increment with forward | one cycle | one bin per cycle per bank, back-to-back same-bin and same-word hits all counted | bench `test=late_bins`, `test=workload` (93b6df0) |
| function | every merged set, bin, ratio and threshold load as specified | 18 of 18 bench items; coverage 99.84% of lines and 99.58% of branches; mutants 26 of 30 (top) and 28 of 30 (lane), control logic 19 of 20 and 18 of 20 | `signoff` bench, coverage, mutants (93b6df0) |
| switch check | no phase under 444.4 ps, no sample lost | shortest phase 444.444 ps, `rate_sel` 28.630 ns after the strobe, new clock 4.441 ns later, every set kept, core resets in every phase of both switches, stopped `pll_b` | `scripts/sim/switch_sim.py` on the routed and ECO'd netlists of both levels (`release_1_0_2`) |
| four-state | no control output unknown after reset | all known from 66 ns after the release, 0 unknown events | `scripts/sim/four_state.py` (`release_1_0_2`) |
| scan shift | every chain shifts | lane 8 chains of 482 to 483 flops, top 40 chains of 368 to 483 | `scripts/sim/scan_shift.py` on both routed levels (`release_1_0_2`) |
| lane setup, WNS SS / TT / FF | >= 0 | `FULL` +128.7 / +252.6 / +298.2 ps, `REDUCED` +368.0 / +367.5 / +370.2 ps, `SHIFT` +4,356.7 ps or more; TNS 0 | `release_1_0_2` (b185209), equal to `release_1_0_1` and `lane_signoff_3` |
| lane hold, WNS SS / TT / FF | >= 0 | +19.8 / +11.0 / +4.5 ps in every mode; TNS 0 | `release_1_0_2` (b185209) |
| lane skew, insertion, port registers | 80 ps, 350 ps from the clock pin, 35 ps | 35.3 ps, 302.6 ps (SS), port registers within 16.8 ps of the mean | `clock_targets.py` on the ECO'd lane (`release_1_0_2`) |
| lane DRC, LVS, routing | clean | 0 DRC, LVS by metal trace (ASAP7 has no deck), 0 router violations, global route 0 overflow | `release_1_0_2` |
| lane static IR drop | 1% | 0.452% on VDD, 0.434% on VSS | `release_1_0_2` |
| lane outline and cells | about 2:1 at 62% starting utilisation, at most 5,050 um2 | 98.943 x 50.552 um (5,001.8 um2, core aspect 2.002), 62.09% at the start, 72.6% routed; 21,729 placed cells, 19,656 at synthesis | `release_1_0_2`, `targets.py` |
| lane SLVT share | at most 32% | 1.37% of cells | `targets.py` on the ECO'd lane (`release_1_0_2`) |
| top setup, WNS SS / TT / FF | >= 0 | `FULL` +25.6 / +133.4 / +182.5 ps, `REDUCED` +304.8 / +377.4 / +372.2 ps, `SHIFT` +3,942.0 ps or more; TNS 0 | `release_1_0_2` (b185209) |
| top hold, WNS SS / TT / FF | >= 0 | +28.0 / +22.5 / +8.7 ps, worst of the three modes (`SHIFT` at SS, `REDUCED` at FF); TNS 0 | `release_1_0_2` (b185209) |
| flat timing, both levels | setup and hold met | setup +25.6 ps, hold +4.5 ps; between the levels 15.2 ps of hold and 140.5 ps of setup at worst | `flat_timing.py` on both routed levels (`release_1_0_2`) |
| top skew, skew to lane port registers, insertion | 80 ps, 100 ps, 600 ps | 57.1 ps, 88.0 ps, 549.5 ps in the top and 570.3 ps to the lane flops (SS, `REDUCED` for insertion); sign-off: port registers within 27.8 ps (limit 44.4), clock slew 29.4 ps at TT (limit 60) | `clock_targets.py`, sign-off (`release_1_0_2`) |
| top DRC, LVS, routing | clean | 0 DRC, LVS by metal trace, 0 router violations, global route 0 overflow | `release_1_0_2` |
| top static IR drop | 2% | 1.400% on VDD, 1.608% on VSS, with the lanes' current, sources on the M9 straps under the bumps; lane and top together 1.85% and 2.04% of the 3% | `release_1_0_2` |
| top outline and cells | at most 45,400 um2, channels at most 10 um | 427.95 x 105.03 um (44,947.6 um2); 21,121 placed cells besides the lanes and SRAMs, 17,296 at synthesis; SLVT 2.11% | `release_1_0_2`, `targets.py` |
| power, TT, workload | none | `FULL` 100.5 mW for the block (8.13 mW a lane); `REDUCED` about 80.7 mW (50.5 mW in the top, 7.57 mW a lane) | `release_1_0_2`; `signoff/*_reduced.toml` on its databases (`power_reduced_1_0_2`) and on the lane of `lane_signoff_3`, equal to it (estimate, SRAM typical model) |
| size | about 22,000 cells a lane, 98,000 in all | 21,729 placed cells a lane, 21,121 in the top besides the lanes and SRAMs, 108,037 in all, at `BLEND_BITS` 10 | `release_1_0_2` |
| top channels | at most 10 um | at most 9.960 um | `targets.py` on the routed top (`release_1_0_2`) |
| routing layers | lane M1 to M6, top to M7 | lane signal wires up to M6, top up to M7 | `targets.py` |

## Test command

```
make ci
```

This is what continuous integration runs (`.ci/run` calls it). It checks the generated files,
builds every document and run record with docutils (warnings fail), runs the sign-off command on the testbench,
coverage and mutants, proves the clock switch handshake with its planted faults (`make formal`),
runs the testbench with the handshake properties bound into every switch (`make sim-properties`),
takes the lane through global placement, runs the early sign-off on both levels and checks the
floorplan and scan settings.

`make signoff` rebuilds every level from a clean checkout to GDS, with the routed hold ECO of
each level as its flow variant `eco`, and runs the sign-off command with `--record` and the
project's own checks (handshake proofs, four-state, switch and scan simulations, clock targets,
size targets, flat timing, and a check that a second make of each level runs no stage). Its steps
run side by side (`make -k -j4`), each flow stage alone on eight threads. `make handoff` builds the views for
chip integration: GDS, LEF, Liberty per corner, netlists, SPEF and the SDC of each mode.
`make pictures` draws both routed levels into `runs/pictures/`.

## Required tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) | synthesis to GDS, with the ASAP7 platform |
| Yosys with `read_slang` | synthesis |
| Verilator and Icarus Verilog | testbench, four-state, switch and scan simulations |
| SymbiYosys (`sby`) with ABC, Yices and Z3 | clock switch handshake proofs (`make formal`) |
| KLayout | GDS merge in the flow |
| ImageMagick (`magick`) | colour reduction of the layout pictures (`make pictures`) |
| Python 3 | reference model, vector and table generators, checks |
| docutils 0.19 (Python) | document check (`make docs`), installed by `.ci/run` |

## Contents

| path | contents |
|---|---|
| `doc/` | specification, interface, implementation plan, constraints, verification, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` clocks, resets and ring, `lane/` the lane partition, `top/` the top, `model/` the SRAM simulation model |
| `model/`, `tools/` | reference model and generators of the threshold table and the test vectors |
| `tb/`, `tests/` | testbench, generated vectors, own simulations and planted faults |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configurations and hook scripts |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | own checks and build helpers |
| `runs/` | run table, run records and layout pictures |
