=============================
Moorhen-HDR integration notes
=============================

Moorhen-HDR is integrated as one hard macro, the top ``moorhen_hdr``, 427.734 x 105.03 um. It holds
four placed copies of the hardened lane ``moorhen_lane`` (98.895 x 50.528 um) in a row along its
south edge and the eight histogram SRAMs (``fakeregfile_128x64``) in a row above them. The top
routes on M1 to M7 and offers its supplies on M9. Its ports, ring registers and their behaviour are
defined in the interface document (Moorhen-HDR interface). The figures below come from the routed
and ECO'd databases of both levels that ``make signoff`` built from a clean checkout of commit
3d635ce (run ``build_1_3_0``), unless a row names another run. Both levels are signed off.

Views
=====

``make handoff`` builds the views into ``build/handoff/`` from the final database of each level
(flow variant ``eco``), and lists them with their sizes in ``MANIFEST.txt``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``moorhen_hdr.gds``
     - layout of the top with the lanes' layout merged in
   * - ``moorhen_lane.gds``
     - layout of the lane
   * - ``moorhen_hdr.lef``, ``moorhen_lane.lef``
     - abstracts, with every routing layer that a level uses obstructed over its outline
   * - ``moorhen_<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written
       in a session of its own corner
   * - ``moorhen_hdr.v``, ``moorhen_lane.v``
     - routed netlists, the lanes as instances of ``moorhen_lane``
   * - ``moorhen_<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics extracted from the routed layout by OpenRCX
   * - ``moorhen_<level>_FULL.sdc``, ``_REDUCED.sdc``, ``_SHIFT.sdc``
     - the sign-off constraints of each mode, written out against the routed database

The ASAP7 kit provides one OpenRCX rules set with a single process model, so the three SPEF files
of a level are extracted with the same rules and hold the same parasitics. Only the cell libraries
differ between corners.

The mode constraints in ``constraints/`` count port budgets from the mean clock arrival of the
built tree through a script of the sign-off tool. The hand-off SDCs are written by OpenSTA after
that script has run on the routed database at the slow corner, so each budget names the register
whose clock arrival is nearest the mean as its reference pin, and the files need no script to
load. They fit the routed netlists only.

In ``FULL`` and ``REDUCED`` the hand-off SDCs also disable the checks of every scan flop's ``SI``
pin against its clock (``set_disable_timing -from CLK -to SI`` on the ``SDFH`` cells of any
library), which the mode constraints in ``constraints/`` keep. The kit's Liberty gives these checks
no condition on ``SE``, so holding ``scan_en`` at 0 does not remove them, although ``SI`` cannot
reach ``Q`` then. Timed flat with the lanes in release 1.0.2, they failed hold by 51.4 ps at ``FULL`` fast on the four
paths from the lockup latch after each lane's ``pll_b`` synchronisers into a ring register's scan
input. ``SHIFT`` keeps the checks.

The kit's SRAM macro (``fakeregfile_128x64``) has an abstract and a typical timing model but no
layout. Its cells are empty in ``moorhen_hdr.gds`` and must be filled with the memory's own layout
at chip assembly.

Floorplan and pins
==================

Every signal pin is 0.024 um wide and 0.192 um deep, on M5 at the north and south edges and on M4
at the west edge. The east edge has no pins. Each lane's readout and merged-output pins sit
directly below and above that lane's own pins, so the four lanes take the same wiring. The table
gives the pin spans of the routed top, in um from the lower left corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge, layer
     - span (um)
   * - ``rd0_*``, ``mo0_*``
     - south (``rd``), north (``mo``), M5
     - x = 9.564 to 103.548
   * - ``rd1_*``, ``mo1_*``
     - south (``rd``), north (``mo``), M5
     - x = 114.444 to 208.428
   * - ``rd2_*``, ``mo2_*``
     - south (``rd``), north (``mo``), M5
     - x = 219.324 to 313.308
   * - ``rd3_*``, ``mo3_*``
     - south (``rd``), north (``mo``), M5
     - x = 324.204 to 418.188
   * - ``tg_frame_start``, ``tg_frame_end``, ``tg_ratio_strobe``, ``tg_ratio``
     - north, M5
     - x = 210.876 to 216.636, on either side of the clocks
   * - ``pll_a``, ``pll_b``, ``scan_clk``
     - north, M5
     - x = 212.892, 213.852, 214.812
   * - ``core_rst_n``, ``ring_rst_n``, ``test_mode``, ``scan_en``
     - west, M4
     - y = 6.540, 7.548, 8.604, 9.612
   * - ``scan_in``, ``scan_out``
     - west, M4
     - y = 10.668 to 92.316, in pairs in chain order
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``, ``ring_so``, ``ring_clk``
     - west, M4
     - y = 93.324 to 98.508

