=========
Build 1.3
=========

This build lays both levels out again with one more mend of the register ring, and with the lane's
routed ECO timing the data paths of every register in its hold repair.

- A ``ring_capture`` that a core reset of the minimum length, 20 ns, met before the core had
  answered loaded the hold register at the third ``ring_clk`` edge after the fall of
  ``core_rst_n``. When ``ring_clk`` ran a little slower than 100 MHz that edge came after the top
  had released the core, and the core's reset edges had already cleared its status: the read
  returned ``frame_count`` 0. The segment now loads at the second ring edge after the fall, as
  seen by a stop flop that the core reset clears at once and that a second stage reads. A core
  reset of at least 20 ns releases the core at the second ring edge after its fall at the
  earliest, and every core clock opens some PLL edges after that, so the hold register still
  stands still at that edge.
- The lane's ECO repairs hold in ``SHIFT``, whose constraints hold ``scan_en`` at 1. ``scan_en``
  is also the test enable of the pipeline clock gates, and held at 1 it left every register
  behind those gates untimed in the ECO's session, while sign-off checks their data inputs for
  hold in every mode. The ECO now leaves ``scan_en`` free in its session and repairs to 20 ps in
  place of 14 ps (below).

The RTL changed in f689179, the lane's ECO in 3d635ce.

Tests
=====

.. list-table::
   :header-rows: 1

   * - case
     - test
     - RTL of 18de44d
     - RTL of f689179
   * - capture met by a core reset of 20 ns that falls 20 to 180 ps after the capture's
       ``ring_clk`` edge, ``ring_clk`` period 10.0, 10.05 or 10.1 ns, two or three frames after an
       earlier core reset
     - bench ``test=both_resets_capture``, 10 points (9 in ``FULL``, 1 in ``REDUCED``)
     - fails on 9 of the 10 points: ``frame_count`` and the lane status read 0
     - passes, at both levels' benches
   * - every other bench scenario
     - the twelve bench runs
     - passes
     - passes

The first build
===============

A clean clone of f689179 (``rel1_3_0_first``) ran ``make signoff``. Its lane failed sign-off on
hold alone, by the same figure in every mode:

.. code-block:: text

   hold/FULL/FF: -0.002941 ns (at least 0), u_scale/channel_scale[4].long_value_s6[8]$_DFF_P_/QN
   to u_scale/channel_scale[4].long_value_s7[8]$_DFF_P_/D; 2 of 7745 endpoints miss

