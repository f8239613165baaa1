=========
Build 1.1
=========

The RTL of this build mends three faults of the register ring and the clock selection around resets, in
the RTL of both levels, and lays both levels out again.

- A ``ring_capture`` met by a core reset before the core had answered left its request pending,
  and the shift flops loaded whenever the core next answered, in the middle of the host's shifts.
  The hold register now follows the core's status and configuration in every cycle that no
  capture holds it, and the ring side loads it at the second ring edge after the fall, while
  the core clock is stopped. A capture sampled after the fall still waits for the core and has
  loaded 60 ns after ``core_rst_n`` rises.
- ``rate_sel`` followed the ring's ``clk_sel`` until two ring edges after ``core_rst_n`` rose,
  while every mux opened two PLL edges after the rise, and the core's copy was taken on its own
  reset edges. A change of the ring registers in the last ring cycle before the rise put
  requests on both sides of a mux, or left the core on other values than the muxes. The top now
  releases the core reset of every level at the first ring edge after the rise, through one
  ring-clock flop. ``rate_sel`` and a snapshot of the top's ring values are taken on that edge,
  with a ring reset in effect from its assertion, and every mux opens only after it.
- ``ring_rst_n`` was bounded by 10 ns to each of the five ring reset synchronisers, so a release
  near a ring edge could reach the segments one edge apart. It is now bounded by 2 ns at the
  block and 1 ns in the lane, and the first command after a ring reset is stated on the fifth
  ``ring_clk`` edge.

The RTL changed in 3576c2c and 17b8439, the constraints in 3576c2c, and the lane's flow in
c9d6d8d (below). Readout still resumes within 24 ns of the rise of ``core_rst_n``.

Tests
=====

Each case is a scenario of the project's testbench, which reaches only the ports, and the muxes
are also checked inside both levels' netlists by the switch simulation.

.. list-table::
   :header-rows: 1

   * - case
     - test
     - RTL of 70141c4
     - mended RTL
   * - core reset 0.1 to 70 ns after a capture
     - bench ``test=both_resets_capture``, 18 points
     - fails: the read is shifted by one bit (lane 0 ``sat_level`` read 1904), and the update
       writes the shifted fields
     - passes
   * - capture during a core reset
     - bench ``test=both_resets_capture``, 22 points
     - passes
     - passes; it failed on the first form of the mend (3576c2c), which loaded a capture
       sampled in the first ring cycle of the reset with the image from before it
   * - ``clk_sel`` written during a core reset, rise 5.0 to 8.0 ns after the update
     - bench ``test=clock_switch``, 7 points; switch simulation ``select``
     - fails: outputs change off the ``pll_b`` edge; in the netlist simulation of an own synthesis
       every level opens ``pll_a`` and ``pll_b``
     - passes: each level opens ``pll_b`` once and ``pll_a`` never
   * - ring reset 0.03 to 14.2 ns before the rise, in ``REDUCED``
     - bench ``test=clock_switch``, 14 points; switch simulation ``release0``, ``release1``
     - fails: the core keeps ``clk_sel`` 1 and lane 0 ``sat_level`` 2890, and muxes open both
       branches
     - passes: the defaults, and each level opens ``pll_a`` once
   * - ``ring_rst_n`` released 0.1 ns before a ring edge, lane 3's copy 0.15 ns later
     - switch simulation ``spread``
     - not applicable: no RTL changed; with the first command on the fourth edge it fails
       (``tests/check_switch_sim_fourth_edge.sh``)
     - passes from the fifth edge

The bench stays at twelve runs; the new scenarios follow the existing ones in two runs, whose
case files only grow.

The run
=======

The first build of the mended RTL (``rel1_1_0_first``, a clean clone of 17b8439) failed three
items of the lane's sign-off, and its lane and top were not used further:

.. code-block:: text

   FAIL  slack        hold/SHIFT/FF: -0.000577 ns, ring_capture to u_ring/capture_pending_q/D
   FAIL  clocks       slew/FULL/TT: 63.359 ps (at most 60), u_scale/long_value_s8[27]/CLK; 3 of 3876 pins over
   FAIL  goals        die_area_um2: 5055.3 (at most 5050)

The die follows the synthesised area at the starting utilisation, and the mended ring added 180
cells. The three clock pins hang on one leaf buffer (BUFx8, 40 sinks) at 74.6 ps at the slow
corner, which the tree builder does not hold to the limit. The ECO's session counts the port
delays of ``SHIFT`` from the slow corner's mean clock arrival (131.1 ps) while sign-off takes the
fast corner's (121.7 ps) for hold, so the ECO saw that path at +8.7 ps and kept it. Commit c9d6d8d
starts the lane at 62.4% utilisation, gives each clock leaf over 58 ps at the slow corner the next
buffer size in the ECO and raises the ECO's hold margin from 4 to 14 ps. Its top, routed and
signed off from that first lane as a trial, passed 27 checks; it failed ``levels`` (the first
lane's verdict), ``goals`` (its die, 46,098 um2, from the first lane's larger outline) and
``record`` (which, without ``--record``, compares with release 1.0.2), and its setup in ``FULL`` at
SS was +6.2 ps.

A clean clone of c9d6d8d was then made at ``/work/rel1_1_0c``, with ``build/`` linked to a new,
empty folder outside the checkout, and ``make signoff`` and then ``make handoff`` were run there
with nothing built by hand. The lane passed, the top did not, so ``make handoff`` was not run and
no release is called.

