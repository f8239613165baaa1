=========================
Moorhen-HDR clock switch
=========================

Moorhen-HDR runs every level from one PLL at a time: ``pll_a`` (1.125 GHz) in ``FULL`` and
``pll_b`` (750 MHz) in ``REDUCED``. The top and each of the four lanes has its own glitch-free
clock mux, and all five follow one selection, ``rate_sel``, which the top drives from the ring's
``clk_sel``. A switch is requested over the register ring during a frame and takes place in the
blanking after that frame, between ``tg_ratio_strobe`` and the next ``tg_frame_start``. Both PLLs
must run throughout a switch, because each mux closes the old branch on edges of the old PLL and
opens the new branch on edges of the new one. ``ring_clk`` is not switched.

Sequence
========

The steps below switch from ``FULL`` to ``REDUCED``. The switch back is the same with ``clk_sel``
written to 0, and the core cycles counted on ``pll_b``.

1. During frame N, read the ring with ``ring_capture`` and, after 8 idle ``ring_clk`` cycles,
   shift the same 192-bit image back in with 192 ``ring_shift`` cycles, with ``clk_sel`` set to 1.
   ``clk_sel`` is bit 0 of the top segment, which is bit 128 of the stream counted from 0 in shift
   order (the first bit out after the capture, and the first bit in, belong to bit 0 of lane 3).
   Every other configuration bit must be shifted back unchanged, because the update writes all of
   them.
2. Pulse ``ring_update`` at least 8 idle cycles after the last shift and at least 100 ns before
   ``tg_frame_end`` of frame N. The core takes the ring registers within 100 ns, so the new
   ``clk_sel`` is in place before the strobe. A later update takes effect at this strobe or at
   the next one. The whole write takes 210 ``ring_clk`` cycles (2.1 us at 100 MHz).
3. End frame N with ``tg_frame_end``. The last ``rd_eof`` set of every lane must come no later.
4. The block answers with ``tg_ratio_strobe`` at most 300 core cycles after ``tg_frame_end``, still
   on the old clock. The top samples ``clk_sel`` two core cycles after the strobe and passes it
   through the ring clock domain to ``rate_sel``.
5. Each mux closes its ``pll_a`` branch after two ``pll_a`` edges and opens its ``pll_b`` branch
   after three ``pll_b`` edges. The core clocks stop for this time, and no phase shorter than
   444.4 ps (half the ``pll_a`` period) is produced.
