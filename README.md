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

The routed top, 427.95 x 105.03 um (run `top_eco`, commit 1ced0d4).

## Status

The lane is **signed off**: `signoff run signoff/moorhen_lane.toml` ends in SIGNOFF PASS on the
routed and ECO'd lane (run `lane_signoff_2`, commit 68e08b3). The top is **not signed off**:
its ECO'd routed database passes every check of `signoff run signoff/moorhen_hdr.toml`
except three, which stay open: one pin over the slew limit, clock slew and port-register skew,
and a static IR drop of 5.97% against its 2% share (run `top_eco`, commit 1ced0d4). Both levels
are built to GDS from committed files, and sign-off ran on both in `FULL`, `REDUCED` and `SHIFT`.
`signoff/pending` lists every known miss with its figure, and `runs/signoff.csv` holds the
figures of the last recorded run of each level.

The RTL is frozen at commit 3d6d342. `rtl/` has not changed since 1b301cd, and the later bench
changes (93b6df0) only add scenarios. A later RTL change needs a reason from a report, a review
or a failing test, which its commit message names.

## Targets and results

Figures come from the runs named in the table, which `runs/runs.csv` and the records in `runs/`
describe. Every figure that involves the SRAMs rests on their typical-only model, so those are
estimates. Setup and hold are sign-off's, one mode and corner at a time, with extracted
parasitics.

