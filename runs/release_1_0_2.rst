=============
Release 1.0.2
=============

Release 1.0.2 builds the top with the fixes of review items H7 to H10 (Moorhen-HDR design
review, review of release 1.0 as handed off): M7 straps of the top's own in the three lane
channels, a tree leaf rule that no longer counts the tree builder's dummy loads as branches, the
global route stage's pin access step in one thread, and an M5 pair at each row end beside an SRAM
with no strap within 1.5 um. It changes no RTL, sign-off configuration or lane script; since
release 1.0.1 the testbench folder has gained only the handshake properties and their bind
module (``tb/clock_switch_*.sv``), which ``make formal`` and ``make sim-properties`` use. The lane
is byte for byte that of release 1.0.1. A clean clone of commit b185209 was made at
``/work/rel1_0_2b``, with ``build/`` linked to a new, empty folder outside the checkout, and
``make signoff`` and then ``make handoff`` were run there with nothing built by hand. Both
passed on the first attempt.

.. code-block:: text

   start 2026-12-27T08:20:20Z b185209374ff2d1806f2e7d6759e778642a946f0
   make signoff: every step passed
   signoff exit 0 2026-12-27T12:10:26Z
   handoff exit 0 2026-12-27T12:16:28Z

``make signoff`` took 3 h 50 min and ``make handoff`` 6 min, on eight threads a flow
stage, with the lane's sign-off beside the top's back end and no other build on the machine; own
checks on the working checkout's build (clock targets, size targets, flat timing and the
``REDUCED`` power) ran beside the last minutes of the top's global route stage. An
earlier clean run of 6dd47be (``rel1_0_2_partial``, ``runs/top_power_grid_repeat.rst``) was
ended during the top's hold ECO and not resumed, so this run is the release.

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - main figures
   * - ``formal``
     - pass
     - 17 runs: the handshake proof, its bounded check and covers, and 14 planted faults each
       failing its property
   * - ``sim-properties``
     - pass
     - 12 bench runs, 130 assertions in 5 clock switches, and the planted fault caught
   * - ``sim-four-state``
     - pass
     - control outputs known from 66 ns after the release, 0 unknown events
   * - ``signoff-lane``
     - SIGNOFF PASS, 27 checks
     - equal to ``release_1_0_1`` in every figure
   * - ``signoff-top``
     - SIGNOFF PASS, 29 checks
     - below
   * - ``sim-switch``
     - pass
     - shortest core clock phase 444.444 ps, ``rate_sel`` 28.630 ns after the strobe, new clock
       4.441 ns later, core resets in every phase of both switches (17 each)
   * - ``sim-scan``
     - pass
     - lane 8 chains of 482 to 483 flops, top 40 chains of 368 to 483
   * - ``check-skew``
     - pass
     - top core skew 57.2 ps, 88.0 ps to the lane port registers, insertion 549.5 ps in the top
       and 570.3 ps to the lane flops (``REDUCED`` slow); lane as in release 1.0.1
   * - ``check-targets``
     - pass
     - top channels at most 9.960 um, SLVT 2.11% of the top's cells and 1.51% of the block's
   * - ``check-flat``
     - pass
     - setup +25.6 ps, hold +4.5 ps; between the levels at worst 15.2 ps of hold (readout) and
       140.5 ps of setup (readout)
   * - ``check-rebuild``
     - pass
     - a second make of ``lane-route`` and of ``top-route`` runs no stage
   * - ``make handoff``
     - pass
     - GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of each mode of both
       levels; the ``FULL`` and ``REDUCED`` SDCs carry the disabled ``SI`` checks

