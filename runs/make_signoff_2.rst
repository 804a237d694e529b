make signoff, second run in one command
=======================================

``make signoff`` was run once in one command from a fresh clone, with ``build/`` linked to an empty folder under ``/var/cache``, on a machine that carried nothing else at eight threads. The clone was made at 04137f3. During phase 1 (the lane build) its checkout was fast-forwarded to dfbc506, which changes only ``runs/signoff.csv`` (the chip's recorded figures, renewed for the chip flow of 786724f), so every stage of the run was built from the same inputs as a clone of dfbc506, and the chip's sign-off read the renewed figures. The hand-off manifest names dfbc506. The run took the lane and chip flows of the tree as they stand: the fitted layer parasitics, the SRAM ties beside their pins, the 10% antenna repair margin and the scan_mode buffer of the chip flow, and the chip bench with ``test=dsk_saturate``.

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
     - 6,626
   * - 2
     - ``lane_signoff`` (``signoff run signoff/lane.toml -j 4``)
     - PASS
     - 4,002
   * - 2
     - ``chip_build`` (``make chip-final``, eight threads)
     - PASS
     - 5,067
   * - 2
     - ``scan_lane``
     - PASS
     - 71
   * - 3
     - ``chip_signoff`` (``signoff run signoff/chip.toml -j 8``)
     - PASS
     - 3,857
   * - 3
     - ``antenna_strict`` (four threads)
     - PASS
     - 3,264
   * - 4
     - ``scan_chip`` and ``scan_chip_lane0`` to ``scan_chip_lane3``
     - PASS
     - 201 to 212
   * - 4
     - ``latency``
     - PASS (``latency_fixed`` listed)
     - 35
   * - 4
     - ``xcheck``
     - PASS
     - 34
   * - 4
     - ``gray``, ``clocks``, ``flat_timing``
     - PASS
     - 107, 139, 287
   * - 5
     - ``handoff`` (``make handoff handoff-selftest``)
     - PASS
     - 52

The phases took 6,626 s, 5,067 s, 3,857 s, 287 s and 52 s, and the whole run 15,889 s (4 h 25 min). From 03:40 the lane's release run (three cores) ran beside phases 2 and 3, and from 04:33 the chip's (three cores), so that at most 15 threads were asked for. It ended:

::

   === whole run: 15889 s
   17 passed, 0 failed

Sign-off
--------

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane is the same as in run 1 (its flow did not change), and every lane figure equals lane sign-off 6: setup +0.058 ns (func, slow), hold +0.011 ns (shift, fast), 45.32 mW, IR drop 0.0585% (0.70 mV), clock slew 68.9 ps, DRC 0, mutants 27 of 30 and 20 of 20, lines 99.3% and branches 97.4%.

The chip figures: setup +0.156 ns (func, slow), hold +0.054 ns (fast; +0.158 ns at slow), 227.19 mW with the four lanes, IR drop 1.17% (14.0 mV), clock slew 73.1 ps, DRC 0 with the kit's main and extra rules and density (863 rules; 1,221 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by the sign-off), LVS 26 of 26, 398,266 um2 of cells, 1.859 m of signal wire (2.290 m in run 1), router violations 0, mutants 27 of 30 (90%) and 19 of 20 (95%), lines 98.9% and branches 96.6%, bench 18 of 18 with ``test=dsk_saturate``. The ``record`` check passed on both levels with 16 items each.

The chip before its ECO
-----------------------

The routed chip read +0.0275 ns of setup at the slow corner before its ECO (the ECO's own extraction with sign-off's 1.12 scaling; hold +0.108 ns in ``func``), against -1.161 ns (TNS -11.80) for chip sign-off 4 and run 1. The causes of that miss and the changes that removed it are in "Chip estimates and antennas after chip sign-off 4". The routed databases of this run equal those of the rebuild recorded there for a1d0727 (the flow's checksums of the tree and global route databases are equal), as the thread count is pinned.

The ECO's first round still found, within its 20% capacitance margin, 29 capacitance, 4 slew and 5 fanout violations on extracted nets, buffered 9 of them and resized 2 cells; after rerouting, one path read -0.352 ns. Its second round repaired 7 endpoints and ended at +0.162 ns, and the shift round added 10 hold buffers (hold -0.082 to +0.054 ns at the fast corner). Sign-off read +0.156 ns. The first round's reroute costing 0.38 ns on one path was not analysed further.

Own checks
----------

::

   FLAT func slow PASS: setup WNS 0.058 TNS 0.000, hold WNS 0.119 TNS 0.000, lane boundaries setup 2.288 hold 0.119, readout setup 8.318 hold 2.705
   FLAT func fast PASS: setup WNS 1.966 TNS 0.000, hold WNS 0.054 TNS 0.000, lane boundaries setup 4.067 hold 0.097, readout setup 9.125 hold 3.283
   FLAT shift slow PASS: setup WNS 8.721 TNS 0.000, hold WNS 0.158 TNS 0.000, lane boundaries setup 8.721 hold 0.429
   FLAT shift fast PASS: setup WNS 7.782 TNS 0.000, hold WNS 0.054 TNS 0.000, lane boundaries setup 7.782 hold 0.097
   CLOCKS slow PASS: clk_core skew 0.611 insertion 4.523, lane clocks skew 0.018 insertion 2.823 to 3.673, 0 over
   CLOCKS fast PASS: clk_core skew 0.333 insertion 2.037, lane clocks skew 0.020 insertion 1.186 to 1.529, 0 over
   GRAY slow PASS: 8 buses, worst delay 0.514 ns in u_lane0 rd_gray (limit 5.0), worst spread 0.108 ns in u_lane2 wr_gray (limit 1.0), 0 over
   GRAY fast PASS: 8 buses, worst delay 0.212 ns in u_lane0 rd_gray (limit 5.0), worst spread 0.037 ns in u_lane0 wr_gray (limit 1.0), 0 over
   SCAN: 16650 flops in dpp_chip (3362 in the top, 3322 in u_lane0, 3322 in u_lane1, 3322 in u_lane2, 3322 in u_lane3), 0 on no chain
   SCAN PASS: scan_in[0] to scan_out[0] (and [1] to [3]), 3322 flops, 6647 bits shifted with a latency of 3321 cycles
   SCAN PASS: scan_in[4] to scan_out[4], 3362 flops, 6727 bits shifted with a latency of 3362 cycles
   SCAN PASS: scan_in to scan_out, 3322 flops, 6647 bits shifted with a latency of 3321 cycles
   XCHECK PASS: dpp_chip, 30765 core cycles after reset, no control output X or Z, 9332 valid cycles of ro_d
   XCHECK PASS: dpp_lane, 5037 core cycles after reset, no control output X or Z, 4 valid cycles of evt_data
   LATENCY MISS: 11 core edges for lane phases 0.200 to 4.086 ns, 12 core edges for lane phases 4.486 to 6.943 ns; 9 edges from e1 in every phase, every latency within 14
   latency_fixed: listed miss in signoff/pending
   antenna_strict: markers: 16 (Ant.b on Metal4, Metal5, TopMetal1 and TopMetal2, 4 each)
   antenna_strict: gates: 4, worst cumulative metal ratio 200.3 at 1770.46 2242.70 um, 0 above 220
   antenna_strict: verdict: PASS, 0 gates above 220, 4 gates between 200 and 220 stand
   handoff check: PASS (0 failures)

The scan lines of chains 1 to 3 read as that of chain 0. The flat and clock figures moved from run 1 with the chip's new routing (flat func setup at the slow corner is the lane's own path, +0.058 ns, in both runs). The eight Gray buses are tabled in "Gray pointer buses, make signoff run 2" and equal run 1's.

The stricter antenna deck ran to completion on this run's chip GDS in 54 min. Its 16 markers are two gate pairs inside the top logic, both away from the lane edges: a ``sg13g2_nand2_1`` (``_13347_``) fed by ``fanout1765`` (a ``buf_1``) at ratio 200.3, and a ``sg13g2_a221oi_1`` (``_14783_``) fed by ``buf_1`` drivers at ratio 200.1. The router's own antenna model passes both, since it counts the driving buffer's small diffusion as a diode, which the stricter deck does not. The check lets a ratio up to 220 stand, the tolerance that the sign-off command's closing guide gives this deck against the rule's 200, so it passes and lists the four gates; the same deck on run 1's chip had found twelve gates up to 262.6.

Hand-off
--------

``make handoff`` gathered 22 files into ``build/handoff/`` with their manifest (commit dfbc506), and each copied input matched the hash in its sign-off report. Its check passed (lane LEF: ``ANTENNAGATEAREA`` on 58 of 58 input pins, ``ANTENNADIFFAREA`` on 129 of 129 signal pins; chip: 99 pads, 69 signal and 30 supply, each signal pad equal to a netlist port), and its self-test failed the check on a removed pin (``evt_valid``) and on a truncated GDS as it should.

Release bars
------------

``signoff run --release`` was run on both levels of this build, each with its own output folder (``build/signoff_release/lane`` at three cores from 03:40, ``build/signoff_release/chip`` at three cores from 04:33):

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's release run took 43 minutes and the chip's 75, and every figure equals that of the sign-off runs above. At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules and says so ("the kit's extra rules were not run: this is a release of over 10,000 cells"). The lane's drc check also notes that density was not checked, as in every lane run.

What failed and what was done
-----------------------------

Nothing failed. The figures of the chip differ from run 1 through the chip flow's changes after 78de1e0, which ``runs/signoff.csv`` was renewed for before the chip's sign-off read it. Those figures came from ``signoff run --only placement,routing,power,slack,constrained,exceptions,size --record`` on the same chip rebuilt beside this run (a worktree of 04137f3 on run 1's placement, eight threads); that run had no lane sign-off beside it, so it counted the top's power alone (45.9 mW), and the recorded power stayed at run 1's lane-inclusive 227.235 mW. This run measured 227.19 mW, and every recorded chip figure equals this run's.

The layout pictures ``runs/chip_routed.png`` and ``runs/lane_routed.png`` show this run's GDS (``scripts/gds_picture.py``, 1,000 x 1,752 and 1,000 x 612 pixels); the lane's picture did not change.
