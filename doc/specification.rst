==========================
Moorhen-HDR specification
==========================

Moorhen-HDR is the exposure-merge and exposure-control block of the logic die of an automotive
indirect time-of-flight sensor. The readout delivers every pixel twice, once from a long and once
from a short exposure, each as four 12-bit phase correlations. Four lanes of 320 columns merge the
two exposures into one set of 18-bit correlations, bin the merged amplitude and ambient light into
histograms, and the top closes the exposure loop once a frame by stepping the ratio of the two
integration times.

The block is built in ASAP7 as two levels. The lane partition ``moorhen_lane`` is hardened once
and placed four times (``u_lane0`` in the west to ``u_lane3`` in the east). The top ``moorhen_hdr``
holds the lanes, eight histogram SRAMs and the frame-end logic. One layout is signed off in the
modes ``FULL``, ``REDUCED`` and ``SHIFT``.

The ports and ring registers are defined in the interface document (Moorhen-HDR interface). The
floorplan, clocking and power plan are in the implementation plan (Moorhen-HDR implementation plan).

Data flow
=========

A pixel set enters a lane on its ``rd_`` ports, is merged in a fixed pipeline and leaves on the
top's ``mo<k>_`` ports 17 core cycles later. Throughput is one set per lane per core cycle, with no
back-pressure. The same set's amplitude bin and ambient bin go from the lane to its two histogram
banks in the top, where each bin count is incremented by a read-modify-write.

At the end of a frame the top reads all eight banks, sums the four lanes, finds the 98th
percentile of amplitude and the median of ambient light, steps the log ratio ``L`` and strobes the
new ratio to the timing generator. The lanes take the matching thresholds at their next
``rd_sof``.

Numbers and units
=================

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - phase correlation, long (``C0``, ``C90``, ``C180``, ``C270``)
     - unsigned 12 bits, bits 11:0, 23:12, 35:24, 47:36 of ``rd_long``
   * - phase correlation, short
     - the same layout in ``rd_short``
   * - log ratio ``L``
     - integer 0 to 48, in eighth-octave steps (ratio 2^(L/8))
   * - ratio code ``R``
     - unsigned 7.5 fixed point, 32 (1x) to 2048 (64x), used on ``tg_ratio`` and ``th_ratio``
   * - blend weight ``w``
     - 0 to 2^B inclusive, where B is the parameter ``BLEND_BITS`` (value 1.0 is 2^B)
   * - merged phase
     - unsigned 18 bits
   * - bin index
     - 8 bits, eight bins an octave

All divisions below are integer divisions that round towards zero, ``>>`` is a logical shift of a
non-negative value and ``>>>`` an arithmetic shift of a two's complement value (rounding towards
minus infinity).

Lane function
=============

Each lane applies the steps below to every set that it accepts (``rd_valid`` high at its input
register). The ring register ``sat_level`` and the threshold values in use (``th_ratio``,
``th_lo``, ``th_hi``, ``th_recip``, ``th_valid``) are those that the lane holds when the set is
accepted.

Saturation
----------

A set is saturated when its largest phase is at least ``sat_level``::

    long_sat  = max(Cl0, Cl90, Cl180, Cl270) >= sat_level
    short_sat = max(Cs0, Cs90, Cs180, Cs270) >= sat_level

Amplitude and ambient
---------------------

For each of the two sets::

    a   = |C0 - C180|                       (0 to 4095)
    b   = |C90 - C270|
    hi  = max(a, b)
    lo  = min(a, b)
    amp = hi + ((3 * lo) >> 3)              (0 to 5630, 13 bits)
    sum = C0 + C90 + C180 + C270            (0 to 16380)
    amb = (sum > 2 * amp) ? (sum - 2 * amp) >> 2 : 0     (0 to 4095, 12 bits)

The amplitude is the alpha-max-plus-beta-min estimate of sqrt(a^2 + b^2) with beta = 3/8, whose
error lies between -3% and +7%.

Short scaling
-------------

The short set is multiplied by the ratio in use, ``R = th_ratio``::

    Ss_i   = (Cs_i * R) >> 5        for each phase i (0 to 262080, 18 bits)
    Ss_amp = (amp_s * R) >> 5       (19 bits)
    Ss_amb = (amb_s * R) >> 5       (18 bits)

