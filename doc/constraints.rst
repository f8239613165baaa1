=================================
Moorhen-HDR timing constraints
=================================

Moorhen-HDR is timed at two levels, the lane partition ``moorhen_lane`` and the top ``moorhen_hdr``,
in three sign-off modes each. Every level has one SDC per mode (``FULL.sdc``, ``REDUCED.sdc``,
``SHIFT.sdc``) and one implementation SDC (``flow.sdc``) under ``constraints/<level>/``. The lane
also has ``views.sdc``, from which its Liberty views are written. All SDC values are in ps and fF.

Clocks
======

Every clock is created on its port. The clock switch of each level is built from kit cells, so no
generated clock is needed behind it.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - modes
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``pll_a``
     - 888.889
     - ``FULL``, ``REDUCED``
     - 27 in ``FULL``, 40 in ``REDUCED``
     - 8
   * - ``pll_b``
     - 1333.333
     - ``FULL``, ``REDUCED``
     - 27 in ``FULL``, 40 in ``REDUCED``
     - 8
   * - ``ring_clk``
     - 10000
     - ``FULL``, ``REDUCED``
     - 27 in ``FULL``, 40 in ``REDUCED``
     - 8
   * - ``scan_clk``
     - 10000
     - ``SHIFT``
     - 300
     - 8

Both PLLs are defined in both rate modes. The deselected PLL still clocks its own branch of the
clock switch (the request synchroniser and the reset synchroniser of that branch), so the
handshake between the branches is timed in every rate mode.

``pll_a``, ``pll_b`` and ``ring_clk`` have no phase relation. They form one
``set_clock_groups -asynchronous -allow_paths``, which records the relation and keeps the paths
between the clocks, so that each crossing keeps the bound given below.

Modes and case analysis
=======================

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held by case analysis
   * - ``FULL``
     - ``pll_a`` (core), ``pll_b`` (switch branch), ``ring_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0, ``scan_in`` = 0,
       ``u_clocking/u_switch/u_gate_b/u_icg/ENA`` = 0
   * - ``REDUCED``
     - ``pll_b`` (core), ``pll_a`` (switch branch), ``ring_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0, ``scan_in`` = 0,
       ``u_clocking/u_switch/u_gate_a/u_icg/ENA`` = 0
   * - ``SHIFT``
     - ``scan_clk``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``pll_a`` = 0, ``pll_b`` = 0, ``ring_clk`` = 0

The pin names are those of the flat netlist after hierarchical synthesis, and are the same at both
levels. At the top only the top's own branch gate is named, because the lanes are macros there.

Only the enable of the deselected branch gate is held. An ICG whose enable or test enable is held
at 1 passes no rising edge in OpenSTA, which would leave the level unclocked. With the enable at 0
the gate still passes the falling edge of the deselected PLL, so ``check_setup`` lists the core
registers as reached by both PLLs. No check is timed on that edge, because every core register is
clocked on the rising edge.

In ``SHIFT`` the functional clocks are held low. The branch gates of each switch take the PLLs
ahead of any test mux, and would otherwise leave the PLL ports unconstrained.

The kit's scan flop (``SDFH``) checks ``SI`` against ``CLK`` with no condition on ``SE``, so
``scan_en`` = 0 leaves those checks in force in the rate modes. The mode SDCs keep them, and each
level meets them in its own sign-off. With the lanes timed flat in the top, the lockup latch after
each lane's ``pll_b`` synchronisers fails hold into a ring register's scan input by 51.4 ps at
``FULL`` fast, on four paths that never capture while ``SE`` is 0. The flat timing check and the
hand-off SDCs of ``FULL`` and ``REDUCED`` therefore apply ``set_disable_timing -from CLK -to SI``
to every ``SDFH`` cell, as a condition on ``SE`` would. ``SHIFT`` keeps the checks.

The implementation SDC holds nothing. ``scan_en`` and ``test_mode`` stay free, so that the shift
paths get hold repair, and both PLLs reach the core through the switch.

