=============
Release 1.0.1
=============

Release 1.0.1 is the first release that ``make`` rebuilds. It changes no RTL. A clean clone of
commit 0195809 was made at ``/work/release``, with ``build/`` linked to a new, empty folder
outside the checkout, and ``make signoff`` and then ``make handoff`` were run there with nothing
built by hand. Both passed on the first attempt.

.. code-block:: text

   start 2026-12-26T15:24:49Z 019580993d6683f059332956ae2441382a5b7818
   make signoff: every step passed
   signoff exit 0 2026-12-26T19:31:50Z
   handoff exit 0 2026-12-26T19:36:37Z

``make signoff`` took 4 h 7 min and ``make handoff`` 5 min, on eight threads a flow stage, with
the lane's sign-off beside the top's back end and another top build on the same machine for part
of the time.

Steps
=====

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - main figures
   * - ``sim-four-state``
     - pass
     - control outputs known from 66 ns after the release, 0 unknown events
   * - ``signoff-lane``
     - SIGNOFF PASS, 27 checks
     - equal to ``lane_signoff_3`` in every figure
   * - ``signoff-top``
     - SIGNOFF PASS, 29 checks
     - below
   * - ``sim-switch``
     - pass
     - shortest core clock phase 444.444 ps, ``rate_sel`` 28.629 ns after the strobe, new clock
       4.442 ns later, core resets in every phase of both switches
   * - ``sim-scan``
     - pass
     - lane 8 chains of 482 to 483 flops, top 40 chains of 368 to 483
   * - ``check-skew``
     - pass
     - below
   * - ``check-targets``
     - pass
     - top channels at most 9.960 um, SLVT 2.26% of the top's cells and 1.54% of the block's
   * - ``check-flat``
     - pass
     - setup +16.8 ps, hold +4.5 ps; between the levels at worst 15.6 ps of hold (readout) and
       140.9 ps of setup (readout)
   * - ``check-rebuild``
     - pass
     - a second make of ``lane-route`` and of ``top-route`` runs no stage
   * - ``make handoff``
     - pass
     - GDS, LEF, Liberty per corner, netlists, SPEF per corner and the SDC of each mode of both
       levels; the ``FULL`` and ``REDUCED`` SDCs carry the disabled ``SI`` checks

The handshake proofs (``make formal``) and the testbench with the bound properties
(``make sim-properties``) came after this commit (432e7d1 and 75cd987). They change no input of
the flow or of sign-off, and passed in CI on those commits.

Figures against release 1.0
===========================

The lane's databases, netlist and views are byte-for-byte those of release 1.0, and its sign-off
figures are equal. The top was built from the committed scripts, with the leaf spread rule and
the clock gate beside the mux (``runs/top_clock_leaves.rst``).

.. list-table::
   :header-rows: 1

   * - top figure
     - release 1.0 (``top_signoff_4``)
     - release 1.0.1
   * - setup WNS ``FULL`` SS / TT / FF
     - +18.8 / +115.8 / +163.6 ps
     - +16.8 / +124.5 / +169.7 ps
   * - setup WNS ``REDUCED`` SS / TT / FF
     - +285.9 / +369.5 / +372.3 ps
     - +297.5 / +376.5 / +372.1 ps
   * - setup WNS ``SHIFT`` SS
     - +3,978.5 ps
     - +3,950.3 ps
   * - hold WNS SS / TT / FF, worst mode
     - +28.0 / +20.7 / +4.9 ps
     - +23.3 / +20.2 / +10.7 ps
   * - clock slew at TT (limit 60 ps)
     - 53.2 ps
     - 29.8 ps
   * - port registers from the mean, ``FULL`` SS (limit 44.4 ps)
     - 36.9 ps
     - 33.9 ps
   * - core skew, ``FULL`` slow (target 80 ps)
     - 76.7 ps
     - 71.8 ps
   * - skew between top flops and lane port registers (target 100 ps)
     - 87.2 ps
     - 85.0 ps
   * - insertion, ``REDUCED`` slow, top / lane flops (limit 600 ps)
     - 570.8 / 565.7 ps
     - 559.9 / 571.0 ps
   * - static drop ``VDD`` / ``VSS`` (share 2%)
     - 1.65% / 1.996%
     - 1.57% / 1.938%
   * - power at TT, ``FULL`` (estimate)
     - 100.3 mW
     - 100.5 mW
   * - placed cells besides lanes and SRAMs, cell area
     - 21,023, 2,963.3 um2
     - 20,975, 2,971.5 um2
   * - wire length
     - 206,889 um
     - 210,557 um
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - flat timing setup / hold
     - +18.8 / +4.5 ps
     - +16.8 / +4.5 ps

Setup and hold of the top rest on the SRAM's typical model with a 10% derate, and power on its
typical view, so those figures are estimates.

Release bars
============

``signoff run --release`` was run on both levels on the databases of this run, after the
recorded sign-off had written ``runs/signoff.csv``. Both passed, with every figure within 2% of the
record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS moorhen_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1343 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS moorhen_hdr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Database hashes
===============

The top's stage hashes agree with those of ``top_backend_5`` through synthesis and the tap cells
and part at the power grid, which depends on the checkout path (``runs/top_power_grid_repeat.rst``).
That cause is found but not removed in this release, so a build from another checkout path gives
another, equally signed-off top (``top_signoff_5``). The lane's databases were equal from both
paths at every stage.

Not run
=======

The ``REDUCED`` power configurations (``signoff/*_reduced.toml``) were not run as part of this
run. The top's was run later on its databases, as ``power_reduced_1_0_1``
(``signoff run signoff/moorhen_hdr_reduced.toml --only power``): 83.012 mW with each lane at its
``FULL`` 8.128 mW, so 50.5 mW in the top and about 80.8 mW for the block with four lanes at the
7.57 mW of the lane's own ``REDUCED`` run (release 1.0: 50.4 and 80.7 mW). The lane's databases
are those of release 1.0, so its ``REDUCED`` run was not repeated. All are estimates.