The path had +9.8 ps of hold before the ECO. The ECO's session, with ``scan_en`` held at 1, found
no path to the endpoint at all (``report_checks -to`` gave no path; with the case value removed
it gave +9.8 ps), so its hold repair could not see it. The ECO had also sized up the clock leaf
``clkbuf_leaf_5_stage_clock[7]`` (``BUFx8`` to ``BUFx12``), which legalisation moved by 2.6 um and
a row, and after the ECO routed every net again the capture clock of the path came about 11 ps
later. A trial on the same routed lane with the ECO's margin at 25 ps and ``scan_en`` still held
(``lane_eco_margin25``, sign-off's ``slack`` and ``clocks`` only) left the same endpoint untouched
at +1.5 ps, so a larger margin alone does not reach these registers. The run's top was not signed
off.

The run
=======

A clean clone of 3d635ce was made at ``/work/rel1_3_1``, with ``build/`` linked to a new, empty
folder outside the checkout, and ``make signoff`` was run there with nothing built by hand, at
eight threads.

The lane's ECO found 3,702 endpoints under 20 ps in its ``SHIFT`` session with ``scan_en`` free
(worst -0.4 ps, ``u_clocking/u_switch/u_sync_a/stage1_q``), sized up seven clock leaves over 58 ps
and added 2,937 hold buffers (cell area +6.3%). Legalisation moved the new cells by 0.3 um on
average and 21.4 um at most, and the new routing ended with 0 violations. The lane grew from
21,806 to 24,743 placed cells, 77.5% of its core.

.. code-block:: text

   start 2026-12-28T21:05:49Z 3d635ceb20f4275ad58a3abb25ee785ca0f96d5b
   SIGNOFF PASS moorhen_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moorhen_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed
   rc 0 end 2026-12-29T00:46:23Z

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - main figures
   * - ``formal``
     - pass
     - 17 runs, each planted fault breaks its properties
   * - ``sim-properties``
     - pass
     - 12 bench runs, 130 assertions in 5 clock switches, and the planted fault caught
   * - ``sim-four-state``
     - pass
     - control outputs known from 66 ns after the release, 0 unknown events
   * - ``signoff-lane``
     - SIGNOFF PASS, 27 checks
     - setup ``FULL`` SS / TT / FF +159.6 / +244.9 / +287.8 ps, hold +31.9 / +18.2 / +5.0 ps in
       every mode (worst at FF from ``u_scale/channel_scale[1].long_value_s6[8]`` to the scan input
       of ``u_scale/channel_scale[4].long_value_s7[8]``), die 98.895 x 50.528 um (4,997.0 um2),
       clock slew 57.4 ps at TT, drop 0.325% / 0.365%; mutants 27 of 30 with 1 equivalent, control
       17 of 20; lines and branches 100%
   * - ``signoff-top``
     - SIGNOFF PASS, 29 checks
     - setup ``FULL`` SS / TT / FF +22.3 / +150.4 / +197.3 ps (worst from ``u_stats/amp_scaled_q[1]``
       to ``u_stats/amp_mark_q[31]``), ``REDUCED`` +282.6 / +376.8 / +372.5 ps, ``SHIFT`` +3,897.2 ps
       or more; hold +30.1 / +22.2 / +4.9 ps at worst (``REDUCED`` FF, ``tg_frame_start`` to
       ``u_stats/frame_start_q``); port registers within 19.0 ps of the mean (limit 44.4), clock
       slew 37.3 ps at TT, drop 1.442% ``VDD`` / 1.677% ``VSS``; mutants 26 of 30, control 17 of 20
   * - ``sim-switch``
     - pass
     - 8 runs; shortest core clock phase 444.444 ps, ``rate_sel`` 28.629 ns after the strobe, new
       clock 4.443 ns later; ``tests/check_switch_sim_fourth_edge.sh`` passed
   * - ``sim-scan``
     - pass
     - lane 8 chains of 483 to 484 flops, top 40 chains of 372 to 484
   * - ``check-skew``
     - pass
     - top core skew 49.9 ps, 61.8 ps to the lane port registers, insertion 580.8 ps in the top
       and 586.5 ps to the lane flops (``REDUCED`` slow); lane 34.5 ps, 305.2 ps, port registers
       within 11.8 ps of the mean
   * - ``check-targets``
     - pass
     - lane 98.895 x 50.528 um (aspect 1.957), 62.49% at the start; top 427.734 x 105.030 um,
       channels at most 9.960 um; SLVT 1.23% of the lane's cells, 2.23% of the top's, 1.40% of the
       block's
   * - ``check-flat``
     - pass
     - setup +22.3 ps (``FULL`` slow), hold +6.0 ps (fast); between the levels at least 16.9 ps of
       hold and 371.2 ps of setup, readout ports 7.5 ps of hold and 151.5 ps of setup
   * - ``check-rebuild``
     - pass
     - a second make of ``lane-route`` and of ``top-route`` runs no stage

The lane's tree stage split one leaf net on this placement. The top's tree put seven delay buffers
on ``pll_b`` (five in build 1.2).

Surviving mutants
-----------------

Sign-off's mutant runs leave these survivors; both levels' scores pass their bars. The two on the
ring segment's stop flop and live flag (``core_up_d_q``, ``capture_live_q`` stuck at 0) are new
with the RTL of f689179, and no test of the bench kills them yet; why the bench's captures do not
tell them apart was not studied. They are listed as open.

.. list-table::
   :header-rows: 1

   * - level
     - survivors
   * - lane
     - ``ring_segment.sv:163`` ``'~capture_request_q'`` stuck at 1; ``moorhen_lane.sv:162`` the core
       reset of ``pipeline[5].valid_q`` stuck at 1; ``ring_segment.sv:152`` ``core_up_d_q`` stuck at
       0; control: ``ring_segment.sv:165`` ``core_up_d_q`` stuck at 0 in ``capture_load``,
       ``ring_segment.sv:183`` ``capture_live_q`` stuck at 0, ``ring_segment.sv:111``
       ``'~update_start'`` stuck at 1
   * - top
     - ``clock_switch.sv:22`` ``'~enable_b'`` stuck at 1 (the planted fault that the proof breaks);
       ``reset_sync.sv:12`` ``u_rate.u_reset_core_ring.stage1_q`` stuck at 1; ``stats_engine.sv:219``
       ``u_stats.read_q[511]`` stuck at 0; ``sync_cell.sv:14`` lane 2's core reset of
       ``u_ring.u_sync_update.stage2_q`` stuck at 1; control: ``reset_sync.sv:12``
       ``stage1_q`` never reset, ``ring_segment.sv:165`` ``core_up_d_q`` stuck at 0 in
       ``capture_load``, ``ring_segment.sv:183`` ``capture_live_q`` stuck at 0

``signoff run --release`` passed on both levels of this build (lane 28 checks, top 30 checks), and
the ``REDUCED`` power runs gave 8.006 mW for the lane and 84.76 mW for the top with each lane at
its ``FULL`` 8.583 mW, so 50.4 mW for the top's own cells and SRAMs and about 82.5 mW for the block
(estimates, SRAM typical model). Both ``REDUCED`` runs fail only ``record``, as their
configurations have no row in ``runs/signoff.csv``; they are run for their power figure.

``make handoff`` then ran in the same clone (00:50 to 01:00Z) and passed. ``build/handoff`` holds
both levels' GDS, LEF, netlist, Liberty at the slow, typical and fast corners, SPEF at SS, TT and
FF and the SDC of each mode, listed with their hashes in ``MANIFEST.txt``. The manifest names the
commit as 3d635ce-dirty: ``make signoff`` rewrote ``runs/signoff.csv`` with ``--record``, and
``make pictures``, run beside the hand-off, redrew ``runs/pictures/``, both inside the clone;
those files are committed from it. Release 1.3 is called from this build, with the integration
notes' figures brought to it.

Figures against build 1.2
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - build 1.2
     - build 1.3
   * - lane setup WNS ``FULL`` SS / TT / FF
     - +175.7 / +267.2 / +307.2 ps
     - +159.6 / +244.9 / +287.8 ps
   * - lane hold WNS SS / TT / FF
     - +17.3 / +9.0 / +2.9 ps
     - +31.9 / +18.2 / +5.0 ps
   * - lane die, placed cells, synthesised cells
     - 4,991.0 um2, 21,832, 19,855
     - 4,997.0 um2, 24,743, 19,747
   * - lane clock slew at TT (limit 60 ps)
     - 51.6 ps
     - 57.4 ps
   * - lane static drop ``VDD`` / ``VSS``
     - 0.426% / 0.453%
     - 0.325% / 0.365%
   * - top setup WNS ``FULL`` SS / TT / FF
     - +23.1 / +166.8 / +219.6 ps
     - +22.3 / +150.4 / +197.3 ps
   * - top setup WNS ``REDUCED`` SS / TT / FF
     - +275.2 / +376.0 / +372.4 ps
     - +282.6 / +376.8 / +372.5 ps
   * - top hold WNS SS / TT / FF, worst mode
     - +24.6 / +20.1 / +10.6 ps
     - +30.1 / +22.2 / +4.9 ps
   * - port registers from the mean, ``FULL`` SS (limit 44.4 ps)
     - 32.6 ps
     - 17.5 ps
   * - top clock slew at TT (limit 60 ps)
     - 36.2 ps
     - 37.3 ps
   * - top static drop ``VDD`` / ``VSS`` (share 2%)
     - 1.556% / 1.660%
     - 1.442% / 1.677%
   * - top die, placed cells besides lanes and SRAMs
     - 44,902.2 um2, 21,523
     - 44,924.9 um2, 20,373
   * - power at TT, ``FULL``, block (estimate)
     - 100.7 mW
     - 102.3 mW

Setup and hold of the top rest on the SRAM's typical model with a 10% derate, and power and drop on
its typical view, so those figures are estimates.

Open
====

- The lane's ECO now adds about 2,900 hold buffers, and the lane has 24,743 placed cells, the
  block 119,345, against the estimates of about 22,000 a lane and 98,000 in all.
  ``BLEND_BITS`` stays at 10.
- The worst hold of each level at FF is thin: +5.0 ps in the lane, on a scan input, and +4.9 ps in
  the top, on ``tg_frame_start``.
- The surviving mutants on ``core_up_d_q`` and ``capture_live_q`` above have no test yet.
- After ``make signoff``, ``make handoff`` on the same build again merged the base variant's GDS
  of the lane (ORFS's ``finish`` target, about 5 s), although the rebuild check of the same run had
  found every stage current. The hand-off reads the ``eco`` variant, so its files are unaffected;
  the cause is not found.
- Review item H8 (the top's global route database differs between runs at eight threads) stays
  open.
