=====================
Moorhen-HDR interface
=====================

This document gives what is seen at the ports and ring registers of ``moorhen_hdr`` and of its
lane partition ``moorhen_lane``. Functions and formulas are in the specification (Moorhen-HDR
specification). All data ports are sampled or driven on the rising edge of the core clock of the
mode (``pll_a`` in ``FULL``, ``pll_b`` in ``REDUCED``), the ring ports on ``ring_clk``.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``pll_a``
     - in
     - 1
     - north
     - 1.125 GHz clock, ``FULL``
   * - ``pll_b``
     - in
     - 1
     - north
     - 750 MHz clock, ``REDUCED``, asynchronous to ``pll_a``
   * - ``scan_clk``
     - in
     - 1
     - north
     - 100 MHz scan clock, ``SHIFT`` only
   * - ``ring_clk``
     - in
     - 1
     - west
     - 100 MHz ring clock, asynchronous to both PLLs
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, asynchronous, active low, at least 20 ns low
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, asynchronous, active low
   * - ``rd<k>_valid``
     - in
     - 1
     - south
     - lane k: a set is present
   * - ``rd<k>_sof``, ``rd<k>_eof``, ``rd<k>_sol``, ``rd<k>_eol``
     - in
     - 1 each
     - south
     - lane k: first and last set of the frame and of the line
   * - ``rd<k>_bad``
     - in
     - 1
     - south
     - lane k: defective pixel, merged but not binned
   * - ``rd<k>_long``, ``rd<k>_short``
     - in
     - 48 each
     - south
     - lane k: phases 0, 90, 180, 270 in bits 11:0, 23:12, 35:24, 47:36
   * - ``mo<k>_valid``
     - out
     - 1
     - north
     - lane k: a merged set is present
   * - ``mo<k>_sof``, ``mo<k>_eof``, ``mo<k>_sol``, ``mo<k>_eol``
     - out
     - 1 each
     - north
     - markers of the merged set
   * - ``mo<k>_phase``
     - out
     - 72
     - north
     - merged phases 0, 90, 180, 270 in bits 17:0, 35:18, 53:36, 71:54
   * - ``mo<k>_flags``
     - out
     - 4
     - north
     - long saturated, short saturated, blended, invalid (bits 0 to 3)
   * - ``tg_frame_start``, ``tg_frame_end``
     - in
     - 1 each
     - north
     - one-cycle frame markers from the timing generator
   * - ``tg_ratio``
     - out
     - 12
     - north
     - ratio code, unsigned 7.5, 32 to 2048
   * - ``tg_ratio_strobe``
     - out
     - 1
     - north
     - one cycle high when ``tg_ratio`` takes a new value
   * - ``ring_si``, ``ring_so``
     - in, out
     - 1 each
     - west
     - serial ring data
   * - ``ring_shift``, ``ring_capture``, ``ring_update``
     - in
     - 1 each
     - west
     - ring commands
   * - ``test_mode``
     - in
     - 1
     - west
     - 1 selects ``scan_clk`` for every flop and holds the synchronised resets inactive
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - west
     - chains 8k to 8k+7 run through lane k, chains 32 to 39 through the top

``k`` is 0 to 3. With ``mo<k>_valid`` low, the other ``mo<k>_`` outputs are 0.

Readout and merged output
-------------------------

A set is taken in every cycle in which ``rd<k>_valid`` is high, with no back-pressure, and leaves
on ``mo<k>_`` exactly 17 cycles later in the same order. The lanes run independently, so ``rd<k>_``
of different lanes need not be aligned.

Timing generator
----------------

``tg_frame_start`` and ``tg_frame_end`` are one-cycle pulses. The sensor keeps the rules of the
specification (Moorhen-HDR specification, timing rules for the sensor). ``tg_ratio`` changes only
in the cycle in which ``tg_ratio_strobe`` is high.

Register ring
=============

The ring is one shift register of 192 bits, in this order from ``ring_si`` to ``ring_so``:

.. list-table::
   :header-rows: 1

   * - segment
     - bits
   * - top
     - 64
   * - lane 0 to lane 3
     - 32 each

Inside each segment a shift moves every bit from bit ``n`` to bit ``n - 1``. ``ring_si`` enters at
the segment's most significant bit and bit 0 leaves to the next segment. The last bit shifted in
therefore lands in bit 63 of the top segment, and the first bit that comes out of ``ring_so`` after
a capture is bit 0 of lane 3's segment.

.. list-table::
   :header-rows: 1

   * - command (one ``ring_clk`` cycle high)
     - effect
   * - ``ring_shift``
     - every shift flop takes the bit before it; ``ring_so`` shows the new bit 0 of lane 3
   * - ``ring_capture``
     - the shift flops load, within 8 ``ring_clk`` cycles, the values that the core uses (configuration bits) and the status bits, all from one core cycle
   * - ``ring_update``
     - the configuration bits of the shift flops are copied to the ring registers, and the core takes them within 100 ns; status bits are not written

Commands are sampled on the rising edge of ``ring_clk``. Only one command may be high in a cycle.
After ``ring_capture`` no other command may come for 8 cycles. ``ring_update`` needs 8 cycles after
any other command and before the next one.

