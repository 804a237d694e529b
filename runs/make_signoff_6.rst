make signoff, run 6 (release 1.1 in one piece)
==============================================

``make signoff`` was run once, in one command, from a fresh clone of 7f5e668 (the flow of d34d090 and the records of release 1.1), with ``build/`` linked to an empty folder under ``/var/cache`` and the locked limits' folder beside the clone from the start. Nothing was fast-forwarded and no stage was kept from an earlier tree. It took 8,316 s and ended with "17 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build``
     - PASS
     - 3,256
   * - 2
     - ``lane_signoff``
     - SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 1,744
   * - 2
     - ``chip_build``
     - PASS
     - 2,774
   * - 2
     - ``scan_lane``
     - PASS
     - 31
   * - 3
     - ``chip_signoff``
     - SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
     - 2,075
   * - 3
     - ``antenna_strict``
     - PASS as the listed miss ``antenna_strict`` (2 gates at 244.3 inside the lane's window SRAM, 3 at 200.1 in the top that stand)
     - 2,005
   * - 4
     - five chip scan flushes, latency (listed miss ``latency_fixed``), four-state, Gray, clock and flat timing reports
     - PASS
     - 186 at most
   * - 5
     - ``handoff``
     - PASS
     - 25

Every figure equals run 5's, to the last digit that the reports print: the lane's routed database is byte for byte that of run 4, and the lane's ECO report (+0.0650 ns setup, +0.0508 ns hold) and the chip's sign-off figures repeat. Lane: power 28.563 mW, setup +0.064 ns (sign-off's rounding), mutants 27 of 30 (90.0% by the locked bench alone) and 20 of 20, lines 99.3% and branches 94.5%. Chip: power 138.71 mW, setup +0.102 ns, hold +0.044 ns, cell area 421,630 um2, mutants 27 of 30 (86.7% by the locked bench alone) and 18 of 20, lines 98.8% and branches 93.6%. Flat reports: func setup +0.081 ns and hold +0.137 ns (slow), hold +0.044 ns (fast); ``clk_core`` skew 0.599 ns and insertion 4.690 ns (slow); Gray buses 0.508 ns and 0.109 ns (slow). The steps of phases 2 and 3 ran longer than in run 5 because a lane ECO experiment (below) ran beside them on eight threads.

Release bars
------------

When the run had ended, ``signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane`` and the same for ``signoff/chip.toml`` ran side by side on its build: SIGNOFF PASS lane, 30 passed (lock compared, 1,356 s), and SIGNOFF PASS chip, 31 passed (mutants 26 of 30, 86.7% by the locked bench alone against the bar of 85%, control 18 of 20; last check at 2,834 s). The release survivors at the chip are mutants 11, 12, 23 and 31, and control 97 and 98, as at the release of run 5's build.

The stricter antenna miss, read again
-------------------------------------

The two gates that the stricter deck marks at lane coordinates (563.12, 81.6 to 83.7 um) were traced in the GDS of run 4's lane, whose routed database run 6 repeats byte for byte, with KLayout's netlist extraction (poly to Metal5, each layer joined to the next by its via): they belong to the pin ``A_ADDR[4]`` of ``u_window.u_buf0.u_macro``, whose internal Metal2 runs down from the pin at x = 564.48 um, and not to ``A_BIST_ADDR[5]`` (x = 563.04 um) as the run records of runs 3 to 5 read it from the marker's position. The traced net holds 14.99 um2 of Metal2, 36.41 um2 of Metal3 and 1.15 um2 of Metal4, and matches the routed net ``net5640`` of the database: 12.8 um of Metal2 from the pin, 170 um of Metal3 along y = 135.24 um, a Metal4 jog of 5.5 um at x = 734.4 um and Metal3 again to its driving buffer ``place5641`` (``sg13g2_buf_4``). At the Metal2 and Metal3 steps the gates' part of the net does not yet reach the buffer, so the deck counts no diode there; the kit's deck and the router's check count the buffer's diffusion at every layer. A diode at each tied SRAM input, the first repair tried, left the figure at 244.3, since the marked net has no tie.

A lane ECO round that puts an ``sg13g2_antennanp`` in line with each SRAM input pin driven by logic over a wire reaching Metal4 or above (57 pins), followed by func rounds that may insert no buffer weaker than ``buf_4`` and no delay cell and a func hold round of its own, was tried on a copy of this lane's routed database; its results, and the runs that tried it, are in the run record "make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)".
