======================================
Top power grid from two checkout paths
======================================

Each stage of the flow logs a hash of the database that it writes. The release run
(``release_1_0_1``, a clean clone at ``/work/release``) and the scratch build ``top_backend_5``
(scripts of the same content, run from ``/work/main``) were compared stage by stage. Both
levels' synthesis and the lane's whole flow, through its hold ECO and views, gave the same
databases. The lane was therefore built twice from scratch, from two checkout paths, with equal
hashes at every stage. The top's databases agree up to the tap cells and part from the power
grid on:

.. list-table::
   :header-rows: 1

   * - stage
     - ``top_backend_5``
     - ``release_1_0_1``
   * - ``1_synth``
     - ``3ce63eef``
     - ``3ce63eef``
   * - ``2_3_floorplan_tapcell``
     - ``a8583251``
     - ``a8583251``
   * - ``2_4_floorplan_pdn``
     - ``f11c1095``
     - ``f687eb1b``

The two grids differ in one place. The M7 strap that the grid generator adds in the 6 um channel
between ``u_lane0`` and ``u_lane1``, where the top's own M7 pitch leaves no strap, stands at
x = 109.136 um in one and 108.816 um in the other, and the M6 straps in that channel start
0.32 um apart. The straps that it adds in the other two lane channels and over the SRAM row are
the same in both.

The power grid stage was then run again from the release's ``2_3_floorplan_tapcell.odb``:

.. list-table::
   :header-rows: 1

   * - runs
     - path of the lane views
     - ``2_4_floorplan_pdn``
   * - four, in four folders
     - ``/work/main/build/...``
     - ``f11c1095`` each
   * - one, with the checkout's scripts
     - ``/work/release/build/...``
     - ``f687eb1b``
   * - one, with the other checkout's scripts
     - ``/work/release/build/...``
     - ``f687eb1b``

The result repeats for one path of the lane views and changes with that path, while the
content of every input is equal. The path string itself is read by nothing in the grid, which
points to an order of equal candidates inside the generator, although that was not traced in its
code. Placement and every later stage follow from it. The tree stage, by
contrast, gave the same database twice from one placed database in two folders
(``runs/top_clock_leaves.rst``).

The top that make builds is therefore the same for every build from one checkout path, but not
across paths. Both builds were routed and signed off: ``release_1_0_1`` from the clean clone, and
``top_backend_5`` from the working checkout, whose sign-off (``top_signoff_5``, not recorded in
``runs/signoff.csv``) ended in SIGNOFF PASS with 30 checks, setup +10.1 ps at SS in ``FULL``, hold
+10.3 ps at FF, 30.8 ps of clock slew at TT and a drop of 1.94%. The cause was not removed in release 1.0.1.

A trial of a fix, run on the power grid stage only, gave the top's grid its own M7 straps at the
lane pitch over the three lane channels, in a second strap line of the top grid:

.. code-block:: text

   add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 104.928 -offset 107.4 \
     -number_of_straps 3

The straps then stand at x = 109.120, 214.048 and 318.976 um (and their pairs at 108.480, 213.408
and 318.336 um) over the whole height, the generator adds none in those channels, and the power
grid stage gave the same database (``10d6b8f1``) from both paths of the lane views.

The fix, built from two paths
=============================

The strap line was taken into ``flow/scripts/hdr_pdn.tcl`` (commit 5d4ab86), and the top was built
twice from it at eight threads a stage:

- ``top_backend_6``: ``make top-route`` in the working checkout at ``/work/main``. Its lane
  folder was a copy of the lane folder of ``release_1_0_1``, whose databases, netlist and views
  are byte for byte those of release 1.0, so the make rebuilt only the top, from its floorplan.
- ``grid_fix_clean``: ``make signoff`` and then ``make handoff`` in a clean clone of 5d4ab86 at
  ``/work/rel102`` into an empty build folder, which built the lane and the top from nothing
  (start 2026-12-26T20:27:43Z, ``make signoff`` ended 2026-12-27T00:16:57Z).

The lane of ``grid_fix_clean``, from a third checkout path, gave the same hash as that of
``release_1_0_1`` at every stage, and the same final database, netlist, DEF, abstract and three
timing views of its hold ECO. The top's stage hashes:

.. list-table::
   :header-rows: 1

   * - stage
     - ``top_backend_6``
     - ``grid_fix_clean``
   * - ``1_synth``
     - ``3ce63eef``
     - ``3ce63eef``
   * - ``2_1_floorplan``, ``2_2_floorplan_macro``, ``2_3_floorplan_tapcell``
     - ``eb8cb635``, ``4a8a3aaa``, ``a8583251``
     - equal
   * - ``2_4_floorplan_pdn``
     - ``10d6b8f1``
     - ``10d6b8f1``
   * - ``3_1`` to ``3_5`` (placement)
     - ``a019be9e``, ``ac954edd``, ``d9df1511``, ``85d647b1``, ``f7eac878``
     - equal
   * - ``4_1_cts``
     - ``5fd8ad6b``
     - ``5fd8ad6b``
   * - ``5_1_grt``
     - ``884b402a``
     - ``b3302690``
   * - ``5_2_route``
     - ``bf7ca320``
     - ``bf7ca320``
   * - ``5_3_fillcell``, ``6_1_fill``
     - ``e8d84806``
     - ``e8d84806``

The results of the hold ECO (variant ``eco``) were compared as files: ``6_final.odb``,
``6_1_fill.odb``, ``6_final.v`` and ``6_final.def`` are byte for byte equal; ``6_final.spef``
differs only in its ``*DATE`` line; ``6_final.gds`` differs in 1,230 bytes of record dates,
and KLayout's layout compare found the two layouts equal (205 cells each).

The global route stage
----------------------

The one stage that differs, ``5_1_grt``, was looked at in both databases. The DEF written from
each, every route guide, and the preferred pin access point of every instance pin are equal. The
two files part in the lists that the database keeps, for each pin access point, of the instance
pins that use it: in one, the input of ``u_output/place2822`` (a ``BUFx5_ASAP7_75t_L``) stands
four times in such a list, and in the other five times, with similar cases elsewhere.
The detailed router builds its own pin access data, and from both databases it wrote the same
``5_2_route`` database.

The stage was then run again from the tree database of ``top_backend_6``, in scratch folders of
the working checkout:

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - ``5_1_grt``
     - time
   * - ``top_backend_6``
     - 8
     - ``884b402a``
     - 7 min 30 s
   * - ``grid_fix_clean``, other path
     - 8
     - ``b3302690``
     - 6 min 43 s
   * - ``grt_a``, same path as ``top_backend_6``
     - 8
     - ``6463dcbb``
     - 7 min 33 s
   * - ``grt_b`` and ``grt_c``
     - 1
     - ``10ec8956`` each
     - 21 min 44 s and 21 min 56 s

At eight threads the stage gave a new database in each run, also from one path; at one thread it
repeated. The difference follows the order of the threads that fill the pin access lists, not the
checkout path. It does not reach the routed design: the detailed router gave the same database
from two of these, and every later result is equal. No change to the flow is made for it; a
single-thread pin access step in this stage would make it repeat, at a cost that was not
measured on the stage alone.

Sign-off of the build with the channel straps
---------------------------------------------

In ``grid_fix_clean``, ``make signoff`` ran every step and failed on one: the top's sign-off
ended in ``SIGNOFF FAIL moorhen_hdr (not signed off): 28 passed; failed: clocks``. The lane
signed off as before (27 checks, the same databases as release 1.0.1), and every own check
passed: the handshake proofs, the bound properties, four-state, switch and scan simulations,
clock targets, size targets, flat timing and the rebuild check. ``make handoff`` then passed.
The failing item:

.. code-block:: text

   FAIL  clocks       20 of 21 items passed, 606 s
           fail port_skew/FULL/SS/pll_a: 0.045243 ns (at most 0.044444),
           u_output/phase_q[72]$_DFF_P_/CLK at 0.4619, mean 0.4166; 6 of 341 port registers over

Its other figures against release 1.0.1:

.. list-table::
   :header-rows: 1

   * - top figure
     - ``release_1_0_1``
     - ``grid_fix_clean``
   * - setup WNS ``FULL`` SS / TT / FF
     - +16.8 / +124.5 / +169.7 ps
     - +4.9 / +147.9 / +199.7 ps
   * - hold WNS SS / TT / FF, every mode
     - +23.3 / +20.2 / +10.7 ps
     - +30.8 / +22.6 / +11.1 ps
   * - port registers from their mean, ``FULL`` SS (limit 44.4 ps)
     - 33.9 ps (``u_output/phase_q[77]``)
     - 45.2 ps (``u_output/phase_q[72]``)
   * - clock slew at TT (limit 60 ps)
     - 29.8 ps
     - 30.7 ps
   * - static drop, worse rail (share 2%)
     - 1.938%
     - 1.965%
   * - placed cells, wire length
     - 20,975, 210,557 um
     - 21,021, 210,284 um

The late port registers hang one buffer lower than their neighbours. The path of the worst runs
``clkbuf_leaf_30_core_trunk0_leaf1_net3206`` (``BUFx8``, 466.4 ps) and then
``leaf_split_buffer48`` (``BUFx8``, 26.1 ps more) to the register. The leaf net of
``clkbuf_leaf_30`` drives registers and ``clkload17``, a dummy load that the tree builder adds
for balance and whose output drives nothing. The leaf spread rule of ``hdr_cts_repair.tcl``
counts every other input on a register net as a branch, so it took that net for a branch net
and hung all its registers on leaf buffers of their own, one level below the leaves
(``runs/top_clock_leaves.rst``). In this build 82 of the 338 registers of ``u_output`` stand
behind such buffers, and 28 register nets were treated as branch nets. Which nets carry a
dummy load follows the placement, so the same rule passed in ``release_1_0_1`` and missed here.

The strap line was therefore taken out again (commit 1ef8d35). The flow on main builds the top
of ``release_1_0_1`` from that checkout path, and the top's dependence on the path stays open.

A trial of the next fix
-----------------------

A scratch copy of the scripts with the straps and with dummy loads no longer counted as
branches (an input whose output net has no other pin) built the tree again from the placed
database of ``grid_fix_clean``. Only one register net was then treated as a branch net, 22
leaf nets were split and 43 leaf buffers added (28, 16 and 70 before). Clock arrivals at the
slow corner in ``FULL`` on the tree database, with placement parasitics and the same
measurement script for both:

.. list-table::
   :header-rows: 1

   * - tree database
     - mean of 2,864 registers
     - latest register
     - latest ``u_output`` register
   * - ``grid_fix_clean``
     - 448.3 ps
     - 489.2 ps
     - 474.7 ps (``phase_q[72]``)
   * - trial
     - 449.7 ps
     - 471.3 ps
     - 468.9 ps (``flags_q[3]``)

The same measurement on the routed ``grid_fix_clean`` gave 495.0 ps for ``phase_q[72]`` against
a mean of 447.1 ps, so routing widened the spread by about 20 ps there. The trial's setup slack
after the tree stage was -7.1 ps, against +6.1 ps in ``grid_fix_clean``, before the repair at
global route. Its global route stage (scratch, eight threads) ended with no overflow, setup
+1.5 ps and hold +15.0 ps after repair, against +3.0 and +15.0 ps in ``grid_fix_clean``, with 609
hold buffers against 379. Before that repair the worst setup path ran into
``u_output/phase_q[62]`` at -24.2 ps, against -22.7 ps into ``u_output/phase_q[75]``.

The trial was then routed and taken through the flow's final report and GDS in its scratch
folder, without the hold ECO, and sign-off's clock check alone was run on that routed database
(``signoff run signoff/moorhen_hdr.toml --only clocks``, from a scratch checkout of the trial
scripts whose ``eco`` results folder pointed at the routed base):

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 286 s
   port_skew/FULL/SS/pll_a 0.023005 ns (at most 0.044444), u_output/phase_q[71]$_DFF_P_/CLK at
     0.4386, mean 0.4156; 0 of 341 port registers over
   slew/FULL/TT 29.714 ps (at most 60), u_bank_amb3/forward_data_q[31]$_DFF_P_/CLK

Port skew fell from 45.2 to 23.0 ps in ``FULL`` at SS. No other sign-off check was run on it:
it has no hold ECO, setup and hold were not judged, and it is not on main. With the straps and
this rule together, the top has still to be built by make, signed off in full and released.

The fixes on main
-----------------