Figures against release 1.0.1
=============================

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.0.1
     - release 1.0.2
   * - setup WNS ``FULL`` SS / TT / FF
     - +16.8 / +124.5 / +169.7 ps
     - +25.6 / +133.4 / +182.5 ps
   * - setup WNS ``REDUCED`` SS / TT / FF
     - +297.5 / +376.5 / +372.1 ps
     - +304.8 / +377.4 / +372.2 ps
   * - setup WNS ``SHIFT`` SS
     - +3,950.3 ps
     - +3,942.0 ps
   * - hold WNS SS / TT / FF, worst mode
     - +23.3 / +20.2 / +10.7 ps
     - +28.0 / +22.5 / +8.7 ps
   * - clock slew at TT (limit 60 ps)
     - 29.8 ps
     - 29.4 ps
   * - port registers from the mean, ``FULL`` SS (limit 44.4 ps)
     - 33.9 ps
     - 27.8 ps
   * - core skew, ``FULL`` slow (target 80 ps)
     - 71.8 ps
     - 57.1 ps
   * - skew between top flops and lane port registers (target 100 ps)
     - 85.0 ps
     - 88.0 ps
   * - insertion, ``REDUCED`` slow, top / lane flops (limit 600 ps)
     - 559.9 / 571.0 ps
     - 549.5 / 570.3 ps
   * - static drop ``VDD`` / ``VSS`` (share 2%)
     - 1.57% / 1.938%
     - 1.400% / 1.608%
   * - power at TT, ``FULL`` (estimate)
     - 100.5 mW
     - 100.5 mW (100.46)
   * - power at TT, ``REDUCED``, block (estimate)
     - about 80.8 mW
     - about 80.7 mW
   * - placed cells besides lanes and SRAMs, cell area
     - 20,975, 2,971.5 um2
     - 21,121, 2,979.0 um2
   * - wire length, vias
     - 210,557 um, 221,838
     - 211,454 um, 224,031
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - flat timing setup / hold
     - +16.8 / +4.5 ps
     - +25.6 / +4.5 ps

The worst ``VSS`` point moved from a clock buffer at the row end west of ``u_bank_amp1``
(13.6 mV) to an SRAM clock buffer of ``u_bank_amb1`` (11.3 mV). Setup and hold of the top rest on
the SRAM's typical model with a 10% derate, and power and drop on its typical view, so those
figures are estimates.

The ``REDUCED`` power comes from ``signoff run signoff/moorhen_hdr_reduced.toml --only power`` on
this run's databases (run ``power_reduced_1_0_2``): 82.965 mW with each lane at its ``FULL``
8.128 mW, so 50.5 mW in the top, and about 80.7 mW for the block with four lanes at the 7.57 mW of
the lane's own ``REDUCED`` run. The lane's databases are those of release 1.0.1, so its
``REDUCED`` run was not repeated.

Release bars
============

``signoff run --release`` was run on both levels on the databases of this run, after the
recorded sign-off had written ``runs/signoff.csv`` (lane 12:16 to 12:24Z, top 12:24 to 12:42Z).
Both passed, with every figure within 2% of the record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moorhen_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS moorhen_hdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Database hashes
===============

The lane's stage hashes equal those of release 1.0.1 at every stage, and its Liberty views are
byte for byte equal.

The top's stage hashes equal those of ``top_backend_7`` (built from main in the working checkout,
another path) at every stage from ``1_synth`` through ``4_1_cts``. From ``5_1_grt`` on they
differ:

.. code-block:: text

   stage               top_backend_7          release 1.0.2
   4_1_cts             ff4ffed763c21d489605   ff4ffed763c21d489605
   5_1_grt             105ad51ccb1cfabd9be7   658c3acc40a0068ef4b3
   5_2_route           1c634ae8cde8dd13ae12   eec2c699fccc5ea06ab6
   6_1_fill            3b7cf3adcb93c99822cb   0d9eca025eb42775efd6

The two ``5_1_grt`` databases have the same size and differ in 209 bytes; the DEF written from
each and the route guides are byte for byte equal. At the end of the flow the base variant's
``6_final.def`` and ``6_final.v`` are equal, and so are the hold ECO's ``6_final.def``,
``6_final.v`` and ``6_final.spef`` (but for its ``*DATE`` line); the ECO's GDS differs in 1,218
bytes, the size of its record dates; and sign-off gave the same figures as ``top_signoff_7``.
The layout is thus the same, and the databases differ in data that the DEF does not hold, as in
review item H8, although the pin access step now runs in one thread. What in the stage still
depends on the threads was not found. Two builds of the top from one placed database gave the
same layout at every stage, but not the same database hashes.

After the release, the stage was run twice more side by side from the release's tree database
(runs ``h8diag_1`` and ``h8diag_2``, main at 6a5ea0c, scratch folders, the project's hook plus a
database written after the pin access step and after each of the seven ``global_route`` calls).
The two runs agreed at every one of those eight points and both ended with ``105ad51c``, the
hash of ``top_backend_7`` and of the ended clean build of 6dd47be. So four of five runs of the
stage from this tree database wrote ``105ad51c``; the release's, whose last minutes shared the
machine with those own checks, is the one that differs, and the step where it parted is not
known.

Not run
=======

``signoff/moorhen_lane_reduced.toml`` was not run, since the lane is unchanged. The layout
pictures in ``runs/pictures/`` were drawn by ``make pictures`` from this run's databases.