Blend weight
------------

The weight rises from 0 at ``th_lo`` to 1.0 at ``th_hi`` of the long amplitude::

    if long_sat or amp_l >= th_hi:  w = 2^B
    elif amp_l <= th_lo:            w = 0
    else:                           w = min(2^B, ((amp_l - th_lo) * th_recip) >> (20 - B))

Blend
-----

Each of the six channels (four phases, amplitude, ambient) is merged from its long value ``X`` and
its scaled short value ``S``::

    merged = X + ((w * (S - X)) >>> B)

The result lies between ``X`` and ``S``, equals ``X`` exactly at ``w = 0`` and ``S`` exactly at
``w = 2^B``. Merged phases are 18 bits, merged amplitude 19 bits and merged ambient 18 bits.

Flags
-----

.. list-table::
   :header-rows: 1

   * - bit of ``mo_flags``
     - name
     - set when
   * - 0
     - long saturated
     - ``long_sat``
   * - 1
     - short saturated
     - ``short_sat``
   * - 2
     - blended
     - ``0 < w < 2^B``
   * - 3
     - invalid
     - ``rd_bad``, or both ``long_sat`` and ``short_sat``, or ``th_valid`` in use is 0

``th_valid`` in use is 0 from a core reset until the lane takes the first threshold set that
follows a ratio strobe. Those sets were scaled with a ratio that the timing generator may not have
used.

Binning
-------

A set is binned when it is valid, not marked ``rd_bad`` and ``th_valid`` in use is 1. Its bins are::

    bin(x) = 0                                    for x = 0
    bin(x) = 8 * e + m                            for x >= 1, e = floor(log2(x)),
             m = (x >> (e - 3)) & 7  (e >= 3)     m = (x << (3 - e)) & 7  (e < 3)

    amp_bin = 255 if long_sat and short_sat, else bin(merged amplitude)   (at most 151)
    amb_bin = 255 if long_sat and short_sat, else bin(merged ambient)     (at most 143)

A pixel saturated in both exposures is counted in bin 255 of both histograms, so that a scene that
saturates still drives the ratio up.

Frame markers
-------------

The markers ``sof``, ``eof``, ``sol`` and ``eol`` travel with their set to ``mo_``. The lane
marks the end of a frame to the top with ``hb_eof``, at the same time as the ``rd_eof`` set leaves
on ``mo_``, whether or not that set is binned. While ``mo_valid`` is low every other ``mo_`` output
is 0.

Thresholds
----------

The lane samples ``th_ratio``, ``th_lo``, ``th_hi``, ``th_recip`` and ``th_valid`` with the
readout. On each accepted set with ``rd_sof`` high it copies the values sampled at the same edge
into the values in use, before that set is processed. They stay until the next accepted
``rd_sof``. A core reset sets them to the entry for ``L = 0`` with ``th_valid`` 0.

Top function
============

Histogram banks
---------------

Each lane has an amplitude bank and an ambient bank, each of 256 bins of 32-bit counts in one
128-word by 64-bit two-port SRAM. Bin ``b`` is held in word ``b >> 1``, bits 31:0 for even ``b`` and
bits 63:32 for odd ``b``. A binned set increments its two bins by one, with wrap-around at 2^32.
Consecutive bins to the same bin or to the same word are all counted. Every count is exact
whatever the SRAM returns for a read of a word that is written at the same edge.

Each bank has one owner at a time:

.. list-table::
   :header-rows: 1

   * - owner
     - when
     - access
   * - clear
     - the 128 core cycles after a core reset ends
     - writes 0 to every word
   * - count
     - from ``tg_frame_start`` (the first after the clear) until that frame's pass begins
     - read-modify-write of each binned set
   * - pass
     - from the pass start for 128 words
     - reads each word and writes it to 0

A binned set that reaches a bank while the bank is not owned by the count is dropped, and
``drop_count`` counts it (saturating at 255). This covers bins of the partial frame after a core
reset and bins that meet a pass.

Frame sequence
--------------

1. ``tg_frame_start`` opens the frame. The binned count ``N`` is cleared and counts every
   binned set that the banks count (a dropped set is not in ``N``).
2. The pass starts once ``tg_frame_end`` has arrived and the ``hb_eof`` of every lane has passed
   its banks' write stage.
