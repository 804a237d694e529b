make signoff, run 7 (the antenna repair) and run 7b (the chip's second ECO round)
===============================================================================

Run 7 was to decide the lane ECO's diode round of f4db304 against the stricter antenna miss. Its lane passed sign-off and the miss was gone from the chip's GDS, but its chip missed setup after the ECO, so the run was stopped in phase 3. The cause was found on its database, the chip ECO gained a step for it (c2e94f9), and the chip's stages from that ECO on were run again in a copy of run 7's tree (run 7b). Run 7b's chip missed setup on another path, made by the ECO's shift round, so the flow went back to that of release 1.1. Release 1.1 stays the build of run 6 (run record "make signoff, run 6").

Run 7
-----

``make signoff`` was run once from a fresh clone of 5a6097f (the flow of f4db304; the row ``antenna_strict`` taken out of ``signoff/pending``, since the project's own check fails while a row stands over a pass), with ``build/`` linked to an empty folder under ``/var/cache`` and the locked limits' folder beside the clone from the start. It ran on the machine of this session, which took the same stages at the same thread counts longer than the machine of run 6 (lane clock tree 21.5 minutes, global route 19.7, detailed route 18.6, by the stage logs).

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
     - Verdict
     - Wall time (s)
   * - 1
     - ``lane_build``
     - PASS
     - 7,543
   * - 2
     - ``lane_signoff``
     - SIGNOFF PASS lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     - 4,107
   * - 2
     - ``chip_build``
     - PASS (the chip's ECO left -0.132 ns, see below)
     - 5,624
   * - 2
     - ``scan_lane``
     - PASS (3,322 flops, shift latency 3,321 cycles)
     - 58
   * - 3
     - ``chip_signoff``
     - not run: the run was ended one minute into phase 3
     - n/a
   * - 3
     - ``antenna_strict``
     - PASS: 0 gates above 220, 2 gates at 200.2 in the top stand (the check went on after the run had ended and wrote its summary)
     - 2,931
   * - 4, 5
     - own checks on the final netlists, hand-off
     - not run
     - n/a

Lane. The ECO's diode round put 57 ``sg13g2_antennanp`` in line with the SRAM inputs that logic drives over a wire reaching Metal4 or above, as on the copy of run 6's lane that had tried it; the func round then gave +0.0650 ns of setup and the hold and shift rounds +0.0526 ns, by the ECO's extraction, as in that trial. Lane sign-off: setup +0.0649 ns (func, slow), hold +0.0526 ns (func and shift, fast), power 28.573 mW on the bench workload (28.563 in run 6; clock network 8.17, flops 13.03, SRAMs 5.97, other 1.39), 32,955 placed cells and 493,107 um² of cells (32,894 and 492,697), clock slew 65.6 ps, IR drop 0.03%, coverage 99.3% of lines and 94.5% of branches, mutants 26 of 30 (86.7%) and control 20 of 20. Mutant 27 (``u_fitter.dt_pair_m2_q`` never reset), which the sign-off command proved equivalent in runs 5 and 6, survived in this run; the run's report does not say why the proof did not decide it this time.

Lane release bar. ``signoff run signoff/lane.toml --release -j 3 --out build/signoff_release/lane``, started beside phase 2: SIGNOFF PASS lane, 30 passed, 2,630 s, the lock compared. Mutants 27 of 30 (90.0%; mutant 27 set aside by the command's rule and redrawn), control 19 of 20: control mutant 94 (``u_event.push`` stuck at 1 in the load of event queue entry 0) is caught in sign-off runs only by the project's directed ``queue_full`` run, which does not count at a release.

Stricter antenna check. On run 7's chip GDS the deck marks no gate above the tolerance of 220: the two gates behind ``A_ADDR[4]`` of each lane's window SRAM (244.3 in runs 3 to 6) are gone, and two gates at 200.2 in the top (1,950.0 and 1,950.3 um by 1,002.9 and 1,004.5 um) stand within it, where run 6 had three at 200.1.

Chip. The lane's new views changed the chip's build from synthesis on, and its routed database reached the ECO at -0.416 ns (run 6: -0.267 ns). The first func round took it to -0.125 ns and the second to -0.132 ns, by the ECO's extraction; the shift round gave +0.0506 ns of hold. In run 6 the ECO's extraction and the chip's sign-off agreed within 0.011 ns (+0.113 and +0.102 ns), so the chip would have failed sign-off's setup check, and the run was ended at the start of phase 3 to free the cores for the repair below.

Cause of the chip's miss
------------------------

The worst path after the second round (OpenSTA on the round's database and its slow-corner extraction, read in a session of its own) runs from ``u_hist2/s2_rdata[7]`` to ``u_hist2/last_data[2]``, the histogram bank's forwarding compare into its write data. Three small gates on it drive long routed wires: ``_17527_`` (``sg13g2_nor4_2``) 0.147 pF at a 1.95 ns slew and 1.59 ns of delay, ``_17959_`` (``sg13g2_o21ai_1``) 0.143 pF, 1.37 ns and 1.09 ns, and ``_17960_`` (``sg13g2_nor2_2``, driving the SRAM's ``wdata[2]`` and the flop) 0.109 pF, 0.91 ns and 1.14 ns: 3.8 ns of the 6.3 ns data path. Each slew is inside the limit, so the ECO's drivers step leaves them, and repair_timing cannot rebuffer a routed net inside a round (RSZ-0075, "makeBufferedNet failed", since the round has no estimated parasitics): the second round only sized six gates, whose reroute left the path 0.007 ns worse.

Repair (c2e94f9). The chip ECO's second func round gains a ``wires`` step (``flow/common/eco.tcl``): each output on a path within the setup margin whose slew exceeds 0.5 ns at the slow corner, apart from pads, clock and test nets, cells that must not be touched and buffers of ``buf_8`` and up, gets a ``buf_8`` beside it, which then drives the wire. The first round, and the lane's rounds, are unchanged.

Test on run 7's database. The second round with the step, on run 7's first-round database at eight threads: 7 buffers (``_17960_``, ``_17959_``, ``_17527_``, ``_18628_``, ``_17427_``, ``_14135_`` and ``_14134_``, slews 0.69 to 2.14 ns), 12 new or resized cells, 33 nets rerouted, setup +0.1290 ns and hold +0.0922 ns in func by the ECO's extraction. The shift round on its result: 64 cells, hold +0.0503 ns.

Run 7b
------

Run 7b is a copy of run 7's tree with its checkout moved to c2e94f9 and the test's database in place of ``build/chip/eco.odb``. The chip's final stage ran by its committed recipe with its content stamp held (``make -o build/chip/final.hash build/chip/final.odb``: fill, final report, GDS, seal ring, fill in the top cell, the gate check and the clock and timing reports, 801 s), then phases 3 to 5 of ``make signoff`` with the steps the Makefile gives them, except that the stricter antenna step called its script directly (its make target would have rebuilt the chip, since the ECO's stamp changed with the commit). The lane is run 7's: c2e94f9 changes ``flow/common/eco.tcl``, an input of the lane's ECO stage, so a ``make signoff`` of c2e94f9 rebuilds the lane's ECO; its rounds do not use the new step, but that rebuild has not been run.

Results of run 7b (phase 3 took 3,649 s, the chip's sign-off being the longer step):

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
   * - ``chip_signoff``
     - SIGNOFF FAIL chip (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults
   * - ``antenna_strict``
     - PASS: 0 gates above 220, 2 gates at 200.2 in the top stand (2,930 s)
   * - ``flat_timing`` (phase 4)
     - FAIL (408 s); func slow: setup WNS -0.067 ns on the same path as sign-off's, hold +0.125 ns; lane boundaries setup +3.067 ns and hold +0.304 ns
   * - five chip scan flushes, latency (listed miss ``latency_fixed``), four-state check, Gray bus and clock reports (phase 4)
     - PASS (282 s at most)
   * - ``handoff`` (phase 5)
     - PASS (75 s)

The u_hist2 path that run 7 missed now passes. Sign-off's one setup miss is a different path: ``scan_in[4]`` to ``u_hist0/s2_rdata[27]``'s scan input ``SCD`` in ``func`` at the slow corner, -0.0669 ns against the ports' 7.143 ns maximum delay, 1 of 7,276 endpoints. The path runs through five ``sg13g2_dlygate4sd3_1`` put in for shift hold at the fast corner, two (``hold4038``, ``hold4039``) by the tree stage's shift repair and three by the ECO's shift round, and the tree stage's ``hold4039`` drives 0.245 pF of routed wire to the SRAM bank at a 1.27 ns slew, 1.69 ns of delay. Run 7's chip has the same chain (``hold4039`` into 0.220 pF, 1.59 ns, by the nominal extraction of the shift round), so this miss does not come from the wires step: both shift repairs, timed in ``shift`` alone, cannot see the ports' ``func`` maximum delay, and they leave their delay cells at the driver. The record check also failed: the chip's excepted endpoints are 100 against the 96 of the record file, beyond its 2% tolerance (traced below).

Other chip figures of run 7b's sign-off: power 138.79 mW with the four lanes (138.71 in run 6), hold +0.0503 ns, cell area 422,218 um², 23,645 placed cells, clock slew 109.2 ps, IR drop 0.69%, mutants 27 of 30 (90.0%) and control 18 of 20 (90.0%), lines 98.8% and branches 93.6%, DRC 0, LVS 26 of 26.

Decision. Neither the flow of f4db304 (run 7) nor that of c2e94f9 (run 7b) gives a chip that passes sign-off, so the flow files were returned to those of release 1.1 (7f5e668) and the row ``antenna_strict`` is listed again in the pending file. The diode round and the wires step stay in the history (f4db304, c2e94f9) for the next attempt, which needs, beside them, a shift round that does not break the ports' func maximum delay (for instance a func setup round after it that may only size and buffer, checked against shift hold), and the record file's figures renewed from a run that passes.

What stays open
---------------

- The stricter antenna miss of release 1.1 (listed as ``antenna_strict``): the lane diode round clears it (runs 7 and 7b, 0 gates above 220 on the chip's GDS), but is not in the flow until a chip built on that lane passes sign-off.
- The chip's setup margin after its ECO depends on the lane's views through the whole chip build: a change inside the lane that left its ports' timing nearly as it was moved the chip's routed slack from -0.267 to -0.416 ns, and the shift round's delay cells can land on long wires that ``func`` then sees.
- A ``make signoff`` from a fresh clone of a flow with the repair, with ``signoff run --release`` on its build at both levels.

Read after the runs
-------------------

Record check. Run 7b's sign-off counts excepted endpoints per constraint in its timing audit (the ``covers`` rows of ``timing/func/slow_1p08V_125C/audit.tsv`` and of the shift one), and the rows sum to its 100:

.. list-table::
   :header-rows: 1

   * - Exception (constraint file, line)
     - Endpoints, run 7b
   * - multicycle to ``ro_d``, ``ro_valid``, setup and hold (func 72, 73)
     - 17 and 17
   * - ``rst_n`` maximum delay and hold cut (func 83, 84)
     - 13 and 13
   * - ``scan_in`` maximum delay and hold cut (func 89, 90)
     - 17 and 17
   * - setup cut to ``scan_out`` (func 98)
     - 5
   * - setup cut to ``ro_clk`` (shift 38)
     - 1

The endpoints from ``scan_in[4]`` are the flop's ``SCD``, the bond pad's pin and three router diodes, ``ANTENNA_49``, ``ANTENNA_110`` and ``ANTENNA_111``. By the SPEF connectivity, the last two appear only after the ECO's shift round, on the nets that its delay cells split (``scan_in_int[4]`` and ``net2873``), and each counts under both ``scan_in`` exceptions: four endpoints, the difference from the record. Run 6's own list is not on this machine, so the comparison with it is partial. The lines 72, 73 and 98 and shift 38 end only at ports and cannot move, but the ``rst_n`` and ``scan_in`` counts include the input pins of antenna diodes and bond pads, which change with routing and ECO rounds while the constraints stay as they are (the synthesized netlist gives 61). The record's figure is therefore renewed from the passing run of the next release, with this reason.

Lane mutant 27. The lane RTL did not change from run 6 to run 7 (no commit on ``rtl/`` between 7f5e668 and 5a6097f). In run 7's sign-off mutant 27 (``u_fitter.dt_pair_m2_q`` never reset) is a survivor: its set-aside analysis (ABC's ``pdr`` under a 13 s CPU limit) stopped without a verdict after 7.90 s, and its equivalence proof (ABC's ``dprove`` under a 20 s CPU limit) left an empty log, and the report gives no reason. In the release-bar run of the same build the same ``pdr`` command proved the property in 10.66 s, so the mutant was set aside by the command's rule and redrawn. The two ``pdr`` traces differ from their first frame, and the command deletes its inputs, so why they differ was not found. Runs 5 and 6 recorded it as proved equivalent. On the same input the command therefore decided differently between runs; the sign-off bar (85%) passed with it as a survivor, so no row is listed for it.

