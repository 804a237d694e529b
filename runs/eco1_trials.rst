ECO 1 on release 1.2's chip (trials 1 and 2)
=============================================

ECO 1 makes the chip ignore, without counting it, a command packet that is under way when the readout domain leaves reset (specification, "ECO 1, release 1.3"). These runs wrote the failing test, judged the patch and its scripts on a copy of release 1.2's signed-off chip, and set the ECO's sign-off configuration. The start database in both trials is ``build/chip/final.odb`` of ``make signoff`` run 8 (a fresh clone of f5e2eac), copied into a tree of the ECO's commit. The chip flow's stage hashes read content only, and ``flow/common/eco.tcl`` is back at f5e2eac's content, so make took that database as current and rebuilt nothing before the ECO. No ``make signoff`` has run the ECO yet.

The failing test
----------------

The directed test ``chip_reset_cut`` was written from the reset table and the command packet rules of the specification and interface note. It releases ``rst_n`` with ``cmd_stb`` high inside a packet, so that the first ``clk_ro`` edge that the readout domain accepts (the third after ``clk_ro`` starts) falls on a later nibble of it. After each cut a status request must read no dropped packet and no effect of the cut packet, and the packet sent whole afterwards must take effect. On release 1.2's RTL (``scripts/directed_tests.sh --rtl rtl`` of the patched copy, one case at a time with ``+cut=NAME``), every case fails:

.. list-table::
   :header-rows: 1

   * - Case
     - First accepted nibble, and what the rest reads as
     - Release 1.2
   * - ``register_type``, ``register_middle``, ``register_check``
     - nibble 1, 6 or 12 of a ``CTRL`` write; an unknown type, type 0, a lone nibble
     - ``after the cut 1 dropped packets, 0 unrequested status records``
   * - ``t0_type``, ``t0_middle``, ``t0_check``
     - nibble 1, 2 or 4 of a T0; a template write of wrong length, a status request with a wrong check, a lone nibble
     - ``after the cut 1 dropped packets``
   * - ``register_tail_status``
     - nibble 10 of a ``STATUS`` write, whose tail 5, 0, 5 is a well-formed status request
     - ``after the cut 0 dropped packets, 5 unrequested status records (lanes 1 1 1 1, top 1)``
   * - ``register_tail_t0``
     - nibble 8 of a ``STATUS`` write, whose tail is a well-formed T0
     - ``event before the whole T0 has flags 00 and t0_seq 1, so a T0 in the cut packet took effect``