3. The pass reads word ``w`` of the eight banks in one cycle for ``w`` = 0 to 127, sums the four
   lanes for bins ``2w`` and ``2w + 1``, and accumulates both histograms in bin order.
4. With ``amp_mark = (251 * N + 255) >> 8`` and ``amb_mark = (N + 1) >> 1``, the statistic ``P``
   is the lowest amplitude bin whose cumulative count reaches ``amp_mark`` and ``M`` the lowest
   ambient bin whose cumulative count reaches ``amb_mark``. ``251/256`` (98.05%) stands for the
   98th percentile.
5. ``L`` is stepped, the ratio strobed and the thresholds loaded.

A ``tg_frame_end`` that arrives with no frame open (the partial frame after a core reset, or a
frame that started during the clear) takes no pass, and the ratio step runs at once. A
``tg_frame_start`` while a frame is open or ending, and a ``tg_frame_end`` while a frame is ending,
are ignored. The sensor's timing rules exclude both.

Ratio step
----------

With the ring registers ``amp_target``, ``amp_hyst``, ``amb_target``, ``override_en`` and
``override_l``, and ``D = P - L`` and ``E = M - L`` as signed values::

    if override_en:              L' = min(override_l, 48)
    elif no pass or N = 0:       L' = L
    elif P = 255 or D > amp_target + amp_hyst or E > amb_target:
                                 L' = min(L + 1, 48)
    elif D < amp_target - amp_hyst:
                                 L' = max(L - 1, 0)
    else:                        L' = L

The long integration time is fixed and the timing generator shortens the short one by the ratio.
Merged values are in units of the long exposure, so ``P - L`` and ``M - L`` are the short
exposure's own levels in eighth octaves, which fall by one for each step up. The loop therefore
settles with ``D`` within ``amp_hyst`` of ``amp_target``.

Ratio code and thresholds
-------------------------

For every ``L`` from 0 to 48::

    R(L)        = round(32 * 2^(L/8))                      (round half up)
    th_lo(L)    = min(2048, round(64 * 2^(L/8)))
    th_hi(L)    = min(3584, 2 * th_lo(L) + 1024)
    th_recip(L) = round(2^20 / (th_hi(L) - th_lo(L)))

The values are held in a 49-entry table generated by ``tools/gen_threshold_table.py``. The band
starts where the short exposure's amplitude reaches 64 codes and is at least 1088 codes wide.

Strobe and broadcast
--------------------