| target | required | measured | run (commit) |
|---|---|---|---|
| throughput | one set per lane per cycle | 1000 sets per 1000 cycles in every lane | bench `test=workload` (93b6df0) |
| ratio latency | at most 300 cycles after `tg_frame_end` | 162 cycles, worst of all frames | bench, all runs (93b6df0) |
| bin increment with forward | one cycle | one bin per cycle per bank, back-to-back same-bin and same-word hits all counted | bench `test=late_bins`, `test=workload` (93b6df0) |
| function | every merged set, bin, ratio and threshold load as specified | 18 of 18 bench items; coverage 99.84% of lines and 99.58% of branches; mutants 26 of 30 (top) and 28 of 30 (lane), control logic 19 of 20 and 18 of 20 | `signoff` bench, coverage, mutants (93b6df0) |
| switch check | no phase under 444.4 ps, no sample lost | shortest phase 444.444 ps, `rate_sel` 28.626 ns after the strobe, new clock 4.441 ns later, every set kept, 34 resets across switches, stopped `pll_b` | `scripts/sim/switch_sim.py` on the routed netlists of both levels (1ced0d4) |
| four-state | no control output unknown after reset | all known from 66 ns after the release, 0 unknown events | `scripts/sim/four_state.py` (1ced0d4) |
| scan shift | every chain shifts | lane 8 chains of 482 to 483 flops, top 40 chains of 368 to 483 | `scripts/sim/scan_shift.py` on both routed levels (1ced0d4) |
| lane setup, WNS SS / TT / FF | >= 0 | `FULL` +128.7 / +252.6 / +298.2 ps, `REDUCED` +368.0 / +367.5 / +370.2 ps, `SHIFT` +4,356.7 ps or more; TNS 0 | `lane_signoff_2` (68e08b3) |
| lane hold, WNS SS / TT / FF | >= 0 | +19.8 / +11.0 / +4.5 ps in every mode; TNS 0 | `lane_signoff_2` (68e08b3) |
| lane skew, insertion, port registers | 80 ps, 350 ps from the clock pin, 35 ps | 35.3 ps, 302.6 ps (SS), port registers within 16.8 ps of the mean | `clock_targets.py` on the ECO'd lane (1ced0d4) |
| lane DRC, LVS, routing | clean | 0 DRC, LVS by metal trace (ASAP7 has no deck), 0 router violations, global route 0 overflow | `lane_signoff_2`, `lane_backend_3` (68e08b3) |
| lane static IR drop | 1% | 0.452% on VDD, 0.434% on VSS | `lane_signoff_2` (68e08b3) |
| lane outline and cells | about 2:1 at 62% starting utilisation | 98.943 x 50.552 um (5,001.8 um2), 62.09% at the start, 72.6% routed; 21,729 placed cells, 19,656 at synthesis | `lane_signoff_2`, `targets.py` (68e08b3) |
| lane SLVT share | at most 32% | 1.37% of cells | `targets.py` on the ECO'd lane (1ced0d4) |
| top setup, WNS SS / TT / FF | >= 0 | `FULL` +30.1 / +189.7 / +242.0 ps, `REDUCED` +337.0 / +378.6 / +372.6 ps, `SHIFT` +4,055.4 ps or more; TNS 0 | `top_eco` (1ced0d4) |
| top hold, WNS SS / TT / FF | >= 0 | +20.1 / +16.2 / +9.8 ps in every mode; TNS 0 | `top_eco` (1ced0d4) |
| flat timing, both levels | setup and hold met | setup +30.1 ps; hold -90.0 ps at FF in `FULL` on 4 scan-only endpoints inside the lanes, every path between the levels met (20.2 ps of hold at worst) | `flat_timing.py` on both routed levels (1ced0d4) |
| top skew, skew to lane port registers, insertion | 80 ps, 100 ps, 600 ps | 135.8 ps, 160.7 ps, 514.7 ps (SS); sign-off port skew 51.2 ps against 44.4 ps, clock slew 79.2 ps against 60 ps | `clock_targets.py`, `top_eco` (1ced0d4) |
| top DRC, LVS, routing | clean | 0 DRC, LVS by metal trace, 0 router violations, global route 0 overflow | `top_eco`, `top_backend_3` (1ced0d4) |
| top static IR drop | 2% | 5.97% on VDD, 5.40% on VSS, sources on the M9 straps under the bumps | `top_eco` (1ced0d4) |
| top outline and cells | lanes and SRAMs in a 10 um channel plan | 427.95 x 105.03 um (44,947.6 um2); 20,726 placed cells besides the lanes and SRAMs, 17,296 at synthesis; SLVT 1.98% | `top_eco`, `targets.py` (1ced0d4) |
| power, `FULL`, TT, workload | none | top 67.8 mW, 61.3 mW of it in the lanes and SRAMs; lane 8.13 mW | `top_eco`, `lane_signoff_2` (estimate, SRAM typical model) |
| size | about 22,000 cells a lane, 98,000 in all | 21,729 placed cells a lane, 20,726 in the top besides the lanes and SRAMs, 107,642 in all, at `BLEND_BITS` 10 | `lane_signoff_2`, `top_eco` |
| top channels | at most 10 um | lanes 5.985 um apart, 8.038 um over the lanes, SRAM pair channels 9.960 um | `targets.py` on the routed top (1ced0d4) |
| routing layers | lane M1 to M6, top to M7 | lane signal wires up to M6, top up to M7 | `targets.py` (1ced0d4) |

## Test command

```
make ci
```

This is what continuous integration runs (`.ci/run` calls it). It checks the generated files,
runs the sign-off command on the testbench, coverage and mutants, takes the lane through global
placement, runs the early sign-off on both levels and checks the floorplan and scan settings.

`make signoff` rebuilds every level from a clean checkout to GDS, with the routed hold ECO of
each level as its flow variant `eco`, and runs the sign-off command with `--record` and the
project's own checks (four-state, switch and scan simulations, clock targets, size targets and
flat timing). It takes about five hours on eight threads. `make handoff` builds the views for
chip integration: GDS, LEF, Liberty per corner, netlists, SPEF and the SDC of each mode.
`make pictures` draws both routed levels into `runs/pictures/`.

## Required tools

| tool | use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`) | synthesis to GDS, with the ASAP7 platform |
| Yosys with `read_slang` | synthesis |
| Verilator and Icarus Verilog | testbench, four-state, switch and scan simulations |
| KLayout | GDS merge in the flow |
| ImageMagick (`magick`) | colour reduction of the layout pictures (`make pictures`) |
| Python 3 | reference model, vector and table generators, checks |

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