The straps went back into ``hdr_pdn.tcl`` and the rule that no longer counts dummy loads as
branches into ``hdr_cts_repair.tcl`` (commit 615e208). For H8, the top's global route stage now
runs its pin access step in one thread and the rest of the stage at eight
(``hdr_grt_setup.tcl``, a ``PRE_GLOBAL_ROUTE_TCL`` that wraps the flow's ``pin_access`` call;
commit f2c08c1). The stage was run twice side by side from the trial's tree database, in two
scratch folders:

.. code-block:: text

   run             threads (pin access / rest)   time     5_1_grt database
   leaf_trial_grt  8 / 8                          370 s    a8381f56
   grt_h1          1 / 8                          1238 s   a8381f56
   grt_h2          1 / 8                          1268 s   a8381f56

The route guides of all three are equal. The eight-thread run happened to give the same
database this time; three earlier eight-thread runs from one tree database had given three. The
single-thread step costs about 14 minutes of the top's build. Two runs are evidence of
repeatability, not a proof of it.

Full sign-off of the trial
--------------------------

The trial's routed database then went through the top's hold ECO and the flow's final report
and GDS stages (``hdr_eco.tcl``, variant ``eco``, in the scratch folder: 7 hold buffers), and
the top's whole sign-off was run on it (``signoff run signoff/moorhen_hdr.toml``, from a scratch
checkout of main at f2c08c1 whose ``eco`` results folder pointed at the trial; run
``fix_trial_signoff``, not recorded in ``runs/signoff.csv``):

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 624 s
           fail drop/VSS: 2.0486 % (at most 2), 14.3 mV at clkbuf_2_1__f_core_trunk0_leaf1_net3206 (146.502, 74.52)
   SIGNOFF FAIL moorhen_hdr (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Every other check passed: setup +24.1 ps (``FULL`` SS), hold +4.7 ps (``REDUCED`` FF), port
skew 23.2 ps against 44.4, clock slew 29.0 ps at TT, ``VDD`` drop 1.558%, 20,966 cells,
210,471 um of wire, DRC and LVS clean. ``grid_fix_clean`` had its worst ``VSS`` point at the same
buffer with 13.8 mV (1.965%), and release 1.0.1 passed at 1.938%.

The drop there is local. Over the 30 cell pins within 1 um of the worst point the mean is
10.4 mV, and within 10 um 7.9 mV. The point is a row end 1.15 um west of ``u_bank_amp1``, where
the tree's core trunk repeater (``BUFx16f``) and two ``BUFx12`` of the tree stand together. The
grid generator cuts the top's M5 straps inside the SRAM halo (the strap at x = 147.516 um ends
at y = 63.7 um, below the SRAM), so these rails were fed only from the strap at x = 142.14 um,
4.7 um away; at about 28 ohm/um for M1 and M2 together, some 50 uA over that length gives the
6 mV. Eleven of the sixteen row ends beside the SRAMs had no strap within 1.5 um. The fix gives
each of them an M5 pair 0.15 um outside the halo (commit 6dd47be); a pair placed 0.05 um outside
was cut by the generator as well on ``VDD``. A floorplan stage with it was checked in a scratch
folder: all eleven pairs run the full height beside the SRAMs, and the top's M6 straps reach
them.

The top with all fixes
----------------------

``make top-route`` then built the top from main at 71668e0 in the working checkout, on a copy of
release 1.0.1's lane (run ``top_backend_7``, eight threads, beside the clean release run below
and CI). The tree came out as in the trial (22 leaf nets split, one branch net, 43 leaf buffers);
global route ended with no overflow, setup +0.4 ps and hold +15.0 ps after repair, with 764 hold
buffers; detailed route and the hold ECO (one buffer) ended with no violations.

A clean clone of 6dd47be at ``/work/rel1_0_2``, with ``build/`` linked to a new, empty folder,
ran ``make signoff`` at the same time (started 2026-12-27T03:39:32Z). Its top stage hashes,
read from the flow's logs while its detailed route was running, equal those of
``top_backend_7`` at every stage up to and including global route:

.. code-block:: text

   stage               top_backend_7          clean clone
   2_4_floorplan_pdn   50f9394b2e240b50dfab   50f9394b2e240b50dfab
   3_5_place_dp        d78951e5c36f35efdcd9   d78951e5c36f35efdcd9
   4_1_cts             ff4ffed763c21d489605   ff4ffed763c21d489605
   5_1_grt             105ad51ccb1cfabd9be7   105ad51ccb1cfabd9be7