6. Start frame N + 1 (``tg_frame_start`` and every lane's ``rd_sof``) on the new rate, no earlier
   than the bounds below.

No set sampled 60 ns or more after the strobe is lost.

Time bounds
===========

The bounds follow from the rate selection of the specification (Moorhen-HDR specification, rate
selection): ``rate_sel`` changes at most 33 ns after the strobe (two core cycles and three ring
clock edges), and a mux completes its switch at most 12 ns after that (two edges of the old clock,
three of the new and the request path). The 60 ns bound covers both with 15 ns to spare.

.. list-table::
   :header-rows: 1

   * - event
     - counted from ``tg_ratio_strobe``
     - counted from ``tg_frame_end``, ``FULL`` to ``REDUCED``
     - counted from ``tg_frame_end``, ``REDUCED`` to ``FULL``
   * - ``tg_ratio_strobe``
     - 0
     - at most 266.7 ns (300 ``pll_a`` cycles)
     - at most 400.0 ns (300 ``pll_b`` cycles)
   * - ``rate_sel`` at the muxes
     - at most 33 ns
     - at most 299.7 ns
     - at most 433.0 ns
   * - new clock running at every level
     - at most 45 ns
     - at most 311.7 ns
     - at most 445.0 ns
   * - earliest ``tg_frame_start`` and ``rd_sof``
     - 60 ns
     - 326.7 ns
     - 460.0 ns

The last row is the specification's minimum blanking of 300 core cycles plus 60 ns, counted in
cycles of the clock that ran frame N. It always leaves 60 ns after the strobe, because the strobe
comes within those 300 cycles. In every testbench run (commit 93b6df0) the strobe came 162 core
cycles after ``tg_frame_end`` at the latest.

Core reset during a switch
==========================

A core reset may come at any point of a switch. While ``core_rst_n`` is low both branches of every
mux are closed and ``rate_sel`` follows the ring's ``clk_sel``. The top releases the core reset of
every level at the first ``ring_clk`` edge after ``core_rst_n`` rises, and ``rate_sel`` keeps the
value of that edge. Every mux opens only after it, so each opens once, on that value. Since the
ring was written before the strobe, every level restarts on the new PLL, whether the reset came
before ``rate_sel`` changed, while the old branch was still open, with both closed or after the new
one had opened. The reset has its usual effect otherwise (Moorhen-HDR specification, core reset):
it lasts at least 20 ns, readout may resume 24 ns after ``core_rst_n`` rises, and the next strobe
comes at the next ``tg_frame_end``, stepped from ``L = 0``. ``clk_sel`` must not be updated in the
30 ns after ``core_rst_n`` rises.

Stopped PLL
===========

If the PLL in use stops, every core clock stops with it and no strobe follows, so the ring alone
cannot move the block. To leave a stopped ``pll_b`` in ``REDUCED``, write ``clk_sel`` = 0 over the
ring, then hold ``core_rst_n`` low for at least 20 ns. The ring runs on ``ring_clk``, but a
``ring_capture`` cannot complete while the core clock is stopped, so the write shifts in the whole
192-bit image with every field given (192 ``ring_shift`` cycles, without ``ring_capture``) and
ends with ``ring_update`` after 8 idle cycles. During the reset ``rate_sel`` takes the new
``clk_sel`` and every mux closes both branches, including a branch whose PLL has stopped low. The
muxes open on ``pll_a`` after the release edge, and readout may resume 24 ns after
``core_rst_n`` rises. The same steps with ``clk_sel`` = 1 leave a stopped ``pll_a``,
which has not been simulated. The recovery needs the stopped PLL to rest low. A PLL that stops
high cannot be left this way, because the clock gate of its branch keeps its output high for as
long as the clock is high, and the mux output with it.

Measured times
==============

The switch simulation (``scripts/sim/switch_sim.py``) runs both levels' routed netlists together,
with 1 ps for every cell and 50 ps clock-to-output for every register. The figures below come from
its run on the routed and ECO'd netlists of both levels that ``make signoff`` built in run
``build_1_3_0``. Times are those of the unit-delay simulation, so they confirm the
cycle counts and ordering above, not the delays of a corner.

.. list-table::
   :header-rows: 1

   * - figure
     - ``FULL`` to ``REDUCED``
     - ``REDUCED`` to ``FULL``
     - bound
   * - ``rate_sel`` after ``tg_ratio_strobe``
     - 28.629 ns
     - 22.831 ns
     - 33 ns
   * - first edge of the new clock after ``rate_sel``, five muxes
     - 4.438 to 4.443 ns
     - 4.418 to 4.423 ns
     - 12 ns
   * - shortest core clock phase, every level
     - 444.444 ps
     - 444.444 ps
     - 444.4 ps
   * - sets merged a lane in the first frame 60 ns after the strobe
     - 24 of 24
     - 24 of 24
     - all
   * - core resets of 20 ns in the switch, each followed by a 24-set frame with none lost
     - 17, which met the request in flight, the old branch open, both branches closed and the
       new branch open
     - 17, meeting the same four phases
     - all
   * - ``pll_b`` stopped in ``REDUCED``, ``clk_sel`` = 0 and a core reset of 20 ns
     - every level stopped, then restarted on ``pll_a``, 24 of 24 sets merged
     -
     -

The resets were placed 5 ns after the strobe and then from 0 to 6.0 ns after ``rate_sel`` in steps
of 0.4 ns, in three runs that start ``pll_b`` at different phases of ``pll_a``.