On-chip variation
=================

Every mode and the implementation SDC derate cells and nets by 5% early and late, on clock and
data paths. The top's histogram SRAMs (``fakeregfile_128x64``) have only a typical view, so their
cell delays are derated by 10% each way on top of that.

Port budgets
============

Port delays count from the mean clock arrival at the level's registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``). Before the clock tree is built they count from the clock edge. Every
input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded with 4 fF, in every mode. The
``-min`` delay of every budget is 0.

Top
---

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - ``-max`` delay
     - in ``FULL`` (ps)
     - left inside in ``FULL`` (ps)
   * - ``rd<k>_*``
     - in
     - core
     - 45%
     - 400.0
     - 488.9
   * - ``mo<k>_*``
     - out
     - core
     - 40%
     - 355.6
     - 533.3
   * - ``tg_frame_start``, ``tg_frame_end``
     - in
     - core
     - 50%
     - 444.4
     - 444.4
   * - ``tg_ratio``, ``tg_ratio_strobe``
     - out
     - core
     - 50%
     - 444.4
     - 444.4
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - ``ring_clk``
     - 5 ns
     - 5000
     - 5000
   * - ``ring_so``
     - out
     - ``ring_clk``
     - 5 ns
     - 5000
     - 5000

The core clock is ``pll_a`` in ``FULL`` and ``pll_b`` in ``REDUCED``, with the same fractions. The
readout budget leaves 488.9 ps inside the top in ``FULL``. Less 27 ps of uncertainty and about
22 ps of derate, about 440 ps remain for the south-edge buffer, the wire into the lane, the lane's
input path and setup.

Lane
----

The lane's budgets split each top path between the two levels. They are tighter than the top's
own in both directions.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - ``-max`` delay
     - in ``FULL`` (ps)
   * - ``rd_*``
     - in
     - core
     - 50%
     - 444.4
   * - ``th_*``
     - in
     - core
     - 50%
     - 444.4
   * - ``mo_*``, ``hb_*``
     - out
     - core
     - 50%
     - 444.4
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - ``ring_clk``
     - 5 ns
     - 5000
   * - ``ring_so``
     - out
     - ``ring_clk``
     - 5 ns
     - 5000

The readout split gives the lane 444.4 ps, less 27 ps of uncertainty, for its input path, and
leaves the top 44.4 ps of its 488.9 ps for the south-edge buffer and wire.

Every path between a lane and the top (``mo_``, ``hb_``, ``th_``) runs flop to flop. At 50% each
way the lane keeps 444.4 − 27 = 417.4 ps for its own part. The top's part is 444.4 − 150 = 294.4
ps, because the 150 ps margin of the path (27 ps of uncertainty, 100 ps of skew allowed between
top flops and lane port registers, and about 23 ps of derate) is charged to the top.

The rate modes differ only in the period. In picoseconds every ``FULL`` budget is tighter than its
``REDUCED`` twin, and both PLLs share the core tree behind the switch, so the implementation SDC
budgets the core ports against ``pll_a`` alone.

Shift
-----

In ``SHIFT`` every data port of both levels, scan or functional, has an input or output delay of
50% of ``scan_clk`` (5 ns), as the tester drives and strobes all pins against that clock.

Crossings and asynchronous inputs
=================================

