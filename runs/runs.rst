Runs
====

One row for each run that decided something. Slack is at the slow corner (1.08 V, 125 C) in ``func`` with 5% OCV derates and the locked uncertainty. Placement rows use placement wire estimates and ideal clocks, and hold is not repaired at placement. Rows after the clock tree carry the flow's hold repair, and routed rows its ECO where the row says so. Areas are standard cells without the SRAM macros, and utilization counts cells and macros over the core (for the chip, over the top column).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane size
     - lane
     - 7591660
     - synthesis at ``N_MAC`` 2, 3, 4
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 350,000 to 455,000
     - lane_size.rst
   * - lane place 1
     - lane
     - 1e1d7a2
     - placement repair
     - -0.010
     - -0.01
     - not run
     - no route
     - no route
     - about 456,000 (53.9%)
     - lane_place.rst
   * - lane place 2
     - lane
     - 7591660
     - placement repair
     - +0.061
     - 0
     - not run
     - no route
     - no route
     - 456,222 (53.7%)
     - lane_place.rst
   * - chip place stand-in
     - chip top
     - 3fa34a5
     - placement repair
     - +0.07 (-0.64 before the second repair)
     - 0
     - not run
     - no route
     - no route
     - 296,800
     - chip_place.rst
   * - chip place 1
     - chip top
     - 2549039
     - placement repair
     - +0.095
     - 0
     - -0.11 (ideal clocks)
     - no route
     - no route
     - 352,155 (53.1%)
     - chip_place.rst
   * - lane sign-off 1
     - lane
     - 110d4de (flow a7d822e)
     - routed, GDS, full sign-off
     - +0.136
     - 0
     - -0.013 (func), -1.336 (shift)
     - 0
     - 0
     - 494,103 (57.3%)
     - lane_signoff_1.rst
   * - lane sign-off 2
     - lane
     - f93bf39, clean checkout
     - routed, GDS, full sign-off
     - +0.104
     - 0
     - -0.015 (func and shift, fast, 2 endpoints)
     - 0
     - 0
     - 494,504 (57.3%)
     - lane_signoff_2.rst
   * - chip route 1
     - chip
     - 4b86b3a
     - routed, sealed and filled GDS (flow reports only)
     - -1.38 (extracted, flow report)
     - not recorded
     - not recorded
     - 0 at global route
     - not run
     - not recorded
     - chip_route_1.rst
   * - chip sign-off 1
     - chip
     - 74dfefa (flow), 661879d
     - routed, sealed and filled GDS, full sign-off
     - -1.225
     - -9.96
     - +0.052 (fast), -0.097 removal (shift)
     - 0
     - 120,907 (DRC deck)
     - 397,998 (84.3% of the core with lanes)
     - chip_signoff_1.rst
   * - lane sign-off 3
     - lane
     - e31550a
     - rebuilt after the machine change, full sign-off
     - +0.104
     - 0
     - -0.015 (fast, 2 endpoints)
     - 0
     - 0
     - 494,504 (57.3%)
     - lane_signoff_3.rst
   * - lane sign-off 4
     - lane
     - 7181df4
     - with the ECO on the routed database, full sign-off
     - +0.104
     - 0
     - +0.014
     - 0
     - 0
     - 494,702
     - lane_signoff_3.rst
   * - lane sign-off 5
     - lane
     - 7181df4
     - run 4's build, full sign-off: SIGNOFF PASS
     - +0.104
     - 0
     - +0.014
     - 0
     - 0
     - 494,702
     - lane_signoff_3.rst
   * - lane sign-off 6
     - lane
     - bca6161
     - rebuild at eight threads, full sign-off: SIGNOFF PASS
     - +0.058
     - 0
     - +0.011
     - 0
     - 0
     - 494,783
     - lane_signoff_3.rst
   * - chip sign-off 2
     - chip
     - e31550a
     - rebuilt after the machine change, full sign-off
     - -0.686
     - -5.16
     - +0.049 (fast), -0.033 (shift, fast)
     - 0
     - 19 (DRC deck)
     - 398,018
     - chip_signoff_2.rst
   * - chip ECO
     - chip
     - e06fb31
     - ECO on the routed database of chip sign-off 2, the ECO's own extraction
     - -0.033
     - -0.117
     - +0.051 (shift, fast)
     - 0
     - not run
     - not recorded
     - chip_signoff_2.rst
   * - chip sign-off 3
     - chip
     - 0d2bce3
     - rebuilt on the lane views of 7181df4, two func ECO rounds, shift constraints before 52ec860, full sign-off: SIGNOFF PASS
     - +0.018
     - 0
     - +0.052 (fast)
     - 0
     - 0
     - 398,286
     - chip_signoff_3.rst
   * - chip sign-off 4
     - chip
     - bca6161
     - rebuilt on the lane views of lane sign-off 6, eight threads, full sign-off: SIGNOFF PASS
     - +0.110
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 397,787
     - chip_signoff_4.rst
   * - make signoff 1
     - lane and chip
     - 78de1e0
     - one command from a fresh clone, eight threads: SIGNOFF PASS at both levels, 15 of 16 steps (the stricter antenna check failed)
     - +0.058 lane, +0.110 chip
     - 0
     - +0.011 lane, +0.054 chip (fast)
     - 0
     - 0
     - 494,783 lane, 397,787 chip
     - make_signoff_1.rst
   * - chip fitted parasitics
     - chip
     - 977e054
     - rebuilt from the placement of chip sign-off 4, four threads; routed, before the ECO, kit's extraction
     - -0.072
     - -0.072
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - chip_estimates_antennas.rst
   * - chip ties and antenna margin
     - chip
     - 786724f without the scan_mode buffer
     - rebuilt from the same placement, four threads; routed before the ECO, then after it
     - +0.050 before, +0.218 after
     - 0
     - +0.054 (shift, fast, after)
     - 0
     - 0 (router)
     - not recorded
     - chip_estimates_antennas.rst
   * - chip a1d0727 routed
     - chip
     - a1d0727
     - rebuilt from the tree on the placement of make signoff run 1, eight threads; routed, before the ECO, kit's extraction
     - +0.027
     - 0
     - not recorded
     - 0
     - 0 (router)
     - not recorded
     - chip_estimates_antennas.rst
   * - make signoff 2
     - lane and chip
     - dfbc506 (clone of 04137f3, fast-forwarded in phase 1)
     - one command from a fresh clone, eight threads, with the chip flow's changes after 78de1e0: SIGNOFF PASS at both levels, 17 of 17 steps, stricter antenna check passing; routed chip +0.0275 before its ECO
     - +0.058 lane, +0.156 chip
     - 0
     - +0.011 lane, +0.054 chip (fast)
     - 0
     - 0
     - 494,783 lane, 398,266 chip
     - make_signoff_2.rst
   * - lane gating 1
     - lane
     - 3f07222 (RTL of 98b24a5, flow of e0ece01)
     - 19 clock gates, tree of buf_16, buf_8 and buf_4, to views; power, slack, clocks and electrical checks only
     - +0.066
     - 0
     - +0.024 (shift, fast)
     - 0
     - not run
     - not recorded
     - lane_gating_1.rst
   * - make signoff 3
     - lane and chip
     - feccb8b
     - one command from a fresh clone, the gated RTL: lane shift hold -0.0017 ns, chip fanout 16 at one gate subtree's root, recorded figures of release 1.0, stricter antenna 244.3 inside the lane's window SRAM; lane 28.56 mW, chip 138.72 mW
     - +0.065 lane, +0.035 chip
     - 0
     - -0.0017 lane (shift, fast), +0.051 chip
     - 0
     - 0
     - 492,403 lane, 421,088 chip
     - make_signoff_3.rst
   * - make signoff 4
     - lane and chip
     - 831e6b8, fast-forwarded in phase 1 to d476a94
     - one command from a fresh clone: SIGNOFF PASS lane (release bars too); chip setup -0.535 ns at the clock gates' SCE pins after the ECO's first round
     - +0.065 lane, -0.535 chip
     - -2.743 chip
     - +0.051 lane, +0.044 chip
     - 0
     - 0
     - 492,697 lane, 421,605 chip
     - make_signoff_4.rst
   * - make signoff 5
     - lane and chip
     - d34d090, in the tree of run 4
     - the chip redone from its ECO with no buffer weaker than buf_4 and no delay cell in the func rounds; SIGNOFF PASS lane (30 checks) and chip (31 checks), 17 of 17 steps
     - +0.065 lane, +0.102 chip
     - 0
     - +0.051 lane, +0.044 chip (fast)
     - 0
     - 0
     - 492,697 lane, 421,630 chip
     - make_signoff_4.rst
   * - make signoff 6
     - lane and chip
     - 7f5e668
     - one command from a fresh clone, nothing kept: SIGNOFF PASS lane (30 checks) and chip (31 checks), 17 of 17 steps, every figure equal to run 5's; the stricter antenna miss traced to the pin A_ADDR[4]
     - +0.064 lane, +0.102 chip
     - 0
     - +0.051 lane, +0.044 chip (fast)
     - 0
     - 0
     - 492,697 lane, 421,630 chip
     - make_signoff_6.rst
   * - make signoff 7
     - lane and chip
     - 5a6097f
     - one command from a fresh clone with the lane ECO's diode round (f4db304), ended at the start of phase 3: SIGNOFF PASS lane (30 checks) and its release bar; stricter antenna 0 gates above 220 on the chip's GDS; the chip's ECO left -0.132 ns (long wires on a u_hist2 path)
     - +0.065 lane; -0.132 chip (ECO's extraction)
     - n/a
     - +0.053 lane, +0.051 chip (shift, ECO's extraction)
     - 0
     - 0
     - 493,107 lane
     - make_signoff_7.rst
   * - make signoff 7b
     - chip
     - c2e94f9
     - run 7's tree with the chip ECO's wires step in the second round (+0.129 ns by the ECO's extraction), final stage and phases 3 to 5: SIGNOFF FAIL chip (slack, record), setup -0.067 ns on scan_in[4] behind the shift repairs' delay cells; flow returned to that of release 1.1
     - -0.067 chip
     - -0.067
     - +0.050 chip (fast)
     - 0
     - 0
     - 422,218 chip
     - make_signoff_7.rst
   * - chip trial A
     - chip
     - 9706f1a, ECO of d5aa3f3
     - run 7's lane views; placement density 0.46 and repair margins at global routing; routed, five ECO rounds, final stage, chip sign-off (see the record)
     - +0.145 routed before the ECO; +0.039 at sign-off (SIGNOFF FAIL chip on the record check alone)
     - 0
     - +0.050 (fast, sign-off)
     - 0
     - 0
     - 425,678 chip
     - chip_before_eco.rst
   * - chip trial B
     - chip
     - d5aa3f3
     - release 1.1's lane views, chip flow of d5aa3f3 from synthesis, four threads, through the ECO
     - -0.276 routed before the ECO
     - -0.355
     - +0.140 (func)
     - 0
     - 0
     - not read
     - chip_before_eco.rst
   * - chip trial C
     - chip
     - d5aa3f3
     - run 7's lane views, from trial A's placement; routed, ECO, final stage, chip sign-off and the stricter antenna check (see the record)
     - +0.078 routed before the ECO; +0.178 at sign-off (SIGNOFF FAIL chip on the record check alone; stricter antenna PASS)
     - 0
     - +0.041 (fast, sign-off)
     - 0
     - 0
     - 424,512 chip
     - chip_before_eco.rst
   * - chip trials D and E
     - chip
     - ca1e90c (D), d5aa3f3 (E)
     - D: the tree stage with its slew target on trial A's placement, a database identical to trial C's; E: the ECO's rounds after the shift round on a copy of run 7's chip
     - E: -0.053 after its func round (ECO's extraction)
     - n/a
     - E: +0.051 (shift, fast)
     - n/a
     - n/a
     - n/a
     - chip_before_eco.rst
   * - make signoff 8
     - lane and chip
     - f5e2eac
     - one command from a fresh clone, nothing kept (release 1.2): SIGNOFF PASS lane (30 checks) and chip (31 checks), 17 of 17 steps with latency_fixed the only listed miss, the stricter antenna deck 0 markers; routed chip +0.078 before its ECO; both release bars pass
     - +0.065 lane, +0.178 chip
     - 0
     - +0.053 lane, +0.041 chip (fast)
     - 0
     - 0
     - 493,107 lane, 424,512 chip
     - make_signoff_8.rst
   * - trial F
     - chip
     - f5e2eac with the clock_span ECO step (committed after it)
     - copy of run 8's chip: one ECO round that clones the two clkbuf_* leaves whose loads span over 300 um; sign-off clocks, slack and electrical only: clock slew 139.3 to 118.0 ps
     - +0.142
     - 0
     - +0.040 (fast)
     - n/a
     - not run
     - n/a
     - make_signoff_8.rst
   * - ECO 1 trial 1
     - chip
     - b55d00a
     - copy of run 8's chip with ECO 1 (patch, three timing rounds that changed nothing, final stage): chip_eco1 sign-off 30 passed, electrical failed (two pins over the fanout limit, one of them the single clk_ro buffer); the record's chip_eco1 figures come from this run
     - +0.177
     - 0
     - +0.041 (fast)
     - n/a
     - 0
     - 424,559 chip
     - eco1_trials.rst
   * - ECO 1 trial 2
     - chip
     - 4338b6d
     - as trial 1 with the clk_ro split and the reset taps below the fanout limit: SIGNOFF PASS chip_eco1 (31 checks), stricter antenna deck 0 gates, five scan flushes and hand-off pass
     - +0.177
     - 0
     - +0.041 (fast)
     - n/a
     - 0
     - 424,582 chip
     - eco1_trials.rst
   * - make signoff 9
     - lane and chip
     - 4338b6d
     - one command from a fresh clone with ECO 1, 28 passed and 0 failed in 11,875 s: SIGNOFF PASS lane (30 checks), chip (31, release 1.2's databases identical to run 8's) and chip_eco1 (32, the ECO's databases identical to trial 2's), stricter antenna deck 0 gates on both chips, own checks and hand-off pass; chip_eco1 release bar SIGNOFF PASS (32 checks)
     - +0.065 lane, +0.178 chip_eco1 (trial 2)
     - 0
     - +0.053 lane, +0.041 chip_eco1 (trial 2)
     - 0
     - 0
     - 493,107 lane
     - make_signoff_9.rst
   * - make signoff 10
     - lane and chip
     - 8d0d680 (139d217), chip 2e20358
     - release 1.4 from the RTL: lane SIGNOFF OPEN (26 passed, open only under the rows of the locked run of the changed trigger rule); chip build stopped by a diverged global placement, redone with the step bound 1.02 by make signoff-chip; chip routed at -0.105 ns, +0.033 ns after its ECO by the ECO's extraction; chip sign-off failed electrical (the clk_ro buffer drove nine loads) and was stopped with DRC and LVS running
     - +0.080 lane, +0.033 chip (ECO estimate)
     - 0
     - +0.054 lane, +0.051 chip shift (ECO estimate)
     - 0
     - 0 lane
     - 496,148 lane
     - make_signoff_10.rst
   * - make signoff 11
     - lane and chip
     - a44cd3b
     - run 10's tree with the clk_ro split in the chip's tree stage: lane stages reused (2 s), lane SIGNOFF OPEN again (26 passed); chip routed at -0.025 ns; the ECO's shift round put hold cells in an SRAM input's cone and func setup fell to -0.423 ns, the next func round stopped on RSZ-0074, chip build failed
     - -0.423 chip (ECO, before func_3)
     - -2.5
     - +0.035 chip shift (ECO)
     - 0
     - n/a
     - n/a
     - make_signoff_11.rst
   * - make signoff-chip 12
     - chip
     - 2ee9075
     - chip from its ECO on with the shift rounds' hold cells in front of their endpoints (86 cells), built in 2,168 s; chip sign-off 25 passed, record failed (excepted endpoints 100 against 98), open only under the pending rows and levels; stricter antenna deck 0 gates above 220, scan flushes, four-state, latency, Gray, clock and flat reports and hand-off pass
     - +0.068
     - 0
     - +0.051
     - 0
     - 0
     - 427,843
     - make_signoff_11.rst
   * - chip sign-off 13
     - chip
     - b53fc28
     - sign-off of run 12's chip with the record file's excepted endpoints renewed: SIGNOFF OPEN chip, 26 passed, open only bench, coverage, mutants and gatesim (locked run test=adc_reset) and levels (the lane's OPEN); record 17 of 17
     - +0.068
     - 0
     - +0.051
     - 0
     - 0
     - 427,843
     - make_signoff_11.rst
   * - make signoff 14
     - lane and chip
     - 73d1f7e
     - release 1.4 in one command from a fresh clone, with the locked benches of the changed rules: 17 passed and 0 failed in 17,820 s; SIGNOFF PASS lane (30 checks) and chip (31), stricter antenna deck 0 gates above 220, scan flushes, four-state, latency (listed miss), Gray, clock and flat reports and hand-off pass; release bars SIGNOFF PASS at both levels; the lane's and chip's final databases byte for byte those of runs 10 and 12
     - +0.080 lane, +0.068 chip
     - 0
     - +0.054 lane, +0.051 chip
     - 0
     - 0
     - 496,148 lane, 427,843 chip
     - make_signoff_14.rst
