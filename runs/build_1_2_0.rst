=========
Build 1.2
=========

This build lays both levels out again with one more mend of the register ring, the statistics
engine's first-word select on the pass clock, and a split of wide clock leaves in the lane's tree.

- A ``ring_capture`` made on the second or third ``ring_clk`` edge after a core reset had ended,
  and met by another core reset, still loaded after that reset (the top read its configuration
  bits as 0xcd34000 for 0x6f34d00, lane 0 ``sat_level`` 3584 for 3000). The ring learnt of the
  core reset only through a reset synchroniser whose output rose two ring edges after the
  release, so the second fall gave no stop edge. Each ring segment now samples ``core_rst_n``
  through a plain two-flop synchroniser. A capture is live when ``core_rst_n`` was high at its
  edge, and a live capture that a fall meets before the core answers loads the hold register at
  the third ring edge after the fall. In the block a capture on the first ``ring_clk`` edge after
  ``core_rst_n`` rises counts as one made during the reset, since the segments see the released
  core reset, which rises on that edge; the interface's table of where requests meet says so.
- In build 1.1 the top missed setup in ``FULL`` at SS by 16.4 ps. The first-word tag that clears
  the 72 running bits of the cumulative adders came from the ungated core clock tree
  (``stage_first_q[5]``, clock at 525.3 ps) into the gated pass tree (capture at 409.7 ps with the
  5% derate), through 144 loads; all 15 endpoints under +20 ps started there. The tag is now a
  register on the pass clock (``pass_first_q``). The pass clock runs at every edge that follows
  a cycle with a valid stage from 1 to 5, and where it skips an edge no tag stands at stages 4
  or 5, so the register equals ``stage_first_q[5]`` at every pass clock edge after its first.

The RTL changed in 9d474c6, the lane's tree stage in 33e4354.

Tests
=====

.. list-table::
   :header-rows: 1

   * - case
     - test
     - RTL of 21badc7
     - RTL of 9d474c6
   * - capture on the second to fifth ``ring_clk`` edge after a 40 ns core reset, a second core
       reset 0.5 to 3 ns after the capture's edge
     - bench ``test=both_resets_capture``, 12 points (10 in ``FULL``, 2 in ``REDUCED``)
     - fails: the read is shifted (the top segment reads ``1bcd34000...`` for the expected image),
       on every point of the second and third edge, and the update writes the shifted fields;
       the run stops at its tenth error
     - passes, at both levels' benches (the lane's bench reaches the lanes through the block)
   * - every other bench scenario
     - the twelve bench runs
     - passes
     - passes

The statistics change has no test of its own: it changes no port behaviour, and the bench's
``stats``, ``scene`` and ``late_bins`` runs, which compare every ``P``, ``M`` and threshold with the
reference model, pass on it.

The first build
===============

A clean clone of 9d474c6 (``rel1_2_0_first``, 01:31 to 04:25Z) signed off neither level. Its
lane failed sign-off's clock slew alone:

.. code-block:: text

   FAIL  clocks       slew/FULL/TT: 64.886 ps (at most 60), u_scale/long_value_s8[40]$_DFF_P_/CLK; 17 of 3877 pins over