Every crossing between clocks is bounded by a ``set_max_delay -ignore_clock_latency`` of one
period of the capturing clock, and its hold check is removed with ``set_false_path -hold``. The
clock groups keep these paths, so the bounds stay in force.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - bound (ps)
     - paths
   * - ``pll_a``
     - ``pll_b``
     - 1333.333
     - switch handshake, and at the top ``rate_sel`` from the ``FULL`` core
   * - ``pll_b``
     - ``pll_a``
     - 888.889
     - switch handshake, and at the top ``rate_sel`` from the ``REDUCED`` core
   * - ``ring_clk``
     - core clock
     - one core period
     - update and capture requests, ring registers copied after the update request or at a core
       reset, and at the top the released core reset
   * - ``ring_clk``
     - other PLL (top)
     - one period of that PLL
     - ``clk_sel`` on ``rate_sel`` while the core is in reset, and the released core reset into
       the switch's reset synchronisers of every level
   * - core clock
     - ``ring_clk``
     - 10000
     - acknowledges, status hold register loaded after the capture acknowledge
   * - port ``rate_sel`` (lane)
     - switch synchronisers
     - 888.889
     - the top's clock selection
   * - port ``core_rst_n``
     - reset synchronisers, and the ring segment's synchroniser of the core reset
     - 888.889
     - asynchronous core reset, at the top into its ring-clock release and through it the
       forced-low outputs
   * - port ``ring_rst_n``
     - ring reset synchroniser
     - 2000 (top), 1000 (lane)
     - asynchronous ring reset, bounded to a fifth of a ``ring_clk`` period so that the five
       segments see one release within one ring edge

In ``SHIFT`` both resets are bounded by 10000 ps, because every synchroniser runs on ``scan_clk``
there and ``test_mode`` holds the synchronised resets inactive.

The lane's ``rate_sel`` has no input delay in the rate modes and is bounded like a reset. In
``SHIFT`` it is timed against ``scan_clk`` like every other input.

The scan ports carry no function in the rate modes. ``scan_in`` is held at 0, since it reaches only
scan inputs that ``scan_en`` deselects. ``scan_out`` is bounded by one core period and has no
clock, because a chain may end on a ring or synchroniser flop.

The sign-off configurations list the same crossings with their schemes, and the scan insertion as
an inserted structure with ``scan_en`` and ``test_mode`` held at 0.

Lane views and the top
======================

``views.sdc`` creates all four clocks on the lane's ports and nothing else. With no case analysis
on the switch or on ``test_mode``, ``pll_a``, ``pll_b`` and ``scan_clk`` all reach the lane's core
registers, and ``ring_clk`` and ``scan_clk`` its ring, so the views carry arcs for every top mode.
It sets no driving cell, which ``write_timing_model`` would count into every arc.

At the top the lanes' own switches follow the top's ``rate_sel``, so every rate mode closes the
same branch in all five switches. Each top mode removes the lanes' arcs of the clock that the
lane core does not use.

.. list-table::
   :header-rows: 1

   * - mode
     - lane arcs removed
     - how
   * - ``FULL``
     - ``pll_b`` to every core port (``rd_``, ``th_``, ``mo_``, ``hb_``, ``scan_out``)
     - ``set_disable_timing`` on the lane's Liberty cell
   * - ``REDUCED``
     - ``pll_a`` to every core port
     - ``set_disable_timing`` on the lane's Liberty cell
   * - ``FULL``, ``REDUCED``
     - every ``scan_clk`` arc
     - ``scan_clk`` held at 0 at the top's port
   * - ``SHIFT``
     - every ``pll_a``, ``pll_b`` and ``ring_clk`` arc
     - those ports held at 0

The arcs of the deselected PLL into ``rate_sel`` and ``core_rst_n`` stay, because that PLL still
clocks the lane's switch branch and its reset synchroniser.

OpenSTA's ``check_setup`` lists a macro's inputs as unconstrained endpoints while one of its clock
pins is held constant, even where another clock pin times them. The sign-off's own check of
unconstrained endpoints takes those pins as timed.

Implementation constraints
==========================

``flow.sdc`` defines all four clocks. ``scan_clk`` is physically exclusive with the other three,
because it reaches a flop only through a test mux that ``test_mode`` has switched. The six pairs
of functional clocks carry the same bounds as the sign-off modes. Between the PLLs these bounds
also cover the core paths that both clocks share behind the switch, which never run together.
``scan_en`` and ``test_mode`` have an input delay of 50% of ``scan_clk``.

The flow reads ``flow.sdc`` again after clock tree synthesis, with ``::clock_tree_built`` set, so
that every port budget counts from the mean arrival of the built tree.