Top segment
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - kind
     - default
     - meaning
   * - 0
     - ``clk_sel``
     - config
     - 0
     - 0 selects ``pll_a`` (``FULL``), 1 ``pll_b`` (``REDUCED``)
   * - 1
     - ``override_en``
     - config
     - 0
     - 1 replaces the step by ``override_l``
   * - 7:2
     - ``override_l``
     - config
     - 0
     - fixed ``L``, limited to 48
   * - 15:8
     - ``amp_target``
     - config
     - 88
     - target of ``P - L``, in eighth octaves
   * - 19:16
     - ``amp_hyst``
     - config
     - 2
     - half width of the dead band around ``amp_target``
   * - 27:20
     - ``amb_target``
     - config
     - 92
     - ceiling of ``M - L``, in eighth octaves
   * - 33:28
     - ``ratio_l``
     - status
     - 0
     - ``L`` in use
   * - 41:34
     - ``stat_p``
     - status
     - 0
     - ``P`` of the last pass
   * - 49:42
     - ``stat_m``
     - status
     - 0
     - ``M`` of the last pass
   * - 57:50
     - ``drop_count``
     - status
     - 0
     - binned sets dropped since the core reset, saturating at 255
   * - 58
     - ``rate_sel``
     - status
     - 0
     - the selection driven to the clock muxes
   * - 63:59
     - ``frame_count``
     - status
     - 0
     - passes since the core reset, modulo 32

Lane segment
------------

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - kind
     - default
     - meaning
   * - 11:0
     - ``sat_level``
     - config
     - 4095
     - saturation level of the largest phase
   * - 23:12
     - ``th_ratio``
     - status
     - 32
     - ratio code in use
   * - 24
     - ``th_valid``
     - status
     - 0
     - ``th_valid`` in use
   * - 31:25
     - ``sof_count``
     - status
     - 0
     - accepted ``rd_sof`` sets since the core reset, modulo 128

Configuration bits read back the core's copy, status bits the core's state. A ring reset returns the
shift flops and the ring registers to these defaults and leaves the core's copy alone.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two binned sets of one lane to the same bin in consecutive cycles
     - both counted (count + 2)
   * - two binned sets of one lane to the two bins of one word in consecutive cycles
     - both counted, each in its own half
   * - clear, count and pass on one bank
     - never at once: the bank has one owner (specification, histogram banks)
   * - a binned set that reaches a bank during the pass, the clear or with no frame open
     - dropped and counted in ``drop_count``; the bank is not written
   * - ``ring_update`` during a frame
     - ``sat_level`` takes effect for sets accepted from some cycle within 100 ns of the update; sets in that window may use either value. Top values are used at the next frame end, ``clk_sel`` at the next strobe
   * - ``ring_capture`` while ``L`` steps
     - all status bits come from one core cycle, so ``ratio_l`` reads the old or the new ``L``, never a mix
   * - ``ring_update`` while ``core_rst_n`` is low
     - the core takes the new values when its reset ends, and the clock muxes restart on the new ``clk_sel``
   * - ``ring_rst_n`` asserted while ``core_rst_n`` is low
     - the core leaves its reset on the defaults, and the clock muxes restart on ``pll_a``
   * - ``ring_update`` of ``clk_sel`` in the 30 ns after ``core_rst_n`` rises
     - not allowed: the block may restart on either value
   * - ``ring_update`` of ``clk_sel`` 30 ns or more after ``core_rst_n`` rises
     - takes effect at the next strobe, like any other update
   * - ``core_rst_n`` falling after a ``ring_capture``
     - the shift flops load the image of the last core cycle before the reset, within the 8 cycles,
       however soon the capture follows the end of an earlier core reset, from the second
       ``ring_clk`` edge after its rise on
   * - ``ring_capture`` while ``core_rst_n`` is low, or on the first ``ring_clk`` edge after it rises
     - completes once the core reset ends: the shift flops have loaded 60 ns after ``core_rst_n``
       rises, or, if a further core reset falls before then, 60 ns after its rise, and no other
       command may come before then

Lane ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``pll_a``, ``pll_b``, ``scan_clk``, ``ring_clk``
     - in
     - 1 each
     - north
     - clocks, from the top's trunks
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset from the top, asserted with the top's ``core_rst_n`` and released at a
       ``ring_clk`` edge
   * - ``ring_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - north
     - as at the top
   * - ``rd_valid``, ``rd_sof``, ``rd_eof``, ``rd_sol``, ``rd_eol``, ``rd_bad``, ``rd_long``, ``rd_short``
     - in
     - 102
     - south
     - readout, as ``rd<k>_`` at the top
   * - ``mo_valid``, ``mo_sof``, ``mo_eof``, ``mo_sol``, ``mo_eol``, ``mo_phase``, ``mo_flags``
     - out
     - 81
     - north
     - merged output, 16 cycles after the lane's input register
   * - ``hb_valid``
     - out
     - 1
     - north
     - a binned set's bins are present
   * - ``hb_eof``
     - out
     - 1
     - north
     - the frame's last set has left (with or without ``hb_valid``)
   * - ``hb_amp_bin``, ``hb_amb_bin``
     - out
     - 8 each
     - north
     - bins of the merged amplitude and ambient
   * - ``th_ratio``, ``th_lo``, ``th_hi``, ``th_recip``
     - in
     - 12 each
     - north
     - thresholds from the top, taken at ``rd_sof``
   * - ``th_valid``
     - in
     - 1
     - north
     - the thresholds follow a ratio strobe
   * - ``rate_sel``
     - in
     - 1
     - north
     - clock selection for the lane's mux (0 ``pll_a``, 1 ``pll_b``)
   * - ``ring_si``, ``ring_so``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - in, out
     - 1 each
     - north
     - the lane's ring segment
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - north
     - the lane's scan chains

``hb_`` outputs leave in the same cycle as the set's ``mo_`` outputs. ``mo_``, ``hb_`` and
``ring_so`` come straight from registers clocked by the lane's core clock (``ring_so`` by the ring
clock), without a clock gate.