Every ``tg_frame_end`` leads to exactly one strobe. ``tg_ratio`` takes ``R(L')`` in the cycle in
which ``tg_ratio_strobe`` is high for one cycle, and holds it until the next strobe. In the same
cycle the top drives ``th_ratio``, ``th_lo``, ``th_hi`` and ``th_recip`` of ``L'`` and
``th_valid`` 1 to every lane. ``tg_ratio_strobe`` comes at most 300 core cycles after the
``tg_frame_end`` that caused it.

Rate selection
--------------

The ring register ``clk_sel`` selects ``pll_a`` (0, ``FULL``) or ``pll_b`` (1, ``REDUCED``). The top
samples its core copy of ``clk_sel`` two core cycles after each strobe. A register on the ring
clock takes the sample through a synchroniser and drives it on ``rate_sel`` to the top's own clock
mux and to the four lanes, so that all five muxes switch in the same blanking and each mux sees a
single glitch-free request. The request reaches the muxes at most 33 ns after the strobe (two core
cycles and three ring clock edges), and a switch takes at most 12 ns, two edges of the old clock
and three of the new one plus the request path. ``tg_frame_start`` and every ``rd_sof`` must
therefore come at least 60 ns after the strobe.

Timing rules for the sensor
===========================

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - every lane's ``rd_eof`` set
     - no later than ``tg_frame_end``
   * - every lane's ``rd_sof`` set
     - no earlier than ``tg_frame_start``
   * - blanking, from ``tg_frame_end`` to the next ``tg_frame_start`` and ``rd_sof``
     - at least 300 core cycles plus 60 ns
   * - next ``tg_frame_start`` after a strobe
     - at least 60 ns
   * - ``tg_frame_end`` after its ``tg_frame_start``
     - at least one cycle

The 300 cycles are the ratio latency. A frame's last bins reach the banks about 20 cycles after
``tg_frame_end``, the pass takes 128 cycles and the step and strobe about 10, so the strobe comes
about 160 cycles after ``tg_frame_end``.

Fixed latencies
===============

.. list-table::
   :header-rows: 1

   * - path
     - core cycles
   * - set sampled on ``rd<k>_`` to the same set on ``mo<k>_``
     - 17
   * - ``tg_frame_end`` to ``tg_ratio_strobe``
     - at most 300
   * - bin increment, including the same-bin forward
     - 1 (one set a cycle per bank)

Resets
======

Both resets are asynchronous and active low, and are synchronised in every domain that they
clear. Only the reset synchronisers have an asynchronous reset. ``test_mode`` forces every
synchronised reset inactive.

Core reset
----------

While ``core_rst_n`` is low the core clock of every level is stopped, because both branches of each
clock mux are closed. ``mo<k>_valid``, ``mo<k>_sof``, ``mo<k>_eof``, ``mo<k>_sol``, ``mo<k>_eol`` and
``tg_ratio_strobe`` are forced low asynchronously for the whole reset. Each mux requests the PLL
that the ring's ``clk_sel`` names, so a block in ``REDUCED`` restarts on ``pll_b``. To leave a
stopped PLL, ``clk_sel`` is written over the ring first.

The top releases the core reset of every level at the first ``ring_clk`` edge after
``core_rst_n`` rises. The ring's values at that edge, with a ring reset asserted before it in
effect, give the selection of all five muxes and the top's copy of its ring registers. Each mux
then opens the requested branch, and the core reset releases two core edges later. The core
then:

- clears every pipeline, the bank logic, ``N``, ``drop_count``, ``P`` and ``M`` and the ratio
  state (``L = 0``), and sets ``tg_ratio`` to 32 and the thresholds driven to the lanes to the
  ``L = 0`` entry without a strobe,
- takes the ring's values as a ring update does, the top those of the release edge and each lane
  those of its reset edges,
- clears all eight banks in 128 cycles,
- accepts sets from the first cycle after its reset ends, which is at most 24 ns after
  ``core_rst_n`` rises (sets sampled earlier may be dropped),
- counts bins from the first ``tg_frame_start`` after the clear,
- flags merged sets invalid until each lane takes thresholds after the first strobe,
- strobes at the next ``tg_frame_end`` by the ratio step from ``L = 0``, with a pass (at ``N = 0``)
  only for a frame opened after the clear.

A ``ring_capture`` that a fall of ``core_rst_n`` meets before the core has answered it loads the
shift flops with the image of the last core cycle before the reset, configuration and status,
within the 8 ``ring_clk`` cycles after the capture, if it came on a ``ring_clk`` edge at which
``core_rst_n`` was high and at least the second after an earlier core reset rose. A capture made
while ``core_rst_n`` is low, or on the first ``ring_clk`` edge after it rises, completes after the
reset, with the image from after it, 60 ns after the rise at the latest, or 60 ns after the rise
of a further core reset that falls before then (Moorhen-HDR interface, where requests meet).

The minimum length of ``core_rst_n`` low is 20 ns, two ``ring_clk`` periods: the top releases the
core no earlier than the second ``ring_clk`` edge after the fall, and every core clock restarts only
some PLL edges after the release, so a capture that the reset meets loads at that edge from a
hold register that still stands still.

Ring reset
----------

While ``ring_rst_n`` is low the ring's shift flops and ring registers return to their defaults.
Traffic, the ratio loop and the clock selection run on. The core keeps the values that it last
took, so that a capture reads them back, until the next ``ring_update``. The ring ignores
``ring_shift``, ``ring_capture`` and ``ring_update`` while ``ring_rst_n`` is low and for three
``ring_clk`` cycles after it rises. Each segment releases through a synchroniser of its own, so a
command on the fourth ``ring_clk`` edge after the rise may reach only part of the ring. The first
command comes on the fifth edge or later. The minimum length of ``ring_rst_n`` low is 20 ns.

Both resets together act as each alone.

Clock switch
============

The switch sequence for the timing-generator owner is in the integration notes (Moorhen-HDR
integration notes, clock switch). A mux never produces a clock phase shorter than half the
``pll_a`` period (444.4 ps), and no set sampled 60 ns or more after the strobe is lost.
