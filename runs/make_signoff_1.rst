make signoff, first run in one command
======================================

``make signoff`` was run once in one command from a fresh clone of 78de1e0, with ``build/`` linked to an empty folder under ``/var/cache``. This commit holds the phased sign-off run and the stricter antenna check, but none of the flow changes of the record "Chip estimates and antennas after chip sign-off 4", so its lane and chip are the flow of bca6161 and the run repeats lane sign-off 6 and chip sign-off 4 in one command. The hand-off target came after this commit and was run on the build afterwards. During phases 2 and 3 the machine also carried two chip rebuilds at four threads, a stricter antenna run and a CI run, so the step times are longer than on a quiet machine.

Steps
-----

The run prints each step's verdict and wall time and ends in one count line (``build/signoff_run/``, one log per step).

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build`` (``make lane-views``, eight threads)
     - PASS
     - 6,597
   * - 2
     - ``lane_signoff`` (``signoff run signoff/lane.toml -j 4``)
     - PASS
     - 3,978
   * - 2
     - ``chip_build`` (``make chip-final``, eight threads)
     - PASS
     - 5,869
   * - 2
     - ``scan_lane``
     - PASS
     - 61
   * - 3
     - ``chip_signoff`` (``signoff run signoff/chip.toml -j 8``)
     - PASS
     - 3,736
   * - 3
     - ``antenna_strict`` (four threads)
     - FAIL, a miss that ``signoff/pending`` does not list
     - 3,156
   * - 4
     - ``scan_chip`` and ``scan_chip_lane0`` to ``scan_chip_lane3``
     - PASS
     - 245 to 276
   * - 4
     - ``latency``
     - PASS (``latency_fixed`` listed)
     - 28
   * - 4
     - ``xcheck``
     - PASS
     - 30
   * - 4
     - ``gray``, ``clocks``, ``flat_timing``
     - PASS
     - 123, 137, 310

The phases took 6,597 s, 5,869 s, 3,736 s and 311 s, and the whole run 16,513 s (4 h 35 min). It ended:

::

   === whole run: 16513 s
   failed steps: antenna_strict
   15 passed, 1 failed

Sign-off
--------

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

Both ``lock`` checks passed with the frozen outline as a die-area goal, and both ``goals`` checks passed (lane 1,153,152 um2, chip 10,950,000 um2). Every figure of the two runs equals that of lane sign-off 6 and chip sign-off 4, as the thread count is pinned: lane setup +0.058 ns, hold +0.011 ns (shift, fast), 45.32 mW, IR 0.0585%; chip setup +0.110 ns, hold +0.054 ns, 227.2 mW, IR 1.17% (14.0 mV), DRC 0 and LVS 26 of 26 on the chip. The mutant figures are those of the bench of 78de1e0 (lane 27 of 30, chip 26 of 30), before ``test=dsk_saturate``.

Own checks
----------

::

   FLAT func slow PASS: setup WNS 0.058 TNS 0.000, hold WNS 0.133 TNS 0.000, lane boundaries setup 2.367 hold 0.133, readout setup 8.213 hold 2.758
   FLAT func fast PASS: setup WNS 2.012 TNS 0.000, hold WNS 0.054 TNS 0.000, readout setup 9.085 hold 3.311
   FLAT shift slow PASS: setup WNS 7.917, hold WNS 0.142
   FLAT shift fast PASS: setup WNS 7.215, hold WNS 0.054
   CLOCKS slow PASS: clk_core skew 0.563 insertion 4.388, lane clocks skew 0.018 insertion 2.821 to 3.665, 0 over
   CLOCKS fast PASS: clk_core skew 0.285 insertion 1.935, lane clocks skew 0.020 insertion 1.185 to 1.525, 0 over
   GRAY slow PASS: 8 buses, worst delay 0.514 ns in u_lane1 rd_gray (limit 5.0), worst spread 0.108 ns in u_lane1 wr_gray (limit 1.0), 0 over
   GRAY fast PASS: 8 buses, worst delay 0.212 ns in u_lane0 rd_gray (limit 5.0), worst spread 0.037 ns in u_lane1 wr_gray (limit 1.0), 0 over
   SCAN PASS: scan_in[4] to scan_out[4], 3362 flops, 6727 bits shifted with a latency of 3362 cycles
   SCAN PASS: scan_in to scan_out, 3322 flops, 6647 bits shifted with a latency of 3321 cycles
   XCHECK PASS: dpp_chip, 30765 core cycles after reset, no control output X or Z, 9332 valid cycles of ro_d
   latency_fixed: listed miss in signoff/pending
   antenna_strict: markers: 80
   antenna_strict: miss that is not listed in signoff/pending

The scan lines of chains 0 to 3 read as the chip's own chain 4 line with 3,322 flops and a latency of 3,321 cycles. The eight Gray buses are tabled in "Gray pointer buses, make signoff run 1".

What failed and what was done
-----------------------------

The stricter antenna check found the same 80 markers on twelve gates as its first complete run on the GDS of chip sign-off 4, since the chip is the same. The cause (the SRAM ties far from their pins) and the fix in the chip flow are in "Chip estimates and antennas after chip sign-off 4". The fix came after 78de1e0 and is not in this run, so ``antenna_strict`` was not listed in ``signoff/pending``: the run shows the miss as a failure.

The hand-off scripts of 0b05376, copied into the run's checkout, gathered both levels' views from this build in 69 s. Their check passed, and their self-test failed the check on a removed pin and on a truncated file as it should. Their manifest names 78de1e0.

Not run in this record: ``make signoff`` on the flow after 78de1e0 (fitted layer parasitics, ties beside the SRAM pins, antenna repair margin, scan_mode buffer, ``test=dsk_saturate``), and ``signoff run --release`` on either level.
