===============================
Moorhen-HDR implementation plan
===============================

Moorhen-HDR is built with OpenROAD-flow-scripts on the ASAP7 kit as two levels. The lane
partition ``moorhen_lane`` is hardened once and placed four times in a row at the top
``moorhen_hdr``, with the eight histogram SRAMs in a second row over the lanes. Each level has its
settings in ``flow/<level>/config.mk``, grouped by stage of the flow, and its floorplan, scan, pin
and power-grid steps are hook scripts in ``flow/scripts`` that find cells, ports and macros by
query. The figures below are those of the placed design with ``BLEND_BITS`` at 10.

Flow settings
=============

Both levels share these settings, except where a row names one level.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - setting
     - value
     - reason
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every module keeps its name, the smallest too, and so do the flops
   * - ``CORNER``
     - ``WC``
     - synthesis maps against the slow libraries
   * - ``SYNTH_ARGS``, ``ADDER_MAP_FILE``
     - ``-noabc``, empty
     - the stock adder map and the first ABC pass give slow multipliers on ASAP7
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - LVT first, so flops, ties and clock buffers are LVT
   * - ``SYNTH_SLANG_ARGS``
     - ``--no-implicit-memories``
     - unpacked pipeline arrays are registers, never memories
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4*``
     - ``DFFHQx4`` has no scan twin. The platform overwrites the variable, so it is set with
       ``override``
   * - ``CORNERS``
     - ``slow fast``, with the ``WC`` and ``BC`` library lists
     - placement and repair see both corners
   * - ``GPL_TIMING_DRIVEN``
     - 1
     - global placement weights the critical nets
   * - ``PLACE_DENSITY_LB_ADDON`` (lane), ``PLACE_DENSITY`` (top)
     - 0.08, 0.60
     - the lane adds 8% of its free space to the lowest density. The top is mostly free area,
       and a uniform spread would pull the stats engine apart

Two steps prepare the netlist when the floorplan starts (``netlist_prepare.tcl``). The branch
gates and the OR of each glitch-free switch are set dont_touch. The test muxes and the pipeline
clock gates stay free, because they load ``test_mode`` and ``scan_en``, which must be buffered
across the die. Synthesis maps 23% of the lane's cells to SLVT (4,442 of 19,656), and repair adds
more in later stages against a limit of 32%. Every SLVT cell therefore starts as its LVT twin, and
the floorplan's setup repair swaps back only where timing needs it. At placement the lane holds no
SLVT cell.

Lane
====

Outline
-------

The outline is 2:1 wide at 62% starting utilization of the synthesised cell area.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesised cells
     - 19,656 cells, 2,903.8 um\ :sup:`2`
   * - core area at 62%
     - 2,903.8 / 0.62 = 4,683.5 um\ :sup:`2`
   * - core, on the 0.27 um rows and 0.054 um sites
     - 96.768 x 48.330 um (4,676.8 um\ :sup:`2`, 62.1%)
   * - margin, die edge to core
     - 1.08 um (four rows)
   * - die
     - 98.943 x 50.552 um
   * - placed cells, taps excluded
     - 19,542 cells, 3,177.5 um\ :sup:`2` (67.9% of the core)
   * - taps and end caps
     - 629

The scan flops add 0.073 um\ :sup:`2` each over the plain flops (281 um\ :sup:`2` for 3,860
flops), which accounts for most of the rise from 62% to 68%. The lane holds no macro and routes on
M2 to M6.

Pins
----

