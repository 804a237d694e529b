make signoff, runs 4 and 5 (release 1.1)
========================================

Run 4
-----

``make signoff`` was run once in one command from a fresh clone of 831e6b8 (the lane ECO's shift round), with ``build/`` linked to an empty folder under ``/var/cache``. During phase 1 (the lane build) its checkout was fast-forwarded twice, to 4101a4b (the chip tree's fanout split, the chip gate picture) and to d476a94 (the chip's recorded figures from run 3 and the listed stricter antenna miss). Neither commit changes an input of the lane's stages, and the chip's stages all ran after the second. The locked limits' folder was not beside the clone until phase 2 ended, so the lane's sign-off in this run shows ``lock`` as not applicable; the chip's sign-off and the lane's release run below compared the lock (PASS). The run took 8,235 s and ended with "15 passed, 2 failed".

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build``
     - PASS
     - 3,539
   * - 2
     - ``lane_signoff``
     - SIGNOFF PASS lane, 29 passed (``lock`` not applicable)
     - 1,722
   * - 2
     - ``chip_build``
     - PASS
     - 2,742
   * - 2
     - ``scan_lane``
     - PASS
     - 29
   * - 3
     - ``chip_signoff``
     - FAIL: slack (setup -0.535 ns at the slow corner, 6 endpoints) and record (that slack); 29 checks passed
     - 1,774
   * - 3
     - ``antenna_strict``
     - PASS as the listed miss ``antenna_strict`` (2 gates above 220 inside the lane's window SRAM, 3 between 200 and 220)
     - 1,616
   * - 4
     - five chip scan flushes, latency, four-state, Gray and clock reports
     - PASS
     - 114 at most
   * - 4
     - ``flat_timing``
     - FAIL: func slow setup -0.535 ns (the same paths)
     - 155
   * - 5
     - ``handoff``
     - PASS
     - 25

The lane of run 4 is the lane of release 1.1. Its sign-off figures: power 28.563 mW on the bench workload (clock network 8.17, flops 13.03, SRAMs 5.97, other logic 1.39), setup +0.0649 ns (func, slow), hold +0.0508 ns (func and shift, fast), clock slew 65.5 ps, ``clk_core`` port skew 0.095 ns, IR drop 0.03%, 862 DRC rules with no marker, LVS 11 of 11, mutants 27 of 30 (90.0% by the locked bench alone) and 20 of 20, lines 99.3% and branches 94.5% (94.2% by the locked bench alone). ``signoff run signoff/lane.toml --release -j 3`` on this build, once the locked limits' folder stood beside the clone: SIGNOFF PASS lane, 30 passed (lock included).

The chip missed setup on six paths from the core reset synchronizer's ``held`` flop to the SCE pins of the top's clock gates, the test-enable net ``gates_open``. Before the ECO the routed chip had -0.267 ns elsewhere (``u_ro_format/u_dump``) and these paths had room. The ECO's first round split the test-enable net's fanout with ``sg13g2_buf_1`` and ``buf_2`` sized on no wire; routed, they drove 0.08 to 0.23 pF at 0.5 to 0.8 ns each, the round ended at -0.687 ns and the second at -0.539 ns. Run 3 showed the same mechanism on a smaller scale (run record "make signoff, third run"); release 1.0's first-round loss of 0.38 ns was probably of the same kind, but its logs were not read again. Everything else at the chip passed: power 138.71 mW (the top 24.46 mW, of which clock network 10.78, flops 7.31, pads 6.06, other logic 0.31; the four lanes 114.26), hold +0.044 ns, clock slew 142.0 ps at ``u_ro_format/u_dump/bin_select[0]`` (limit 150), IR drop 0.69%, DRC, LVS, mutants 27 of 30 and 18 of 20, coverage, gate-level runs. The flat clock report gave ``clk_core`` skew 0.599 ns and insertion 4.689 ns at the slow corner (0.256 ns and 2.039 ns fast).

The chip's func ECO rounds now may insert no buffer weaker than ``buf_4`` and no delay cell (commit d34d090). With ``buf_1`` and ``buf_2`` barred alone, repair took ``dlygate4sd3_1`` as buffers and the first round ended at -1.427 ns, on a copy of run 4's routed chip. With delay cells barred as well, the first round ended at +0.093 ns and the second at +0.113 ns by the ECO's extraction.

Run 5
-----

``make signoff`` was run again in the tree of run 4, after its checkout was fast-forwarded to d34d090, which changes only the chip ECO's buffer choice (``flow/chip/chip.mk``); the locked limits' folder stood beside the clone throughout. Every stage whose inputs' content was unchanged was kept: the lane's build took 1 s, and the chip was redone from its ECO. It ended in 3,647 s with "17 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build`` (nothing to redo)
     - PASS
     - 1
   * - 2
     - ``lane_signoff``
     - SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 1,668
   * - 2
     - ``chip_build`` (ECO, final database and GDS)
     - PASS
     - 1,032
   * - 2
     - ``scan_lane``
     - PASS
     - 33
   * - 3
     - ``chip_signoff``
     - SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
     - 1,782
   * - 3
     - ``antenna_strict``
     - PASS as the listed miss ``antenna_strict`` (2 gates at 244.3 inside the lane's window SRAM, 3 at 200.1 in the top that stand)
     - 1,676
   * - 4
     - five chip scan flushes, latency (listed miss ``latency_fixed``), four-state, Gray, clock and flat timing reports
     - PASS
     - 166
   * - 5
     - ``handoff``
     - PASS
     - 30

The chip ECO's rounds by their own extraction: before -0.267 ns, after round 1 +0.093 ns, after round 2 +0.113 ns, and the shift round's hold +0.044 ns. Sign-off at the chip: setup +0.102 ns (``u_evt_merge/g_skid[1].u_skid/read_ptr[1]`` to ``u_evt_merge/s1_data[47]``), recovery +1.951 ns, hold +0.044 ns (fast), power 138.71 mW, clock slew 142.4 ps, IR drop 0.69%, DRC with 863 rules and density and LVS with 26 items clean, mutants 27 of 30 and 18 of 20, coverage and gate-level runs passing. The lane's figures equal run 4's.

Worst gated and ungated paths and gating checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/gated_paths.tcl`` on each level's final database with sign-off's slow-corner parasitics, in ``func`` (slack in ns; a register is gated when a clock gate drives its clock net through buffers only):

.. list-table::
   :header-rows: 1

   * - Paths at the slow corner
     - Lane (19 gates, 1,039 gated and 2,283 ungated registers)
     - Top of the chip (48 gates, 2,187 gated and 1,183 ungated registers)
   * - Worst setup into a gated register
     - +0.065, ``u_fitter.c34_q[18]``
     - +0.385, ``u_ro_format/body_low[35]``
   * - Worst setup into an ungated register
     - +0.098, ``u_fitter.jacobi_q[40]``
     - +0.102, ``u_evt_merge/s1_data[47]``
   * - Worst hold into a gated register
     - +0.507, ``u_fitter.dt_scale_q[8]``
     - +0.314, ``u_evt_merge/g_lane[1].in_data[44]``
   * - Worst hold into an ungated register
     - +0.209 (``clk_adc``, ``u_capture.fall_data[2]``), +0.385 (``clk_core``)
     - +0.209, ``u_hist2/older_data[22]``
   * - Worst gating setup check
     - +2.238, ``u_fitter.u_gate_handover`` (SCE)
     - +0.574, ``u_evt_merge/g_skid[2].u_skid/g_entry[0].u_gate`` (SCE)
   * - Worst gating hold check
     - +1.211, ``u_window.u_gate_peak`` (GATE)
     - +0.703, ``u_hist2/u_gate_s2`` (GATE)

The lane's worst setup path ends at a gated register: ``c34_q`` belongs to the solve group, which had at least 0.2 ns of slack in release 1.0 and was gated by that rule (design review CG5). It now has +0.065 ns, the lane's worst; the hold figures at the fast corner are sign-off's (+0.051 ns lane, +0.044 ns chip).

