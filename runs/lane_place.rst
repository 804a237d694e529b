Lane placement at 140 MHz
=========================

The lane was taken through synthesis, floorplan, global placement with scan stitching and placement repair (``make lane-place``, 4 threads, about 6 minutes from the RTL). Timing is the slow corner in ``func`` with scan flops, OCV and the locked uncertainty, on placement wire estimates with ideal clocks.

First run
---------

On RTL commit 1e1d7a2 the worst setup slack was -0.010 ns (TNS -0.01 ns). The worst path ran from ``u_fitter.capture_pass2_q`` to ``u_fitter.c_q[18]`` through 18 logic levels and 8 buffers: the 2:1 select of a 40-bit accumulator pair, the overlap alignment chosen by ``capture_pass2_q``, a 55-bit arithmetic shift by ``TSHIFT`` and the 16-bit saturation, all in one cycle. The window energy squares followed at +0.075 ns (a 13x13 square and its select in one cycle).

Fix
---

- The pass select was taken out of the scaler: both passes now shift ``{sum, 15'd0}`` by a registered shift count (``T + 15`` for pass 1, ``T`` for pass 2), and the saturation test runs beside the shifter (f9a0c73).
- Both energy squares are registered as two partial products (7591660).
- The window SRAM outputs are registered before the fitter's select, so SRAM read data goes straight into a flop (066286a).

Second run
----------

On RTL commit 7591660 the worst setup slack is +0.061 ns with TNS 0.

.. code-block:: text

   Die 1377.60 x 840.00 um, core 1368.00 x 831.60 um
   Scan chain: 3322 of 3322 flops
   check_floorplan: clean

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - fitter scaler into ``c_q``
     - -0.010
     - +0.142 (into ``jacobi_q``)
   * - multiplier stage 1, ``u_fitter.g_mac[2].u_mult.high_q[22]``
     - about +0.30
     - +0.061
   * - accumulator high half
     - about +0.24
     - +0.132
   * - window energy square
     - +0.075
     - +0.363

The lane came out 1,377.6 um wide at 52% starting utilization (30,587 placed cells), against 1,100 um in the first plan, because the lane is about 28,000 logic cells instead of 16,000 (see the run record "Lane size at the first synthesis"). Not checked in these runs: hold, the clock tree, routing and extracted timing.
