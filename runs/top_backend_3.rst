============================
Top with the sign-off fixes
============================

The top was built again from its placement with the fixes of ``top_backend_2``: balance nets
named apart from their buffers, a buffer at every clock port with the clocking cells' supplies
connected, hold checked from both PLLs into the ring clock and on the readout against
``pll_b`` and ``scan_clk``, nets over 150 um split before timing repair, and a buffer beside every
clock leaf sink over 35 um from its leaf buffer. Placement ran again because the flow
constraints had changed (their changes touch only hold). This is the top of the targets table
(``build/flow/moorhen_hdr``, variant ``eco``).

Clock tree and global route
===========================

The tree stage put 88 buffers beside far leaf sinks. The pass-gated branch then came out 34 ps
ahead of the ungated one, and the branch balance took four rounds. The core took one balance
buffer to the lane port registers, whose target moved to 489.3 ps with the port buffers in the
lane paths. The ring and the two switch synchroniser trees took the rest of the 49 balance
buffers. Hold repair after the tree inserted 1,885 buffers, against 867 in ``top_backend_2``,
because the flow now checks the readout against three clocks.

.. code-block:: text

   cts: 88 buffers beside far leaf sinks
   cts: core branch round 4, branch_balance3262/A 466.8, branch_balance3261/A 457.6 ps, 0 behind
   cts: core balance round 1, top 490.3 ps over 2843 registers, lane 489.3 ps, gap -1.0 ps
   cts: 49 balance buffers

Global routing had no overflow (10.43% of the resources) and added 262 hold buffers.
``hdr_route_timing.tcl`` on the global routes:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / FF (ps)
     - hold WNS SS / FF (ps)
   * - ``FULL``
     - +1.5 / +185.3
     - +25.1 / +9.9
   * - ``REDUCED``
     - +268.4 / +372.0
     - +25.1 / +8.6
   * - ``SHIFT``
     - +3,992.9 / +4,262.0
     - +30.4 / +10.1

TNS was 0 in every mode. Detailed routing took 48 minutes on six threads and ended with no
violation after seven passes (6,959, 828, 586, 39, 1, 1, 0).

Sign-off before the ECO
=======================

The final netlist was read this time, and the structure, crossings, equivalence, gate-level
simulation, power, grid, placement, routing and LVS checks passed. Crossings needed the names
that synthesis gives the rate control's registers (``u_rate.rate_sel``, ``u_rate.selected``), as
in the lane; ``--only crossings,structure`` then passed. The run was stopped during DRC, once
the ECO had started. It found:

.. code-block:: text

   fail hold/FULL/FF: -0.010568 ns (at least 0), rd0_long[13] to u_lane0/rd_long[13]; 95 of 7662 endpoints miss
   fail hold/SHIFT/FF: -0.016265 ns (at least 0), ring_capture to u_lane0/ring_capture; 9 of 7697 endpoints miss
   fail port_skew/FULL/SS/pll_a: 0.05146 ns (at most 0.044444), u_output/flags_q[11]$_DFF_P_/CLK at 0.3817, mean 0.4332
   fail slew/FULL/TT: 79.125 ps (at most 60), u_stats/read_q[235]$_DFF_P_/CLK; 9 of 2960 pins over
   fail slew/FULL/SS: 1 pins over; worst u_stats/read_q[226]$_DFF_P_/D 0.3365 ns (at most 0.32)
   fail drop/VDD: 5.9736 % (at most 2), 41.8 mV at u_bank_amb2/u_ram/u_sram (275.572, 81.744)

The clock slew misses fell from 52 pins at up to 112 ps to 9 pins at up to 79 ps. The far-sink
buffers made skew worse, though. The own clock check read a core skew of 135.6 ps at the slow
corner (379.2 to 514.8 ps from the port) and 81.6 ps at the fast one, and the latest leaves
were those behind the new buffers, at 517 to 549 ps. The lane pins of one clock arrived over
67 ps (173.9 to 241.4 ps), because the buffers went in front of some lane pins and not others.
The readout and ring command hold misses are into ``u_lane0``, whose pins are among the
latest.

The static drop is largest in the north strip, which holds the top's logic and the SRAMs:

.. list-table::
   :header-rows: 1

   * - y (um)
     - lowest VDD (V)
   * - 0 to 40 (lanes)
     - 0.687
   * - 50 to 60
     - 0.672
   * - 80 to 90 (SRAMs)
     - 0.658

The bumps feed the M9 straps at y = 27.5 and 77.5 um, and the grid below M9 does not spread
the north strip's current well enough for the 2% share of the top. A denser or wider grid over
the strip needs a new floorplan and is left for the next pass.
