make signoff, run 10 (release 1.4)
==================================

Run 10 lays release 1.4 out from its RTL: the three mends of the trigger hold, the status wait count and the T0 offset constant, and ECO 1's ``cmd_rx`` change, now in ``rtl/``. It started at 17:11:11 as ``make signoff`` in a fresh clone of 8d0d680, with ``build/`` linked to an empty folder under ``/var/cache``. During phase 1 the clone was fast-forwarded three times, to d34fd28, c813ad9 and 139d217, for tests, own-check scripts, pending rows, sign-off benches and documents. None of these commits changes ``rtl/``, ``flow/``, ``constraints/`` or ``designs/`` (``git diff --stat 8d0d680 139d217`` on those folders is empty), so phase 1 built from the inputs of 8d0d680, while phase 2's lane sign-off read the pending rows and extra benches of 139d217.

Phases 1 and 2
--------------

::

   === 19:27:02 phase 1 lane_build: PASS in 8151 s
   === 20:22:08 phase 2 lane_signoff: PASS in 3306 s
   === 20:22:08 phase 2 chip_build: FAIL (status 2) in 2546 s
   === 20:22:08 phase 2 scan_lane: PASS in 66 s

The lane build took twice run 9's 4,079 s. The machine also ran a CI dry run, the gates-open comparison and the stand-in function runs during it, and the stages were not timed alone, so the cause of the longer run was not separated. The lane's routed database missed setup by 0.326 ns before its ECO, whose func round brought it to +0.080 ns.

The lane's sign-off gave ``SIGNOFF OPEN lane: 26 passed; open: bench, coverage, mutants, gatesim``, with frozen, rebuilt, levels and faults not applicable. The four open checks are the rows of ``signoff/pending`` for the locked run ``test=registers``, which fails only by the changed trigger rule (specification, "Trigger and window"), and the checks that need every locked run to pass. The record check passed 16 of 16 figures against the record file.

.. list-table:: Lane, release 1.4 against release 1.2
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 8 (release 1.2)
   * - Setup, func slow
     - +0.080 ns
     - +0.065 ns
   * - Hold, worst (shift fast)
     - +0.054 ns
     - +0.053 ns
   * - Power, bench workload
     - 28.84 mW
     - 28.57 mW
   * - Clock slew
     - 63.5 ps
     - 65.6 ps
   * - Static IR drop
     - 0.42 mV (0.035%)
     - 0.36 mV
   * - Logic cells, placed cells
     - 27,758, 33,046
     - 27,652, 32,955
   * - Flops on the lane's chain
     - 3,331 (``scripts/scan_flush.sh``)
     - 3,322
   * - DRC, LVS
     - 0 markers, 11 of 11
     - 0, 11 of 11

The chip build stopped in detailed placement. Global placement reported a divergence in one region, the readout fence, reverted to its fifth iteration (overflow 0.213), and the legalizer's diamond search then ran for 35 minutes without an end (``gdb`` showed ``dpl::Opendp::diamondSearch``). The process was stopped at 20:08. On the same floorplan database, ``MAX_PLACE_STEP_COEF`` 1.03 diverged the same way, and 1.02 converged to overflow 0.0998 in 1,091 iterations and legalized in 55 s, so the chip's configuration takes 1.02 (e7c5e5c).

``scripts/run_phases.sh`` starts the next phase after a failed step, so phase 3 began on a tree without a chip. Its stricter antenna step would have built the chip again with the old setting, and the run was stopped at 20:24.

Chip build and phases 3 to 5
----------------------------

``make signoff-chip`` (149644d) runs the chip's half of ``make signoff`` with the same steps and thread counts: the chip build, then the chip's sign-off beside the stricter antenna check, the own checks and the hand-off. It started at 20:26:51 in the same tree, whose lane database, views and sign-off are those of phases 1 and 2.

The chip build passed placement in two minutes and its tree, global routing and routing by 21:14. The routed chip missed setup by 0.105 ns before its ECO (release 1.2's met it, +0.078 ns). The ECO's rounds, read from their logs (the ECO's own extraction, func setup at the slow corner, hold at the fast corner):

.. list-table::
   :header-rows: 1

   * - Round
     - Before
     - After
   * - func
     - setup -0.1053, hold +0.1051
     - setup +0.0545, hold +0.1066
   * - func_2
     - setup +0.0545
     - setup +0.0408
   * - shift
     - shift hold -0.3320
     - shift hold +0.0353
   * - func_3
     - setup +0.0443, hold +0.1546
     - setup +0.0333, hold +0.1546
   * - shift_2
     - shift hold +0.0353
     - shift hold +0.0505

The second func round lost 0.014 ns of setup, and the shift round's hold cells cost the func paths 0.004 ns that the third func round did not win back; neither was looked into.

What was not run before this record
-----------------------------------

The chip build passed at 22:04:00 after 5,829 s, and the chip's sign-off (8 jobs) and the stricter antenna check (4 threads) started then. By 22:16 the sign-off had passed lock, design, size, structure, equiv, antenna, placement, crossings, grid, parasitics, slack and corners, had bench and coverage open under the pending rows, and had failed electrical: ``u_clk_rst/u_ro_buf/u_buf``, the single ``buf_8`` of ``clk_ro``, drives nine clock pins against the fanout limit of 8 in both modes and at every corner. The ninth is the new flop ``u_cmd_rx/ro_started``. Release 1.3's ECO met this by moving the two ``u_rst_ro`` flops to a buffer of their own (``eco/patch.tcl``), and the chip flow has no such step, so the next chip build needs one. The miss is listed in ``signoff/pending``. By 22:30 the sign-off had also passed clocks, constrained, sdc, exceptions, power, macros, rtl, ir and routing (21 checks passed, electrical failed, bench, coverage, gatesim and mutants open under the pending rows), with DRC, LVS and the project checks still running; sign-off prints its figures only at the end, so none of the chip's is known. It had not ended when this record was written, and the scan flushes of the chip, the four-state check, the latency bench, the flat, clock and Gray reports and the hand-off of release 1.4 come after them. The layout picture ``runs/chip_routed_run10.png`` is this build's sealed and filled GDS (``scripts/gds_picture.py``, 1,000 x 1,752 pixels). Release 1.4's chip is therefore neither signed off nor judged by the project's own checks, and its power, IR drop, clock slew and flat timing figures are not known. The ECO figures above are the flow's own estimates and not sign-off's. The release bars were not run at either level.
