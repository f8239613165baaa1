==========================
First routed lane
==========================

The lane was built from the placement of that day through the clock tree of the first run
record, global routing, detailed routing and fill, and timed in each mode at both corners with
the extracted parasitics (``lane_mode_timing.tcl``). Global routing had no overflow and every
mode met timing there, so detailed routing went ahead:

.. code-block:: text

   M2              113134         53121           46.95%             0 /  0 /  0
   M3              170571         58051           34.03%             0 /  0 /  0
   Total           622938        145890           23.42%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 4682.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 32 minutes on six threads. The routed lane met setup in every mode and
hold in ``FULL`` and ``REDUCED``, and missed hold by 0.6 ps at one ``SHIFT`` endpoint at the fast
corner:

.. code-block:: text

   scan_clk ^ rate_sel (in) -> u_clocking/u_switch/u_sync_a/stage1_q$_SDFF_PN0_/D
   -0.6   slack (VIOLATED)

``flow.sdc`` bounds ``rate_sel`` by a maximum delay and removes its hold check, while the
``SHIFT`` constraints time it like every other input against ``scan_clk``, so no flow stage saw
this path. Its capturing flop is on the switch branch tree, which the balance brings to the core
latency, 20 ps after the mean arrival that the input delay counts from.

ECO
===

``lane_eco.tcl`` reads the routed lane with its parasitics at both corners and the constraints
of one mode, repairs hold within 4 ps, locks every old cell while the new ones are legalised,
reroutes the touched nets and fills again. It wrote one buffer and routed clean after four
passes of the detailed router, in 34 minutes, most of it in the router. The final report and GDS
stages of the flow then finished the variant.

.. code-block:: text

   eco: SHIFT before
   worst slack min -0.6
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1 cells added or resized
   [INFO DRT-0199]   Number of violations = 0.

Sign-off on the ECO
===================

``signoff run ... --only timing,layout`` passed slack (54 items), clocks, sdc, constrained,
exceptions, corners, placement and routing, and failed four checks:

.. code-block:: text

   FAIL  grid   fail pins: 22 supply pins are on no net of their kind: u_clocking/u_mux_a/u_ao22/VDD, ...
   ERROR power  ERROR: Cannot add cell `\clock_balance1133' because a signal with the same name was already created
   FAIL  parasitics   10 of 21729 loaded nets have no or partial parasitics: clock_balance1133, ...
   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: pll_a, pll_b, scan_clk

The causes and the fixes, all in the tree stage:

- ``global_connect`` skips dont_touch cells, and the clocking kit cells were dont_touch from
  before the power grid, so their supply pins stayed open to the end. The tree setup now lifts
  dont_touch, connects the supplies and sets it again.
- ``insert_buffer`` appends a number to the instance and net names given, and with the same
  name for both, ten balance buffers got the name of a net. Instance and net names now start
  differently.
- The clock ports drove the switch gates and the test muxes directly. Each clock port now gets a
  buffer at its pin, inserted while dont_touch is lifted.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps), routed
     - hold WNS (ps), after the ECO
   * - ``FULL``
     - slow
     - +161.6
     - +18.3
     - +18.9
   * - ``FULL``
     - fast
     - +298.7
     - +3.9
     - +4.1
   * - ``REDUCED``
     - slow
     - +366.1
     - +18.3
     - +18.9
   * - ``REDUCED``
     - fast
     - +370.2
     - +3.9
     - +4.1
   * - ``SHIFT``
     - slow
     - +4,360
     - +11.9
     - +24.9
   * - ``SHIFT``
     - fast
     - +4,518
     - -0.6
     - +4.8

TNS was 0 everywhere except ``SHIFT`` hold at the fast corner (-0.6 ps) before the ECO. In
``SHIFT`` OpenSTA times only the ungated registers, the ring and the switch, because no clock edge
passes a gate whose ``SE`` is held at 1. Sign-off's own slack check read +161.6 ps setup and
+3.6 ps hold. DRC and LVS were not run. This database was not kept, because the placement
scripts changed after it was placed.
