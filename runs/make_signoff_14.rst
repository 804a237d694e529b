make signoff, run 14 (release 1.4)
==================================

Run 14 is release 1.4's build and sign-off: one ``make signoff`` from a fresh clone of 73d1f7e, the commit that takes the locked benches with release 1.4's rules (the trigger hold in ``tb/dpp_ref.svh``, a beam ToF of 0 to 3 samples in ``tb/chip_tb.sv``) and removes the rows of ``signoff/pending`` that stood for the two locked runs. ``build/`` was linked to an empty folder under ``/var/cache`` and the locked limits' folder lay beside the clone. The release bars ran on the same build, each with its own output folder: the lane's from the start of phase 2, the chip's from the start of phase 3. A CI dry run of 73d1f7e (``.ci/run`` on a clean clone with an empty HOME, ``SIGNOFF_JOBS`` at 4) ran beside phase 1 and ended ``11 passed, 0 failed`` in 66 minutes.

Before the run, ``signoff run --only lock,design,bench`` on 73d1f7e's content passed at both levels: lane 15 of 15 runs, chip 18 of 18.

The run
-------

::

   === 07:43:37 phase 1 lane_build: PASS in 7813 s
   === 08:46:30 phase 2 lane_signoff: PASS in 3773 s
   === 09:20:56 phase 2 chip_build: PASS in 5839 s
   === 09:20:56 phase 2 scan_lane: PASS in 43 s
   === 10:23:42 phase 3 chip_signoff: PASS in 3766 s
   === 10:23:42 phase 3 antenna_strict: PASS in 3047 s
   === 10:27:40 phase 4 scan_chip: PASS in 238 s
   === 10:27:43 phase 4 scan_chip_lane0: PASS in 241 s
   === 10:27:43 phase 4 scan_chip_lane1: PASS in 241 s
   === 10:27:52 phase 4 scan_chip_lane2: PASS in 250 s
   === 10:27:52 phase 4 scan_chip_lane3: PASS in 235 s
   === 10:27:52 phase 4 latency: PASS in 57 s
   === 10:27:52 phase 4 xcheck: PASS in 38 s
   === 10:27:52 phase 4 gray: PASS in 156 s
   === 10:27:52 phase 4 clocks: PASS in 175 s
   === 10:29:18 phase 4 flat_timing: PASS in 336 s
   === 10:30:24 phase 5 handoff: PASS in 66 s
   === whole run: 17820 s
   17 passed, 0 failed

The run started at 05:33:24 and exited with status 0.

No flow script changed for this run.

Lane
----

The lane's ``final.odb``, ``dpp_lane.lef`` and ``dpp_lane_slow.lib`` are byte for byte those of run 10 (``md5sum``; the other views were not compared), whose flow inputs 73d1f7e leaves unchanged. The routed lane missed setup by 0.326 ns before its ECO, whose func round brought it to +0.080 ns; its shift round took shift hold from -0.085 to +0.054 ns.

The lane's sign-off gave ``SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults`` in 3,773 s, record 16 of 16. Setup +0.080 ns (func, slow), hold +0.054 ns (shift, fast), 28.84 mW on the bench workload, bench 15 of 15 runs, gate-level runs 22 of 22. Mutants: 27 of 30 (90.0%) by the locked bench alone (survivors 3, 4 and 16; two more proved equivalent), control 90.0% by the locked bench alone and 20 of 20 with the project's directed tests. Coverage: lines 99.3% (1,132 of 1,140), branches 94.4% (421 of 446; 420 by the locked bench alone, as the release bar counts them). The lane's chain flushed 3,331 flops (``scripts/scan_flush.sh``, 43 s).

Chip
----

The chip was built from synthesis in 5,839 s beside the lane's sign-off. Its ECO rounds (the ECO's own extraction; func setup at the slow corner, hold at the fast corner) repeat those of run 12: routed at -0.0248 ns, func -0.1711 (``repair_design`` buffers on nets over the fanout limit), func_2 +0.0721, shift hold from -0.6306 to +0.0508 ns with 86 cells in front of their endpoints in three passes (69, 15 and 2) and none from the stock repair, func_3 +0.0684 ns, shift_2 nothing to repair. The chip's ``routed.odb``, ``eco_func.odb``, ``eco_func_2.odb``, ``eco_shift.odb`` and ``final.odb`` are byte for byte those of runs 11 and 12 in their tree (``md5sum``); ``final.gds`` differs from run 12's only in the dates of its 453 library and structure headers (21,088,206 records compared one by one by a short Python reader run for this record and not committed). The layout picture ``runs/chip_routed_run12.png`` therefore shows this build.

