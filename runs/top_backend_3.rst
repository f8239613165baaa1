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

Hold ECO
========

``hdr_eco.tcl`` read the routed top with its SPEF at both corners and the flow constraints,
added the shift budgets of the ring and timing-generator inputs against ``scan_clk``, and
repaired hold to a margin of 10 ps. It inserted 359 buffers, most of them on the readout and
ring command paths into ``u_lane0``, removed every signal wire and routed the top again on its
global routes. Detailed routing took about 55 minutes on ten threads, shared with other runs,
and ended clean after seven passes (6,934, 893, 561, 5, 1, 1, 0). The flow's final report and GDS
stages finished the variant ``eco``.

.. code-block:: text

   worst slack min -18.0
   tns min -1054.9
   [INFO RSZ-0032] Inserted 359 hold buffers.
   eco: 629 cells added or resized

Sign-off of the ECO'd top (``top_eco``)
=======================================

``signoff run signoff/moorhen_hdr.toml --record`` on the ECO'd top passed every check but three,
which stand in ``signoff/pending``. Its other failures were rows of ``signoff/pending`` under
which nothing failed any more, and those rows were removed:

.. code-block:: text

   fail slew/FULL/SS: 1 pins over; worst u_stats/read_q[226]$_DFF_P_/D 0.3398 ns (at most 0.32)
   fail port_skew/FULL/SS/pll_a: 0.051205 ns (at most 0.044444), u_output/phase_q[189]$_DFF_P_/CLK at 0.3817, mean 0.4329
   fail slew/FULL/TT: 79.201 ps (at most 60), u_stats/read_q[235]$_DFF_P_/CLK; 2 of 2960 pins over
   fail drop/VDD: 5.9744 % (at most 2), 41.8 mV at u_bank_amb2/u_ram/u_sram (275.572, 81.744)

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / TT / FF (ps)
     - hold WNS SS / TT / FF (ps)
   * - ``FULL``
     - +30.1 / +189.7 / +242.0
     - +20.1 / +16.2 / +9.8
   * - ``REDUCED``
     - +337.0 / +378.6 / +372.6
     - +20.1 / +16.2 / +9.8
   * - ``SHIFT``
     - +4,055.4 / +4,241.3 / +4,319.1
     - +20.1 / +16.2 / +9.8

TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 20,726 cells besides the lanes and SRAMs, 2,895.2 um2; 17,296 at synthesis
   * - die
     - 427.95 x 105.03 um (44,947.6 um2)
   * - routing
     - 209,323 um of wire on M2 to M7, 0 router violations, global route 0 overflow
   * - DRC
     - 0 violations of the judged rules on 95 of the die's 473 windows (48,646 markers in 20 rules that stock blocks also break are not judged)
   * - LVS
     - passed, by metal trace; the lanes traced to their pins, the SRAMs taken as their LEF pins
   * - static IR drop
     - 5.97% on VDD and 5.40% on VSS at TT, against the top's 2% share
   * - power, ``test=workload``, ``FULL``, TT
     - 67.8 mW, 61.3 mW of it in the lanes and SRAMs (estimate, with the SRAM's typical model)
   * - clocks (sign-off)
     - latency 524 ps, port registers up to 52.9 ps from the mean, clock slew 79.2 ps at TT
   * - mutants
     - pass

The own checks on the same databases: clock targets fail (core skew 135.8 ps at SS against 80,
skew to the lane port registers 160.7 ps against 100, insertion 514.7 ps); size targets pass
(SLVT 1.98% of cells, channels 9.960 um at most); scan shift passes on all 40 chains; flat timing
fails on 4 hold endpoints inside the lanes (-90.0 ps at FF in ``FULL``), each from the lockup
latch after a lane's ``pll_b`` synchronisers into a ring register's scan input.
