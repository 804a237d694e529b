Lane rebuilt from a clean checkout and signed off again
=======================================================

The lane was rebuilt from a clean checkout of commit f93bf39 (``make lane-views``, then ``signoff run signoff/lane.toml -j 4``), with the clock-tree fixes of 423f2df and b5f2a7f and the crossing, latch and constant-output entries of the sign-off configuration. The build took about 55 minutes and the sign-off run about 29 minutes.

.. code-block:: text

   SIGNOFF FAIL lane (not signed off): 27 passed; failed: slack, electrical, record
   fail hold/func/fast_1p32V_m40C: -0.014723 ns (at least 0), u_window.cap_wdata[3]$_DFFE_PN0P_/Q to u_window.u_buf1.u_macro/A_DIN[3]; 2 of 6770 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_window.u_buf1.u_macro/A_DOUT[0] 81.86 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - This run
   * - setup, func, slow (ns)
     - +0.136
     - +0.104
   * - hold, func, fast (ns)
     - -0.013
     - -0.015 (2 endpoints)
   * - hold, shift, slow (ns)
     - -1.336
     - +0.013
   * - port skew, shift (ns)
     - 1.618
     - 0.168
   * - failing checks
     - structure, crossings, slack, clocks, electrical, record
     - slack, electrical, record
   * - placed cells
     - 32,341
     - 32,385
   * - IR drop
     - 0.06%
     - 0.06% (0.70 mV)
   * - DRC, LVS
     - pass
     - pass

The shift-mode hold and port skew were cured by taking the clock multiplexer's shift input from the core tree level that matches the ADC-domain flops. Structure and crossings pass with the entries added to the configuration.

Still open:

- Hold at the fast corner misses by 15 ps on two data inputs of window SRAM ``u_buf1``. The 0.1 ns hold margin at the clock-tree stage was not enough after routing. The next step is an ECO on the routed database with one delay cell on each of the two nets.
- ``A_DOUT[0]`` and ``A_DOUT[1]`` of ``u_buf1`` load 82 and 76 fF at the slow corner against the macro's 64 fF limit. Each SRAM output feeds the window's read-back flop and the fitter's read flop, which were placed apart. Placing both flops at the macro's pins, or buffering the output once beside the pin, is the fix to try.
- The record check has no figures in ``runs/signoff.csv``, which needs a full run with ``--record``.

Passed besides: lock, design, size, equiv, rtl, antenna, placement, grid, routing, parasitics, corners, bench, gatesim (20 of 20), coverage (99.3% and 97.4%), mutants (26 of 30, 20 of 20), power (45.3 mW), ir, drc, lvs and goals (``bench_fit_cycles`` 525). The ADC clock reaches its flops 2.46 ns after the lane's port at the slow corner and 1.05 ns at the fast corner, and ``clk_core`` 1.68 ns at the slow corner.