(every stage from ``1_synth`` on agrees; the table shows a few). The two builds ran from
different checkout paths, so the power grid no longer depends on the path, and global route
repeated with its pin access in one thread.

That clean clone's run (``rel1_0_2_partial``) was ended at 08:01Z during the top's hold ECO and
was not resumed, so it is no release. By then its base flow had finished, and the later stages
equal ``top_backend_7``'s too:

.. code-block:: text

   stage               top_backend_7          clean clone
   5_2_route           1c634ae8cde8dd13ae12   1c634ae8cde8dd13ae12
   5_3_fillcell        3b7cf3adcb93c99822cb   3b7cf3adcb93c99822cb
   6_1_fill            3b7cf3adcb93c99822cb   3b7cf3adcb93c99822cb

Two builds of the top from one placed database (equal ``3_5_place_dp``) thus gave equal
databases at every stage of the flow's base variant, detailed route included. The hold ECO
variant of the clean build was not reached.

The top's sign-off on ``top_backend_7`` (``signoff run signoff/moorhen_hdr.toml``, run
``top_signoff_7a``) passed every check of the design and failed two that compare levels:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 732 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail moorhen_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 67.943, recorded as 100.53 (within 2.01)
   SIGNOFF FAIL moorhen_hdr (not signed off): 28 passed; failed: levels, record

The working folder's lane sign-off report was from an older run, whose GDS differs from the copy
of release 1.0.1's lane in its record dates only, so no lane run had judged that GDS and the
lanes' power was not counted (4 x 8.1 mW). The clean release's lane had by then signed off
(SIGNOFF PASS), with the same LEF and Liberty views byte for byte. Its GDS and sign-off report
were copied into the working folder, and the top's sign-off was run again (``top_signoff_7``):
it ended in ``SIGNOFF PASS moorhen_hdr: 30 passed; not applicable: frozen, antenna, rebuilt,
faults``, with the same timing and clock figures as ``top_signoff_7a``, 100.46 mW of power at
TT (estimate), and a higher drop, since the lanes' current now counts: ``VSS`` 1.608% and ``VDD``
1.400%, against 1.417% and 1.294% without it in ``top_signoff_7a``.
This is the top of main, signed off from make's build in the working checkout; it is not a
release, since that folder was not built from empty and its lane files were copied in.

.. list-table::
   :header-rows: 1

   * - top figure
     - ``release_1_0_1``
     - ``fix_trial_signoff``
     - ``top_signoff_7``
   * - setup WNS ``FULL`` SS / TT / FF
     - +16.8 / +124.5 / +169.7 ps
     - +24.1 / +139.0 / +187.8 ps
     - +25.6 / +133.4 / +182.5 ps
   * - hold WNS, worst mode and corner
     - +10.7 ps
     - +4.7 ps
     - +8.7 ps
   * - port registers from their mean, ``FULL`` SS (limit 44.4 ps)
     - 33.9 ps
     - 23.2 ps
     - 27.8 ps
   * - clock slew at TT (limit 60 ps)
     - 29.8 ps
     - 29.0 ps
     - 29.4 ps
   * - static drop ``VSS`` / ``VDD`` (share 2%)
     - 1.938% / 1.57%
     - 2.049% / 1.558%
     - 1.608% / 1.400%
   * - placed cells, wire length
     - 20,975, 210,557 um
     - 20,966, 210,471 um
     - 21,121, 211,454 um

The worst ``VSS`` point is now an SRAM clock buffer at 11.3 mV, and the row end west of
``u_bank_amp1`` no longer stands out. Setup and hold rest on the SRAM's typical model with a 10%
derate, so those figures are estimates.

The clean release
-----------------

A clean clone of b185209 (main with all four fixes and the stamp-input fix) then ran
``make signoff`` and ``make handoff`` into an empty build folder, untouched, as release 1.0.2
(``runs/release_1_0_2.rst``). Both levels ended in SIGNOFF PASS, with the top's figures equal
to ``top_signoff_7``'s. Its top layout equals ``top_backend_7``'s at every stage, but its
``5_1_grt`` database differs from ``top_backend_7``'s (and from the clean build of 6dd47be's)
although the tree databases are equal, so the global route stage does not yet repeat in every
run (review item H8).
