Lane to GDS and the first full sign-off
=======================================

The lane was taken from placement through the clock tree, global and detailed routing, fill and GDS (``make lane-final``, 4 threads), and ``signoff run signoff/lane.toml`` was run on the result without ``--only``. The RTL was that of commit 110d4de and the lane flow that of commit a7d822e. The run took about 35 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow, func)
     - Hold
     - Other
   * - Clock tree
     - no violation
     - 60 buffers, 0.05 ns margin
     - 643,348 um2, 57%
   * - Global route
     - 14 endpoints repaired to +0.003 ns, TNS 0
     - 6 buffers
     - overflow 0, Metal2 and Metal3 at 54%, antenna violations 22 then 0
   * - Detailed route
     -
     -
     - 7,453 router violations down to 0 in 5 iterations, 2 antenna violations repaired, 1.368 m of wire

Sign-off
--------

.. code-block:: text

   setup_slack_func_slow_1p08V_125C_ns 0.136205
   hold_slack_func_fast_1p32V_m40C_ns -0.013283
   hold_slack_shift_slow_1p08V_125C_ns -1.336225
   port_skew_ns 1.6180530012037317
   drc_violations 0
   ir_drop_pct 0.059
   placed_cells 32341
   utilisation_pct 57.28

Passed: lock, design, bench, coverage (99.3% of lines, 97.4% of branches), mutants (26 of 30, 20 of 20 in control), gatesim, size, equiv, rtl, placement, macros, grid, routing, antenna, power (45.5 mW on the workload), ir (0.06%), drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals (``bench_fit_cycles`` 525). DRC density was not part of this run.

Failed, with the cause found:

- structure: the scan chain's lockup latch was not listed, and ``evt_data[63]`` is a constant output (the top bit of the record type). Both are now listed with their reasons in the sign-off configuration.
- crossings: 1,701 crossings had no scheme. They are the elastic buffer's Gray pointers, overflow flag and words, and the two resets, now listed with their schemes.
- slack in ``shift``: hold -1.336 ns at the slow corner from ``adc_fr`` to ``u_capture.rise_frame``, and reset removal -0.803 ns into ``u_rst_adc.held``. In shift the ADC-domain flops took ``clk_core`` through the delay cells that set the ADC clock's insertion, 1.6 ns behind the core flops. The same cause gave ``port_skew`` 1.618 ns in ``shift`` against 1.2 ns. The shift input of the clock multiplexer now takes ``clk_core`` from the tree level that lands the ADC-domain flops on the core flops' mean (423f2df), which gave +0.05 ns of shift hold on the clock-tree database.
- slack in ``func``: hold -0.008 to -0.013 ns into the template SRAMs' data and address pins, which routed 0.06 ns below the global-route estimate. The hold margin went from 0.05 to 0.1 ns (b5f2a7f).
- electrical: ``scan_in`` and ``scan_out`` had no port buffer, because the chain reached them after the ports were buffered (buffers added in b5f2a7f), and ``u_window.u_buf1.u_macro/A_DOUT[0]`` and ``[1]`` load 84.7 and 75.9 fF against the SRAM's 64 fF limit. The second is not diagnosed yet.
- record: no figures were recorded in ``runs/signoff.csv``.

The fixes of 423f2df and b5f2a7f were not built in this run.

.. image:: lane_routed.png