All 17 pins hang on one leaf, ``clkbuf_leaf_2_stage_clock[8]``, whose 40 sinks spanned 95.8 um in
x and y together. The ECO had sized it from ``BUFx8`` (81.0 ps at the slow corner) to ``BUFx12``.
Its top was routed from that lane and then, apart from ``make signoff`` (whose top step waits for
the lane's verdict), signed off with its own ``--out``: 28 checks passed, and only ``levels`` (the
lane's verdict) and ``record`` (compared, without ``--record``, with release 1.0.2) failed.
Setup in ``FULL`` was +23.1 / +187.2 / +240.3 ps at SS / TT / FF, from ``u_bank_amp0/bin_counted``
to ``u_stats/binned_q[25]``, hold +9.4 ps at worst, and flat timing passed (+23.1 ps setup,
+4.1 ps hold). The statistics change therefore closed the top's miss.

An ECO split of wide leaves (310f3c9) was tried on that build's routed lane and taken out again
(33e4354): it halved each leaf once, which left the worst leaf's kept half 76 um wide and at
69.5 ps, and its hold repair, which timed the new leaf nets without parasitics, left hold misses
of up to 13.9 ps at FF. The tree stage now cuts every leaf net whose sinks span more than 60 um
in x and y together along its longer side until each part is within it, before the branch
balance and the timing repair; on that placement it split 4 leaf nets and added 8 buffers.

The run
=======

A clean clone of 33e4354 was made at ``/work/rel1_2_1``, with ``build/`` linked to a new, empty
folder outside the checkout, and ``make signoff`` was run there with nothing built by hand.

.. code-block:: text

   start 2026-12-28T03:40:55Z 33e43545e9e8d1a311f64b988d1d725abfb90ee5
   SIGNOFF PASS moorhen_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moorhen_hdr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   make signoff: every step passed
   end 2026-12-28T06:20Z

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
     - setup ``FULL`` SS / TT / FF +175.7 / +267.2 / +307.2 ps, hold +17.3 / +9.0 / +2.9 ps in every
       mode, die 98.836 x 50.498 um (4,991.0 um2), clock slew 51.6 ps at TT, drop 0.426% /
       0.453%; mutants 28 of 30, control 19 of 20; lines and branches 100%
   * - ``signoff-top``
     - SIGNOFF PASS, 29 checks
     - setup ``FULL`` SS / TT / FF +23.1 / +166.8 / +219.6 ps (worst from ``u_bank_amp0/bin_counted``
       to ``u_stats/binned_q[29]``), ``REDUCED`` +275.2 / +376.0 / +372.4 ps, ``SHIFT`` +3,918.5 ps
       or more; hold +24.6 / +20.1 / +10.6 ps at worst; port registers within 32.6 ps of the mean
       (limit 44.4), clock slew 36.2 ps at TT, drop 1.556% ``VDD`` / 1.660% ``VSS``; mutants 26 of
       30, control 19 of 20, the same five survivors as in build 1.1
   * - ``sim-switch``
     - pass
     - 8 runs; shortest core clock phase 444.444 ps, ``rate_sel`` 28.631 ns after the strobe, new
       clock 4.440 ns later; ``tests/check_switch_sim_fourth_edge.sh`` passed
   * - ``sim-scan``
     - pass
     - lane 8 chains of 483 to 484 flops, top 40 chains of 372 to 484
   * - ``check-skew``
     - pass
     - top core skew 55.0 ps (slow), 65.3 ps to the lane port registers, insertion 553.3 ps in the
       top and 569.2 ps to the lane flops (``REDUCED`` slow); lane 27.5 ps, 293.2 ps, port
       registers within 12.7 ps of the mean
   * - ``check-targets``
     - pass
     - lane 98.836 x 50.498 um (aspect 1.957), 62.44% at the start; top 427.518 x 105.030 um,
       channels at most 9.960 um; SLVT 1.46% of the lane's cells, 2.10% of the top's, 1.58% of the
       block's
   * - ``check-flat``
     - pass
     - setup +23.1 ps (``FULL`` slow), hold +5.3 ps (fast); between the levels at least 31.4 ps of
       hold and 380.9 ps of setup, readout ports 15.0 ps of hold and 132.8 ps of setup
   * - ``check-rebuild``
     - pass
     - a second make of ``lane-route`` and of ``top-route`` runs no stage

``signoff run --release`` passed on both levels of this build (lane 28 checks, top 30 checks), and
the ``REDUCED`` power runs gave 7.614 mW for the lane and 83.21 mW for the top with each lane at
its ``FULL`` 8.169 mW, so 50.5 mW for the top's own cells and SRAMs and about 81.0 mW for the block
(estimates, SRAM typical model).

``make handoff`` then ran in the same clone (06:21 to 06:27Z) and passed. ``build/handoff`` holds
both levels' GDS, LEF, netlist, Liberty at the slow, typical and fast corners, SPEF at SS, TT and
FF and the SDC of each mode, 24 files, listed with their hashes in ``MANIFEST.txt``. The manifest
names the commit as 33e4354-dirty: ``make signoff`` rewrote ``runs/signoff.csv`` with
``--record``, and ``make pictures``, run beside the hand-off, redrew ``runs/pictures/``, both inside
the clone; those files are committed from it. Release 1.2 is called from this build, with the
integration notes' figures brought to it.

Figures against build 1.1
=========================

.. list-table::
   :header-rows: 1

   * - figure
     - build 1.1
     - build 1.2
   * - lane setup WNS ``FULL`` SS / TT / FF
     - +178.8 / +274.4 / +312.1 ps
     - +175.7 / +267.2 / +307.2 ps
   * - lane hold WNS SS / TT / FF
     - +16.0 / +11.1 / +3.9 ps
     - +17.3 / +9.0 / +2.9 ps
   * - lane die, placed cells, synthesised cells
     - 5,024.0 um2, 21,607, 19,836
     - 4,991.0 um2, 21,832, 19,855
   * - lane clock slew at TT (limit 60 ps)
     - 54.9 ps
     - 51.6 ps
   * - lane static drop ``VDD`` / ``VSS``
     - 0.369% / 0.440%
     - 0.426% / 0.453%
   * - top setup WNS ``FULL`` SS / TT / FF
     - -16.4 / +158.7 / +212.4 ps
     - +23.1 / +166.8 / +219.6 ps
   * - top setup WNS ``REDUCED`` SS / TT / FF
     - +316.9 / +381.0 / +373.1 ps
     - +275.2 / +376.0 / +372.4 ps
   * - top hold WNS SS / TT / FF, worst mode
     - +35.1 / +15.6 / +2.4 ps
     - +24.6 / +20.1 / +10.6 ps
   * - port registers from the mean, ``FULL`` SS (limit 44.4 ps)
     - 37.9 ps
     - 32.6 ps
   * - top clock slew at TT (limit 60 ps)
     - 32.1 ps
     - 36.2 ps
   * - top static drop ``VDD`` / ``VSS`` (share 2%)
     - 1.450% / 1.608%
     - 1.556% / 1.660%
   * - top die, placed cells besides lanes and SRAMs
     - 45,044.0 um2, 21,553
     - 44,902.2 um2, 21,523
   * - power at TT, ``FULL``, block (estimate)
     - 100.5 mW
     - 100.7 mW

Setup and hold of the top rest on the SRAM's typical model with a 10% derate, and power and drop on
its typical view, so those figures are estimates.

Open
====

- After ``make signoff``, the first ``make handoff`` on the same build merged the base variant's
  GDS of each level again (ORFS's ``finish`` target, about 5 s a level), although the rebuild
  check of the same run had found every stage current. The hand-off reads the ``eco`` variant,
  which stayed current, so its files are unaffected; the cause is not found.
- Review item H8 (the top's global route database differs between runs at eight threads) stays
  open.
