===============================
First routed top, on lane views
===============================

The top was synthesised and placed again on the views of the routed and ECO'd lane
(``lane_backend_3``), built through its clock tree, global and detailed routing and GDS, and put
through the whole sign-off. The lane's insertion delay now comes from the routed lane's clock
report (275.6 ps core and 230.2 ps ring from the pin at the slow corner), and the pin latencies
and the false hold path into the lanes of ``top_backend_1`` are gone.

Clock tree and global route
===========================

The tree was built with leaves of 20 registers within 30 um. The statistics pass-gated branch
and the ungated one came out at 408.1 and 406.5 ps with estimated wires, so the new branch
balance added nothing. The core took two balance buffers to reach the lane port registers, the
ring 12 and each switch synchroniser tree 15:

.. code-block:: text

   cts: core branch round 0, clkbuf_regs_0_/A 406.5, clkbuf_0_core_clk/A 408.1 ps, 0 behind
   cts: core balance round 2, top 430.9 ps over 2843 registers, lane 436.5 ps, gap 5.6 ps
   cts: 42 balance buffers
   [INFO RSZ-0032] Inserted 867 hold buffers.

Global routing to M7 had no overflow (10.07% of the resources). ``hdr_route_timing.tcl`` on the
global routes, one mode and corner a session, now on the lane's routed views:

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / FF (ps)
     - setup TNS SS (ps)
     - hold WNS SS / FF (ps)
   * - ``FULL``
     - -4.9 / +176.8
     - -45.2
     - +14.7 / +10.0
   * - ``REDUCED``
     - +248.8 / +371.6
     - 0
     - +14.7 / +10.0
   * - ``SHIFT``
     - +3,983.7 / +4,250.3
     - 0
     - +30.4 / +10.0

The worst setup paths ran from ``u_lane3``'s ``mo_phase`` outputs to the top's ``mo3_phase``
ports. The own clock check read a core skew of 91.6 ps at the slow corner on the global routes
(against 158.7 ps in ``top_backend_1``).

Detailed routing took 44.5 minutes on eight threads and ended with no violation after eight
passes (6,820, 825, 578, 19, 5, 1, 1, 0).

Sign-off
========

``signoff run signoff/moorhen_hdr.toml`` on this database stopped on the final netlist, which
Yosys refused, and found five faults in the layout:

.. code-block:: text

   ERROR: Cannot add cell `\clock_balance3168' because a signal with the same name was already created
   fail pins: 6 supply pins are on no net of their kind: u_clocking/u_switch/u_gate_a/u_icg/VDD, ...
   fail hold/FULL/FF: -0.075471 ns (at least 0), scan_lockup_4_2/Q to u_ring/shift_q[46]$_SDFFE_PN0P_/SI
   fail hold/REDUCED/FF: -0.006139 ns (at least 0), rd3_long[12] to u_lane3/rd_long[12]; 51 of 7660 endpoints miss
   fail slew/FULL/SS: 29 pins over; worst u_table/_120_/Y 0.4606 ns (at most 0.32)
   fail slew/FULL/TT: 112.22 ps (at most 60), u_stats/read_q[506]$_DFF_P_/CLK; 52 of 2960 pins over

The causes and the fixes, all in the committed flow:

- The top's balance named its buffers and their nets alike, as the first routed lane had.
  Its nets are now ``balanced_clock``. The clash also left 33 clock nets without parasitics,
  so the clock figures of this run are not final.
- ``global_connect`` skips dont_touch cells, which left the supplies of the switch gates and
  their OR open, and the clock ports drove the clocking cells directly. The tree setup now
  lifts dont_touch, buffers each clock port, connects the supplies and sets it again.
- The flow constraints had no hold check from either PLL into the ring clock, and checked
  readout hold only against ``pll_a``. In ``FULL`` sign-off times the scan path from the
  closed PLL's lockup latch into a ring register, and in ``REDUCED`` and ``SHIFT`` the readout
  feedthroughs against ``pll_b`` and ``scan_clk``. The flow now checks both.
- The threshold bus runs from one inverter in the threshold table to all four lanes, about
  400 um, which global-route repair had left alone. The tree stage now splits nets over
  150 um before timing repair.
- Some tree leaves reached registers and lane pins 50 to 100 um from their buffer
  (``clknet_leaf_19_u_stats/pass_clock`` spans 146 um). Sinks over 35 um from their leaf buffer
  now get a buffer of their own beside them, 88 groups on this tree.

With the extracted parasitics the own clock check read a core skew of 62.0 ps and an insertion
of 409.8 ps at the slow corner, but 104.0 ps between the top's registers and the lane port
registers, over the 100 ps target, with the 33 unannotated nets counted as ideal wires.
These figures are not carried into the targets table. The layout picture of this database is
not kept, and the run was not recorded in ``runs/signoff.csv``.
