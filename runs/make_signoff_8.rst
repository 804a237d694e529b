make signoff, run 8 (release 1.2)
=================================

Run 8 decides release 1.2: the lane ECO's diode round at the SRAM inputs against the stricter antenna miss of release 1.1, and the chip flow that places the top at a density of 0.46 with margins on the repair after global routing, moves the shift hold repairs' delay cells to their sinks and follows the ECO's shift round with a func round (run record "Chip timing before the ECO, the shift repairs and the clock slew (trials A to E)"). It passed: release 1.2 is its build.

How it ran
----------

``make signoff`` was run once from a fresh clone of f5e2eac, with ``build/`` linked to an empty folder under ``/var/cache`` and the locked limits' folder beside the clone from the start. The machine had been replaced since the trials (nothing of their trees was left), and the same stages at the same thread counts ran faster than on the machine of run 7 (phase 1 4,590 s against 7,543 s). Beside phase 1 a CI dry run of the same commit (``.ci/run`` on a clean clone with an empty HOME, ``SIGNOFF_JOBS`` at 6) ended "11 passed, 0 failed" in 33 minutes; the lane's release bar ran beside phase 2, the chip's beside phases 3 to 5.

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build``
     - PASS
     - 4,590
   * - 2
     - ``lane_signoff``
     - SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 2,427
   * - 2
     - ``chip_build``
     - PASS
     - 4,382
   * - 2
     - ``scan_lane``
     - PASS (3,322 flops, shift latency 3,321 cycles)
     - 32
   * - 3
     - ``chip_signoff``
     - SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
     - 2,893
   * - 3
     - ``antenna_strict``
     - PASS: 31 rules, 0 markers, 0 gates above 220 on the chip's GDS
     - 2,697
   * - 4
     - five chip scan flushes
     - PASS (3,370 flops on ``scan_in[4]``, 3,322 on each lane chain, 16,658 flops each on exactly one chain)
     - 214 at most
   * - 4
     - ``latency``
     - PASS with the listed miss ``latency_fixed`` (11 or 12 core edges from the pins, 9 from the first synchronizer edge, every latency within 14)
     - 42
   * - 4
     - ``xcheck``, ``gray``, ``clocks``, ``flat_timing``
     - PASS
     - 26, 107, 119, 232
   * - 5
     - ``handoff`` and its self-test
     - PASS
     - 27

The run ended "17 passed, 0 failed" after 12,124 s (3 h 22 min), exit status 0.

Lane
----

The lane's ECO rounds gave what they gave in run 7, by the ECO's extraction: the diode round put 57 ``sg13g2_antennanp`` in line with SRAM inputs, the func round 7 changed cells and setup +0.0650 ns, the hold round 2 cells, the shift round 18 cells and hold +0.0526 ns; no round swapped pins on a cell it did not otherwise change (the count that d5aa3f3 added reads 0 in every round), so the rerouting rule of d5aa3f3 changed nothing here. Lane sign-off: setup +0.0649 ns (func, slow), hold +0.0526 ns (shift, fast), power 28.573 mW on the bench workload (clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39), 32,955 placed cells and 493,107 um² of cells, routed wire 1.379 m, clock slew 65.6 ps, IR drop 0.03% (0.36 mV), DRC 0 (862 rules), LVS 11 of 11 items, lines 99.3% and branches 94.5%, mutants 27 of 30 (90.0%; survivors 3, 4 and 16; mutants 0 and 27 proved equivalent) and control 20 of 20 (control 101 proved equivalent). Every figure equals run 7's lane sign-off except the mutants, where run 7 had 26 of 30 with mutant 27 surviving.

Mutant 27 (``u_fitter.dt_pair_m2_q`` never reset), which survived in run 7 with its analyses undecided, was proved equivalent in this run's sign-off and in its release bar, as in runs 5 and 6 (run record "make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)", "Read after the runs").

Chip
----