Readout enters on the south edge and everything that the top reads or drives leaves on the north
edge. Each phase keeps its own column of the lane, from its ``rd_`` bits to its ``mo_phase`` bits.
The ``hb_`` pins sit on either side of the centre, under the channel between the lane's two banks
at the top. Every pin is on M5, 0.024 um wide and 0.192 um long, centred on an M5 track
(``lane_pins.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - edge
     - ports, west to east
     - placement
   * - south
     - phase 0 (``rd_long`` and ``rd_short`` bits 11:0, interleaved), phase 1, ``rd_valid``,
       ``rd_sof``, ``rd_eof``, ``rd_sol``, ``rd_eol``, ``rd_bad``, phase 2, phase 3
     - evenly spread, 2 um clear of each corner
   * - north, west flank
     - ``mo_phase[35:0]``, ``mo_valid``, ``mo_sof``, ``mo_eof``, ``mo_sol``, ``mo_eol``
     - evenly spread
   * - north, centre
     - ``hb_valid``, ``hb_amp_bin``, ``th_ratio``, ``th_lo``, ``scan_in``, ``ring_si``,
       ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_rst_n``, ``core_rst_n``
     - 0.192 um apart (four tracks)
   * - north, centre
     - ``pll_a``, ``pll_b``, ``scan_clk``, ``ring_clk``
     - 0.96 um apart, centred on the edge
   * - north, centre
     - ``test_mode``, ``scan_en``, ``rate_sel``, ``ring_so``, ``scan_out``, ``th_valid``,
       ``th_hi``, ``th_recip``, ``hb_eof``, ``hb_amb_bin``
     - 0.192 um apart
   * - north, east flank
     - ``mo_flags``, ``mo_phase[71:36]``
     - evenly spread

Power grid
----------

The lane's supply pins are its M6 straps, which the top reaches from its M7 straps
(``lane_pdn.tcl``). Both strap layers repeat every 5.376 um, which is 112 tracks of M5 and 84
tracks of M6, so the straps stay on the routing grid.

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 um apart
     - 0.12
     - 5.376
   * - M6
     - horizontal straps, the supply pins, VDD and VSS 0.096 um apart
     - 0.288
     - 5.376

The lane has 1% of the 3% static drop. At an assumed 10 mW a lane (14 mA at 0.7 V over
4,677 um\ :sup:`2`), a rail fed by M5 straps 5.376 um apart drops about 0.2 mV with M1 and M2 in
parallel (28 ohm/um), and an M5 strap fed by M6 straps 5.376 um apart about 0.25 mV
(3.9 ohm/um), together under 0.1% of the supply. This is an estimate. The lane's own drop is
measured by sign-off at its M6 pins.

Top
===

Floorplan
---------

South to north, the top holds a strip for the readout port buffers, the lane row, a channel, the
SRAM row and a strip for the output stage and the stats engine. Its outline follows from the placed
lane's LEF and the SRAM's LEF (``hdr_geometry.py``), and the macros are placed by master name
(``hdr_macros.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - item
     - rule
     - value (um)
   * - margin, die edge to core
     - four rows
     - 1.08
   * - south strip
     - about 5 um, rounded up to whole rows
     - 5.13
   * - west and east strips
     - room for the buffers of the west-edge ports, and the same on the east
     - 6.0
   * - lane row
     - lane width plus 6 um between origins, on the 0.048 um M5 track grid
     - x = 7.104, 112.032, 216.96, 321.888 at y = 6.21, gaps of 5.985
   * - channel over the lanes
     - SRAM row at the highest multiple of 2.16 um not over 10 um above the lanes, where rows
       (0.27) and M4 tracks (0.048) meet
     - 8.038
   * - SRAM row
     - upright SRAMs, 8.36 wide and 33.6 tall
     - y = 64.8
   * - bank pair over each lane
     - amplitude bank mirrored (MY) on the west, ambient bank upright (R0) on the east, pin edges
       facing across a channel of at most 10 um centred over the lane, both pin columns on M5
       tracks
     - channel 9.96
   * - north strip
     - about 5.4 um, rounded up to whole rows
     - 5.55
   * - die
     -
     - 427.95 x 105.03

The SRAMs stand upright because a macro turned by 90 degrees cannot be built in a FinFET process.
Every macro has a halo of 1.08 um at its sides and 0.54 um at its ends, which is where tapcell cuts
the rows (``MACRO_ROWS_HALO_X`` and ``_Y``). Each lane's two ``hist_bank`` units are held by a
placement region to the channel between their SRAMs and the strip under the pair. The region binds
only its members, so repair and hold buffers may still be placed beside the SRAM pins. The free
area between the pairs of neighbouring lanes belongs to the top's own logic.

Pins
----

Each lane's ``rd<k>_`` pins stand on the south edge straight below that lane's own ``rd_`` pins,
and its ``mo<k>_`` pins on the north edge straight above its ``mo_`` pins, so every lane takes the
same wiring (``hdr_pins.tcl``). ``pll_a``, ``pll_b`` and ``scan_clk`` enter 0.96 um apart at the
centre of the north edge, between the ``tg_`` pins. The resets, ``test_mode``, ``scan_en``, the
40 chains lane by lane and then the ring ports with ``ring_clk`` are spread along the west edge on
M4, the ring ports at the north end near the top's ring segment.

Power grid
----------

The mesh runs up to M9, whose straps take the bumps (``hdr_pdn.tcl``). M5 and M6 serve the top's
own cells as in the lane and stop at the lanes, whose obstruction covers M1 to M6. M7 crosses the
lanes' M6 strap pins and the SRAMs, and M8 and M9, which carry no signals, spread the current.

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch (um)
     - notes
   * - M1, M2
     - 0.018
     - 0.54
     - rails
   * - M5, M6
     - 0.12, 0.288
     - 5.376
     - as in the lane, and an M5 pair at each row end beside an SRAM that has no strap within
       1.5 um
   * - M7
     - 0.544
     - 10.752
     - 2.688 over the lanes, 1.344 over the SRAMs, a pair in each channel between the lanes
   * - M8
     - 1.8
     - 6.25
     - a VDD strap through each row of bumps (y = 27.515 and 77.515 um)
   * - M9
     - 1.8
     - 10.0
     - VDD and VSS alternate every 5 um, VDD through x = 38.58 um plus multiples of 50

The grid is sized from the drop budget of the top, 2% of 0.7 V or 14 mV on each rail, with the
currents of sign-off's workload: about 97 mA on each rail, or about 6 mA for each bump.

- A single M9 strap of 1.6 um, as in the first routed top, carried the 6 mA of its bump for 16 um
  at 0.25 ohm/um, which alone was 24 mV. Five straps of each supply every 50 um, with an M8
  strap every 6.25 um under them, bring this to about 2 mV. Both layers stay under the 1.805 um
  width from which the kit asks for two cuts.
- Each SRAM draws about 7.7 mW (11 mA) through its 44 M4 rails, so it has a grid of its own: eight
  M5 pairs 0.576 um apart that cross every rail, kept 1.7 um clear of the signal pin edges, and M6
  and M7 straps up to M8.
- The lanes take their current through their M6 strap pins, which carry it sideways between the
  top's M7 straps. Over the lanes the top routes no signals, so M7 stands at a quarter of the
  top's pitch there.
- The top's M7 pitch leaves no strap in the 6 um channels between the lanes. The grid generator
  then added one of its own in the first channel, at x = 109.136 um for one checkout path of the
  lane views and 108.816 um for another, so the top differed from placement on between checkouts
  (``runs/top_power_grid_repeat.rst``). A second M7 line of the top grid now puts a pair in each
  channel at the lane pitch (x = 108.480/109.120, 213.408/214.048 and 318.336/318.976 um), and the
  generator adds none there.
- The grid generator cuts the top's M5 straps inside each SRAM's halo (1.08 um), so the rows
  that end beside an SRAM were fed along their rails from the last strap outside it, up to 5 um
  away. In a build with the channel straps and the dummy-load rule of the tree, a clock buffer
  cluster at the row end west of ``u_bank_amp1`` reached 14.3 mV on ``VSS``, about 6 mV over its
  surroundings, and sign-off's drop check failed at 2.049% (``runs/top_power_grid_repeat.rst``).
  Where the last strap stands more than 1.5 um from a row end, the row end now gets an M5 pair
  of its own, 0.15 um outside the halo, and the M6 straps reach it. Eleven of the sixteen row
  ends get one.

pdngen's default via arrays break the deck's V6 spacing between M6 and M7 and the GDS wire check
between M8 and M9, so those connections get a cut pitch of 0.078 and 0.114 um, in the macro grids
too.

The flow estimates the drop at the bumps on the placed top (``hdr_drop.tcl``, run by ``make
top-place``), with the lanes at their own sign-off power, the SRAMs as sign-off counts them and the
top's cells at OpenSTA's default activity. On the first routed top it read 6.78% on VDD and 6.26%
on VSS, where sign-off read 5.97% and 5.40% without the lanes' current. The figures of the present
grid are in the run records.

Clock plan
==========

``pll_a``, ``pll_b`` and ``scan_clk`` enter at the centre of the north edge of the top and
``ring_clk`` on its west edge. Each lane's four clock pins stand at the centre of its north edge,
at y = 56.76 um. From the top's entry the outer lanes' clock pins lie about 157 um east or west and
48 um south, so the two PLL trunks to the five muxes are about 205 um long and are built alike,
so that their latencies match at both rates. Inside a lane the tree from the mux targets 250 ps of
insertion from the lane's clock pin (limit 350 ps), and the top's tree from its own mux is
balanced to the arrival at the lane port registers. Skew targets are 80 ps inside a level and
100 ps between top flops and lane port registers. The SRAM clock pins (``wclk``, ``rclk``) lie on the
facing edges of each pair, 31.7 and 31.8 um above the bottom of the SRAM row, and are hung on the
register tree after clock tree synthesis on an earlier tap.

Inside the lane the tree builder clusters up to 40 sinks within 50 um. Where registers stand in
rows it lets a cluster run wider: in the first build of the mended ring one leaf's 40 sinks
spanned 95.8 um in x and y together and routed to 64.9 ps of slew at the typical corner on a
``BUFx12``, over the limit of 60 ps, although the ECO had sized it up. After the tree every leaf
net whose register sinks span more than 60 um (``LANE_LEAF_SPAN``) is therefore cut along its longer
side until each part is within it, each part on a buffer of the leaf's cell at its centre, before
the branches are balanced (``lane_cts_repair.tcl``). On that build's placement this split 4 leaf
nets and added 8 buffers.

At both levels every clock port drives one buffer at its pin. The clocking cells are dont_touch,
so the tree setup lifts dont_touch while it adds these buffers and connects the cells' supplies.

The top's trees are built by hand down to one tap per lane position (``hdr_cts_setup.tcl``), and
the tree builder works only below the taps.

- Each of ``pll_a``, ``pll_b``, ``scan_clk`` and ``ring_clk`` drives the four lane pins through a
  trunk of its own in the channel over the lanes: a root at the centre of the lane row, one buffer
  over each pair of lanes and one beside each lane's pin, all ``BUFx16f``. Repeaters of the same
  cell split every edge longer than 55 um, so the 105 um from the root to each pair's buffer has
  one, and ``ring_clk``, which enters on the west edge, reaches its root through four. The four
  lane pins of one clock therefore see the same cells and wire lengths. Clock nets are routed on
  M5 to M7.
- The top's core clock leaves its mux through a trunk of the same shape, with its four leaves as
  taps over the lanes. Every core register and lockup latch hangs on the tap of the lane position
  nearest to it. The statistics pass gate stays on the mux output and is placed beside the mux,
  and the registers behind it get a trunk of their own with four taps. Left beside its enable
  logic, the gate stood 42 um from the mux, whose cell drove its clock pin at 57 ps of slew.
  Paths from the ungated tree into the gated one see the two trunks' different depths and the
  5% derate on each: in build 1.1 the first word's tag of the pass launched 115 ps after its
  capture clock and missed setup by 16.4 ps on its 144 loads (``runs/build_1_1_0.rst``). The tag
  that the cumulative sums read is therefore a register on the pass clock, beside them.
- The tree builder builds a tree under each of the eight taps and behind the ring and
  synchroniser test muxes, with clusters of at most 16 sinks within 24 um.
- The builder lets a cluster run past that diameter where registers stand in rows, as the stats
  engine's read registers do (16 sinks over 40 um, which one build routed to 82 ps of slew at the
  typical corner), and leaves some registers on branch nets. After the tree every register net is
  therefore cut along its longer side until its sinks span at most 24 um in x and y together
  (``HDR_LEAF_SPAN``), each part on a leaf buffer of the same cell at its centre, and the
  registers of a branch net get a ``BUFx8`` leaf of their own. Every register then hangs one leaf
  below the branches, and no buffer is added beside a single sink.
- The tree builder also hangs dummy loads (``clkload*``, a buffer whose output drives nothing)
  on some nets to even out their load. These are no branches: counted as such, they took the
  registers of 28 nets one leaf lower in a build with the channel straps, 26 ps later than their
  neighbours, and the port registers' skew then missed sign-off by 0.8 ps
  (``runs/top_power_grid_repeat.rst``). Which nets carry one follows the placement.

After the tree the SRAMs are hung on their taps, and the taps are balanced to the latest one by
buffers ahead of each tap's tree, against a target that stays fixed, until each is within
12.5 ps of it. The top's core, ring and
synchroniser trees are then brought to the arrival of the lane port registers (the lane pin's
arrival plus the routed lane's own insertion delay, from ``lane_clock_report.tcl``). When the top
is late, the three lane trunks of ``pll_a``, ``pll_b`` and ``scan_clk`` are delayed alike, so that
both rates keep their balance.

Inside each lane a lockup latch after the ``pll_b`` synchronisers feeds a ring register's scan
input, which the lane times in ``FULL`` with both clock pins at one arrival. ``scan_en`` deselects
that input, but the Liberty check on it has no condition, so flat timing keeps it. The tree setup
therefore delays the whole of ``pll_b``, ahead of its port buffer, until its lane pins are at most
15 ps (slow corner) ahead of those of ``ring_clk``, within the 13.6 ps of hold that the lane keeps
on that path at the fast corner, where the delays are about 0.6 times those at the slow corner.
The ``ring_clk`` trunk is about 250 um longer than those from the north edge, so this takes four
or five buffers, about 85 ps in release 1.0.2 and 107 ps in build 1.2, which ``REDUCED`` carries in its insertion delay. ``REDUCED`` keeps its balance, because the
top's mux and the lane trunk both sit behind that delay.

Builds
======

``make`` drives the flow of each level and keeps a build folder in step with the content of its
inputs (``scripts/flow_stamp.py``). The stamp of a level hashes the RTL and configuration of its
synthesis and, apart, the settings, hook scripts and constraints of its back end. Where a hash is
unchanged, the results are kept and given strictly increasing dates in flow order, ending at the
present time: ``clock_period.txt`` first, which the flow makes from the SDC ahead of synthesis,
then the stages by name, and the base variant ahead of the variants built from it. Where a hash
has changed, its results and all later ones are removed. The ECO variant, the views of the routed
lane and its clock report are file targets of their base database, so that they are built again
whenever the base is newer. The flow's own KLayout check is a phony prerequisite of its GDS merge,
so the flow merges the GDS again at every ``finish``, and nothing else runs twice.
``tests/check_rebuild_idle.sh`` checks this on each built level with ``make -n``, which runs the
stamp check and reaches the flow's own make.

``make signoff`` builds both levels once and runs its steps with ``make -k -j4``, so that the
lane's sign-off runs beside the top's back end. Each stage of the flow runs alone, at
``NUM_CORES`` = 8, since detailed routing gives the same result only at a fixed thread count.
The top's global route stage runs its pin access step in one thread (``hdr_grt_setup.tcl``): at
eight threads the lists of pins that share an access point came out in the order in which the
threads finished, so two runs from one tree database wrote different databases, though the
access points, the route guides and every later stage were equal
(``runs/top_power_grid_repeat.rst``). With the step in one thread, the stage still wrote another
database in one of three builds from one tree database (release 1.0.2, against
``top_backend_7`` and a clean build of 6dd47be), with the DEF, the guides and the routed layout
equal; which part of the stage still depends on the threads is not known
(``runs/release_1_0_2.rst``).

Routed ECO
==========

Each level ends in a flow variant ``eco``, which repairs hold on the routed database with its
extracted parasitics at both corners, legalises only the new cells, removes every signal wire and
routes the level again on its global routes, then runs the flow's final report and GDS stages.
The lane's ECO (``lane_eco.tcl``) reads the ``SHIFT`` constraints with ``scan_en`` left free:
``scan_en`` is also the test enable of the pipeline clock gates, and held at 1 it leaves every
register behind them untimed in the ECO's session, while sign-off checks their data inputs for
hold in every mode. Its session counts the port delays from the slow corner's mean clock arrival,
about 10 ps later than the fast corner's that sign-off takes for hold, and the new routing of
every net moves a register path's hold slack at the fast corner by up to 12.7 ps (the first run
of build 1.3, ``runs/build_1_3_0.rst``), so it repairs with a margin of 20 ps. In build 1.3 that
added 2,937 hold buffers to the lane. Before the hold
repair it gives
each clock leaf buffer whose sinks see more than 58 ps of slew at the slow corner the next size,
because the tree builder does not hold its leaves to the sign-off limit of 60 ps. The top's
(``hdr_eco.tcl``) reads the flow constraints and adds the shift budgets of the ring and
timing-generator inputs. The views, sign-off, own checks and hand-off read the ``eco`` variant of
each level.

Scan chains
===========

Every ``DFFHQN`` flop becomes the ``SDFH`` of the same drive and Vt after the floorplan
(``scan_swap.tcl``), with ``SE`` on ``scan_en``. odb refuses ``swapMaster`` between masters with
different pins, so each flop is rebuilt under its own name. The reset synchronisers map to
``DFFASRHQN``, which has no scan twin, and stay out of the chains.

The chains are stitched after the placement without pins (``scan_stitch.tcl``). Chain ports are
the ``scan_in`` bits that drive nothing and the ``scan_out`` bits that a tie cell holds, so the lane
gets chains 0 to 7 and the top its own chains 32 to 39, while chains 0 to 31 pass straight to the
lanes. Each flop's clock is traced back through clock gates and buffers to the mux that drives it.

- The flops of the core clock are sorted west to east into eight strips of equal count. Each strip
  is walked in bands of 2.16 um from north to south, alternating direction.
- The ring flops and the switch's synchroniser flops on ``pll_a`` and ``pll_b`` follow the core
  flops of the chain whose strip holds their centre.
- Where the clock changes, a lockup latch (``DLLx1``, open while its clock is low) follows the last
  flop of the old domain, on that flop's clock.
- The first stage of each synchroniser is followed by its second stage, so that its output reaches
  no other flop and no chain ends on it.
- Chain lengths differ by at most one flop.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chains
     - lengths
     - lockup latches
   * - ``moorhen_lane``
     - 3,860
     - 0 to 7
     - 482 to 483
     - 3, all in one chain
   * - ``moorhen_hdr``
     - 2,947
     - 32 to 39
     - 368 to 369
     - 3

``SDFH`` has only ``QN``, so every stage inverts. The flop at position p of a chain, counted from
0 at ``scan_in``, holds the complement of the bit that entered when p is odd, and ``scan_out``
shows the complement of the entering stream when the chain length is odd. The stitch writes
``scan_chains.json`` to the level's results folder, with each chain's ports, length and
``output_inverted``, and each cell in order with its name and kind. A flop also gives its clock
root and ``inverted``, and a lockup latch stands where it passes the bit on. The scan shift
simulation reads this file.

Placed timing
=============

``mode_timing.tcl`` loads a placed database with the slow corner alone and each mode's sign-off
SDC, estimates wires from the placement and keeps clocks ideal. The figures are estimates before
the clock tree. SRAM arcs come from a typical view with a 10% derate. In ``SHIFT``, OpenSTA passes
no clock edge through a clock gate whose ``SE`` is held at 1, so most core flops are untimed there
(6,615 unconstrained endpoints in the lane), and the mode is judged by sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - WNS (ps)
     - TNS (ps)
     - worst path
   * - ``moorhen_lane``
     - ``FULL``
     - +204.1
     - 0
     - ``u_output/mo_phase[16]`` to its port. Inside the lane the worst is +232.6, from
       ``u_blend/weight_s8[3]`` to ``channel_blend[0].rows_s9[75]``: the fanout of one weight bit
       to the partial products of all six channels, then four levels of the carry-save rows.
   * - ``moorhen_lane``
     - ``REDUCED``
     - +344.0
     - 0
     -
   * - ``moorhen_lane``
     - ``SHIFT``
     - +4,390
     - 0
     - shift paths only
   * - ``moorhen_hdr``
     - ``FULL``
     - +56.3
     - 0
     - ``u_stats/stage_first_q[5]`` to ``u_stats/amb_cumulative_even_q[33]``, 15 cells (the
       ambient cumulative sum of the stats pass)
   * - ``moorhen_hdr``
     - ``REDUCED``
     - +326.2
     - 0
     -
   * - ``moorhen_hdr``
     - ``SHIFT``
     - +3,973
     - 0
     - shift paths only

Checks
======

``scripts/check_floorplan.py`` holds a placed level and its settings to this plan. It runs under
OpenROAD's Python on the placed database, the synthesised database, ``scan_chains.json``, the
level's ``config.mk`` and its locked limits, and fails on any miss and on any missing input.

.. list-table::
   :header-rows: 1

   * - check
     - level
     - rule
   * - ``routing``, ``routing_db``, ``routing_pins``
     - both
     - ``MAX_ROUTING_LAYER`` and the database equal the limits' top layer (M6, M7), and no signal
       pin lies above it
   * - ``outline``, ``utilisation``
     - lane
     - core aspect 2.0 within 0.05, and synthesised area over the core 62% within 1 point
   * - ``macros``, ``supply_pins``
     - lane
     - no macro, and supply pins on M6 only
   * - ``pin_sides``, ``pin_spread``
     - both
     - every port on its edge and in its span, as in the pin tables above, and the lane's
       ``mo_`` pins over at least 80% of its north edge
   * - ``lane_row``, ``lane_channels``, ``south_strip``
     - top
     - ``u_lane0`` to ``u_lane3`` west to east on one row, 6 um apart within 0.05 um, the south
       strip 5 um within 0.5 um
   * - ``orientation``, ``track_grid``
     - top
     - every macro R0 or MY, and every macro signal pin on the M4 and M5 track grids
   * - ``bank_pair``, ``bank_logic``, ``keepouts``
     - top
     - banks paired over their lane with facing pins, a channel of at most 10 um between them and
       at most 10 um over the lanes, at least 90% of each lane's bank cells in their channel or
       under the pair, and every SRAM with a halo that holds no cell
   * - ``chain_count``, ``chain_balance``, ``chain_links``, ``chain_cover``
     - both
     - 8 chains whose lengths differ by at most 2, every link present in the database through any
       repair buffers, no chain ending on a synchroniser's first stage, every scan flop in a chain
       and no plain flop left

``tests/check_floorplan_bad_layer.sh`` feeds the check a copy of the lane's configuration with
``MAX_ROUTING_LAYER`` at M7 and passes only if the check fails on the routing layer.
