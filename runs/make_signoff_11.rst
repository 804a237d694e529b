make signoff, runs 11 to 13 (release 1.4)
=========================================

Runs 11 and 12 lay out release 1.4's chip again with the readout clock split that run 10's chip lacked, and run 13 signs it off. All three ran in run 10's tree (a clone of the repository under ``/var/cache``, with ``build/`` linked to a folder beside it), fast-forwarded to the commit named below. The stages' inputs are stamped by content, so only the stages whose inputs changed were built again.

Run 11: make signoff at a44cd3b
-------------------------------

a44cd3b adds the split to the chip's tree stage (``flow/chip/cts.tcl``): the two flops of the readout reset synchronizer ``u_clk_rst/u_rst_ro`` move from the single ``buf_8`` of ``clk_ro`` to a ``buf_8`` of their own at their centroid, which leaves the ``clk_ro`` buffer with eight loads (the ``ro_clk`` pad, the six command pin flops of ``u_cmd_rx`` and the new buffer). The stage logged ``clk_ro: 2 reset synchronizer flops moved to clk_ro_rst_buf, 8 loads left on clk_ro``.

::

   === 23:26:23 phase 1 lane_build: PASS in 2 s
   === 00:27:06 phase 2 lane_signoff: PASS in 3643 s
   === 00:37:15 phase 2 chip_build: FAIL (status 2) in 4252 s
   === 00:37:15 phase 2 scan_lane: PASS in 55 s

No lane input had changed since run 10, so the lane's databases and views are run 10's (built at 8d0d680). The lane's sign-off gave ``SIGNOFF OPEN lane: 26 passed; open: bench, coverage, mutants, gatesim``, with the figures of run 10 (setup +0.080 ns, hold +0.054 ns, 28.84 mW, record 16 of 16), and the lane's chain flushed 3,331 flops.

The chip was built from its tree stage on. The routed chip missed setup by 0.025 ns (run 10: 0.105 ns). Its ECO rounds, read from their logs (the ECO's own extraction):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
   * - func
     - setup -0.0248
     - setup -0.1711 (its own estimate +0.108; ``repair_design`` put five buffers on two nets that broke the fanout limit)
   * - func_2
     - setup -0.1712
     - setup +0.0721
   * - shift
     - shift hold -0.6306 (69 endpoints)
     - shift hold +0.0353 after 77 cells; func setup -0.4232
   * - func_3
     - setup -0.4232
     - stopped: ``RSZ-0074`` (no tree from the global routes of net ``_03032_``) in a buffering move, after sizing had reached -0.029

The func setup at ``u_hist2/last_data[30]`` fell by 0.49 ns in the shift round. The path, timed at the slow corner on the shift round's database, runs from ``u_hist2/s2_rdata[5]`` through two ``dlygate4sd3_1`` of that round (0.605 and 0.733 ns) ahead of ``_17339_`` and ``_17340_``; ``_17340_`` drives both ``last_data[30]`` and, through a buffer, the data input ``A_DIN[30]`` of ``u_hist2``'s SRAM. In shift mode, timed at the fast corner before the round, that SRAM input missed hold by 0.003 ns (``u_hist2/older_data[30]`` to the macro), and the round's stock repair, which sees no func path under the shift mode's 40 ns clock, put its cells in the shared cone.

``scripts/run_phases.sh`` then started phase 3 on the chip database of run 10, and its stricter antenna step, which depends on the chip's final database, began the ECO again. The run was stopped at 00:50.

The fix (2ee9075, ``flow/chip/eco_hold.tcl``): the chip's two shift rounds first put delay cells in front of each endpoint whose shift hold is under the margin, one cell an endpoint a pass, chosen by the missing delay (``buf_2`` up to 0.05 ns, ``dlygate4sd1_1`` up to 0.2 ns, else ``dlygate4sd3_1``), and the stock hold repair then sees what is left. A cell in front of an endpoint's pin delays no other endpoint's paths. Run on the func_2 database of this run, the round placed 86 cells in three passes (69, 15 and 2 endpoints) and left the stock repair nothing; after routing, by the ECO's extraction, shift hold was +0.0508 ns at the fast corner and func setup +0.068 ns at the slow corner (+0.072 before the round; worst ``u_evt_merge/s1_data[19]``).

Run 12: make signoff-chip at 2ee9075
------------------------------------

``make signoff-chip`` started at 01:01:24 in the same tree. Only the chip's ECO stage and those after it had new inputs, so the chip build began at the routed database of run 11 (routed at -0.025 ns).

::

   === 01:37:32 phase 1 chip_build: PASS in 2168 s
   === 02:37:34 phase 2 chip_signoff: FAIL (status 1) in 3602 s
   === 02:37:34 phase 2 antenna_strict: PASS in 3133 s
   === 02:41:02 phase 3 scan_chip: PASS in 208 s
   === 02:41:10 phase 3 scan_chip_lane0: PASS in 216 s
   === 02:41:10 phase 3 scan_chip_lane1: PASS in 215 s
   === 02:41:10 phase 3 scan_chip_lane2: PASS in 208 s
   === 02:41:15 phase 3 scan_chip_lane3: PASS in 220 s
   === 02:41:15 phase 3 latency: PASS in 58 s
   === 02:41:15 phase 3 xcheck: PASS in 35 s
   === 02:41:15 phase 3 gray: PASS in 139 s
   === 02:41:15 phase 3 clocks: PASS in 157 s
   === 02:42:39 phase 3 flat_timing: PASS in 304 s
   === 02:43:50 phase 4 handoff: PASS in 70 s
   === whole run: 6146 s
   13 passed, 1 failed

The ECO's rounds (the ECO's own extraction) repeated run 11's up to the shift round, and the test above: func -0.0248 to -0.1711, func_2 to +0.0721, shift hold -0.6306 to +0.0508 with 86 cells in front of their endpoints and none from the stock repair, func_3 +0.0684 with nothing to repair above its margin, shift_2 nothing to repair (shift hold +0.0508).