Within each lane's span the bits keep the order of the lane's own pins (Moorhen-HDR
implementation plan, lane, pins).

Supply
======

The top offers ``VDD`` and ``VSS`` on M9, which carries no signals, and expects the chip's bumps
on a 50 um grid over it: ``VDD`` at x = 38.58 um plus multiples of 50, ``VSS`` at x = 13.58 um plus
multiples of 50, in two rows at y = 27.515 and 77.515 um. The grid is built by ``hdr_pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a ``VDD`` and ``VSS`` pair (um)
   * - M9
     - vertical
     - 1.8
     - 10.0, a strap under every bump
   * - M8
     - horizontal
     - 1.8
     - 6.25, a ``VDD`` strap through each row of bumps
   * - M7
     - vertical
     - 0.544
     - 10.752; 2.688 over the lanes, 1.344 over the SRAMs and a pair in each channel between
       the lanes
   * - M6, M5
     - horizontal, vertical
     - 0.288, 0.12
     - 5.376; each SRAM has eight M5 pairs 0.576 um apart, and eleven row ends beside the
       SRAMs have an M5 pair of their own
   * - M2, M1
     - rails
     - 0.018
     - 0.54

The lanes take their supply from M7 on their own M6 straps.

The chip's static drop budget of 3% of the supply is shared between the levels, because their drops
add: 1% in the lane and 2% in the top. Sign-off feeds the top only at the bump points above and
counts each lane copy with the power of the lane's own run. Currents follow from the power at TT
with the workload's activity, at 0.70 V.

.. list-table::
   :header-rows: 1

   * - figure
     - ``FULL``
     - ``REDUCED``
     - run
   * - block (top with four lanes)
     - 102.3 mW, 146 mA
     - about 82.5 mW, 118 mA
     - ``build_1_3_0``; ``REDUCED`` as below
   * - top cells and SRAMs
     - 67.9 mW, 97.0 mA
     - 50.4 mW, 72.0 mA
     - the block less four lanes
   * - one lane
     - 8.58 mW, 12.3 mA
     - 8.01 mW, 11.4 mA
     - ``build_1_3_0``; ``REDUCED`` as below
   * - static drop, top
     - 1.442% ``VDD``, 1.677% ``VSS`` (limit 2%)
     -
     - ``build_1_3_0``
   * - static drop, lane
     - 0.325% ``VDD``, 0.365% ``VSS`` (limit 1%)
     -
     - ``build_1_3_0``

All figures are estimates, because the SRAMs have only a typical model. Each SRAM counts with its
Liberty power and the 1.5 mW that the specification adds. The ``REDUCED`` figures come from the
sign-off's power check with ``signoff/moorhen_hdr_reduced.toml`` and
``signoff/moorhen_lane_reduced.toml`` on the same databases. Both run the bench's
``test=workload_reduced``, which switches to ``pll_b`` at the strobe of a short ``FULL`` frame and
then runs the bursts of ``test=workload`` in ``REDUCED``, and count power from 2.7 us, after the
switch. The top's run on the databases of ``build_1_3_0`` counts each lane at its ``FULL`` power
(84.76 mW in all), so the block's ``REDUCED`` figure takes the top's own 50.4 mW and four lanes at
the 8.01 mW of the lane's own ``REDUCED`` run.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - modes
   * - ``pll_a``
     - 1.125 GHz
     - core of ``FULL``, switch branch in ``REDUCED``
   * - ``pll_b``
     - 750 MHz
     - core of ``REDUCED``, switch branch in ``FULL``
   * - ``ring_clk``
     - 100 MHz
     - register ring, in ``FULL`` and ``REDUCED``
   * - ``scan_clk``
     - 100 MHz
     - ``SHIFT`` only