The chip's build followed trial C stage for stage wherever the logs of both give a figure: the tree stage raised no clock buffer (``clock buffers raised to buf_16 for a clock slew of 0.140 ns: 0``), the repair after global routing started at -1.645 ns on 177 endpoints and ended at +0.118 ns (7 buffers, 35 resized cells), and the ECO read the routed chip at +0.0779 ns of setup and +0.1141 ns of hold before any repair. The ECO's rounds, each by its own extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Setup after (ns)
     - Hold after (ns)
   * - routed, before the ECO
     - n/a
     - +0.0779
     - +0.1141 (func)
   * - func (drivers, setup, hold)
     - 6 (1 of them by a pin swap only)
     - +0.1782
     - +0.1140
   * - func_2
     - 0
     - +0.1782
     - +0.1140
   * - shift (hold cells moved to their sinks)
     - 74 (74 of 74 moved)
     - n/a
     - -0.7064 before, +0.0406 after (shift, fast)
   * - func_3 (size, swap, buffer only)
     - 0
     - +0.1781
     - +0.1258 (func)
   * - shift_2
     - 0
     - n/a
     - +0.0406 (shift, fast)

The routed chip met setup before its ECO (+0.078 ns, against -0.267 ns in run 6 and -0.416 ns in run 7), and its ECO's func round added 0.10 ns of margin with six cells. Chip sign-off:

- setup +0.178 ns (func, slow, ``u_evt_merge/pick[0]`` to ``u_evt_merge/s1_data[3]``), hold +0.0406 ns (func and shift, fast, ``u_cmd_decode/wait_offset[6]`` to the scan input of ``u_ro_format/u_dump/chunk[510]``), recovery +0.695 ns, no electrical violation
- power 138.17 mW on the bench workload with the four lanes (the top: clock network 10.13, flops 7.31, pads 6.12, other logic 0.32; lanes and SRAMs 114.30)
- 23,855 placed cells, 424,512 um² of cells, routed wire 2.105 m with 0 router violations, 17,859 timed and 98 excepted endpoints
- clock slew 139.3 ps at ``u_evt_merge/hist_inc[1]`` (0 of 3,371 pins over 150 ps), IR drop 0.69% (8.24 mV on VDD)
- DRC 0 with the kit's main and extra rules and density (863 rules), LVS 26 of 26 items
- mutants 27 of 30 (90.0%; 86.7% by the locked bench alone; survivors 11, 12 and 23), control 18 of 20 (survivors 97 and 98), lines 98.8% and branches 93.6%
- record: 17 of 17 items within 2% of ``runs/signoff.csv``; the chip's figures there were renewed from trial C's build (f5e2eac), and run 8 repeats them (setup 0.17804 ns, hold 0.040638 ns, wire 2,104,950 um, 98 excepted endpoints), with power at 138.17 mW against the 138.72 recorded.

Own checks on the final netlists. Flat timing: func setup +0.081 ns and hold +0.126 ns (slow), setup +1.870 ns and hold +0.041 ns (fast); shift hold +0.126 ns (slow) and +0.041 ns (fast); lane boundaries setup +2.017 ns and hold +0.290 ns (slow); readout at the FPGA pins +8.359 ns setup and +2.580 ns hold (slow). Clocks: ``clk_core`` skew 0.557 ns and insertion 4.736 ns (slow), 0.217 ns and 2.044 ns (fast); lane clocks skew 0.019 ns, insertion 2.901 to 3.745 ns (slow). Gray pointer buses: worst delay 0.508 ns and spread 0.109 ns (slow), 0.211 ns and 0.045 ns (fast). Four-state check: lane 5,037 and chip 30,765 core cycles after reset, no control output unknown. Stricter antenna deck on the chip's sealed and filled GDS: 0 markers (run 6: the two gates behind ``A_ADDR[4]`` of each lane's window SRAM at 244.3, and three gates at 200.1 in the top).

Quiet workload. ``scripts/power/quiet_power.sh`` (``QUIET_POWER_JOBS=4``) on the build after the run: lane 24.164 mW, chip 119.056 mW with the four lanes at their quiet power (release 1.1: 24.16 and 119.61 mW).

Layout picture: ``runs/chip_routed_run8.png`` is this run's chip GDS (``scripts/gds_picture.py build/chip/final.gds``, 1,000 x 1,752 pixels). The placement is the one that ``runs/chip_placed_trial_a.png`` shows for the same flow; the lane's layout differs from release 1.1's only by the 57 diodes, so its picture was not renewed.

Release bars
------------

Both ran on run 8's build, each with its own output folder and three jobs: the lane's (``signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane``) from the start of phase 2, the chip's (the same for ``signoff/chip.toml``) from the start of phase 3.