The chip's sign-off ended ``SIGNOFF FAIL chip (not signed off): 25 passed; failed: record; open: bench, coverage, mutants, gatesim, levels``. The record check failed on one figure, ``excepted_endpoints: 100, recorded as 98``; the count takes in the router's diodes on the ``rst_n`` and ``scan_in`` nets, which move with routing (100 in run 7b, 98 in run 8). The open checks are the rows of ``signoff/pending`` for the locked run ``test=adc_reset`` and the checks that need it, and ``levels``, which reads the lane's OPEN. Electrical passed (no pin over the fanout limit; worst fanout 8).

.. list-table:: Chip, release 1.4 (run 12) against release 1.2 (run 8)
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 8 (release 1.2)
   * - Setup, func slow
     - +0.068 ns (``u_evt_merge/s1_data[19]``)
     - +0.178 ns
   * - Hold, worst (fast)
     - +0.051 ns (func and shift)
     - +0.041 ns
   * - Recovery, slow
     - +1.006 ns
     - +0.695 ns
   * - Power, bench workload
     - 139.89 mW with the four lanes; top 24.55 mW (clock network 10.75, flops 7.30, pads 6.12, other logic 0.38)
     - 138.17 mW; top 23.87 mW
   * - Static IR drop
     - 8.39 mV (0.70%)
     - 8.24 mV
   * - Clock slew
     - 82.5 ps (``u_cmd_rx/pin_d[2]``)
     - 139.3 ps
   * - Cells in the top after synthesis, placed
     - 17,665, 24,028
     - 17,651, 23,855
   * - Cell area
     - 427,843 um2
     - 421,090 um2
   * - DRC, LVS
     - 0 markers, 26 of 26
     - 0, 26 of 26
   * - Stricter antenna deck
     - 8 markers on two gates of the top at 213.4, none above 220
     - 0 markers
   * - Scan chains
     - 3,331 flops in each lane chain, 3,371 in the top's, 16,695 in all
     - 3,322 and 3,370, 16,658

The own checks' figures: flat timing func setup +0.068 ns and hold +0.112 ns (slow), +1.872 and +0.051 ns (fast), shift hold +0.112 and +0.045 ns, lane boundaries +2.966 ns setup and +0.340 ns hold (slow), ADC capture from the pins +4.211 ns setup and +0.340 ns hold (slow), +4.085 and +1.578 ns (fast), readout at the FPGA pins +8.123 ns setup and +2.780 ns hold; core clock skew 0.563 ns and insertion 4.793 ns (slow), lane clocks 0.018 ns and 2.889 to 3.735 ns; Gray buses worst 1.112 ns delay and 0.706 ns spread (slow); the latency bench repeated the listed miss (11 or 12 core edges with phase, 9 from the first synchronizer edge). The layout picture ``runs/chip_routed_run12.png`` is this build's sealed and filled GDS (``scripts/gds_picture.py``, 1,000 x 1,752 pixels).

The Gray buses' worst spread rose from 0.109 ns in release 1.2 to 0.706 ns, within the limit of 1.0 ns; the cause was not looked into.

Run 13: the chip's sign-off at b53fc28
--------------------------------------

b53fc28 renews the record file's ``excepted_endpoints`` of the chip at 100, written by ``signoff run signoff/chip.toml --only exceptions --record`` on run 12's chip; no other figure of the file changed. Sign-off then ran once more on the same databases (``signoff run signoff/chip.toml -j 12 --out build/signoff_run13/chip``, from 02:49) and ended at 03:57:

::

   PASS  drc          3 of 3 items passed, 3584 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail dpp_lane: build/signoff/lane/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN chip (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

Its figures equal run 12's (setup +0.068398 ns, hold +0.050786 ns, 139.89 mW). Bench, coverage, mutants and gatesim are open under the rows of ``signoff/pending`` for the locked run ``test=adc_reset``, which fails only by the changed T0 offset constant, and ``levels`` reads the lane's SIGNOFF OPEN, whose open checks are those of the locked run ``test=registers``. SIGNOFF OPEN at both levels is as far as release 1.4 can go while the locked benches expect the rules before release 1.4. The release bars were not run, since they fail on any open item.