Both PLLs must run in both rate modes. ``pll_a``, ``pll_b`` and ``ring_clk`` are asynchronous to
each other. The chip's tree must reach each clock port early by the insertion delay of the top, so
that the top's registers see the edge with the chip's own. The figures are measured from the port
by the clock check (``clock_targets.py``) on the routed and ECO'd levels of ``build_1_3_0``. Each is the mean over the registers of that clock, with the range in parentheses. ``pll_b`` is
delayed ahead of its port buffer, so that it reaches the lanes no more than 15 ps before
``ring_clk``: in ``build_1_3_0`` by seven buffers, 150.5 ps at the tree stage's estimate from the
placement.

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
   * - ``pll_a``, top core
     - 410.6 (396.3 to 438.9)
     - 257.5 (235.1 to 285.0)
   * - ``pll_b``, top core
     - 552.5 (538.1 to 580.8)
     - 348.5 (326.1 to 376.0)
   * - ``ring_clk``, top ring
     - 493.9 to 499.5
     - 323.4 to 329.2
   * - ``pll_a`` at the lanes' clock pins
     - 135.5 to 157.1
     - 93.5 to 114.2
   * - ``pll_b`` at the lanes' clock pins
     - 279.4 to 288.1
     - 185.8 to 193.9
   * - lane core registers from the lane's clock pin
     - 288.3 (270.7 to 305.2)
     - 170.9 (159.7 to 185.9)

TT and ``scan_clk`` were not measured. The ``min_clock_tree_path`` and ``max_clock_tree_path``
entries of the Liberty views do not match these insertions (for ``ring_clk`` the top's slow view
of release 1.0.2 gave 473.7 ps rising and 280.5 ps falling as the minimum and 278.7 and 301.4 ps as the maximum),
and should not be used to balance the chip's tree.

Clock switch
============

The rate modes are switched in frame blanking, by a ring write of ``clk_sel`` before the frame
ends. The sequence, its time bounds from ``tg_frame_end`` and from ``tg_ratio_strobe``, the
behaviour with a core reset or a stopped PLL, and the times measured by the switch simulation are
in the clock switch document (Moorhen-HDR clock switch).

Port budgets
============

Each budget is the part of the clock period used outside the top, counted from the mean clock
arrival at the top's registers. Every ``-min`` delay is 0. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs are loaded with 4 fF in every mode.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - ``FULL`` (ps)
     - ``REDUCED`` (ps)
     - ``SHIFT`` (ps)
   * - ``rd<k>_*``
     - in
     - 400.0 (45% of ``pll_a``)
     - 600.0 (45% of ``pll_b``)
     - 5000
   * - ``mo<k>_*``
     - out
     - 355.6 (40%)
     - 533.3 (40%)
     - 5000
   * - ``tg_frame_start``, ``tg_frame_end``
     - in
     - 444.4 (50%)
     - 666.7 (50%)
     - 5000
   * - ``tg_ratio``, ``tg_ratio_strobe``
     - out
     - 444.4 (50%)
     - 666.7 (50%)
     - 5000
   * - ``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 5000 (``ring_clk``)
     - 5000 (``ring_clk``)
     - 5000
   * - ``ring_so``
     - out
     - 5000 (``ring_clk``)
     - 5000 (``ring_clk``)
     - 5000
   * - ``scan_in``
     - in
     - held at 0
     - held at 0
     - 5000
   * - ``scan_out``
     - out
     - at most 888.9, unclocked
     - at most 1333.3, unclocked
     - 5000
   * - ``core_rst_n``
     - in
     - at most 888.9, unclocked
     - at most 888.9, unclocked
     - at most 10000
   * - ``ring_rst_n``
     - in
     - at most 2000, unclocked
     - at most 2000, unclocked
     - at most 10000

In ``SHIFT`` every budget is against ``scan_clk``. ``test_mode`` and ``scan_en`` are held at 0 in
the rate modes and at 1 in ``SHIFT``. The derivation of the budgets and their split between the
levels is in the constraints document (Moorhen-HDR timing constraints, port budgets).

Resets
======

Both resets are asynchronous and active low, and are synchronised inside the block in every
domain that they clear.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low
     - while low
     - after release
   * - ``core_rst_n``
     - 20 ns
     - every core clock stopped, ``mo<k>_valid``, the ``mo<k>_`` markers and
       ``tg_ratio_strobe`` forced low
     - readout accepted at most 24 ns after the rise, banks cleared in 128 core cycles,
       ``tg_ratio`` at 32 without a strobe, first strobe at the next ``tg_frame_end``
   * - ``ring_rst_n``
     - 20 ns
     - ring shift flops and ring registers at their defaults, traffic runs on
     - ring commands ignored for 3 ``ring_clk`` cycles after the rise, the first command on the
       fifth ``ring_clk`` edge after the rise or later

``clk_sel`` must not be updated in the 30 ns after ``core_rst_n`` rises. The full behaviour of each
reset is in the specification (Moorhen-HDR specification, resets).

Register ring
=============