.. code-block:: text

   start 2026-12-27T21:21:05Z c9d6d8dbf5c15e769ac5a5ee9e995563699d5e59
   make[1]: *** [Makefile:200: check-flat] Error 1
   make[1]: *** [Makefile:220: signoff-top] Error 1
   signoff exit 2 2026-12-27T23:45:33Z

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - main figures
   * - ``formal``
     - pass
     - 17 runs
   * - ``sim-properties``
     - pass
     - 12 bench runs, 130 assertions in 5 clock switches, and the planted fault caught
   * - ``sim-four-state``
     - pass
     - control outputs known from 66 ns after the release, 0 unknown events
   * - ``signoff-lane``
     - SIGNOFF PASS, 27 checks
     - setup ``FULL`` SS +178.8 ps, hold +3.9 ps, die 5,024.0 um2, clock slew 54.9 ps at TT
   * - ``signoff-top``
     - SIGNOFF FAIL, 28 checks passed
     - ``slack``: setup/FULL/SS -16.4 ps, 5 of 7,740 endpoints, -43.8 ps in all, from
       ``u_stats/stage_first_q[5]`` to ``u_stats/amp_cumulative_even_q[33]`` and its neighbours
   * - ``sim-switch``
     - pass
     - 8 runs; shortest core clock phase 444.444 ps, ``rate_sel`` 28.632 ns after the strobe, new
       clock 4.437 ns later; ``tests/check_switch_sim_fourth_edge.sh`` passed
   * - ``sim-scan``
     - pass
     - lane 8 chains of 482 to 483 flops, top 40 chains of 372 to 483
   * - ``check-skew``
     - pass
     - top core skew 75.9 ps, 83.8 ps to the lane port registers, insertion 544.0 ps in the top and
       554.4 ps to the lane flops; lane 24.7 ps and 284.8 ps
   * - ``check-targets``
     - pass
     - top channels at most 9.960 um, SLVT 2.30% of the top's cells, 1.41% of the lane's, 1.59% of
       the block's
   * - ``check-flat``
     - fail
     - setup -16.4 ps in ``FULL`` slow on the same 5 endpoints; hold +5.0 ps
   * - ``check-rebuild``
     - pass
     - a second make of ``lane-route`` and of ``top-route`` runs no stage

``signoff run signoff/moorhen_lane.toml --release`` on the lane of this build passed (28 checks,
23:11 to 23:21Z), and ``signoff/moorhen_lane_reduced.toml --only power`` gave 7.535 mW.

The failing path leaves a register whose clock arrives at 525.3 ps and ends at one whose clock
arrives at 409.7 ps (flat timing, ``FULL`` slow), through the pass's high-fanout select (33, 68
and 86 loads). The flow's repair after global route saw +2.9 ps; the routed ECO's session saw
-9.7 ps before its hold buffers. A setup repair added to the top's ECO was tried in a scratch
folder on this build's routed top and not committed: with gate cloning OpenROAD stopped on signal
11 inside ``repair_timing -setup``, and without it the repair reached -2.3 ps.

Figures against release 1.0.2
=============================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.2
     - build 1.1
   * - lane setup WNS ``FULL`` SS / TT / FF
     - +128.7 / +252.6 / +298.2 ps
     - +178.8 / +274.4 / +312.1 ps
   * - lane hold WNS SS / TT / FF
     - +19.8 / +11.0 / +4.5 ps
     - +16.0 / +11.1 / +3.9 ps
   * - lane die, placed cells, synthesised cells
     - 5,001.8 um2, 21,729, 19,656
     - 5,024.0 um2, 21,607, 19,836
   * - lane static drop ``VDD`` / ``VSS``
     - 0.452% / 0.434%
     - 0.369% / 0.440%
   * - top setup WNS ``FULL`` SS / TT / FF
     - +25.6 / +133.4 / +182.5 ps
     - -16.4 / +158.7 / +212.4 ps
   * - top setup WNS ``REDUCED`` SS / TT / FF
     - +304.8 / +377.4 / +372.2 ps
     - +316.9 / +381.0 / +373.1 ps
   * - top hold WNS SS / TT / FF, worst mode
     - +28.0 / +22.5 / +8.7 ps
     - +35.1 / +15.6 / +2.4 ps
   * - port registers from the mean, ``FULL`` SS (limit 44.4 ps)
     - 27.8 ps
     - 37.9 ps
   * - top clock slew at TT (limit 60 ps)
     - 29.4 ps
     - 32.1 ps
   * - top static drop ``VDD`` / ``VSS`` (share 2%)
     - 1.400% / 1.608%
     - 1.450% / 1.608%
   * - top die, placed cells besides lanes and SRAMs
     - 44,947.6 um2, 21,121
     - 45,044.0 um2, 21,553
   * - power at TT, ``FULL``, block (estimate)
     - 100.5 mW
     - 100.5 mW (100.48)

Setup and hold of the top rest on the SRAM's typical model with a 10% derate, and power and drop on
its typical view, so those figures are estimates.

Not run
=======

``make handoff``, ``signoff run --release`` on the top, the top's ``REDUCED`` power and
``make pictures`` were not run on this build, since its top is not signed off. ``runs/signoff.csv``
keeps release 1.0.2's figures, and the layout picture is release 1.0.2's.
