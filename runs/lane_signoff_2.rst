======================
Lane sign-off, passed
======================

``signoff run signoff/moorhen_lane.toml --record`` on the ECO'd lane of ``lane_backend_3``
(``build/flow/moorhen_lane``, variant ``eco``) ended in SIGNOFF PASS, with 27 checks passed and
none open:

.. code-block:: text

   SIGNOFF PASS moorhen_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run before it, on the same database, failed only where ``signoff/pending`` still held rows
of the first sign-off that no longer failed, and on two configuration entries:

.. code-block:: text

   fail latch: 3 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
   fail unlisted/FULL: 13 crossings with no [[crossing]] entry: u_clocking.u_switch.u_sync_a.q (pll_a)
     to u_clocking.u_switch.u_sync_b.stage1_q (pll_b), u_ring.ring_config[9] (ring_clk) to ...

The lockup latches of the scan chains are now listed under ``[[allow]]``. Synthesis names the
second synchroniser stage and the ring's configuration registers after their module outputs
(``q``, ``ring_config``, ``core_config``), so the crossing entries use those names, which the RTL
also has as the registers' output nets. ``--only structure,crossings`` then passed before the
recorded run.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS SS / TT / FF (ps)
     - hold WNS SS / TT / FF (ps)
   * - ``FULL``
     - +128.7 / +252.6 / +298.2
     - +19.8 / +11.0 / +4.5
   * - ``REDUCED``
     - +368.0 / +367.5 / +370.2
     - +19.8 / +11.0 / +4.5
   * - ``SHIFT``
     - +4,356.7 / +4,463.8 / +4,519.1
     - +19.8 / +11.0 / +4.5

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells, cell area
     - 21,729 cells, 3,377.4 um2, 72.6% of the core
   * - die
     - 98.943 x 50.552 um
   * - routing
     - 83,730 um of wire on M2 to M6, 0 router violations
   * - DRC
     - 0 violations of the 258 judged rules (13,096 markers in 16 rules that stock blocks also break are not judged)
   * - LVS
     - passed, by metal trace to the cells' pins (ASAP7 has no LVS deck)
   * - static IR drop
     - 0.452% on VDD, 0.434% on VSS, with ideal supplies at the pins on M6
   * - power, ``test=workload``, ``FULL``, TT
     - 8.128 mW (clock 2.003 mW, leakage 0.029 mW)
   * - clock skew, port register skew
     - 60.7 ps and 16.8 ps at SS (port registers at most 44.4 ps)
   * - clock slew
     - 57.4 ps worst at TT (at most 60)
   * - mutants
     - 28 of 30 caught, 15 of 20 in control logic

Hold at the fast corner is the thinnest figure, +4.5 ps on a scan input in the blend stage. The
lane's own figures do not include the flat timing across both levels, in which the boundary can
cost a few picoseconds.