``make eco1-test ECO1_FROZEN_RTL=build/eco1/src/rtl``, which hands the patched RTL to the step that must fail, stops with ``reset_cut did not fail on release 1.2's RTL (status 0)``, so the step's own check fails when its premise does not hold. The whole script on release 1.2's RTL gave 16 passed and 1 failed (``chip_reset_cut``, which stops at its first case), and on the patched RTL 17 passed; ``make eco1-test`` runs both and passes only when ``chip_reset_cut`` alone fails on release 1.2's RTL (2 min 17 s). On the patched RTL ``chip_reset``, ``second_pass``, the gates-open build of ``chip_reset_cut`` and the locked chip bench pass (sign-off's bench check of ``chip_eco1``, 18 of 18 items).

Trial 1
-------

``make eco1-final`` synthesized the patched RTL (17,751 cells by sign-off's count against 17,651 for release 1.2's netlist; ABC gave different names and structure throughout, which is why the ECO copies cones and does not swap netlists) and patched the database:

::

   cone_patch: u_cmd_rx/pin_stb$_DFF_PN1_ was u_cmd_rx\/pin_stb$_DFF_PN0_
   cone_patch: new register u_cmd_rx/ro_started$_DFF_PN0_
   cone_patch: 3 registers (1 new), 4 cone cells
   ECO removed _19791_ (sg13g2_o21ai_1)
   ECO removed hold4026 (sg13g2_dlygate4sd3_1)
   ECO removed _19790_ (sg13g2_nand2_1)
   ECO removed hold4025 (sg13g2_dlygate4sd3_1)
   ECO cells added: 5, removed: 4
   ECO nets to reroute: 17

The detailed router cleared 137 markers in its first pass to 0, and the antenna check found none. The three timing rounds (func setup at the slow corner, func hold and shift hold at the fast corner, each on the ECO's extraction) found nothing to repair: setup +0.1775 ns and slow hold +0.1258 ns as in release 1.2, fast hold +0.0406 ns (func) and +0.0407 ns (shift). Two runs of the stage gave byte-identical databases after the patch and after each round.

Two bugs of the first version of ``cone_patch.py`` showed before the trial: synthesis had left two flops unnamed (``u_dsk_control/release_count[29]`` and ``u_cmd_decode/state[1]``, named only by their output nets), which it took for new and missing registers, and it re-coned every register that read a re-coned one, 1,883 in all. Registers are now matched by output net where the instance has no name, and only the readers of new or re-kinded registers are re-coned.

Sign-off of trial 1 (``signoff run signoff/chip_eco1.toml -j 8 --record``): 30 checks passed, ``electrical`` failed. Equivalence with the patched netlist and with the patched RTL passed, as did frozen, goals, DRC and LVS:

::

   fail fanout/func/slow_1p08V_125C: 2 pins over; worst fanout2613/X 9 (at most 8), u_clk_rst/u_ro_buf/u_buf/X 8 (at most 8)

Two causes. The nearest tap of the core reset's buffer tree that the patch chose for the new reset loads already had eight loads. And ``ro_started`` is a ninth load on ``clk_ro``, which one ``buf_8`` drives to the ``ro_clk`` pad, the ``cmd_rx`` flops and the two ``u_rst_ro`` flops 660 um away, without a tree.

Trial 2
-------

``eco/patch.tcl`` now takes the nearest tap below the fanout limit, and splits a clock net that a new flop takes over the limit: the flops beyond the widest gap in their distance from the driver move to a buffer of the driver's kind at their centroid. The split is the readout clock fix that the run record "make signoff, run 8 (release 1.2)" left open, with the fanout report as its reason; the ``clock_span`` step of that record left the flow unused.

::

   ECO clock sink u_clk_rst\/u_rst_ro\/held$_DFF_PN0_ moved to eco1_clock_0 (659 um from the driver)
   ECO clock sink u_clk_rst\/u_rst_ro\/meta$_DFF_PN0_ moved to eco1_clock_0 (676 um from the driver)
   ECO cells added: 6, removed: 4
   ECO nets to reroute: 19

The rounds again changed nothing (setup +0.1775 ns, fast hold +0.0408 ns in func and shift). The stage took 14 min 15 s from synthesis to the final GDS. Sign-off's frozen check read the split as three clock tree changes, now listed under ``except`` with their reason, and the ECO's figures as ``cells_added=7 cells_removed=5 cells_moved=0 nets_rerouted=52``, inside the goals derived before it (7, 5, 0 and 76). The picture ``runs/eco1_cells.png`` marks the added cells (yellow) and the removed ones (cyan outline).

Sign-off of trial 2 (``signoff run signoff/chip_eco1.toml -j 8 --record``, 1,672 s to its last check, DRC) gave ``SIGNOFF PASS chip_eco1: 31 passed; not applicable: rebuilt, faults, record``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (run 8)
     - Trial 1
     - Trial 2
   * - Verdict
     - PASS ``chip``, 31 checks
     - FAIL ``chip_eco1``, 30 passed, electrical failed
     - PASS ``chip_eco1``, 31 checks
   * - Equivalence with the patched netlist, and with the patched RTL
     - n/a
     - pass, pass
     - pass, pass
   * - ECO size: cells added, removed, moved; nets rerouted
     - n/a
     - 6, 5, 0; 57
     - 7, 5, 0; 52
   * - Setup, func, slow
     - +0.1780 ns
     - +0.1775 ns
     - +0.1775 ns
   * - Hold, fast
     - +0.0406 ns
     - +0.0406 ns
     - +0.0408 ns
   * - Fanout, worst pin
     - within 8
     - ``fanout2613/X`` 9, ``u_clk_rst/u_ro_buf/u_buf/X`` over 8
     - within 8
   * - Clock slew, worst pin (typical)
     - 139.3 ps, ``u_evt_merge/hist_inc[1]``
     - not read
     - 127.4 ps, the same pin
   * - ``clk_ro`` port skew (slow)
     - 0.006 ns
     - not read
     - 0.051 ns (limit 0.857 ns)
   * - Power, cell area, wire
     - 138.17 mW, 424,512 um², 2.105 m
     - 138.17 mW, 424,559 um², 2.105 m
     - 138.17 mW, 424,582 um², 2.105 m
   * - Mutants (locked bench alone)
     - 86.7%
     - 86.7%
     - 86.7%

The clock slew at ``u_evt_merge/hist_inc[1]`` fell because the ECO's detailed routing rerouted that leaf's net, ``clknet_5_27__leaf_clk_core_tap_reg1``, among its 52 nets: 0.2046 pF in run 8's typical SPEF, 0.1888 pF in trial 2's. The ``clk_ro`` port skew, among the five ``cmd_rx`` port flops that stay on the original buffer, rose from 0.006 to 0.051 ns against a limit of 0.857 ns; their clock net was rerouted for the new flop's pin and the moved sinks, and the cause of the spread was not traced further.

The project's own checks on trial 2's chip: the stricter antenna deck (``make eco1-antenna-strict``) found 0 gates above 220; ``make eco1-scan-flush`` flushed all five chains (16,659 flops, each on exactly one chain, chain 4 with 3,371); the four-state check on the patched RTL (``make eco1-xcheck``) passed (30,765 core cycles); the flat reports on sign-off's netlist and SPEF of the ECO'd chip (``make gray-report``, ``clock-report`` and ``flat-timing`` with ``REPORT_DIR=build/reports_eco1``) passed, with func setup +0.081 ns and hold +0.126 ns (slow), +1.930 ns and +0.041 ns (fast), ``clk_core`` skew 0.557 ns and insertion 4.736 ns (slow), and the Gray buses at 0.211 ns and 0.045 ns (fast), as in release 1.2 but for the fast func setup (1.870 ns in run 8); ``make handoff handoff-selftest`` gathered the lane and the ECO'd chip (22 files) and its self-test failed as it must on a removed pin and a truncated file. runs/signoff.csv first took chip_eco1's figures from trial 1 (the commit of run 9, 4338b6d) and then from trial 2.

The release bar on trial 2's build (``signoff run signoff/chip_eco1.toml --release -j 3 --out build/signoff_release/chip_eco1``, beside the start of run 9, about 2,850 s to its last check) gave ``SIGNOFF PASS chip_eco1: 32 passed; not applicable: rebuilt, faults``, with the lock compared and the record check passing on trial 2's figures. Mutants by the locked bench alone: 26 of 30 (86.7%, bar 85%), control 18 of 20; the survivors are release 1.2's four (``u_hist0.clear_addr[6]`` inverted, ``u_ro_format.last_was_chunk`` stuck at 0, the SRAM wrapper's ``~write`` stuck at 1, ``!refit_next`` stuck at 0; numbered 11, 12, 24 and 31 here, 11, 12, 23 and 31 in run 8's release bar), which the bench and mutants record reasons about.

What stays open
---------------

- No ``make signoff`` has yet signed off the ECO'd chip; run 9 (4338b6d) was started for that, and its first phases rebuilt both databases as run 8 and trial 2 built them (run record "make signoff, run 9 (release 1.3, first phases)").
- ``cone_patch.py`` re-cones registers by flop kind and new registers only, and equivalence is the check that none was missed.
