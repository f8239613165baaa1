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

The routed top, 427.734 x 105.03 um, with the M8 and M9 supply grid over it (run `build_1_3_0`,
commit 3d635ce).

## Status

Release 1.3 is the present release. A clean clone of commit 3d635ce with an empty build folder
ran `make signoff` and then `make handoff`, and both passed with nothing built by hand (run
`build_1_3_0`, `runs/build_1_3_0.rst`). Both levels are **signed off** in `FULL`, `REDUCED` and
`SHIFT`: SIGNOFF PASS for the lane (27 checks) and the top (29 checks), `signoff run --release`
PASS on both (28 and 30 checks), and every own check of `make signoff` passed. `signoff/pending`
is empty, and `runs/signoff.csv` holds this build's figures, as do the integration notes. Release
1.2 (`runs/build_1_2_0.rst`) was the one before. The first build of the present RTL, a clean
clone of f689179, missed the lane's hold at FF by 2.9 ps in every mode and was not released. Build
1.1 signed off its lane and missed the top's setup in `FULL` at SS by 16.4 ps
(`runs/build_1_1_0.rst`), and was not released.

A ring capture met by a core reset loads, within the 8 idle cycles, the image of the last core
cycle before the reset, however soon it follows an earlier core reset, from the second `ring_clk`
edge after its rise on. It loads at the second `ring_clk` edge after the fall, before a core reset
of the minimum length, 20 ns, lets any core clock restart. A capture made during a core reset, or
on the first `ring_clk` edge after it, has loaded 60 ns after `core_rst_n` rises, or after the
rise of a further core reset that falls before then. The top releases the core reset of every level at the first `ring_clk` edge after
`core_rst_n` rises, and `rate_sel` and the top's copy of its ring registers are taken on that
edge, with a ring reset asserted before it in effect, so every mux opens once, on that selection.
`ring_rst_n` is bounded to 2 ns at the five ring reset synchronisers, and the first ring command
after a ring reset comes on the fifth `ring_clk` edge. The statistics pass takes its first-word
tag on the pass clock, beside the cumulative sums that it clears, which closed the top's setup.
The lane starts at 62.5% utilisation, its tree stage splits leaf nets wider than 60 um, and its
routed ECO sizes up clock leaves over 58 ps at the slow corner and repairs hold to 20 ps with
`scan_en` left free, so that the registers behind the pipeline clock gates are timed; in
`build_1_3_0` it added 2,937 hold buffers. Review item H8 (database hashes of
the top's global route stage) stays open.

The RTL was frozen at commit 3d6d342. It has changed since only in 3576c2c, 17b8439, 9d474c6 and
f689179, for the mends above, each with a failing test, and for the statistics pass's tag, whose
commit names the failing path. A later RTL change needs a reason from a report, a review or a failing
test, which its commit message names.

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
| function | every merged set, bin, ratio and threshold load as specified | 18 of 18 bench items; coverage 99.84% of lines and 99.60% of branches; mutants 26 of 30 (top) and 27 of 30 with 1 equivalent (lane), control logic 17 of 20 at both levels; the survivors are listed in `runs/build_1_3_0.rst` | `signoff` bench, coverage, mutants (`build_1_3_0`, 3d635ce) |
| switch check | no phase under 444.4 ps, no sample lost | shortest phase 444.444 ps, `rate_sel` 28.629 ns after the strobe, new clock 4.443 ns later, every set kept, core resets in every phase of both switches, stopped `pll_b`; every mux opens once after a `clk_sel` write or a ring reset at the end of a core reset; the ring reads back after a spread ring reset release | `scripts/sim/switch_sim.py` on the routed and ECO'd netlists of both levels (`build_1_3_0`) |
| four-state | no control output unknown after reset | all known from 66 ns after the release, 0 unknown events | `scripts/sim/four_state.py` (`build_1_3_0`) |
| scan shift | every chain shifts | lane 8 chains of 483 to 484 flops, top 40 chains of 372 to 484 | `scripts/sim/scan_shift.py` on both routed levels (`build_1_3_0`) |
| lane setup, WNS SS / TT / FF | >= 0 | `FULL` +159.6 / +244.9 / +287.8 ps, `REDUCED` +331.6 / +344.9 / +353.9 ps, `SHIFT` +4,322.4 ps or more; TNS 0 | `build_1_3_0` (3d635ce) |
| lane hold, WNS SS / TT / FF | >= 0 | +31.9 / +18.2 / +5.0 ps in every mode; TNS 0 | `build_1_3_0` (3d635ce) |
| lane skew, insertion, port registers | 80 ps, 350 ps from the clock pin, 35 ps | 34.5 ps, 305.2 ps (SS), port registers within 11.8 ps of the mean; sign-off: clock slew 57.4 ps at TT (limit 60) | `clock_targets.py` on the ECO'd lane, sign-off (`build_1_3_0`) |
| lane DRC, LVS, routing | clean | 0 DRC, LVS by metal trace (ASAP7 has no deck), 0 router violations, global route 0 overflow | `build_1_3_0` |
| lane static IR drop | 1% | 0.325% on VDD, 0.365% on VSS | `build_1_3_0` |
| lane outline and cells | about 2:1 at 62% starting utilisation, at most 5,050 um2 | 98.895 x 50.528 um (4,997.0 um2; core 96.714 x 48.33 um, aspect 2.0), 62.5% at the start, 77.5% routed; 24,743 placed cells (2,937 of them the ECO's hold buffers), 19,747 at synthesis | `build_1_3_0`, `targets.py` |
| lane SLVT share | at most 32% | 1.23% of cells | `targets.py` on the ECO'd lane (`build_1_3_0`) |
| top setup, WNS SS / TT / FF | >= 0 | `FULL` +22.3 / +150.4 / +197.3 ps, `REDUCED` +282.6 / +376.8 / +372.5 ps, `SHIFT` +3,897.2 ps or more; TNS 0 | `build_1_3_0` (3d635ce) |
| top hold, WNS SS / TT / FF | >= 0 | +30.1 / +22.2 / +4.9 ps, worst of the three modes; TNS 0 | `build_1_3_0` (3d635ce) |
| flat timing, both levels | setup and hold met | setup +22.3 ps, hold +6.0 ps; between the levels and from the readout ports 7.5 ps of hold and 151.5 ps of setup at worst | `flat_timing.py` on both routed levels (`build_1_3_0`) |
| top skew, skew to lane port registers, insertion | 80 ps, 100 ps, 600 ps | 49.9 ps, 61.8 ps, 580.8 ps in the top and 586.5 ps to the lane flops (worst mode and corner, `REDUCED` slow for insertion); sign-off: port registers within 19.0 ps (limit 44.4), clock slew 37.3 ps at TT (limit 60) | `clock_targets.py`, sign-off (`build_1_3_0`) |
| top DRC, LVS, routing | clean | 0 DRC, LVS by metal trace, 0 router violations, global route 0 overflow | `build_1_3_0` |
| top static IR drop | 2% | 1.442% on VDD, 1.677% on VSS, with the lanes' current, sources on the M9 straps under the bumps | `build_1_3_0` |
| top outline and cells | at most 45,400 um2, channels at most 10 um | 427.734 x 105.03 um (44,924.9 um2); 20,373 placed cells besides the lanes and SRAMs, 16,975 at synthesis; SLVT 2.23% | `build_1_3_0`, `targets.py` |
| power, TT, workload | none | `FULL` 102.3 mW for the block (8.58 mW a lane); `REDUCED` 8.01 mW a lane and 50.4 mW for the top's cells and SRAMs, about 82.5 mW for the block | `build_1_3_0`; `signoff/moorhen_lane_reduced.toml` and `signoff/moorhen_hdr_reduced.toml` on its databases (estimate, SRAM typical model) |
| size | about 22,000 cells a lane, 98,000 in all | 24,743 placed cells a lane, 20,373 in the top besides the lanes and SRAMs, 119,345 in all, at `BLEND_BITS` 10 | `build_1_3_0` |
| top channels | at most 10 um | at most 9.960 um | `targets.py` on the routed top (`build_1_3_0`) |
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
