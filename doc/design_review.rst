=============
Design review
=============

Each finding below is a concrete failing case from the reviews of the plan, and the plan was
changed as stated. The second review added cases S1 to S6. The last column names the test or
run that covers each finding.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lanes and top switched clocks in their own blanking windows, so a ring write between them ran the lanes on ``pll_b`` and the top on ``pll_a`` for a frame, and a switch just before ``rd_sof`` lost the first sets.
     - serious
     - One ``clk_sel`` in the top, sampled after the ratio strobe and driven on ``rate_sel`` to all five muxes. Frames start at least 60 ns after the strobe.
     - bench run ``test=clock_switch``; assertion on ``rate_sel`` in ``moorhen_hdr``; switch simulation on the synthesised netlists
   * - R2
     - Percentiles taken against the frame's pixel count missed the 98% mark when over 2% of the pixels were not binned.
     - serious
     - Marks taken from the binned count. A frame with no binned pixel takes no step.
     - bench run ``test=stats``
   * - R3
     - ``th_ratio`` in 6.6 wrapped 64x to 0 and was rounded apart from ``tg_ratio``.
     - serious
     - One 7.5 code, 32 to 2048, on both.
     - bench run ``test=merge`` (L = 0, 3 and 48)
   * - R4
     - The pass started a fixed time after ``tg_frame_end`` and met late bins.
     - serious
     - Lanes mark their last bin with ``hb_eof``. The pass waits for all four.
     - bench runs ``test=late_bins`` and ``test=workload``; figure ``ratio_latency_cycles``
   * - R5
     - The bank clear after a core reset met the first frame's bins.
     - serious
     - The clear owns the banks for 128 cycles. Bins count from the first frame after it.
     - bench run ``test=core_reset``
   * - R6
     - A synchronous reset could glitch the mux or leave it on a stopped PLL.
     - serious
     - Reset only closes branch enables, asynchronously through the ICG latch, then the requested branch opens.
     - switch simulation on the routed netlists of both levels (top ``top_backend_3``, lane ``lane_backend_3``), with 34 core resets across both switch directions and a stopped ``pll_b``; bench run ``test=core_reset_reduced`` with ``pll_b`` stopped
   * - R7
     - Ring values written during a core reset never reached the core.
     - serious
     - The end of every core reset counts as a ring update.
     - bench run ``test=core_reset``
   * - R8
     - Synchroniser flops ahead of the mux had no path to ``scan_clk``.
     - serious
     - They are clocked through their own test muxes. Only reset synchronisers stay out of the chains.
     - scan shift simulation through the 8 chains of the routed lane and the 40 chains of the routed top; sign-off constrained check in ``SHIFT``
   * - R9
     - Case analysis that held an ICG enable at 1 left every register unclocked in OpenSTA.
     - serious
     - Only the deselected branch's enable is held at 0. The flow SDC leaves ``scan_en`` and ``test_mode`` free.
     - ``signoff run --early`` on both levels in CI
   * - R10
     - Lane views written from one mode's SDC had arcs on ``pll_a`` only.
     - serious
     - Views come from an SDC in which all three clocks reach the lane registers.
     - the routed lane's views hold 432, 432 and 444 arcs on ``pll_a``, ``pll_b`` and ``scan_clk`` in each corner (``lane_backend_3``); the top's sign-off times the lanes in all three modes (``top_backend_3``)
   * - R11
     - A mesh ending on M7 dropped about 3% in the top alone.
     - serious
     - Mesh to M9 with sources under the bumps.
     - sign-off ir check with a source on the M9 straps under each bump: the lane drops 0.45% (``lane_signoff_2``), the top 1.65% on VDD and 1.996% on VSS against its 2% share, with the lanes' current counted (``top_signoff_4``), after 5.97% in ``top_eco`` led to a grid sized from a drop budget
   * - R12
     - Ungated port registers sat 45 to 70 ps before the gated core registers.
     - serious
     - Port registers are ungated and their leaves aligned within 35 ps of the mean.
     - sign-off clocks check on the routed lane (port registers within 16.8 ps of the mean, ``lane_signoff_2``); skew script (lane port registers within 16.8 ps; top port registers within 36.9 ps of the mean in ``top_signoff_4``)
   * - R13
     - Synchroniser flops ahead of the mux broke the 80 ps skew target by design.
     - serious
     - Skew targets apply behind the mux. The synchronisers are reported apart.
     - skew script, which reports the synchronisers apart (lane skew 35.3 ps behind the mux; top 76.7 ps on the designed trunks, ``top_backend_4``)
   * - R14
     - At 8 bits the weight stopped at 255/256 and leaked the long set into a saturated pixel.
     - minor
     - The weight runs from 0 to exactly 1.0.
     - bench run ``test=merge``
   * - R15
     - A capture could read ``L`` half way through a step.
     - minor
     - Capture is a handshake through a hold register.
     - bench run ``test=ring``; sign-off crossings check
   * - R16
     - ``scan_out`` was unconstrained.
     - minor
     - 50% of ``scan_clk`` each way in ``SHIFT``, a commented false path in the rate modes.
     - ``signoff run --early``
   * - R17
     - A 50 ps boundary margin did not cover uncertainty, skew and derate.
     - minor
     - The partition budgets leave 150 ps.
     - flat timing script on both routed levels: every path between the levels met, 14.4 ps of hold and 135.6 ps of setup at worst (``top_backend_4``)
   * - R18
     - Upright banks overfilled a 10 um channel.
     - minor
     - Superseded by S6: banks upright in facing pairs with the bank logic between them.
     - floorplan check in CI; sign-off hold at the fast corner of the routed top, +4.9 ps at worst (``top_signoff_4``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset in ``REDUCED`` restarted every mux on ``pll_a`` while the readout ran at 750 MHz, and never restarted if ``pll_a`` was stopped.
     - serious
     - During a core reset each mux requests the PLL named by the ring's ``clk_sel``. A ring reset alone keeps the running selection.
     - bench run ``test=core_reset_reduced``
   * - S2
     - A scene that saturated both exposures was not binned, so the ratio stayed at 1x for ever.
     - serious
     - Sets saturated in both exposures count in bin 255 of both histograms, and bin 255 steps ``L`` up.
     - bench run ``test=ring``
   * - S3
     - ``mo<k>_valid`` and the strobe froze high during a core reset because the core clock stops.
     - serious
     - They are gated by the core domain's asynchronously asserted reset at the top's ports.
     - bench run ``test=core_reset``
   * - S4
     - After a core reset the lanes scaled by 1x while the sensor still integrated at the old ratio, without a flag.
     - serious
     - Sets are flagged invalid until thresholds after the first strobe are taken. The next frame end strobes the step from ``L = 0``.
     - bench run ``test=core_reset``
   * - S5
     - The loop compared merged statistics that do not change with the ratio, so ``L`` ran to a limit.
     - serious
     - The long exposure is fixed. ``P - L`` and ``M - L`` are compared with the ring targets.
     - bench run ``test=scene``
   * - S6
     - SRAMs turned by 90 degrees cannot be built in a FinFET process, and an abstract-only check would not see it.
     - serious
     - SRAMs upright (R0 or MY) from the first floorplan, in facing pairs over each lane with the bank logic in the channel between them.
     - floorplan check in CI (macro orientation)

Review of release 1.0 as handed off
===================================

Release 1.0 was read as a hand-off, and ``make signoff`` was run once from a clean checkout into an
empty build folder. It did not pass. Release 1.0.1 changes no RTL. H7 to H9 were found in
the comparison of the release's build with builds from other checkouts, and H10 in the sign-off
of their fix. Release 1.0.2 built their fixes from a clean checkout and signed them off
(``runs/release_1_0_2.rst``); H8 is only partly fixed and stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - ``top-place`` asked the flow for ``3_place.odb`` only, so ``3_place.sdc``, which the flow
       makes on request, never existed in an empty build folder and the drop estimate stopped
       (``STA-0340``), with every step that needs the placed top.
     - serious
     - Both levels' placement targets ask for ``3_place.sdc``, and the drop estimate is a file
       target of the placed database.
     - run ``release_1_0_1`` (``make signoff`` from an empty build folder)
   * - H2
     - The stamp check touched kept results in name order, so ``clock_period.txt``, a
       prerequisite of synthesis, could come out newer than the synthesis results, and make
       rebuilt a signed-off lane from synthesis. The ECO variant and views were kept while their
       files existed, also on a rebuilt base.
     - serious
     - Kept results get strictly increasing dates in flow order. The ECO variant, views and clock
       report are file targets of their base.
     - ``tests/check_rebuild_idle.sh`` (``make check-rebuild`` in ``make signoff``), which listed
       every stage from synthesis on with the old stamp script
   * - H3
     - The top that make built failed sign-off's clock slew (82.1 ps at TT on six
       ``u_stats/read_q`` clock pins). ``top_backend_4`` had been placed before the clock
       routing layers were set and was not what its scripts build. Its slew passed by chance.
     - serious
     - Register nets of the tree cut to a span of 24 um, registers on branch nets given a leaf,
       and the core's clock gate placed beside the mux.
     - sign-off ``clocks`` and ``clock_targets.py`` in run ``release_1_0_1``, and
       ``runs/top_clock_leaves.rst``
   * - H4
     - ``doc/verification.rst`` held one fragment of a table about 130,000 times (40 MB).
     - minor
     - Document restored. Every document is built with docutils in CI, warnings as errors.
     - ``make docs`` in CI, with ``tests/check_docs_bad_table.sh``
   * - H5
     - The clock-mux handshake had one property, and a handshake fault (``~enable_b`` stuck at 1)
       survived the mutant run.
     - serious
     - Properties of the switch and its handshake, proved on the unit that holds the switch.
       Sign-off refuses a ``bind`` in its testbench, so an own run of the testbench binds them
       into all five switches.
     - ``make formal`` and ``make sim-properties`` (both in CI), with eight planted faults
   * - H6
     - Flat timing met hold only with the scan-input checks disabled in the rate modes, which
       neither the integration notes nor the hand-off SDCs said.
     - minor
     - The hand-off SDCs of ``FULL`` and ``REDUCED`` carry the disable with its reason, and the
       integration notes and constraints say so.
     - ``make handoff``, and ``flat_timing.py``
   * - H7
     - The top's power grid depended on the checkout path of the lane views: the M7 strap that
       the grid generator added in the channel between ``u_lane0`` and ``u_lane1`` stood at
       x = 109.136 um for one path and 108.816 um for another, with equal inputs, and the top then
       differed from placement on.
     - serious
     - An M7 pair in each of the three lane channels at the lane pitch, so that the generator
       adds none there. Both builds with it (``top_backend_6`` and ``grid_fix_clean``, from two
       checkout paths) gave equal results at every stage but global route (H8). It was taken
       out while the top missed sign-off's port skew (H9), and is back on main with the fixes
       of H8 to H10 (615e208). Release 1.0.2 built it from a clean checkout, with the same layout as
       ``top_backend_7`` from another checkout path at every stage.
     - stage hashes and sign-off of ``grid_fix_clean`` in ``runs/top_power_grid_repeat.rst``;
       the DEF and stage comparison in ``runs/release_1_0_2.rst``
   * - H8
     - At eight threads the global route stage of the top writes a different database from one
       tree database in every run: the lists of instance pins that share a pin access point hold
       a pin once more or less. Placement, guides and chosen access points are equal.
     - minor
     - The stage's pin access step runs in one thread, the rest at eight (``hdr_grt_setup.tcl``,
       f2c08c1), for about 14 minutes more. Two runs side by side from one tree database then
       wrote the same database, and so did a clean build of 6dd47be. In release 1.0.2, from the
       same tree database, the stage still wrote another database (209 bytes apart; DEF and route
       guides equal), and every later database differed with it while the layout stayed equal. Two
       more runs with a database after each step of the route agreed at every step and wrote
       ``top_backend_7``'s database, so the step that still depends on the threads is not found.
       Open.
     - three runs at eight threads and two at one thread from one tree database, and
       ``grt_h1`` and ``grt_h2`` with the hook, in ``runs/top_power_grid_repeat.rst``; stage
       hashes of ``release_1_0_2`` against ``top_backend_7`` in ``runs/release_1_0_2.rst``
   * - H9
     - The leaf spread rule of the tree counts the tree builder's dummy loads (``clkload*``) as
       branches, so registers on a leaf net with a dummy load get a leaf buffer of their own and
       hang one buffer (about 26 ps) below their neighbours. In ``grid_fix_clean`` 6 of 341 port
       registers ended 45.2 ps from their mean (limit 44.4 ps).
     - serious
     - The rule no longer counts an input whose output drives nothing as a branch
       (``hdr_cts_repair.tcl``, 615e208). The trial with it left one branch net of 28, and its
       full sign-off passed ``clocks`` with 23.2 ps of port skew (``fix_trial_signoff``).
     - sign-off ``clocks`` (``port_skew``) in ``grid_fix_clean`` and ``fix_trial_signoff``, in
       ``runs/top_power_grid_repeat.rst``, and in ``release_1_0_2`` (27.8 ps)
   * - H10
     - The grid generator cuts the top's M5 straps inside each SRAM's halo, so rows that end
       beside an SRAM were fed along their rails from a strap up to 5 um away. With the fixes of
       H7 and H9, a clock buffer cluster at the row end west of ``u_bank_amp1`` reached 14.3 mV
       on ``VSS``, and sign-off's drop failed at 2.049% (limit 2%); release 1.0.1 passed there
       with 1.938%.
     - serious
     - Each row end with no M5 strap within 1.5 um gets an M5 pair of its own, 0.15 um outside
       the halo (``hdr_pdn.tcl``, 6dd47be): eleven of sixteen.
     - sign-off ``ir`` in ``fix_trial_signoff`` and ``top_signoff_7``, in
       ``runs/top_power_grid_repeat.rst``, and in ``release_1_0_2`` (1.608%)