The ring is one 192-bit shift register from ``ring_si`` to ``ring_so`` on ``ring_clk``, through the
top's segment and then the lanes' segments. Counted from 0 in shift order, where bit 0 is the first
bit shifted in and also the first bit out after a capture, the stream holds:

.. list-table::
   :header-rows: 1

   * - stream bits
     - segment
   * - 0 to 31
     - lane 3, bits 0 to 31
   * - 32 to 63
     - lane 2
   * - 64 to 95
     - lane 1
   * - 96 to 127
     - lane 0
   * - 128 to 191
     - top, bits 0 to 63 (``clk_sel`` is bit 128)

A write is a read-modify-write, because an update copies every configuration bit of every
segment:

1. Pulse ``ring_capture`` and leave 8 idle cycles. A capture made while ``core_rst_n`` is low,
   or on the first ``ring_clk`` edge after it rises, needs until 60 ns after the rise of
   ``core_rst_n`` instead, if that is later, or after the rise of a further core reset that falls
   before then.
2. Shift 192 times with ``ring_shift``, reading each bit from ``ring_so`` and driving the new value
   of the same stream bit on ``ring_si``.
3. Leave 8 idle cycles and pulse ``ring_update``. The core takes the new values within 100 ns.

Only one command may be high in a cycle. A read is steps 1 and 2 with the stream shifted back
unchanged. The fields of each segment are listed in the interface document (Moorhen-HDR
interface, register ring). Top fields take effect at the next frame end, ``clk_sel`` at the next
strobe, and ``sat_level`` within 100 ns.

Scan
====

``test_mode`` = 1 clocks every flop from ``scan_clk`` (100 MHz) and holds the synchronised resets
inactive. ``scan_en`` = 1 selects the scan inputs and opens every clock gate. The 40 chains run from
``scan_in[n]`` to ``scan_out[n]``. Every stage of a chain inverts, so a chain of odd length inverts
its stream.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - length (flops)
     - ``scan_out`` inverted
   * - 8k and 8k + 1
     - lane k
     - 484
     - no
   * - 8k + 2 to 8k + 7
     - lane k
     - 483
     - yes
   * - 32 to 36
     - top
     - 373
     - yes
   * - 37 to 39
     - top
     - 372
     - no

The scan shift simulation (``scan_shift.py``) passed on the 40 chains of the routed top and the 8 of the lane in
``build_1_3_0``.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - lane (``build_1_3_0``)
     - top (``build_1_3_0``)
   * - setup WNS, ``FULL`` SS / TT / FF (ps)
     - +159.6 / +244.9 / +287.8
     - +22.3 / +150.4 / +197.3
   * - setup WNS, ``REDUCED`` SS / TT / FF (ps)
     - +331.6 / +344.9 / +353.9
     - +282.6 / +376.8 / +372.5
   * - hold WNS, ``FULL`` and ``REDUCED``, SS / TT / FF (ps)
     - +31.9 / +18.2 / +5.0
     - +30.1 / +22.2 / +4.9
   * - DRC, LVS
     - clean, LVS by metal trace
     - clean, LVS by metal trace
   * - static drop
     - 0.365% (limit 1%)
     - 1.677% (limit 2%)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS

Setup and hold of the top rest on the SRAM's typical model with a 10% derate, so they are
estimates. ASAP7 has no LVS deck, so LVS is a trace of the metal against the netlist. DRC judges
the rules that stock ASAP7 blocks pass. Flat timing of both levels together, an own check, meets
setup by 22.3 ps and hold by 6.0 ps, with the ``SI`` checks disabled in ``FULL`` and ``REDUCED`` as
in the hand-off SDCs.

Known limitations
=================

- The SRAM model has a typical view and an abstract only. Its cells are empty in the GDS, and
  every figure that involves it is an estimate.
- The top's ``VSS`` drop (1.677%) leaves 0.32% of its 2% share, at an SRAM clock buffer in the
  SRAM row (166.6, 99.4 um). The chip's bumps must sit where the sign-off's sources stand.
- The insertion delay of ``REDUCED`` to the lane flops (586.5 ps) is 13.5 ps under the 600 ps limit,
  because of the delay on ``pll_b``.
- Two builds of the top from one placed database give the same layout, netlist and parasitics,
  but their databases differ from global route on in data that the DEF does not hold
  (``runs/release_1_0_2.rst``), so a rebuilt top cannot be told from the release by its stage
  hashes alone.
- Stopping ``pll_a`` has not been simulated. Stopping ``pll_b`` has.
- The three SPEF files of a level are extracted with the kit's one rules set and are equal.