The chip's sign-off gave ``SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults`` in 3,766 s, record 17 of 17 (excepted endpoints 100, as renewed from run 12), ``levels`` reading the lane's PASS. Its figures equal run 12's:

.. list-table:: Chip, run 14
   :header-rows: 1

   * - Figure
     - Run 14
   * - Setup, func slow
     - +0.068 ns (0.068398)
   * - Hold, worst (fast)
     - +0.051 ns (0.050786)
   * - Power, bench workload
     - 139.89 mW with the four lanes (100% of 79,607 pins annotated)
   * - Static IR drop
     - VDD 8.38 mV (0.699%), VSS 6.92 mV (0.577%), both at ``u_lane1``
   * - Clock slew
     - 82.5 ps (``u_cmd_rx/pin_d[2]``, typical corner)
   * - Electrical
     - 0 pins over; worst fanout 8 (at most 8)
   * - Cells in the top after synthesis, cell area
     - 17,665, 427,843 um2
   * - DRC, LVS
     - 0 markers with 863 rules and density (1,221 bond-pad markers inside the kit's pad cells not counted), 26 of 26
   * - Bench, gate-level runs
     - 18 of 18, 22 of 22
   * - Mutants
     - 26 of 30 (86.7%; survivors 11, 12, 24 and 31, two more proved equivalent), control 18 of 20 (survivors 97 and 98)
   * - Coverage
     - lines 98.9% (1,734 of 1,754), branches 93.6% (659 of 704)

The stricter antenna deck on the chip's sealed and filled GDS gave 8 markers on two gates of the top at a ratio of 213.4 (2,006.45 x 2,762.01 and 2,008.26 x 2,762.01 um), 0 above 220: PASS. Phase 4: the five chip chains flushed (3,331 flops in each lane chain, 3,371 in the top's), the four-state check passed at both levels (5,037 and 30,765 core cycles), the latency bench repeated the listed miss (11 core edges for lane phases 0.200 to 4.086 ns, 12 for 4.486 to 6.943 ns, 9 from the first synchronizer edge in every phase), and the Gray, clock and flat reports passed with run 12's figures: flat func setup +0.068 ns and hold +0.112 ns (slow), +1.872 and +0.051 ns (fast), shift hold +0.112 and +0.045 ns, lane boundaries +2.966 ns setup and +0.340 ns hold (slow), ADC capture +4.211 and +0.340 ns (slow), readout +8.123 and +2.780 ns; core clock skew 0.563 ns and insertion 4.793 ns (slow), lane clocks 0.018 ns and 2.889 to 3.735 ns; Gray buses worst 1.112 ns delay and 0.706 ns spread (slow). Phase 5 gathered and checked the hand-off views of the lane and the chip.

Release bars
------------

Both ran on run 14's build with three jobs each: ``signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane`` from 07:44 (2,650 s) and the same for ``signoff/chip.toml`` from 09:21 (5,124 s).

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's bar counts the locked bench alone: mutants 27 of 30 (90.0%; survivors 3, 4 and 16), control 18 of 20 (survivors 94 and 97, ``u_event.push`` and ``!push_status`` stuck at 1 in ``lane_event``, which only the project's directed tests ``queue_full`` and ``lane_status_meet`` catch), lines 99.3% and branches 94.2% (420 of 446). The chip's: mutants 26 of 30 (86.7%; survivors 11, 12, 24 and 31; 24, a template SRAM's ``~write`` stuck at 1, is of the kind of release 1.2's survivor 23, whose reasoning the bench and mutants record gives), control 18 of 20 (97 and 98), lines 98.9% and branches 93.2% (656 of 704). Setup, hold, power and the other recorded figures equal those of the sign-off runs, and the record check passed at both levels (16 of 16, 17 of 17). At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules; the sign-off runs of ``make signoff`` ran them at both levels and found no marker.

What is open
------------

Nothing of the sign-off. The latency row of ``signoff/pending`` (``latency_fixed``) is the project's own check, and its measured miss stands as before. The README's open items list the weaknesses that remain.