::

   SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The lane's took 1,757 s with the lock compared: mutants 27 of 30 (90.0%; survivors 3, 4 and 16; mutants 0 and 27 proved equivalent), control 19 of 20 (survivor 94, which only the project's directed ``queue_full`` run catches, and that does not count at a release). The chip's took 3,888 s: mutants 26 of 30 (86.7% by the locked bench alone; survivors 11, 12, 23 and 31), control 18 of 20 (97 and 98), the same survivors as at the release of run 6's build. Setup, hold, power, wire and the other recorded figures equal those of the sign-off runs, and the record check passed at both levels. At a release of over 10,000 cells the sign-off command leaves out the kit's extra DRC rules (591 rules with density on the chip, against 863 in run 8's sign-off, which found no marker either).

After the run: trial F (clock leaves split by span)
---------------------------------------------------

To test the change that the clock slew asks for, a copy of run 8's tree took one more ECO round on its ``build/chip/eco.odb`` with a new step, ``clock_span`` in ``flow/common/eco.tcl`` (committed after the release and used by no stage of the flow): ``ECO_STEPS=clock_span ECO_CLOCK_SPAN=300`` at the slow corner, four threads, from a make target of the copy only. Of the 1,049 ``clkbuf_*`` nets with two loads or more, two span more than 300 um (x plus y): ``clkbuf_5_27__f_clk_core_tap_reg1`` (584.5 um) and ``clkbuf_5_31__f_clk_core_tap_reg1`` (349.6 um); the next is 287.8 um. Each got a ``buf_16`` clone on its input net, which took the one load beyond the widest gap (``u_evt_merge/hist_inc[1]`` and one other) and stands at it; 4 cells changed and 6 nets were routed again. By the round's extraction, setup went from +0.1781 to +0.1416 ns and hold (func, slow) stayed +0.1258 ns.

The round's database, put in the copy's place of ``build/chip/final.odb``, went through ``signoff run signoff/chip.toml --only clocks,slack,electrical -j 4`` (3 of 3 passed; the other checks, DRC, LVS and antennas among them, were not run on it):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's extraction)
     - Run 8
     - Trial F
   * - Clock slew, worst pin (typical)
     - 139.3 ps, ``u_evt_merge/hist_inc[1]``
     - 118.0 ps, ``u_clk_rst/u_rst_ro/meta``
   * - ``u_evt_merge/hist_inc[1]``, three ``u_hist1`` flops on the same leaf
     - 139.3 ps; 128.4 to 130.7 ps
     - 19.9 ps; 31.0 to 31.3 ps
   * - Setup, func, slow
     - +0.178 ns (``u_evt_merge/s1_data[3]``)
     - +0.142 ns (``u_evt_merge/s1_data[62]``)
   * - Hold, fast
     - +0.0406 ns
     - +0.0400 ns

The split takes the two far leaves out of the worst list. The new worst pin is on ``clk_ro``, the readout clock: one ``buf_8`` (the clock buffer wrapper ``u_clk_rst/u_ro_buf``) drives the ``ro_clk`` pad, five ``u_cmd_rx`` flops beside it and the two flops of the readout reset synchronizer ``u_rst_ro`` 480 um away, with no tree of its own (122.6 ps in run 8, 118.0 ps in trial F); the step does not touch it, since it is not a tree buffer. The step is not in the flow: it would enter at the chip ECO after a full ``make signoff``, with the record's setup figure moving by 0.036 ns (inside the record's 2% of the period).

What stays open
---------------

- The chip's clock slew, 139.3 ps at ``u_evt_merge/hist_inc[1]``, as in trial C: 11 ps under the limit. The tree stage's slew target (ca1e90c) raised no buffer in this run, and the leaf that sets the figure, ``clkbuf_5_27__f_clk_core_tap_reg1``, is already a ``buf_16`` whose five loads span 552 um of the top column's height (``u_evt_merge/hist_inc[1]`` at 321 um above it, three ``u_hist1`` flops 170 to 230 um below, by the final database's placement); a limit on the span of a leaf net's loads was tried after the run (trial F above, 118.0 ps) and is not in the flow; the readout clock ``clk_ro`` (122.6 ps) has no such limit either.
- The routed chip's setup before the ECO moved by 0.2 to 0.4 ns between builds of one flow in the trials; this run repeated trial C (+0.078 ns), and a change in the lane's views can move it again.
- The record's excepted endpoints count router diodes and bond pad pins on the ``rst_n`` and ``scan_in`` nets, which move with routing and ECO rounds (98 here, 100 in run 7b).
- ``latency_fixed``, the only listed miss.
