==========================================
Lane from the committed scripts, with ECO
==========================================

The lane was built again from synthesis with the scripts that fixed the first sign-off's misses:
supplies connected on the clocking kit cells, a buffer at each clock port, and balance buffers
named apart from their nets. This is the lane that the top reads (variant ``eco`` of
``build/flow/moorhen_lane``).

Clock tree and global route
===========================

The branch balance took 46 buffers and brought the core branches within 24 ps of each other at
the slow corner with estimated wires. Global routing on M1 to M6 had no overflow, and every mode
met timing at both corners on the global routes:

.. code-block:: text

   cts: balance round 7, target 258.9 ps, branches from 248.4 to 272.7 ps, 0 behind
   Total           622994        144432           23.18%             0 /  0 /  0

Detailed routing took 36 minutes on six threads and ended with no violation after seven passes
(4,801, 513, 241, 2, 1, 1, 0).

Hold ECO
========

On the routed lane, ``SHIFT`` missed hold by 1.4 ps at the fast corner, on ``rate_sel`` into the
switch synchroniser as in the first routed lane. ``lane_eco.tcl`` inserted one buffer. Routing
only the nets of the new cell had stopped on DRT-1231 in an earlier trial, at scan enable pins
whose access points old wires of other nets covered, so the script now removes every signal
wire and routes the lane again on its global routes. That took 28 minutes and five passes:

.. code-block:: text

   eco: SHIFT before
   worst slack min -1.2
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 4807.
   [INFO DRT-0199]   Number of violations = 0.

Results
=======

Slack from ``lane_mode_timing.tcl``, one mode and corner a session, with the flow's extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps), global route
     - hold WNS (ps), global route
     - setup WNS (ps), after the ECO
     - hold WNS (ps), after the ECO
   * - ``FULL``
     - slow
     - +144.2
     - +20.2
     - +128.7
     - +19.8
   * - ``FULL``
     - fast
     - +302.7
     - +6.8
     - +298.2
     - +4.5
   * - ``REDUCED``
     - slow
     - +366.3
     - +20.2
     - +368.0
     - +19.8
   * - ``REDUCED``
     - fast
     - +369.7
     - +6.8
     - +370.2
     - +4.5
   * - ``SHIFT``
     - slow
     - +4,334.6
     - +18.1
     - +4,352.9
     - +29.8
   * - ``SHIFT``
     - fast
     - +4,504.3
     - +3.4
     - +4,513.4
     - +7.9

TNS is 0 in every row. The clock report of the ECO'd lane (``lane_clock_report.tcl``, ``FULL``)
gives these insertion delays from the clock edge at the port, which adds 5.5 ps (slow) and 3.0 ps
(fast) for the SDC's driving cell:

.. list-table::
   :header-rows: 1

   * - tree
     - slow (ps)
     - fast (ps)
   * - core, 3,828 registers
     - 267.3 to 302.6, mean 281.1, skew 35.3
     - 157.4 to 182.6, mean 167.0, skew 25.2
   * - ring, 56 registers
     - 232.5 to 238.1, mean 235.7
     - 146.0 to 150.8, mean 148.9
   * - input port registers, offset from the core mean
     - -0.4 to +16.8
     - +0.7 to +15.6
   * - output port registers, offset from the core mean
     - -0.3 to +7.6
     - +2.0 to +8.4

The views of the ECO'd lane were written one corner a session and hold 432 arcs on ``pll_a`` and
on ``pll_b``, and 444 on ``scan_clk``, in each corner. The top takes the lane's insertion delay
from this report, less the port's own arrival: 275.6 ps for the core and 230.2 ps for the ring
at the slow corner.

The sign-off of this database is recorded in ``lane_signoff_2``.
